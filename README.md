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
routed to GDS from the current RTL with its scan chains and clock tree (run
L10), and `make lane-final lane-views` rebuilds it exactly from a clean
checkout. `signoff` on it says SIGNOFF OPEN: setup misses by 32.0 ps on two
register-bus inputs and 40 pins exceed the slew limit, while hold, routing,
LVS, clocks and the gate-level runs pass. The top has a readout stage above
every partition since its global routing overflowed on the readout beats
(DR16). It is routed to GDS with 0 router and DRC violations (run T15), and
its sign-off (SIGNOFF OPEN, 24 checks pass) passes routing, LVS, DRC, IR
drop, power and the constraint checks, but misses setup by 147.9 ps and hold
by 76.2 ps, port skew and clock slew, and the slew limit on 2,557 pins. Flat
timing over both final levels runs and finds the same misses. The top's ECO
stage balances the clock tree again on the extracted wires and repairs setup
and hold. On T15 it routed clean and cut hold at FF to -31.8 ps and port skew
to 77.9 ps, but setup fell to -236.5 ps (run E5), so T15 stays the top of
record and the ECO is not in the chain to GDS. `signoff/pending` lists every
miss. The RTL froze at commit a9f9b13. The changes since, each with its
reason, are listed in `doc/spec.rst` (RTL freeze): the Chien search, and in
the top the readout stages, a 17th top scan chain and the ready inputs kept
off clock-gate enables.

![lea_lane routed and filled, run L10](runs/lane_final_a.png)

## Targets

Figures for `lea_lane` come from `signoff run signoff/lea_lane.toml` on the
routed partition of run L10 (RTL and flow scripts of commit b4f7741), which
`make` rebuilt with the same figures in a clean checkout of commit adb2be8,
and for `lea_top` from the sign-off of run T15 or the runs named, as listed in
`runs/runs.rst`. T14's clock stage ran the top scripts and RTL of commit
3bc034e, T15 those of commit 0f443bf.

| target | specification | measured | run |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane -32.0 ps (2 of 12,135 endpoints, register-bus inputs behind hold buffers); lea_top -147.9 ps (160 of 23,366 endpoints, from the core reset synchronizer to `xtrig_out`), 0.0 ps after its clock tree | L10 and T15 sign-off |
| hold at FF | closes | lea_lane +5.9 ps; lea_top -76.2 ps (3,584 endpoints, inside the merge leaves), +8.1 ps after its clock tree | L10 and T15 sign-off |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, L10 sign-off |
| line rate, sustained workload | 100% | 100% | bench `test=workload`, L10 sign-off |
| partition utilization | 50% (A), 55% (B) | 49.90% (A); B not built | L8, `make check-floorplan` |
| channels between partitions | at most 12 um | 5.896 to 6.040 um | T15, `flow/check_targets.tcl` on the final top |
| SLVT share | at most 25% of cells | lea_lane 0.52%, lea_top 7.06% after Vt recovery (28.0% before) | L10, T15, `flow/check_targets.tcl` |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels, checked by sign-off at lea_lane | L10 sign-off |
| port budgets | south 320, north 400, east 480, register 2,000 ps | lea_lane port registers within 43.1 ps of the mean clock arrival (limit 44.4), the two inputs above miss; lea_top port registers within 92.9 ps (43 of 427 over) | L10 and T15 sign-off |
| static IR drop | 3% per rail (1.0% in the partition) | lea_lane 0.71% (4.9 mV); lea_top 1.58% (11.1 mV) | L10 and T15 sign-off |
| partition size | about 24,000 cells (plan) | 21,534 cells at `EB_ENTRIES` = 16 after synthesis, 30,298 placed with clock, hold and repair buffers | L10 sign-off |
| top size | about 11,600 cells (plan) | 37,161 cells after synthesis with a readout stage above every partition (29,636 with one above every second) | `make top-synth` of commit 3bc034e |

## Status

Closed:
- specification, interface and design review table (`doc/`)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs; RTL freeze at commit a9f9b13, with the changes since and their reasons in `doc/spec.rst` (RTL freeze)
- top-level testbench: every run passes on the RTL; mutants and coverage at both levels in CI (lea_lane 99.5% of lines and 98.8% of branches, mutants 96.7% and 90.0% in control logic, L10 sign-off)
- elastic buffer occupancy proof at depths 4 and 16 (DR2, `make formal`, in CI with its bad case)
- constraints for both levels and both modes
- partition back end to GDS and views for each corner in a session of its own (`make lane-final lane-views`); L10's sign-off passes placement, grid, size, structure, crossings, design, equivalence, parasitics, corners, macros, routing, LVS, DRC, IR drop, power, clocks (clock slew 50.7 ps at TT, port skew 43.1 ps), hold, `rtl`, the gate-level runs, bench, coverage and mutants
- top back end to GDS (T15, 0 router and DRC violations, 791,635 um of wire): 24 um strip (DR15), readout stage above every partition (DR16), partitions on the M3 and M5 track grid, power grid to M9 with the bump feed points in `signoff/lea_top.toml`, a trunk that clocks the top's registers within 3 ps of the partitions' registers (T15), scan chains re-stitched along the tree's leaves
- own checks: floorplan target check, scan shift simulation (both levels: the partition's 16 chains on L10, the top's 145 chains on the netlist of record of T15's clock stage), four-state reset check (DR6), target check (passes on L10's and T15's final databases: SLVT 0.52% and 7.06%, utilization 49.91%, macro placement, channels, margins on the track grid, pin sides) and flat timing, which runs on sign-off's netlists and SPEFs of L10 and T15 (`make check-targets-*`, `make flat-timing`, each with a bad case); `make signoff` runs the whole chain

Open (`signoff/pending` lists the sign-off misses with their figures):
- lea_lane: setup -32.0 ps on two register-bus inputs and 40 pins over the slew limit (L10). A last repair round with slew repair (L11) left 5 slew pins but missed setup by 45.1 ps on a timestamp input, hold by 5.6 ps and port skew by 14.8 ps. The ECO stage stalled in detailed routing on L8 (E1) and on L10 (E3, about 775 violations in three rounds), and the clock reroute stage on L9 (E2); both stay out of the chain
- lea_top: setup -147.9 ps, hold -76.2 ps, port skew 92.9 ps, clock slew 151.4 ps at TT and 2,557 pins over the slew limit on the routed top (T15); on the extracted wires the gated registers spread over 100 ps and the partitions' clock pins over 44 ps at SS. The ECO stage that balances them again (E5) gave hold -31.8 ps, port skew 77.9 ps and setup -236.5 ps (partition outputs and `cap_tready`, whose clocks the balance moved), and the route stage has no timing repair since it stalled in T14; the partition's OPEN verdict keeps `levels` open
- flat timing on the final levels misses as the top does: setup -147.9 ps at SS, hold -76.2 ps at FF, and partition boundary paths down to -34.4 ps of hold at SS (T15 with L10)
- revision B
- five mutants survive at the two levels (`doc/verification.rst`), and the 128b/150b block hunt's move to the next word phase is not reached by any run
- 16-bit marker numbers limit a stalled error stream to fewer than 32,768 timestamp boundaries (`doc/spec.rst`, Merge)
- the top's own logic is 3.2 times the plan's size, mostly the merge queues, the readout buffer and the readout stages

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
