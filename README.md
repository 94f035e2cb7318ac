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
misses sign-off at both levels on a few items. Of revision B, the partition
passes sign-off (run LB2, also under the release bars), and the top is
routed to GDS (run TB6) and misses setup on one merge link.

The partition of record for revision A is run L14, built by `make lane-final
lane-views` from the committed scripts. Its sign-off (`signoff run
signoff/lea_lane.toml`) says SIGNOFF OPEN with 27 checks passed: setup is met
by 39.1 ps and hold by 8.6 ps, and the only miss is one pin over the slew
limit (641 ps at SS), the input of a fanout buffer at the end of a 40 um
branch. Three attempts have missed that pin (`runs/lane_route_a.rst`).

The top of record is run T23, built by `make top-final` on L14. Setup and
hold pass at every corner in both modes (+1.4 ps at SS, +0.1 ps at FF), as do
routing, LVS, DRC, IR drop, clock slew and port buffers. It misses the slew
limit on one pin at SS (341 ps, a readout stage flop's output on a 65 um
net) and port skew at SS at one output queue register (45.9 ps against
44.4), and `levels` stays open while the partition is OPEN. T23's route stage
reads the constraints once the global routes' parasitics are in, as sign-off
does, repairs setup to a 30 ps margin before and after the hold repair,
repeats long nets and mends hold at the partition edges to 15 ps
(`runs/top_route_a.rst`). Flat timing over L14 and T23 passes setup at SS and
misses hold at FF by 11.6 ps on lane 3's south inputs, and by 0.4 ps on two
paths in `shift` mode. `signoff/pending` lists every miss with its figure. The
RTL froze at commit a9f9b13; the changes since, each with its reason, are
listed in `doc/spec.rst` (RTL freeze), the last of them the `xtrig_in` hop.

Revision B is planned from revision A's netlists of record
(`flow/revision_b.tcl`: 922 x 135.54 um, partitions at 407 rows and 54.9%).
Its partition, run LB2 (`make b-lane-final b-lane-views` on L14's netlist),
passes sign-off with setup met by 81.7 ps and hold by 6.5 ps, its pins match
A's (`make b-check-pins-lane`) and its target check passes (54.94%, `make
check-targets-lane-b`). B's top, laid out from the top's netlist of record
(run TB6, T23's route stage), is routed to GDS. Its global route stage ends
by rebuilding the database from DEF, since the clock balance left B's flat
database unable to take new cells and be read back, which stopped run TB3.
TB6's sign-off passes hold, routing, DRC, LVS, IR drop, equivalence and the
check against A's netlist, and its target check passes. It misses setup at
SS by 70.5 ps on two endpoints of the merge link into the root, clock slew at
TT (110.6 ps on 12 pins of one gate's leaves in the root) and the slew limit
on 4 pins, and its sign-off says SIGNOFF OPEN with 27 checks passed. Its
first global route, like A's, ends with overflows, which the overflow gate of
DR22 refuses (`runs/revision_b.rst`). `make signoff` builds and signs off
both revisions.

![lea_lane routed and filled, run L14](runs/lane_final_a.png)

## Targets

Figures for `lea_lane` come from the sign-off of run L14 (stage scripts of
commit aa97a9e, signed off in the checkout of commit cbf402c). Figures for
`lea_top` come from run T23 and for B's top from run TB6, both built with
the stage scripts of commit 60c3c4e on L14's and LB2's partitions (their
stages before the route stage are those of T22 and TB5, whose scripts did
not change) and signed off in that checkout. Revision B's partition figures come
from run LB2. `runs/runs.rst` lists every run.

| target | specification | measured (revision A unless B is named) | run |
|---|---|---|---|
| clock period, WNS at SS | 888.8 ps | lea_lane +39.1 ps; lea_top +1.4 ps; flat +1.4 ps; B's lea_lane +81.7 ps; B's lea_top -70.5 ps (2 endpoints, the merge link into the root) | L14, T23, LB2, TB6 sign-off; `make flat-timing` |
| hold at FF | closes | lea_lane +8.6 ps; lea_top +0.1 ps (+15.4 ps at SS); flat -11.6 ps (lane 3's south inputs), -0.4 ps in `shift`; B's lea_lane +6.5 ps; B's lea_top +3.7 ps | L14, T23, LB2, TB6 sign-off; `make flat-timing` |
| cross-trigger latency | at most 8 cycles | 6 cycles | bench `test=workload`, L14 sign-off |
| line rate, sustained workload | 100% | 100% | bench `test=workload`, L14 sign-off |
| partition utilization | 50% (A), 55% (B) | 49.91% (A); 54.94% (B) | L14 `make check-targets-lane`; LB2 `make check-targets-lane-b` |
| channels between partitions | at most 12 um | 5.896 to 6.040 um (A and B) | T23, TB6, `make check-targets-top`, `make check-targets-top-b` |
| SLVT share | at most 25% of cells | lea_lane 0.8%; lea_top 4.28%; B's lea_lane 0.2%; B's lea_top 7.25% | L14, T23, LB2, TB6, `make check-targets-*` |
| setup / hold uncertainty | 27 / 8 ps | in the constraints of both levels, checked by sign-off | L14, T23 sign-off |
| port budgets | south 320, north 400, east 480, register 2,000 ps | lea_lane met at every port; lea_top port registers within 45.9 ps of the mean clock arrival at SS (limit 44.4, one register over); B's lea_top within 29.7 ps; every port buffered, every south pin's buffer under its pin | L14, T23, TB6 sign-off, `make check-targets-top` |
| clock slew | at most 60 ps at TT | lea_lane 34.0 ps; lea_top 54.7 ps; B's lea_lane 34.7 ps; B's lea_top 110.6 ps (12 pins over) | L14, T23, LB2, TB6 sign-off |
| static IR drop | 3% per rail (1.0% in the partition) | lea_lane 0.38%; lea_top 1.58%; B's lea_lane 0.33%; B's lea_top 1.87% (worst rail) | L14, T23, LB2, TB6 sign-off |
| partition size | about 24,000 cells (plan) | 21,534 cells at `EB_ENTRIES` = 16 after synthesis, 30,666 placed with clock, hold and repair buffers | L14 sign-off |
| top size | about 11,600 cells (plan) | 37,121 cells after synthesis, 52,418 placed | T23 sign-off |

## Status

Closed:
- specification, interface, integration notes and design review table (`doc/`), with the reviews of the top's clock distribution (DR17 to DR21), of the revision B plan (DR22 to DR24) and of the south margin's rows and the `xtrig_in` hop (DR25 to DR32)
- Murphi models of the merge node and the stripper (`make model`, about 4 minutes)
- Python reference model and generated cases (`model/`, `tests/cases/`)
- RTL of both levels at full size: 8 partitions, 32 SRAMs
- top-level testbench: every run passes on the RTL; mutants and coverage at both levels in CI (lea_lane 99.8% of lines and 99.4% of branches, 30 of 30 mutants; lea_top 99.8% and 99.5%, 29 of 30)
- elastic buffer occupancy proof at depths 4 and 16 (DR2, `make formal`, in CI with its bad case)
- constraints for both levels and both modes, with the partition's hold budget on inputs from top registers (15 ps)
- partition back end to GDS and views for each corner in a session of its own (`make lane-final lane-views`); L14's sign-off passes every check but the slew limit on one pin
- top back end to GDS (`make top-final`), with rows in the south margin for every south pin's buffer, the shared clock trunk, the region trees, far leaves split in boxes, the clock balance on the placement estimate and again on the global routes, hold repaired after that balance and mended after the reroute, a route stage that reads the constraints on the global routes and repairs setup to a margin before and after hold, and threshold-voltage swaps on the routed database; T23's sign-off passes setup and hold at every corner, clock slew, routing, LVS, DRC, IR drop and port buffers, and its target check passes every target
- revision B's partition (`make b-lane-final b-lane-views`): run LB2 says SIGNOFF PASS, its pins match revision A's and its target check passes at 54.94%
- revision B's top routed to GDS from the top's netlist of record (`make b-top-final`, run TB6): its pins are placed by its floorplan stage as in TB5, which matched revision A's, and its target check passes
- own checks: floorplan target check, scan shift simulation (the partition's 16 chains, the top's 145 chains on T21's netlist of record), four-state reset check (DR6), target check and flat timing (`make check-targets-*`, `make flat-timing`, each with a bad case); `make signoff` runs the whole chain of both revisions with B's pin, overflow and target checks
- hand-off views: `make handoff` (below)

Open (`signoff/pending` lists the sign-off misses with their figures):
- lea_lane (L14): one pin over the slew limit, 641 ps at SS at the end of a 40 um fanout branch; three attempts have missed it (ECO with a new route, E7 and E8; a repair limit of 200 ps, L13; driver swapped to SLVT, L14)
- lea_top (T23): one slew pin at SS (341 ps, a readout stage flop's output on a 65 um net), port skew 45.9 ps at SS at one output queue register, the first of a scan chain (limit 44.4); the partition's OPEN verdict keeps `levels` open
- the ECO stages of both levels are out of the chain: their detailed routes did not finish (E6 on T17, E9 on T21 with 649 violations left; E7 and E8 on L12, where the routed database read back routes with 156 violations with nothing changed)
- flat timing on L14 and T23: hold -11.6 ps at FF in `func` mode on 40 endpoints, lane 3's input registers behind its south pins, which pass at each level alone, and -0.4 ps in `shift` mode on two paths (partition 4 into the readout, one of lane 3's south inputs); setup and hold at SS pass
- revision B's top (TB6): setup -70.5 ps at SS on 2 endpoints (the merge link from `g_branch[0]` into the root, whose capture clock comes 104 ps early), clock slew 110.6 ps at TT on 12 pins, 4 slew pins, worst 517 ps (SIGNOFF OPEN, 27 checks passed); B's global route stage rebuilds its database from DEF to get round a database fault of its clock balance (TB3, TB4); the first global route of both revisions' tops ends with overflows (865 and 854), and DR22 requires none before B's outline is handed off
- the route stage of this commit also delays a clock gate whose port registers stand more than 30 ps before the mean, delays the clock of a register that still misses setup after the repair, repairs slew to a fifth under the repair limit, and holds nets into held cells while long nets are repeated (the resizer stopped on them in B's database); T23 and TB6 were built before these changes. On A (run T24) the gate delay closed port skew, but setup missed by 3.2 ps on 4 `cap_tready` paths and 7 pins missed the slew limit, so T23 stays the top of record (`runs/top_route_a.rst`); on B (run TB7) the later clock of the root's `low_first` took setup to -50.2 ps on one endpoint and the slew pins to 3, but hold missed by 0.9 ps in the root's low queue and its clock slew rose to 165.7 ps, so TB6 stays B's top of record (`runs/revision_b.rst`)
- release 1.0: `signoff run --release` passes at B's partition (LB2, 30 checks) and fails at A's partition on its slew pin (L14, 28 checks passed); it was not run at the tops, whose items are open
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
refusing a GDS that sign-off did not judge. On L14 and T22 it built 31
files (697 MB), and with `REVISION=B` on LB2 and TB5 31 files (670 MB), with
the verdicts PASS for B's partition and OPEN for the other levels, and every
handed-off database the one that sign-off judged. The chip team's notes are in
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
