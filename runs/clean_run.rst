make signoff from a clean checkout
==================================

Every earlier record was built stage by stage, with ECOs run by hand before
their scripts joined the chain. This run builds both levels of both
revisions from the committed files with one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone, with an empty ``build/``, and
signs off each level as it is built.

How it ran
----------

``make signoff`` was first started at commit a26e686. While the partition
was in its route stage, the later commits up to f9815bc changed the top's
clock-stage balance (trial C1 in ``runs/revision_b.rst``), the schedule of
the ``signoff`` target, B's overflow gate's bad case and the release
targets, and none of them touches a file that the partition's stages read.
The clone was moved to f9815bc, and the first ``make`` was stopped. Its route
stage's OpenROAD process ran to its end on its own, and ``make signoff
SIGNOFF_FLAGS=--record`` at f9815bc then found the partition up to its route
stage current by the content of its inputs, and built the rest. Every
result below is therefore a build of f9815bc's files.

The schedule: A's partition to its views, A's top to its clock stage (which
writes the top's netlist of record), then A's top and revision B side by
side, three jobs at a time, each level signed off once it is built.

Partition
---------

The partition came out as L15 again. Its final DEF is byte for byte the one
of L15, and the Vt and ECO stages printed the same lines::

  Vt: threshold 150 ps, 6946 swapped to LVT, 0 undone, SLVT 0.8%, worst setup 39.1 ps
  Eco: fanout2294/A at 641 ps, buffer eco_split1 at (46.0, 58.0) um
  Eco: 0 pins over 300 ps at SS after routing, worst setup 39.1 ps

Sign-off, with the record written to the clone's ``runs/signoff.csv``::

  SIGNOFF PASS lea_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no locked limits beside the clone to compare with, and
says so, as in CI. Setup +39.1 ps and hold +7.4 ps, as
recorded for L15. Stage times on a loaded machine: route about 97 minutes,
ECO 46 minutes (the router's second pass after DRT-1231), the rest under
5 minutes each.

Top
---

The top was built again from its floorplan on L15's views, which differ
from those that T25 was placed on, and with the scan inputs' south budget
(run T27). Its clock stage gave the groups from 617.6 to 636.6 ps at SS,
as in the clock-stage trial on the same placed database. The stages'
own lines::

  Stage global_route: -3.8 ps worst setup slack, -3.8 ps total
  Stage clock_balance: -21.1 ps worst setup slack, -38.4 ps total
  Route: 6 gates of port registers clocked later
  Stage hold_mending: -4.0 ps worst setup slack, -4.0 ps total
  Timing: 1898 delay buffers for hold, worst hold slack 6.1 ps
  Timing: setup at slow, worst slack -40.7 ps, total negative slack -89.0 ps      (after detailed routing)
  Timing: hold at fast, worst slack -6.5 ps, total negative slack -87.9 ps
  Vt: setup pass 2, 1 endpoints under 10 ps, 3 of 3 cells to SLVT, worst setup 16.1 ps
  Vt: hold pass 2, 4 endpoints under 5 ps at FF, 5 of 5 cells slower, worst hold 4.7 ps
  Eco: no clock group moved, database copied

The first global route ended with 845 overflows (T22: 865), so DR22's gate
would still refuse this outline's routing if it were B's. Unlike T25,
detailed routing left setup 37 ps worse than the last global
routes, and the Vt stage took it back by moving 45 cells to SLVT and hold
by slowing 305 cells. No clock group behind an input port was left under
20 ps of setup, so the ECO stage changed nothing. Sign-off::

  SIGNOFF PASS lea_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T26 (stage by stage)
     - T27 (make signoff)
   * - setup at SS
     - +11.2 ps
     - +7.2 ps, ``xtrig_in[1]`` into ``u_xtrig/in_q[1]``
   * - hold at FF
     - +5.0 ps
     - +3.6 ps, ``g_leaf[0]`` into ``g_branch[0]``'s low queue
   * - port skew at SS
     - 40.0 ps
     - 41.0 ps (limit 44.4), ``u_cap_read/u_out_queue/read_slot[4]``
   * - clock slew at TT
     - 56.5 ps
     - 51.4 ps
   * - worst slew at SS
     - 297 ps
     - 299 ps (limit 320)
   * - IR drop, VSS and VDD
     - 1.58%
     - 1.58% and 1.26%
   * - cell area
     - 8,685.9 um2
     - 8,839.7 um2
   * - DRC, LVS, routing
     - clean
     - clean

Stage times on a loaded machine: detailed routing 62 minutes, route stage
16 minutes, the clock stage and global placement 7 minutes each.

Own scripts
-----------

Revision A's own scripts followed the top's sign-off in the same run
(``make own-scripts``), all passing, each bad case refused::

  Timing: setup func SS, worst slack 13.0 ps, total negative slack 0.0 ps
  Timing: hold func SS, worst slack 15.9 ps, total negative slack 0.0 ps
  Timing: hold func FF, worst slack 3.6 ps, total negative slack 0.0 ps
  Timing: hold shift SS, worst slack 30.0 ps, total negative slack 0.0 ps
  Timing: hold shift FF, worst slack 8.6 ps, total negative slack 0.0 ps
  Scan shift lea_lane: PASS, 16 chains, 5820 scan flops at this level, 792 shift cycles, 59 s
  Scan shift lea_top: PASS, 145 chains, 11234 scan flops at this level, 1458 shift cycles, 109 s
  reset_x: PASS (kit gate x inputs passed; kit gate random inputs passed; strict gate x inputs passed; strict gate random inputs passed)
  Target slvt_share: 3.81% (2105 of 55210 cells, limit 25%) PASS
  Target channels: 5.896 to 6.040 um (limit 12.0 um) PASS
  Target pin_sides: 0 pins off their side (north 362, south 466, east 16, west 87) PASS

Flat timing meets on T27 without the ECO's moves that T26 needed behind
``cap_tready`` (setup +13.0 ps at SS against +4.2 ps on T26).

Running ``make lane-final lane-views top-final`` again at f9815bc afterwards
ran the top's ECO stage again, and nothing else. With no clock group to
move, the stage copies the Vt stage's files, and the copy kept the source's
date, older than the stage's stamp. The copy's content was unchanged, so the
final database and GDS stood. The ECO stages now date their copies (the
commit after this record).

Release bars and hand-off
-------------------------

After the record, ``make release-lea_lane`` and ``make release-lea_top`` in
the clone::

  SIGNOFF PASS lea_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lea_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` there built 31 files (725 MB) from L15 and T27, and found
the eight handed-off files that sign-off judges equal to those it judged.

Revision B
----------

B's branch started once A's top had its clock stage. B's plan from T27's
clock-stage database gave the same outline as before (407 core rows, a die
of 135.540 um), and B's partition was built while A's top was routed. Its
Vt stage's DEF is byte for byte LB2's, and its sign-off says::

  SIGNOFF PASS lea_lane_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

B's top, laid out from T27's netlist of record (run TB11), was still being
built when this record was written, so revision B's top of record stays
TB10. Its first global route ended with 736 overflows (TB10: 854), so
DR22's gate still refuses it, and setup read -64.2 ps at SS after the clock
balance on the global routes (TB10: -55.7 ps)::

  Stage global_route: -41.7 ps worst setup slack, -656.3 ps total
  Stage clock_balance: -64.2 ps worst setup slack, -1456.5 ps total
