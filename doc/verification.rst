Merzig-LEA verification
=======================

The top level ``lea_top`` is checked by one self-checking testbench,
``tb/lea_tb.sv`` with its helper package ``tb/lea_tb_pkg.sv``. It was written
from the specification, the interface note and the reference model, not from
the RTL. It builds with Verilator (``--binary --timing``) from ``rtl/*.sv``,
``tb/models/*.v`` and the two bench files, and runs from the top of the
checkout. Each run is chosen by ``+test=NAME`` and ``+seed=N``, and the
sign-off tool adds ``+period_ns``. A run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the reason at the first failed check.

Stimulus
--------

Most runs replay a case from ``tests/cases/``, which the reference model
writes: the symbol words of all eight lanes, the dwords that each lane keeps,
the error records in their order on ``err_tdata``, the injected errors and the
final counters. The bench writes the case's ``LANE_CTRL`` values, fires the
capture trigger, drives one line of each ``sym<k>.hex`` a cycle and compares
what comes out with the model.

Runs that need errors at chosen cycles (equal timestamps, boundaries, resets)
use the bench's own 8b/10b line generator. It encodes dwords with running
disparity, puts a code error (a character in neither column) or a disparity
error (the other column's character) into a chosen byte, restarts a lane with
``ser_lock`` low, filler bits for an alignment offset and a preamble, and paces
the words at full (15/15), SAS-3 (8/15) or SATA (4/15) duty. The preamble is
a K28.5 in its positive-disparity form, eleven D10.2 characters and then
ALIGNs. The running disparity is then negative wherever the new phase takes
effect, one or two words after the first comma, and its restart there finds
no error. The generator notes the edge that samples each word that completes a
character in error and each word that completes a dword in error.

The bench keeps its own random generator, seeded from ``+seed``, so a run
repeats exactly on any simulator.

Checks in every run
-------------------

These checks are always on:

- ``err_tdata``: within a boundary interval a record's time never decreases,
  and records with equal times leave in lane order. Markers have their
  reserved bits at 0, sequence numbers that increase as serial numbers, high
  time 0 after a clear and one more after a single wrap. Counts are 1 to 63.
- ``cap_``: every beat of a burst has one ``cap_tid``, a burst has at most 32
  beats and ``cap_tlast`` exactly on the 32nd beat or the window's last row.
  A window starts with bit 31 and ends with bit 30 of ``cap_tuser``, has the
  length that ``CAP_CFG`` gave at its trigger, and has bit 29 on its trigger
  row only. Sideband times do not go back within a window. A burst never
  passes over a lane whose window is part-way through upload.
- AXI4-Stream: an item or beat that is not taken stays valid and unchanged.
- Cross-trigger: where lane ``k`` is mapped to ``xtrig_out[k]`` alone, a
  pulse must come exactly 6 edges after the edge that sampled a word that
  completed a character in error (the cross-trigger table of the
  specification), and at no other time. A word in error in the cycle right
  after another one on the same lane continues that lane's event level and
  gives no pulse of its own.
- Core reset: ``cap_tvalid``, ``err_tvalid`` and ``xtrig_out`` are low from
  the fourth edge after ``rst_core_n`` falls until three edges after it rises.
- Register port: ``reg_ack`` rises only with ``reg_req`` high, falls only
  with ``reg_req`` low (outside a ``rst_reg_n`` reset), and ``reg_rdata``
  holds while ``reg_ack`` is high.
- Case replays compare every record's fields with the model, require the
  time of each record to be a fixed number of cycles after its first error,
  compare every uploaded window row (dwords and primitive flags) with the
  model's kept dwords, and compare the lane counters and ``ALIGN`` with the
  model at the end. ``ERR_RECORDS``, ``ERR_MARKERS`` and ``CAP_BEATS`` must
  equal what the bench took.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does and checks
     - design review
   * - ``test=workload``
     - Errors of both kinds in every byte on all lanes at full duty with the
       cross-trigger checked, then the ``sustained_150b`` case on all eight
       lanes at full duty with ``cap_tready`` and ``err_tready`` low in random
       bursts, and ``cap_tready`` held low for 500 cycles in mid-burst once
       from each partition. Prints ``FIGURE line_rate_pct`` and
       ``FIGURE xtrig_latency_cycles``.
     - DR2, DR8, DR9
   * - ``test=xtrig``
     - The ``span_full`` and ``span_sata`` cases (alignment offsets 0 to 19,
       a code error in a character that spans two words) on every lane, and
       bench errors in both characters of a word at SATA duty. Prints
       ``FIGURE xtrig_latency_cycles``.
     - DR3, DR10
   * - ``test=prims``
     - The ``prims_8b10b`` case (every primitive class, CONT with junk, lanes
       0 to 3 at SAS-3 and 4 to 7 at SATA duty) with a ``CAP_CFG`` write and a
       second trigger while the windows fill, then ``nostrip_8b10b``.
     -
   * - ``test=errors``
     - The ``errors_8b10b`` and ``errors_150b`` cases: code, disparity and FEC
       errors, correctable and not, bad headers, runs that fold.
     -
   * - ``test=burst``
     - The ``burst_8b10b`` case: a code error on every character of lane 0
       for 5,000 cycles with sparse errors on the other lanes. Other lanes'
       records must leave within the latency bound, and lane 0's record counts
       must add up to the errors injected with nothing dropped.
     - DR5
   * - ``test=merge``
     - Lanes 0 to 3 in lockstep with errors at equal and crossing positions,
       so that lanes 1 and 2 meet at the second merge level with equal and
       crossing times, at full and SATA duty, with traffic on lanes 4 to 7.
     - DR1
   * - ``test=boundary``
     - ``ts_sync`` swept across a record in flight on lane 0 with lane 1
       silent, a ``TS_LOW`` load of 2^32 - 100 run through the wrap with
       records on two lanes, and ``err_tready`` held low across two clears
       with records queued on two lanes. Order, the marker sequence (the first
       boundary after reset is 1, then one marker a boundary) and the rebuilt
       time of every record are checked, with a latency bound.
     - DR4, DR11
   * - ``test=protect``
     - The ``sustained_150b`` case twice over as one stream, with ``cap_tready``
       low in lane 0's first burst long enough for every lane to come round
       to its waiting window. The window must be uploaded intact, every lane
       must count refused dwords in whole entries, and a later window must
       still be taken. Only the first pass is compared with the model.
     - DR12
   * - ``test=resets``
     - Core reset and register port reset each alone in mid-traffic, with an
       access in the first ``clk_reg`` cycle after each, ``ts_sync`` and
       ``xtrig_in`` ignored during the core reset; a core reset while
       ``reg_ack`` and ``reg_req`` are high; a request held through a register
       port reset; both resets together and the core reset alone at their
       minimum lengths from a random state, then every register read back.
     - DR13, DR6 (in part)
   * - ``test=transfer``
     - A write cut by the core reset, the register port reset and both, at
       every core cycle of the transfer.
     - DR13
   * - ``test=registers``
     - Reset values, read and write, ignored address bits, unmapped and
       read-only addresses, the timestamp registers across a load, a wrap and
       ``ts_sync``, the ``xtrig_in`` and lane event matrix, ``TRIG_MASK``, the
       error log enable, counter reads and ``CNT_CLEAR`` against the errors
       in flight, lane disable, the three capture trigger sources and
       ``LANE_STATUS``.
     -

Decisions
---------

The specification leaves some figures and cases to the testbench:

- The record latency bound, from the edge of the word that completes the
  dword in error to the edge that takes the record at ``err_tdata`` with
  ``err_tready`` high, is 96 cycles in 8b/10b and 128 cycles in 128b/150b.
  The latency of a folded record counts from its first error. Lane 0 of the
  burst case is left out, since a run of 63 errors takes about 60 cycles
  before its record closes.
- In 8b/10b every record's time must be the same number of cycles after its
  first error. In 128b/150b the dwords leave the decoder at their own pace,
  so a record's time may differ by up to 8 cycles from that fixed latency.
  The model keeps first errors on different lanes 24 cycles apart in
  128b/150b, so the order of records does not depend on it.
- When a case is replayed twice as one stream, the second pass starts with the
  stripper and elastic buffer state that the first left, which the model does
  not know. ``CNT_KEPT`` may then differ by up to 64 dwords a pass, and only
  the first window is compared with the model.
- A window's rows may overlap the rows of the lane's previous window, since
  rows are released once read, so later windows are searched for in all of the
  lane's kept dwords.
- Case windows are sized from the kept dwords of each lane, a third of its
  rows and at most 128, so that the first window fills within the case.

Not covered
-----------

- Counter saturation at 0xFFFF_FFFF, which needs 2^32 events.
- ``EB_ENTRIES`` at 4: the bench cannot override the package, so the depth-4
  runs of DR2 and DR9 need a second build with ``LEA_EB_ENTRIES`` defined.
- The scan ports, which are only stitched after placement.
- The exact number of refused dwords: ``sustained_150b`` keeps fewer dwords a
  lane than one turn of the 2,048-dword ring, so the protect run replays it
  twice and checks only that every lane refuses whole entries.
- A ``TS_LOW`` write in the same cycle as a ``ts_sync`` edge, and entries
  dropped while capture is off, which the bench cannot place in one cycle or
  observe.
