# Merzig-LEA

Merzig-LEA is the SAS/SATA link error analyzer of a protocol-analyzer ASIC. It
traces both directions of one x4 wide port as eight lane-direction partitions
(`lea_lane`, hardened once and placed eight times) under a top level
(`lea_top`), on ASAP7 at 1.125 GHz. Each partition aligns and decodes one lane
(8b/10b, or 128b/150b with RS(30,26)), strips primitives, captures the surviving
dwords in SRAM and tags every code, disparity and FEC error. The top holds the
timestamp, the cross-triggers, a time-ordered merge of error records and the
capture upload.

This is revision A, and it is not signed off. Release 1.0 is not made:
revision A misses sign-off at both levels and revision B is not routed.

The partition of record is run L12, built by `make lane-final lane-views` from
the committed scripts. Its sign-off (`signoff run signoff/lea_lane.toml`) says
SIGNOFF OPEN with 26 checks passed: setup is met by 39.1 ps and hold by 1.5
ps, and the only miss is 18 pins over the slew limit on one elastic-buffer net
at SS (1 pin at TT and FF). The top of record is run T17, built by `make top-
final` from the same checkout with a core reset tree that has a stage in every
region, a clock trunk shared by the partitions and the top's registers of each
region, and a wire estimate set from extracted nets (`runs/estimate_a.rst`,
`runs/top_clock_a.rst`). Its sign-off says SIGNOFF OPEN with 24 checks passed,
routing, LVS, DRC, IR drop, the constraint checks and port skew (30.2 ps,
limit 44.4) among them. It misses setup at SS by 86.2 ps on 316 endpoints, 292
of them the readout buffer's head behind `cap_tready`, hold at FF by 40.3 ps
on 237 endpoints (scan inputs and links between regions), clock slew at TT on
22 pins (76.4 ps) and the slew limit on 58 pins, worst on a constant net from
one tie cell. T15 missed setup by 147.9 ps, hold by 76.2 ps on 3,584
endpoints, port skew by 48 ps and the slew limit on 2,557 pins. Flat timing
over L12 and T17 finds the same misses. `signoff/pending` lists every miss
with its figure. The RTL froze at commit a9f9b13; the changes since, each with
its reason, are listed in `doc/spec.rst` (RTL freeze), the last of them the
core reset tree.

Revision B is planned from revision A's netlists of record
(`flow/revision_b.tcl`: 922 x 135.54 um, partitions at 407 rows and 54.9%),
and its floorplan, global placement, pin check and sign-off configurations
are written (`make b-*`); it has not been placed in full or routed.

![lea_lane routed and filled, run L12](runs/lane_final_a.png)

## Targets

Figures for `lea_lane` come from the sign-off of run L12 and for `lea_top`
from the sign-off of run T17, both built and signed off in one checkout
of commit e5844cc (the partition's stages ran there from commit 760a594 and its
sign-off from commit e4df91e, whose partition files are the same), as
`runs/runs.rst` lists. The bench changes after that commit (a1b81cd) ran on
the RTL at both levels, with mutants and coverage, but not on the netlists.
Revision B has no figures of its own yet.

| target | specification | measured, revision A | run |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane +39.1 ps; lea_top -86.2 ps (316 of 23,406 endpoints, 292 of them from `cap_tready`) | L12, T17 sign-off |
| hold at FF | closes | lea_lane +1.5 ps (all corners); lea_top -40.3 ps (237 endpoints, scan inputs and links between regions) | L12, T17 sign-off |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, L12 sign-off |
| line rate, sustained workload | 100% | 100% | bench `test=workload`, L12 sign-off |
| partition utilization | 50% (A), 55% (B) | 49.91% (A); B planned at 54.9%, not built | L12 `make check-targets-lane`; `flow/revision_b.tcl` |
| channels between partitions | at most 12 um | 5.896 to 6.040 um | T17, `make check-targets-top` |
| SLVT share | at most 25% of cells | lea_lane 0.8%; lea_top 4.66% | L12, T17, `flow/check_targets.tcl` |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels, checked by sign-off | L12, T17 sign-off |
| port budgets | south 320, north 400, east 480, register 2,000 ps | lea_lane met at every port; lea_top port registers within 30.2 ps of the mean clock arrival (limit 44.4); `cap_tready` and `xtrig_in` paths miss setup | L12, T17 sign-off |
| static IR drop | 3% per rail (1.0% in the partition) | lea_lane 0.38% (2.65 mV); lea_top 1.59% (11.1 mV) | L12, T17 sign-off |
| partition size | about 24,000 cells (plan) | 21,534 cells at `EB_ENTRIES` = 16 after synthesis, 30,666 placed with clock, hold and repair buffers | L12 sign-off |
| top size | about 11,600 cells (plan) | 37,207 cells after synthesis | `make top-synth` of commit e5844cc |

## Status

Closed:
- specification, interface, integration notes and design review table (`doc/`), with the reviews of the top's clock distribution (DR17 to DR21) and of the revision B plan (DR22 to DR24)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs
- top-level testbench: every run passes on the RTL; mutants and coverage at both levels in CI (lea_lane 99.8% of lines and 99.4% of branches, 30 of 30 mutants; lea_top 99.8% and 99.5%, 29 of 30)
- elastic buffer occupancy proof at depths 4 and 16 (DR2, `make formal`, in CI with its bad case)
- constraints for both levels and both modes, with the partition's hold budget on inputs from top registers (15 ps)
- partition back end to GDS and views for each corner in a session of its own (`make lane-final lane-views`); L12's sign-off passes every check but the slew limit
- top back end to GDS (`make top-final`), with the shared clock trunk, the region trees and the clock balance on the placement estimate and again on the global routes
- own checks: floorplan target check, scan shift simulation (the partition's 16 chains on L12, the top's 145 chains on the netlist of record of T17), four-state reset check (DR6), target check and flat timing (`make check-targets-*`, `make flat-timing`, each with a bad case); `make signoff` runs the whole chain
- hand-off views: `make handoff` (below)

Open (`signoff/pending` lists the sign-off misses with their figures):
- lea_lane: 18 pins over the slew limit at SS on one elastic-buffer net (L12)
- lea_top: setup -86.2 ps (`cap_tready` into the readout buffer's head, where the derates on about 620 ps of insertion take some 65 ps of the input budget and hold buffers 100 ps more, and 15 cross-trigger output registers), hold -40.3 ps at FF, clock slew 76.4 ps at TT on 22 pins, 58 slew pins and 409 unbuffered ports (T17); the ECO stage with tie cells, slew and hold repair on T17 (E6) was stopped in its second round of detailed routing, so it is not in the chain; the partition's OPEN verdict keeps `levels` open
- flat timing on L12 and T17: setup -93.8 ps at SS, hold -40.9 ps at FF, -13.0 ps in shift mode
- revision B: floorplan and global placement only, and `make signoff` builds revision A alone; DR22 requires B's top to route globally with no overflow before its outline is handed off
- release 1.0 and `signoff run --release`, which cannot pass while revision A is open
- one mutant survives at the top (a register-return bit that only a counter past 2^31 sets), and the partition's `rs_chien` survivor is shown equivalent by a proof run by hand (`doc/verification.rst`)
- 16-bit marker numbers limit a stalled error stream to fewer than 32,768 timestamp boundaries (`doc/spec.rst`, Merge)
- the top's own logic is 3.2 times the plan's size, mostly the merge queues, the readout buffer and the readout stages

## Hand-off

`make handoff` gathers the views for chip integration in `build/handoff/A`
from the final databases of both levels and their sign-off, without running
a flow stage. For the partition and the block it holds the GDS, LEF
abstracts, netlists, pin placement tables, and Liberty and SPEF for SS, TT
and FF. It also holds the constraints of each sign-off mode, the sign-off
verdicts and figures with a copy of `runs/signoff.csv`, and a checksum of
every file. It needs `make lane-final lane-views top-final` and `signoff run`
at both levels first. It stops with the name of any missing input, and
refuses a database or view that differs from the one sign-off judged.
`make handoff REVISION=B` takes revision B's levels from `build/lea_lane_b`,
`build/lea_top_b` and `signoff/lea_*_b.toml`. `make handoff-bad` shows the
abstract check refusing a pin moved to another layer, and the hand-off
refusing a GDS that sign-off did not judge. On L12 and T17 it built 31
files (692 MB), with both verdicts OPEN and every handed-off database the
one that sign-off judged. The chip team's notes are in
`doc/integration.rst`.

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
