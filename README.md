# Merzig-LEA

Merzig-LEA is the SAS/SATA link error analyzer of a protocol-analyzer ASIC. It
traces both directions of one x4 wide port as eight lane-direction partitions
(`lea_lane`, hardened once and placed eight times) under a top level
(`lea_top`), on ASAP7 at 1.125 GHz. Each partition aligns and decodes one lane
(8b/10b, or 128b/150b with RS(30,26)), strips primitives, captures the surviving
dwords in SRAM and tags every code, disparity and FEC error. The top holds the
timestamp, the cross-triggers, a time-ordered merge of error records and the
capture upload.

This is revision A. Both levels are placed; the partition has a clock tree and
has reached global routing, which still overflows at its north pins. Nothing
is routed or signed off yet.

![lea_lane after the clock tree, run L6](runs/lane_route_a.png)

## Targets

Figures come from the runs in `runs/runs.rst`, with the RTL of commit a9f9b13 and the flow scripts of commit 6a41aaf, unless noted.

| target | specification | measured | run |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane +166.3 ps placed, +122.2 ps after the clock tree; lea_top -38.2 ps placed | L5; T5 |
| hold at FF | closes | lea_lane -8.3 ps after the clock tree and 5,731 hold buffers | L5 |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, `test=xtrig` (run B2) |
| line rate, sustained workload | 100% | 100.00% | bench `test=workload` (run B2) |
| partition utilization | 50% (A), 55% (B) | 49.90% (A); B not built | L5, `make check-floorplan` |
| channels between partitions | at most 12 um | 6 um | T5, `flow/check_targets.tcl` |
| SLVT share | at most 25% of cells | lea_lane 24.73% after the clock tree, only because 5,731 hold buffers add to the count (31.6% placed); lea_top 28.15% placed: missed | L5, T5, `flow/check_targets.tcl` |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels | |
| port budgets | south 320, north 400, east 480, register 2,000 ps | in the constraints; sign-off timing not run | |
| static IR drop | 3% per rail | not measured (no routed layout) | |
| partition size | about 24,000 cells (plan) | 21,529 cells at `EB_ENTRIES` = 16 | synthesis of commit 9fcb360 |
| top size | about 11,600 cells (plan) | 29,636 cells | first synthesis |

## Status

Closed:
- specification, interface and design review table (`doc/`)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs, about 202,600 cells
- top-level testbench: all twelve runs pass on the RTL (run B2), and the workload run again at `EB_ENTRIES` 4; mutants at both levels in CI (lea_top 28 of 30 and 20 of 20 in control logic, lea_lane 29 of 30 and 18 of 20); coverage 99.6% of lines and 99.1% of branches at lea_top, 99.5% and 98.8% at lea_lane (local sign-off runs, `doc/verification.rst`)
- elastic buffer occupancy proof at depths 4 and 16 (DR2, `make formal`, in CI with its bad case)
- constraints for both levels and both modes; flow through detailed placement at both levels
- own checks: floorplan target check, scan shift simulation of both levels, four-state reset check (DR6), target check (`make check-targets-lane`, `check-targets-top`, with `check-targets-bad`) and flat timing (`make flat-timing`, with `flat-timing-bad`), the last two so far run only on placed databases

Open:
- partition routing: with the RAM pair moved 20 um down (DR14) global routing has no overflow and detailed routing ends with no violations (run L6), but setup falls to -238.6 ps after the incremental reroute of the repairs, filler placement then stopped on a missing RVT filler (fixed, not rerun), and GDS, views from the routed partition and the full sign-off run are not reached at either level (`runs/lane_route_a.rst`)
- partition clock tree: register arrivals spread over about 200 ps, so hold repair adds about 5,700 buffers
- top: placed on the current partition (T5, from the partition's views after its clock tree); a first clock tree (T6) leaves -188.3 ps setup and -281.3 ps hold because the trunk does not allow for the partitions' inner latency; power grid on M6 to M9 with the bump points as sources, routing and GDS not run
- SLVT share over 25% at lea_top; the recovery stage (`flow/vt_recovery.tcl`) is written but has not run
- RTL freeze is not declared
- five mutants survive at the two levels (`doc/verification.rst`), and the 128b/150b block hunt's move to the next word phase is not reached by any run
- revision B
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
