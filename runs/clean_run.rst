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
