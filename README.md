# Merzig-LEA

Merzig-LEA is the SAS/SATA link error analyzer of a protocol-analyzer ASIC. It
traces both directions of one x4 wide port as eight lane-direction partitions
(`lea_lane`, hardened once and placed eight times) under a top level
(`lea_top`), on ASAP7 at 1.125 GHz. Each partition aligns and decodes one lane
(8b/10b, or 128b/150b with RS(30,26)), strips primitives, captures the surviving
dwords in SRAM and tags every code, disparity and FEC error. The top holds the
timestamp, the cross-triggers, a time-ordered merge of error records and the
capture upload.

This is revision A at detailed placement. Nothing is routed or signed off yet.

![lea_lane placed, run L2](runs/lane_place_a.png)

## Targets

Figures are from commit f82d6e3 and the runs in `runs/runs.rst` unless noted.

| target | specification | measured | run |
|---|---|---|---|
| clock period, placed WNS at SS (placement target -44 ps) | 888.8 ps | lea_lane +49.6 ps, lea_top -11.3 ps | L2, T4 (before the last `lane_align` fix; the partition then placed at +53.9 ps) |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, `test=xtrig` |
| line rate, sustained workload | 100% | 100.00% | bench `test=workload` |
| partition utilization | 50% (A), 55% (B) | 49.87% (A); B not built | L2 |
| channels between partitions | at most 12 um | 6 um | T4 floorplan |
| SLVT share | at most 25% of cells | 27.6% (lea_lane), 27.0% (lea_top): missed | L2, T4 |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels | |
| port budgets | south 320, north 400, east 480, register 2,000 ps | in the constraints; sign-off timing not run | |
| static IR drop | 3% per rail | not measured (no routed layout) | |
| partition size | about 24,000 cells (plan) | 21,618 cells at `EB_ENTRIES` = 16 | first synthesis |
| top size | about 11,600 cells (plan) | 29,636 cells | first synthesis |

## Status

Closed:
- specification, interface and design review table (`doc/`)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs, about 202,600 cells
- top-level testbench: 11 of 12 runs pass on the RTL
- constraints for both levels and both modes; flow through detailed placement at both levels
- own checks: floorplan target check, scan shift simulation of both levels, four-state reset check (DR6)

Open:
- (closed) bench run `test=errors`: three RTL faults in `lane_align` and `descramble` fixed, all twelve runs pass (run B2)
- clock trees, routing, GDS and the full sign-off run at both levels
- SLVT share over 25% at both levels (no threshold-voltage recovery yet)
- hold is not repaired before the clock tree
- mutants and coverage are not in CI yet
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
function checks of sign-off (lock, design, bench) at both levels, the partition
flow through global placement with the floorplan check and its failure
demonstration, the scan shift simulation, the four-state reset check, the top's
synthesis and `signoff run --early` at both levels.
