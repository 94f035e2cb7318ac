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
(run LB1) and the top is routed but not signed off.

The partition of record for revision A is run L12, built by `make lane-final
lane-views` from the committed scripts. Its sign-off (`signoff run
signoff/lea_lane.toml`) says SIGNOFF OPEN with 26 checks passed: setup is met
by 39.1 ps and hold by 1.5 ps, and the only miss is 18 pins over the slew
limit on one elastic-buffer fanout net at SS (1 pin at TT and FF). A slew ECO
finds that net, but detailed routing of L12's routed database does not
converge (runs E7 and E8, `runs/lane_route_a.rst`).

The top of record is run T19, built by `make top-final` on L12. Against T18
it has four rows of cells in the south margin under the partitions, so every
port has a buffer under its pin, a third register hop on `xtrig_in`, and a
hold mending step after the route stage's repair (`runs/top_route_a.rst`,
design review DR25 to DR32). Its sign-off says SIGNOFF FAIL with 24 checks
passed: routing, LVS, DRC, IR drop, port buffers and port skew pass. It
misses setup at SS by 28.2 ps on 35 endpoints (a merge link into the root
and the readout head), hold at FF by 35.0 ps on 38 endpoints (scan inputs
into the top's own scan flops), the slew limit on 15 pins at SS, and the
clock slew limit at one far-leaf buffer (82.6 ps at TT against 60), which is
the failed check, since it had no pending row. T18 missed setup by 53.6 ps
and hold by 35.1 ps on 67 endpoints, and 363 ports had no buffer. Flat
timing over L12 and T19 gives -28.2 ps of setup and -30.9 ps of hold at FF,
and shift mode passes. The clock stage has since been changed to group a
leaf's far registers: on run T20 the farthest far-leaf load stood 10.9 um
from its buffer against 63.1 um on T19, but T20's detailed route was killed
when the machine ran out of memory, so it has no sign-off. `signoff/pending` lists
every miss with its figure. The RTL froze at commit a9f9b13; the changes
since, each with its reason, are listed in `doc/spec.rst` (RTL freeze), the
last of them the `xtrig_in` hop.

Revision B is planned from revision A's netlists of record
(`flow/revision_b.tcl`: 922 x 135.54 um, partitions at 407 rows and 54.9%).
Its partition, run LB1 (`make b-lane-final b-lane-views`), passes sign-off
with setup met by 81.7 ps and hold by 6.5 ps, its pins match A's (`make
b-check-pins-lane`) and its target check passes (54.94%, `make
check-targets-lane-b`). B's top from T18's netlist, run TB1, said SIGNOFF
FAIL with 26 checks passed (setup -184.1 ps, hold -43.2 ps, 305 ports
without a buffer, clock slew on the register port's leaves). B's top is
being laid out again from T19's netlist of record (run TB2), and its first
global route, like A's, ends with overflows (1,018 in A's T19), which the
overflow gate of DR22 refuses. `make signoff` now builds and signs off both
revisions.

![lea_lane routed and filled, run L12](runs/lane_final_a.png)

## Targets

Figures for `lea_lane` come from the sign-off of run L12 (stages from commit
760a594, signed off again in the checkout of commit 99743b9 with the same
verdict and figures, since the top's `levels` check refuses a partition
report older than the RTL) and for `lea_top` from the sign-off of run T19, built on L12's
partition (synthesis from commit 3e4a636, floorplan to global route from
531210a, route stage from 99743b9) and signed off in the checkout of commit
99743b9, as `runs/runs.rst` lists. The top's clock stage and the hold
mending's net names changed after that commit (run T20, unfinished). Revision B's
partition figures come from run LB1, built and signed off in one checkout of
commit cbeeefa.

| target | specification | measured (revision A unless B is named) | run |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane +39.1 ps; lea_top -28.2 ps (35 of 23,422 endpoints: a merge link into the root, the readout head behind `cap_tready`); B's lea_lane +81.7 ps | L12, T19, LB1 sign-off |
| hold at FF | closes | lea_lane +1.5 ps (all corners); lea_top -35.0 ps at FF on 38 endpoints and -34.9 ps at SS on 4 (scan inputs into the top's own scan flops); B's lea_lane +6.5 ps | L12, T19, LB1 sign-off |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, L12 sign-off |
| line rate, sustained workload | 100% | 100% | bench `test=workload`, L12 sign-off |
| partition utilization | 50% (A), 55% (B) | 49.91% (A); 54.94% (B) | L12 `make check-targets-lane`; LB1 `make check-targets-lane-b` |
| channels between partitions | at most 12 um | 5.896 to 6.040 um | T19, `make check-targets-top` |
| SLVT share | at most 25% of cells | lea_lane 0.8%; lea_top 4.0%; B's lea_lane 0.2% | L12, T19, LB1, `flow/vt_recovery.tcl` |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels, checked by sign-off | L12, T19 sign-off |
| port budgets | south 320, north 400, east 480, register 2,000 ps | lea_lane met at every port; lea_top port registers within 38.3 ps of the mean clock arrival at SS (limit 44.4), every port buffered; the `cap_tready` head misses setup by 19 ps at most | L12, T19 sign-off |
| static IR drop | 3% per rail (1.0% in the partition) | lea_lane 0.38% (2.65 mV); lea_top 1.58% (VSS), 1.23% (VDD); B's lea_lane 0.33% | L12, T19, LB1 sign-off |
| partition size | about 24,000 cells (plan) | 21,534 cells at `EB_ENTRIES` = 16 after synthesis, 30,666 placed with clock, hold and repair buffers | L12 sign-off |
| top size | about 11,600 cells (plan) | 37,121 cells after synthesis, 49,906 placed | T19 sign-off (synthesis of commit 3e4a636) |

## Status

Closed:
- specification, interface, integration notes and design review table (`doc/`), with the reviews of the top's clock distribution (DR17 to DR21), of the revision B plan (DR22 to DR24) and of the south margin's rows and the `xtrig_in` hop (DR25 to DR32)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs
- top-level testbench: every run passes on the RTL; mutants and coverage at both levels in CI (lea_lane 99.8% of lines and 99.4% of branches, 30 of 30 mutants; lea_top 99.8% and 99.5%, 29 of 30)
- elastic buffer occupancy proof at depths 4 and 16 (DR2, `make formal`, in CI with its bad case)
- constraints for both levels and both modes, with the partition's hold budget on inputs from top registers (15 ps)
- partition back end to GDS and views for each corner in a session of its own (`make lane-final lane-views`); L12's sign-off passes every check but the slew limit
- top back end to GDS (`make top-final`), with rows in the south margin for every south pin's buffer, the shared clock trunk, the region trees, far leaves split, the clock balance on the placement estimate and again on the global routes, hold repaired after that balance and mended after the reroute; T19's sign-off passes routing, LVS, DRC, IR drop, port buffers and port skew
- revision B's partition (`make b-lane-final b-lane-views`): run LB1 says SIGNOFF PASS, its pins match revision A's and its target check passes at 54.94%
- own checks: floorplan target check, scan shift simulation (the partition's 16 chains on L12, the top's 145 chains on the netlist of record), four-state reset check (DR6), target check and flat timing (`make check-targets-*`, `make flat-timing`, each with a bad case); `make signoff` runs the whole chain of both revisions with B's pin, overflow and target checks
- hand-off views: `make handoff` (below)

Open (`signoff/pending` lists the sign-off misses with their figures):
- lea_lane: 18 pins over the slew limit at SS on one elastic-buffer net (L12); the same flow gave none in revision B (LB1)
- lea_top (T19): setup -28.2 ps at SS on 35 endpoints (a merge link into the root, the readout head), hold -35.0 ps at FF on 38 endpoints (scan inputs into the top's own scan flops in the channels, moved by up to 31 ps from the global routes to the detailed ones), 15 slew pins at SS, and clock slew 82.6 ps at TT on the 12 loads of one far-leaf buffer; the partition's OPEN verdict keeps `levels` open. The clock stage now groups a leaf's far registers (run T20, killed in detailed routing, not signed off)
- the ECO stages of both levels are out of the chain: their detailed routes did not finish (E6 on T17; E7 and E8 on L12, where the routed database read back routes with 156 violations with nothing changed)
- flat timing on L12 and T19: setup -28.2 ps and hold -24.7 ps at SS, hold -30.9 ps at FF in `func` mode; shift mode passes
- the top's target check on T19: the top's own 34 chain pins in the channels and side margins lost their port buffers to the placement stage's repair, which moved them along the wires (27 of them more than 5 um from the pin); the 439 pins under the partitions pass
- revision B's top: TB1 (from T18's netlist) said SIGNOFF FAIL (setup -184.1 ps, hold -43.2 ps, 305 ports without a buffer, clock slew 329 ps on the register port's leaves); TB2 lays it out again from T19's netlist; its first global route, like A's, ends with overflows, and DR22 requires none before B's outline is handed off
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
