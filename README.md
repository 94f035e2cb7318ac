# Merzig-LEA

Merzig-LEA is the SAS/SATA link error analyzer of a protocol-analyzer ASIC. It
traces both directions of one x4 wide port as eight lane-direction partitions
(`lea_lane`, hardened once and placed eight times) under a top level
(`lea_top`), on ASAP7 at 1.125 GHz. Each partition aligns and decodes one lane
(8b/10b, or 128b/150b with RS(30,26)), strips primitives, captures the surviving
dwords in SRAM and tags every code, disparity and FEC error. The top holds the
timestamp, the cross-triggers, a time-ordered merge of error records and the
capture upload.

Neither revision is signed off, and release 1.0 is not made. Revision A
misses sign-off at both levels. Of revision B, the partition passes sign-off
(run LB1) and the top is routed but not signed off (run TB1).

The partition of record for revision A is run L12, built by `make lane-final
lane-views` from the committed scripts. Its sign-off (`signoff run
signoff/lea_lane.toml`) says SIGNOFF OPEN with 26 checks passed: setup is met
by 39.1 ps and hold by 1.5 ps, and the only miss is 18 pins over the slew
limit on one elastic-buffer net at SS (1 pin at TT and FF). The top of record
is run T18, built by `make top-final` on L12. Against T17 it gives every load
of a constant its own tie cell, splits clock leaves that reach over 30 um,
and takes the clock stage's hold buffers out so that hold is repaired on the
global routes after the clock balance (`runs/top_route_a.rst`). Its sign-off
says SIGNOFF OPEN with 25 checks passed, the clock checks among them (clock slew 53.8 ps at TT, port
skew 24.0 ps), with routing, LVS, DRC and IR drop. It misses setup at SS by
53.6 ps on 33 endpoints (scan inputs into the partitions in `func` mode, and
the cross-trigger path from the east input register), hold at FF by 35.1 ps
on 67 endpoints, the slew limit on 10 pins at SS, and a buffer at 363 ports.
T17 missed setup by 86.2 ps on 316 endpoints and hold by 40.3 ps on 237.
`signoff/pending` lists every miss with its figure. The RTL froze at commit
a9f9b13; the changes since, each with its reason, are listed in
`doc/spec.rst` (RTL freeze), the last of them the core reset tree.

Revision B is planned from revision A's netlists of record
(`flow/revision_b.tcl`: 922 x 135.54 um, partitions at 407 rows and 54.9%).
Its partition, run LB1 (`make b-lane-final b-lane-views`), passes sign-off
with setup met by 81.7 ps and hold by 6.5 ps, and its pins match A's
(`make b-check-pins-lane`, `runs/revision_b.rst`). B's top, run TB1,
is routed to GDS but not signed off; the flow's own figures are setup -184.1
ps and hold -28.7 ps, and its first global route had 1,032 overflows, which
the overflow gate of DR22 refuses.

![lea_lane routed and filled, run L12](runs/lane_final_a.png)

## Targets

Figures for `lea_lane` come from the sign-off of run L12 (stages from commit
760a594, sign-off at commit e4df91e) and for `lea_top` from the sign-off of
run T18, built and signed off in one checkout of commit 442d458 on L12's
build, as `runs/runs.rst` lists. The top's clock stage changed after that
commit only in how it names its far-leaf buffers, which revision B's top
needed. Revision B's figures come from run LB1, built and signed off in one
checkout of commit cbeeefa.

| target | specification | measured (revision A unless B is named) | run |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane +39.1 ps; lea_top -53.6 ps (33 of 23,406 endpoints: scan inputs into the partitions, the cross-trigger path from `xtrig_in`); B's lea_lane +81.7 ps | L12, T18, LB1 sign-off |
| hold at FF | closes | lea_lane +1.5 ps (all corners); lea_top -35.1 ps at FF on 67 endpoints and -43.8 ps at SS on 11 (scan inputs and links between regions); B's lea_lane +6.5 ps | L12, T18, LB1 sign-off |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, L12 sign-off |
| line rate, sustained workload | 100% | 100% | bench `test=workload`, L12 sign-off |
| partition utilization | 50% (A), 55% (B) | 49.91% (A); 54.9% (B, floorplan stage, netlist of record) | L12 `make check-targets-lane`; LB1 floorplan log |
| channels between partitions | at most 12 um | 5.896 to 6.040 um | T18, `make check-targets-top` |
| SLVT share | at most 25% of cells | lea_lane 0.8%; lea_top 4.7%; B's lea_lane 0.2% | L12, T18, LB1, `flow/vt_recovery.tcl` |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels, checked by sign-off | L12, T18 sign-off |
| port budgets | south 320, north 400, east 480, register 2,000 ps | lea_lane met at every port; lea_top port registers within 24.0 ps of the mean clock arrival (limit 44.4); the `cap_tready` head misses by 1.4 ps at most, the `xtrig_in` path by 47.5 ps | L12, T18 sign-off |
| static IR drop | 3% per rail (1.0% in the partition) | lea_lane 0.38% (2.65 mV); lea_top 1.59%; B's lea_lane 0.33% | L12, T18, LB1 sign-off |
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
- top back end to GDS (`make top-final`), with the shared clock trunk, the region trees, far leaves split, the clock balance on the placement estimate and again on the global routes, and hold repaired after that balance; T18's sign-off passes the clock checks
- revision B's partition (`make b-lane-final b-lane-views`): run LB1 says SIGNOFF PASS, and its pins match revision A's
- own checks: floorplan target check, scan shift simulation (the partition's 16 chains on L12, the top's 145 chains on the netlist of record), four-state reset check (DR6), target check and flat timing (`make check-targets-*`, `make flat-timing`, each with a bad case); `make signoff` runs the whole chain of revision A
- hand-off views: `make handoff` (below)

Open (`signoff/pending` lists the sign-off misses with their figures):
- lea_lane: 18 pins over the slew limit at SS on one elastic-buffer net (L12); the same flow gave none in revision B (LB1)
- lea_top: setup -53.6 ps at SS (14 scan inputs into the partitions in `func` mode, whose hold buffers stand in the strip over 100 um from their pins because no row lies under the partitions, and 11 cross-trigger registers from the east input register), hold -35.1 ps at FF on 67 endpoints, 10 slew pins at SS and 363 ports without a buffer, most of them under the partitions (T18); the partition's OPEN verdict keeps `levels` open. The fix in view for the ports under the partitions is a row of cells in the south margin, a floorplan change that needs its review first
- the top's ECO stage (E6) is not in the chain: its detailed routing did not finish on T17
- flat timing on L12 and T18: setup -110.5 ps at SS (scan inputs into the partitions' first scan flops in `func` mode, then the cross-trigger path), hold -39.8 ps at SS and -35.6 ps at FF, -25.4 ps in shift mode
- revision B's top: routed (TB1) but not signed off, setup -184.1 ps and hold -28.7 ps by the flow's own timing; its first global route ended with 1,032 overflows (A's with 901), and DR22 requires none before B's outline is handed off; `make signoff` builds revision A alone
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
refusing a GDS that sign-off did not judge. On L12 and T18 it built 31
files (699 MB), with both verdicts OPEN and every handed-off database the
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
