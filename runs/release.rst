Release bars
============

``signoff run signoff/NAME.toml --release --out build/release/NAME`` applies
the release bars, under which an item on the pending list fails. It was run
on the databases of record of every level of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - level
     - run
     - verdict
     - what fails
   * - lea_lane
     - L15, ``make signoff`` at f9815bc
     - SIGNOFF PASS, 28 checks passed (lock not applicable in the clone)
     - nothing
   * - lea_top
     - T27, ``make signoff`` at f9815bc
     - SIGNOFF PASS, 29 checks passed (lock not applicable in the clone)
     - nothing
   * - lea_lane
     - L15
     - SIGNOFF PASS, 29 checks passed
     - nothing
   * - lea_top
     - T25 with L15
     - SIGNOFF PASS, 30 checks passed
     - nothing
   * - lea_lane
     - L14, before L15
     - SIGNOFF FAIL, 28 checks passed
     - ``electrical``: one pin over the slew limit at every corner, 641 ps
       at SS at ``fanout2294/A``
   * - lea_top
     - T25 with L14
     - SIGNOFF FAIL, 29 checks passed
     - ``levels`` (the partition says OPEN)
   * - lea_top
     - T23, before T25
     - SIGNOFF FAIL, 27 checks passed
     - ``electrical`` (one pin, 341 ps), ``clocks`` (port skew 45.9 ps, limit
       44.4), ``levels``
   * - lea_lane_b
     - LB2
     - SIGNOFF PASS, 30 checks passed
     - nothing
   * - lea_top_b
     - TB8
     - SIGNOFF FAIL, 29 checks passed
     - ``slack`` (setup -45.0 ps on 1 endpoint, hold -4.5 ps at SS on 2),
       ``clocks`` (clock slew 123.0 ps at TT on 12 pins)
   * - lea_top_b
     - TB6, before TB8
     - SIGNOFF FAIL, 28 checks passed
     - ``slack`` (setup -70.5 ps on 2 endpoints), ``clocks`` (clock slew
       110.6 ps at TT on 12 pins), ``electrical`` (4 pins over the slew limit,
       worst 517 ps)

The lines of the top runs, in the order of the table::

    SIGNOFF PASS lea_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS lea_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lea_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lea_top (not signed off): 27 passed; failed: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lea_top_b (not signed off): 29 passed; failed: slack, clocks; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL lea_top_b (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, faults

Under the release bars the mutant check counts the design's own bench alone:
96.7% of the top's mutants are caught, and the survivor is the register-return
bit 31 of ``doc/verification.rst``. Both tops pass it.
