# Merzig-LEA

Merzig-LEA is the SAS/SATA link error analyzer of a protocol-analyzer ASIC. It
traces both directions of one x4 wide port as eight lane-direction partitions
(`lea_lane`, hardened once and placed eight times) under a top level
(`lea_top`), on ASAP7 at 1.125 GHz. Each partition aligns and decodes one lane
(8b/10b, or 128b/150b with RS(30,26)), strips primitives, captures the surviving
dwords in SRAM and tags every code, disparity and FEC error. The top holds the
timestamp, the cross-triggers, a time-ordered merge of error records and the
capture upload.

This is revision A, and it is not signed off. The partition of record is
routed to GDS with its scan chains and clock tree, and `signoff` has run on it
in full (run L8, SIGNOFF OPEN). A rebuild from the current RTL (run L9) clears
five of L8's misses but breaks hold behind one clock branch. The top is placed
and clocked, with its scan chains in the order of its clock tree, but its
global routing has not converged, so it has no GDS. `signoff` has run on its
unrouted database to find the rest of its work. `signoff/pending` lists every
miss. The RTL froze at commit a9f9b13, with one change since (the Chien
search, for the sign-off `rtl` check).

![lea_lane routed and filled, run L8](runs/lane_final_a.png)

## Targets

Figures for `lea_lane` come from `signoff run signoff/lea_lane.toml` on the
routed partition of run L8 (RTL of commit a9f9b13, flow scripts of commit
c312856) unless L9 is named, and for `lea_top` from the runs named, as listed
in `runs/runs.rst`. L9 ran the scripts and RTL of commit 330fe35 with the
global route stage of commit 9c55b69, and T12 the top scripts of commit
685b115.

| target | specification | measured | run |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane -0.4 ps (1 of 12,135 endpoints, an input port path), +18.5 ps in L9; lea_top +4.4 ps placed, -28.2 ps after its clock tree (two paths from `cap_tready` to clock-gate enables) | L8 and L9 sign-off; T12 |
| hold at FF | closes | lea_lane -0.45 ps (1 endpoint, a scan input), -65.0 ps on 721 endpoints in L9; lea_top +8.0 ps after its clock tree | L8 and L9 sign-off; T12 |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, L8 sign-off |
| line rate, sustained workload | 100% | 100% | bench `test=workload`, L8 sign-off |
| partition utilization | 50% (A), 55% (B) | 49.90% (A); B not built | L8, `make check-floorplan` |
| channels between partitions | at most 12 um | 6 um | T5, `flow/check_targets.tcl` |
| SLVT share | at most 25% of cells | lea_lane 0.9% after Vt recovery (23.1% before); lea_top 28.15% placed (T5), recovery not run | L8, T5 |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels, checked by sign-off at lea_lane | L8 sign-off |
| port budgets | south 320, north 400, east 480, register 2,000 ps | lea_lane ports pass, port registers within 29.6 ps of the mean clock arrival; top not timed on routed data | L8 sign-off |
| static IR drop | 3% per rail (1.0% in the partition) | lea_lane 0.36% (2.5 mV); top not routed | L8 sign-off |
| partition size | about 24,000 cells (plan) | 21,529 cells at `EB_ENTRIES` = 16 after synthesis, 31,321 placed with clock, hold and repair buffers | synthesis of commit 9fcb360, L8 |
| top size | about 11,600 cells (plan) | 29,636 cells; about 44,000 after its clock tree and hold repair | first synthesis, T8 |

## Status

Closed:
- specification, interface and design review table (`doc/`)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs; RTL freeze at commit a9f9b13, one change since, with its reason in `doc/spec.rst` (RTL freeze)
- top-level testbench: every run passes on the RTL, plain, from all ones and from three random starts, and the workload run again at `EB_ENTRIES` 4; mutants and coverage at both levels in CI (lea_lane 99.5% of lines and 98.8% of branches, mutants 96.7% and 90.0% in control logic, L8 sign-off)
- elastic buffer occupancy proof at depths 4 and 16 (DR2, `make formal`, in CI with its bad case)
- constraints for both levels and both modes
- partition back end to GDS and views for each corner in a session of its own (`make lane-final lane-views`); L8's sign-off passes placement, grid, structure, crossings, design, equivalence, parasitics, electrical, corners, DRC, IR drop, power, macros, mutants and coverage; L9's also passes routing, LVS, the clock slew at TT, the gate-level runs and the `rtl` check
- top back end through the clock tree: 24 um strip (DR15), power grid to M9 with the bump feed points in `signoff/lea_top.toml`, a trunk that clocks the top's registers with the partitions' registers within 11 ps (T12), and scan chains re-stitched along the tree's leaves (3,255 hold buffers where there were 14,754); on the unrouted top (T11), sign-off passes placement, size, grid, equivalence, design, macros, bench, coverage, mutants, `rtl`, gate-level runs and DRC, and structure and crossings once their configuration was completed
- own checks: floorplan target check, scan shift simulation (both levels; the top's on its netlist of record from the clock stage, T12), four-state reset check (DR6), target check and flat timing (`make check-targets-*`, `make flat-timing`, each with a bad case, so far run only on placed databases); `make signoff` runs the whole chain

Open (`signoff/pending` lists the sign-off misses with their figures):
- lea_lane: L8 misses setup by 0.4 ps and hold by 0.45 ps on one endpoint each, has three M3 pins shorted to the grid, clock slew at TT of 73.2 ps, a gate-level bench run that read unwritten SRAM rows, and the Chien bit; the fixes are in, and L9 shows them cleared, but L9 misses hold by 65 ps behind one clock branch that the router laid on M2 and M3. Clock nets now route on M4 and M5 from global routing on, which is not yet run. Rerouting the clock branches on L9's routed database stalled at 1,154 router violations (run E2), and the ECO stage at 541 (run E1), so both stages stay out of the chain
- lea_top: global routing does not converge (74,906 overflow after two extra iterations, T11), on the partitions' readout buses that run along the north edge to the readout stages; every sign-off check that needs routed wires is open, and three north M3 pins short to VSS (floorplan fixed, not rerun); after the clock tree setup misses by 28.2 ps from `cap_tready` to clock-gate enables (T12)
- flat timing and the target check on final databases (the top is not routed)
- SLVT share of the top, and Vt recovery there
- revision B
- five mutants survive at the two levels (`doc/verification.rst`), and the 128b/150b block hunt's move to the next word phase is not reached by any run
- 16-bit marker numbers limit a stalled error stream to fewer than 32,768 timestamp boundaries (`doc/spec.rst`, Merge)
- the top's own logic is 2.5 times the plan's size, mostly the merge queues and the readout buffer

## Tools

The project needs the `signoff` command installed on this machine, which is
the project's sign-off; only its SIGNOFF PASS is signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog 13, Python 3 and, for `make model`, rumur (Debian package).

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs the model self-test, the
function checks of sign-off (lock, design, bench, coverage, mutants) at both levels, the partition
flow through global placement with the floorplan check and its failure
demonstration, the scan shift simulation, the four-state reset check, the top's
synthesis and `signoff run --early` at both levels. The two levels' mutant runs
take about a quarter of an hour each and run beside the rest, three jobs at a
time, so CI takes about 20 minutes.
