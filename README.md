# Merzig-LEA

Merzig-LEA is the SAS/SATA link error analyzer of a protocol-analyzer ASIC. It
traces both directions of one x4 wide port as eight lane-direction partitions
(`lea_lane`, hardened once and placed eight times) under a top level
(`lea_top`), on ASAP7 at 1.125 GHz. Each partition aligns and decodes one lane
(8b/10b, or 128b/150b with RS(30,26)), strips primitives, captures the surviving
dwords in SRAM and tags every code, disparity and FEC error. The top holds the
timestamp, the cross-triggers, a time-ordered merge of error records and the
capture upload.

![lea_top of revision A routed and filled, run T34](runs/top_final_a.png)

The partition's front end was mended at commit 87d9f48: a character with a
code error no longer decodes as a K character, and the 128b/150b block hunt
holds a slip until the next valid word, so it locks as specified at SATA and
SAS-3 duty. The bench covers both (`doc/verification.rst`, `test=errors`).
The mend changes the partition's netlist, so both revisions are laid out
again from it (`runs/front_end_mend.rst`). Revision A is signed off on the
mended RTL: the partition (run L18, on A's frozen outline at 50.08%
utilization) and the top (run T34, with L18 inside) say SIGNOFF PASS
(recorded), and the own scripts pass on them: the scan shift simulation of
both levels' final netlists with their bad cases, the four-state reset
check, the target checks and flat timing of L18 in T34. Revision B's
partition on the mended RTL (run LB4) says SIGNOFF PASS and passes its
target check, pin check and final-netlist scan shift.

Revision B's top is run TB20, on LB4, from the same netlist of record as
A's top. Its global placement now keeps each merge node input's own gates
with that input's queue (`flow/lea_top/merge_nodes.tcl`, commit ca83df7),
so the link from `g_branch[0]` into the root crosses its 215 um once in its
cycle, where on TB17 it crossed three times and missed setup by 80.1 ps
(`runs/merge_link.rst`). TB20 meets setup at SS (+9.7 ps) and hold at
every corner (+5.2 ps at FF, +3.5 ps at SS), and sign-off's `slack` check passes with its pending row removed.
It is equivalent to A's netlist of record. One sign-off item stays open:
clock slew reads 118.7 ps at TT on 4 pins of the root's low queue (limit
60 ps; TB17: 118.6 ps on 21 pins, TB10: 123.4 ps on 12 pins). B's overflow
gate also fails (807 overflows after the first global route; TB17: 597,
TB10: 854), and flat timing of LB4 in TB20 misses setup at SS by 1.2 ps
on one path into leaf 0, which sign-off on the partition's views reads
met. Revision B is therefore not signed off, and the design is not signed
off.

Both tops of record come from one `make signoff SIGNOFF_FLAGS=--record` in
a clone of commit ca83df7, with L18 and LB4 kept by their stamps from the
run of T32 (their scripts are unchanged, and their sign-off ran again with
the recorded figures unchanged). A's top scripts are those of T32; its
stages printed T32's lines through the route stage, and its detailed
routing gave another result (-46.8 ps), which the Vt, ECO and marker
repair stages closed. B's top sign-off of record was run again after the
pending row was removed (commit b7b706f). The earlier tries at the merge
link in this run (whole nodes brought together, commit 935cc5b, and gates
moved to their connections in one pass, commit 9bcff81) were stopped and
are recorded in `runs/merge_link.rst`.

Release 1.2 (see Release below) is of the RTL before the mend. There, one
`make signoff` from a clean clone of commit f9815bc built revision A's
levels from the committed files to GDS and says SIGNOFF PASS at `lea_lane`
and `lea_top`, with flat timing, scan shift, four-state and target scripts
passing (`runs/clean_run.rst`), as L15 and T27. Of revision B, the
partition (run LB2) passes sign-off, and the top (run TB10) misses setup by
37.5 ps on one merge link and clock slew on 12 pins.

## Targets

Both columns are of the mended RTL, from one `make signoff
SIGNOFF_FLAGS=--record` in a clone of commit ca83df7 whose build folder
held the levels of the run of T32 (`runs/merge_link.rst`). A's partition
(L18) and B's partition (LB4) were kept by their stamps, since their
scripts and inputs did not change, and sign-off wrote their recorded
figures unchanged. Revision A's top is run T34 on L18's views, built by
T32's scripts: its stages printed T32's lines through the route stage,
and its detailed routing gave another result. Revision B's top is run
TB20 on LB4's views, with the merge node placement of commit ca83df7; its
sign-off of record ran again at commit b7b706f, with the pending row of
its setup miss removed. The own scripts (`make own-scripts`, `make
b-own-scripts`) ran in the same build.

| target | specification | revision A | revision B |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane +77.4 ps (L18); lea_top +15.3 ps (T34); flat +15.3 ps (L18 with T34) | lea_lane +30.7 ps (LB4); lea_top +9.7 ps (TB20); flat -1.2 ps on 1 path, leaf 0's link from partition 1 (LB4 with TB20), open |
| hold at FF | closes | lea_lane +6.3 ps (L18); lea_top +4.4 ps (T34); flat +0.7 ps, +9.8 ps in `shift` (L18 with T34) | lea_lane +6.8 ps (LB4); lea_top +5.2 ps, +3.5 ps at SS (TB20); flat +5.2 ps, +7.9 ps in `shift` (LB4 with TB20) |
| cross-trigger latency | at most 8 cycles | 6 cycles (bench `test=workload`) | same RTL; LB4 and TB20 proved equivalent to A's netlists of record |
| line rate, sustained workload | 100% | 100% (bench `test=workload`) | same netlist |
| partition utilization | 50% (A), 55% (B) | 50.08% (L18, A's frozen outline) | 54.89% (LB4) |
| channels between partitions | at most 12 um | 5.896 to 6.040 um (T34) | 5.896 to 6.040 um (TB20) |
| SLVT share | at most 25% of cells | lea_lane 0.40% (L18); lea_top 3.33% (T34) | lea_lane 0.93% (LB4); lea_top 6.56% (TB20) |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels, checked by sign-off | as A |
| port budgets | south 320, north 400, east 480, register 2,000 ps | met at every port of both levels; port registers within 34.9 ps (L18) and 26.0 ps (T34) of the mean clock arrival at SS (limit 44.4) | lea_lane met at every port (LB4); lea_top met at every port, port registers within 32.6 ps of the mean at SS (TB20) |
| slew | at most 320 ps | lea_lane 0 pins over, worst 264 ps (L18); lea_top 0 pins over, worst 296 ps (T34) | lea_lane 0 pins over, worst 294 ps (LB4); lea_top 0 pins over, worst 293 ps (TB20) |
| clock slew | at most 60 ps at TT | lea_lane 28.9 ps (L18); lea_top 56.1 ps (T34) | lea_lane 45.8 ps (LB4); lea_top 118.7 ps on 4 pins (TB20), open |
| static IR drop | 3% per rail (1.0% in the partition) | lea_lane 0.31% (L18); lea_top 1.58% (T34) | lea_lane 0.30% (LB4); lea_top 1.88% (TB20) |
| DRC, LVS, routing | clean | clean at both levels | clean at both levels (LB4, TB20) |
| partition size | about 24,000 cells (plan) | 21,604 cells at `EB_ENTRIES` = 16 after synthesis, 30,441 placed with clock, hold and repair buffers (L18) | same netlist |
| top size | about 11,600 cells (plan) | 37,121 cells after synthesis, 52,408 placed (T34) | same netlist, 49,284 placed (TB20) |

Utilization, channels, SLVT share and the pin checks come from `make
check-targets-*`, flat timing from `make flat-timing`, and the rest from
`signoff run`. `runs/signoff.csv` holds each level's recorded figures, and
`runs/runs.rst` lists every run.

## Status

Closed:
- specification, interface, integration notes and design review table (`doc/`), with the reviews of the top's clock distribution (DR17 to DR21), of the revision B plan (DR22 to DR24) and of the south margin's rows and the `xtrig_in` hop (DR25 to DR32)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs
- top-level testbench: every run passes on the RTL; mutants and coverage at both levels in CI (lea_lane 99.8% of lines and 99.4% of branches, 30 of 30 mutants; lea_top 99.8% and 99.5%, 29 of 30)
- elastic buffer occupancy proof at depths 4 and 16 (DR2, `make formal`, in CI with its bad case)
- constraints for both levels and both modes, with the partition's hold budget on inputs from top registers (15 ps)
- partition back end to GDS and views for each corner in a session of its own (`make lane-final lane-views`), ending with an ECO stage that splits a detoured branch over the slew target and routes only the nets that it changed (run E10, and L17 in `runs/front_end_mend.rst`); on the mended RTL, L18 says SIGNOFF PASS and its target check and the scan shift simulation of its final netlist pass (`runs/front_end_mend.rst`)
- top back end to GDS (`make top-final`), with an ECO stage that moves the clock groups behind input ports with little setup (it moved none on T27 and T29 to T34, and two on T26 in run E11) and, from commit 5693676, splits off a load that detailed routing left over the slew target behind a driver that the Vt stage cannot speed up (one on T31, T32 and T34), and then a marker repair stage (`flow/lea_top/marker_repair.tcl`) that runs the router's checker over the ECO nets in a session of its own and routes a net at a marker again round it in another (one marker on T32, two on the same net on T34). The global route stage of both revisions' tops ends by rebuilding its database from DEF, which gets round a database fault that stopped the route stage of T29 and of TB3 with a segmentation fault, and on that flat database each stage reads its SPEF with `|` as the hierarchy separator, so that every driver is annotated (`flow/lea_top/parasitics.tcl`). The route stage repairs on the global routes' parasitics, mends slew again on the last global routes, moves early port groups and mends hold at the partition edges (`runs/top_route_a.rst`, `runs/clean_run.rst`, `runs/front_end_mend.rst`)
- revision A on the mended RTL: T34, with L18 inside, says SIGNOFF PASS (28 checks): setup and hold at every corner in both modes, slew, capacitance, clock slew, port skew, routing, LVS, DRC, IR drop and `levels`; `make own-scripts` passes on L18 and T34: the scan shift simulation of the final netlists (`build/lea_lane/final.v`, 16 chains, and `build/lea_top/final.v` with it in every partition, 145 chains), each with its bad case refused, the four-state reset check, the target checks of both levels and flat timing in both modes at SS and FF (`runs/merge_link.rst`)
- `make signoff` from a clean clone of f9815bc: SIGNOFF PASS at `lea_lane` and `lea_top`, flat timing met in both modes at SS and FF, scan shift through every chain of both levels, the four-state reset check and the target checks passing, each with its bad case (`runs/clean_run.rst`)
- revision B's partition (`make b-lane-final b-lane-views`) on the mended RTL: run LB4, ending with the marker repair stage, says SIGNOFF PASS (28 checks), its pins match revision A's, its target check passes at 54.89%, and the scan shift simulation of its final netlist (`build/lea_lane_b/final.v`, 16 chains) passes with its bad case refused (`runs/front_end_mend.rst`)
- revision B's top placement keeps each merge node input's own gates (fill logic, fill-time multiplexers, their select and the watermark inverters) with that input's queue (`flow/lea_top/merge_nodes.tcl`), so the merge link from `g_branch[0]` into the root crosses its distance once; TB20 meets setup at SS (+9.7 ps) and hold (+5.2 ps at FF, +3.5 ps at SS), and sign-off's `slack` check passes with its pending row removed (`runs/merge_link.rst`)
- own checks: floorplan target check, scan shift simulation (the partition's 16 chains on its global placement netlist and the top's 145 chains on its clock stage's netlist of record in CI; the final netlists of both levels in `make signoff`), four-state reset check (DR6), target check and flat timing (`make check-targets-*`, `make flat-timing`, each with a bad case); `make signoff` runs the whole chain of both revisions with B's pin, overflow and target checks, B's partition beside A's levels once A's partition is placed and B's top once A's top has its clock stage, four jobs at a time, each level signed off as soon as it is built (`SIGNOFF_FLAGS=--record` writes the record), and `make release-LEVEL` applies the release bars afterwards
- hand-off views of both revisions: `make handoff` (below)

Open (`signoff/pending` lists the sign-off misses with their figures):
- revision B's top on the mended RTL (TB20, on LB4, `runs/merge_link.rst`): laid out to GDS, equivalent to A's netlist of record, and passing every sign-off check but `clocks`: clock slew 118.7 ps at TT (limit 60) on 4 leaves of one gate's tree in the root's low queue, the miss of TB10 (123.4 ps on 12 pins) and TB17 (118.6 ps on 21 pins). Moving far leaves to their registers in the clock stage (trial C1, `runs/revision_b.rst`) brought them within 30 um on B but upset the balance of A's clock stage, so it was taken back. B's own scripts pass on TB20 and LB4 (pins, targets and scan shift of both levels, and flat timing but for one path) except the overflow gate and that path: flat timing of LB4 in TB20 misses setup at SS by 1.2 ps from partition 1's `err_valid` register into leaf 0's `low_first`, which sign-off on the partition's views reads met (the views gap below). The overflow gate: the first global route of both revisions' tops ends with overflows (941 on T29 to T34, 807 on TB20, 597 on TB17, 854 on TB10), and DR22 requires none before B's outline is handed off. Revision B and the design are not signed off
- the partition's views count its registers about 7 ps earlier than flat timing does, since `write_timing_model` leaves the partition's own 5% derates out, and they are written with no slew at the clock pin, where the top brings about 40 ps; at FF they hold the partition's inputs 17.6 ps short of its netlist. The top's route stage mends those paths 18 ps wider, and flat timing meets on T34 (setup +15.3 ps, hold +0.7 ps), but the views are not fixed at the cause, and on TB20 flat timing misses setup by 1.2 ps on a path out of partition 1 that sign-off on the views reads met.
- the Vt stages' timer prints setup figures after their swaps that the databases do not give (L18: -457.7 ps, T34: -851.5 ps, TB20: -872.5 ps, where sign-off reads +77.4, +15.3 and +9.7 ps); the stages' closing timing reports and sign-off are read instead
- the ECO stages of both levels route only the nets that they touch, holding every other net as special wiring with its patches and via enclosures (`flow/route_nets.tcl`), since an ordinary incremental route of the Vt stage's database stops on DRT-1231 at pins of untouched nets (`runs/front_end_mend.rst`). The router does not report a corner spacing between a net that it routes and held wiring, and it keeps its own copy of the design through a session, so only its checker in a new session finds such a marker (LB4, T31, T32, T34). The top's marker repair stage checks and routes in separate sessions. B's partition's marker repair stage still runs its checker and its router in one session, so its router works on the checker's copy, in which no net is held, and counts 350 Metal Spacing violations that sign-off does not report; it ends the router after two passes, and LB4 passes sign-off. A's partition has needed no repair (L18).
- A's top's detailed routing does not repeat: T29 to T32 and T34 printed the same lines through the route stage and ended detailed routing at -44.2, -50.7, -66.2, -53.6 and -46.8 ps of setup; the earlier databases are gone, so whether the router's input or the router differed is not known (`runs/front_end_mend.rst`, `runs/merge_link.rst`). On T32 and T34 the Vt, ECO and repair stages closed what detailed routing left, but a rebuild can leave a miss that they do not mend, such as a marker between two nets that the ECO stage did not touch
- one mutant survives at the top (a register-return bit that only a counter past 2^31 sets), and the partition's `rs_chien` survivor is shown equivalent by a proof run by hand (`doc/verification.rst`)
- 16-bit marker numbers limit a stalled error stream to fewer than 32,768 timestamp boundaries (`doc/spec.rst`, Merge)
- the top's own logic is 3.2 times the plan's size, mostly the merge queues, the readout buffer and the readout stages
- `flow/lea_top/merge_nodes.tcl` sorts the tree's cells into nodes and parts twice, in six lines of the same shape (the placement and its report), as the `duplicates` tool shows; the script is left as it built TB20, since a change to it rebuilds B's top from its global placement

## Release 1.2

Release 1.2 is commit f9815bc's scripts, with revision A as its `make
signoff` built it and revision B's databases of record named in the table.
Against release 1.1 it schedules `make signoff` by level, so that both
revisions fit in one run, and fixes two faults of the top's clock balance
that the clock-stage trial C1 found. `signoff run --release` (`make
release-LEVEL`) was run on revision A's levels of that run, after their
record, and earlier on B's databases (`runs/release.rst`). TB10 has had no
release run of its own: its recorded run says SIGNOFF OPEN with `slack`
and `clocks` open, which the release bars fail.

| level | run | verdict | fails under the release bars |
|---|---|---|---|
| lea_lane | L15, `make signoff` at f9815bc | SIGNOFF PASS, 28 checks passed | none |
| lea_top | T27, `make signoff` at f9815bc | SIGNOFF PASS, 29 checks passed | none |
| lea_lane, revision B | LB2 | SIGNOFF PASS, 30 checks passed | none |
| lea_top, revision B | TB8 | SIGNOFF FAIL, 29 checks passed | slack, clocks |

The lock check is not applicable in a clone outside the project's own
folder, which is why revision A's runs count one check fewer than before.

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
refusing a GDS that sign-off did not judge. In the clone of the `make
signoff` run at f9815bc it built 31 files (725 MB) from L15 and T27, and
with `REVISION=B` on LB2 and TB10 31 files (684 MB), every handed-off
database the one that sign-off judged. The verdicts it copies are those of
the recorded runs: PASS for L15, T27 and LB2, and OPEN for TB10. The chip team's notes are in `doc/integration.rst`.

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
