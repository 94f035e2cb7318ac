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
what comes out with the model. The model follows the alignment timing of the
specification, so every final counter of a case is exact, ``CNT_DWORDS``
included.

Runs that need errors at chosen cycles (equal timestamps, boundaries, resets)
use the bench's own 8b/10b line generator. It encodes dwords with running
disparity, puts a code error (a character in neither column) or a disparity
error (the other column's character) into a chosen byte, restarts a lane with
``ser_lock`` low, filler bits for an alignment offset and a preamble, and paces
the words at full (15/15), SAS-3 (8/15) or SATA (4/15) duty. The preamble is
a K28.5 in its positive-disparity form, eleven D10.2 characters and then
ALIGNs, the same lead-in that the model's cases use. The new phase takes
effect at the first valid word two or more cycles after the word with the
first comma, which always falls among the D10.2. The running disparity is
negative there, so its restart finds no error. The generator notes the edge
that samples each word that completes a character in error and each word that
completes a dword in error.

The bench keeps its own random generator, seeded from ``+seed``, so a run
repeats exactly on any simulator. It judges no output before the core reset
has acted, and it passes from the random start values of the sign-off build.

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
  model's kept dwords, and compare every lane counter and ``ALIGN`` with the
  model at the end. ``ERR_RECORDS``, ``ERR_MARKERS`` and ``CAP_BEATS`` must
  equal what the bench took.

Runs
----

CPU times are those of the sign-off build on this machine. The twelve runs
take about 29 s together, within the 40 s that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 14 52 20 14

   * - run
     - what it does and checks
     - design review
     - CPU time
   * - ``test=workload``
     - Errors of both kinds in every byte on all lanes at full duty with the
       cross-trigger checked, then the ``sustained_150b`` case on all eight
       lanes at full duty with ``cap_tready`` and ``err_tready`` low in random
       bursts, and ``cap_tready`` held low for 500 cycles in mid-burst once
       from each partition. Prints ``FIGURE line_rate_pct`` and
       ``FIGURE xtrig_latency_cycles``.
     - DR2, DR8, DR9
     - 1.6 s
   * - ``test=xtrig``
     - The ``span_full`` and ``span_sata`` cases (alignment offsets 0 to 19,
       each after a fall of ``ser_lock``, a code error in a character that
       spans two words) on every lane, and bench errors in both characters of
       a word at SATA duty. Prints ``FIGURE xtrig_latency_cycles``.
     - DR3, DR10
     - 1.4 s
   * - ``test=prims``
     - The ``prims_8b10b`` case (every primitive class, CONT with junk, lanes
       0 to 3 at SAS-3 and 4 to 7 at SATA duty) with a ``CAP_CFG`` write and a
       second trigger while the windows fill, then ``nostrip_8b10b``.
     -
     - 2.6 s
   * - ``test=errors``
     - The ``errors_8b10b`` and ``errors_150b`` cases: code, disparity and FEC
       errors, correctable and not, bad headers, runs that fold. In
       ``errors_150b`` every lane loses ``ser_lock`` in the cycle after the
       last word of a codeword, with codewords still in the decoder, and locks
       again on a new preamble.
     -
     - 2.5 s
   * - ``test=burst``
     - The ``burst_8b10b`` case: a code error on every character of lane 0
       for 5,000 cycles with sparse errors on the other lanes. Other lanes'
       records must leave within the latency bound, and lane 0's record counts
       must add up to the errors injected with nothing dropped.
     - DR5
     - 1.7 s
   * - ``test=merge``
     - Lanes 0 to 3 in lockstep with errors at equal and crossing positions,
       so that lanes 1 and 2 meet at the second merge level with equal and
       crossing times, at full and SATA duty, with traffic on lanes 4 to 7.
     - DR1
     - 0.3 s
   * - ``test=boundary``
     - ``ts_sync`` swept across a record in flight on lane 0 with lane 1
       silent, a ``TS_LOW`` load of 2^32 - 100 run through the wrap with
       records on two lanes, and ``err_tready`` held low across two clears
       with records queued on two lanes. Order, the marker sequence (the first
       boundary after reset is 1, then one marker a boundary) and the rebuilt
       time of every record are checked, with a latency bound.
     - DR4, DR11
     - 0.6 s
   * - ``test=protect``
     - The ``sustained_150b`` case with 16-row windows and ``cap_tready`` low
       in lane 0's first burst until every lane has come round to its waiting
       window and refused at least 16 dwords. The windows must be uploaded
       intact. The second windows are 64 rows long and reach back over the
       row with the loss flag, whose place in the model's kept dwords must
       skip exactly the lane's ``CNT_CAP_REFUSED`` dwords, in whole entries.
     - DR12
     - 1.1 s
   * - ``test=resets``, seeds 1 and 2
     - Core reset and register port reset each alone in mid-traffic, with an
       access in the first ``clk_reg`` cycle after each, ``ts_sync`` and
       ``xtrig_in`` ignored during the core reset; a core reset while
       ``reg_ack`` and ``reg_req`` are high; a request held through a register
       port reset; both resets together and the core reset alone at their
       minimum lengths from a random state, then every register read back.
       The seed moves the clock phase, the alignment offsets, the reset
       instants and the random state.
     - DR13, DR6 (in part)
     - 3.2 s, 3.9 s
   * - ``test=transfer``
     - A write cut by the core reset, the register port reset and both, at
       every core cycle of the transfer.
     - DR13
     - 5.7 s
   * - ``test=registers``
     - Reset values, read and write, ignored address bits, unmapped and
       read-only addresses, the timestamp registers across a load, a wrap and
       ``ts_sync``, the ``xtrig_in`` and lane event matrix, ``TRIG_MASK``, the
       error log enable, counter reads and ``CNT_CLEAR`` against the errors
       in flight, lane disable, the three capture trigger sources and
       ``LANE_STATUS``.
     -
     - 3.9 s

Results on the current RTL
--------------------------

All twelve runs pass (``signoff run --only design,bench`` on ``lea_top``,
run B2). The workload run gives ``FIGURE line_rate_pct 100.00`` and
``FIGURE xtrig_latency_cycles 6``, and the xtrig run also gives 6 cycles.

The first run of the bench on the full RTL (run B1) failed ``test=errors`` in
``errors_150b``. Record 34 (lane 4) carried frame 34 where the model has 35
after the lane lost ``ser_lock``. Three faults in ``lane_align`` and
``descramble`` accounted for every difference, and each was fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - signal
     - fault in run B1 and fix
     - specification
   * - ``descramble`` ``history_clear``
     - The block descrambler's history was held at zero while ``aligned`` was
       low, so blocks that left ``rs_dec`` after ``ser_lock`` fell were
       descrambled with zero history. The history is now cleared in the cycle
       that ``aligned`` rises.
     - Decoding and FEC, "Descrambled bit n is the received bit n XOR the
       received bits n-39 and n-58. The descrambler's history is zero after
       alignment."
   * - ``lane_align`` ``fec_valid``
     - The last word of a codeword was dropped when ``ser_lock`` fell in the
       next cycle, because the registered word was gated by that cycle's
       restart. The gate was removed.
     - Alignment, "A codeword goes to the decoder when lock holds at its word
       0."
   * - ``lane_align`` barrel shift at offset 0
     - At bit offset 0 the aligned word was the previous word, one cycle
       later than at other offsets. Offset 0 now takes the newest word whole,
       and its codeword position counts one word on.
     - Decoding and FEC, "Block 0 leaves 27 cycles after the codeword's last
       word, and block 1 in the next cycle, with or without gaps."

Mutants and coverage
--------------------

Both configurations run the same twelve runs of ``tb/lea_tb.sv``. The
partition's configuration judges ``lea_lane`` where it stands as
``dut.u_lane0``. Each configuration also has an ``[[extra_bench]]`` that
builds the same bench with ``LEA_EB_ENTRIES=4`` and repeats ``test=workload``
(design review DR2 at the smallest depth). The workload run prints the depth
it was built with. At both depths it ends with ``CNT_EB_OVERFLOW`` at 0 on
every lane and every uploaded row equal to the model, after the 500-cycle
``cap_tready`` stall in mid-burst from each partition.

The runs gained these checks against mutants that survived the first draw:

- ``test=registers`` fills the error log of every lane but lane 1 with
  ``err_tready`` low until records are dropped, then marks two clears. Records
  before the clears are matched to their errors by time, so each dropped
  record is known. Every record that follows dropped ones must carry the drop
  bit, ``CNT_LOG_DROP`` must equal the records dropped, and both markers must
  be clears with high time 0. The first of them comes from lane 1, because the
  full lanes fold the two clears into one pending marker.
- ``test=registers`` also takes a second capture window of 64 rows that
  reaches back over the first window's rows, which were read and not written
  since. They must upload again unchanged, sideband bits 29 to 0 included.
  It holds ``ts_sync`` high after a ``TS_LOW`` load of 0x4000_0000 and reads
  a small count before ``ts_sync`` falls, and it loads 0x9234_0000 so that bit
  31 crosses the register return chain.
- ``test=xtrig`` slips every lane by 3 to 7 bits while it sends ALIGNs. The
  lane must move to the new comma phase (``ALIGN`` bits 4:0 advanced by the
  slip, modulo 10), and every later error must give its record and its
  cross-trigger pulse.

The full-log check caught three of the first draw's survivors in the mutant
runs of ``lea_top`` (``lane_ts_clear`` of lane 1 stuck at 0, ``log_drop_q`` of
lane 6 stuck at 0, the read term of lane 4's log), and the held ``ts_sync``
caught the inverted first stage of its synchronizer. A copy of the RTL in the
build folder with the sideband RAM's write enable tied high fails the overlap
check, and one whose comma search never moves an aligned phase fails the phase
move. The 0x9234_0000 load has not been seen to fail, since no mutant of the
draw sits on the top's own source. The phase move drives the 8b/10b phase
moves that were listed as not covered.

Two branches are excluded from coverage, each with its reason in the
configuration. The elastic buffer never loses a dword, because capture pops an
entry in every cycle once half the entries are full and an entry takes four
cycles to fill. The occupancy proof (section Occupancy proof below)
shows it at depths 4 and 16, and the mutant analysis found the overflow
increment of a lane equivalent to 0. The error log's watermark never reaches
its pending-marker branch, because a pending marker always has an item in the
write register ahead of it. A k-induction proof of that invariant on
``err_log`` alone, with all inputs free, passes, and the same proof of the
stronger claim that no marker ever waits fails. That proof was run by hand in
the build folder and is not part of ``make formal``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 12 12 22

   * - configuration
     - runs
     - mutants, all
     - mutants, control
     - lines
     - branches
     - run
   * - ``lea_top``
     - 12 + 1
     - 28 of 30
     - 20 of 20
     - 99.6%
     - 99.1%
     - sign-off of the bench of commit 9fbac7d (mutants, coverage)
   * - ``lea_lane``
     - 12 + 1
     - 29 of 30
     - 18 of 20
     - 99.5%
     - 98.8%
     - sign-off of the bench of commit 9fbac7d (mutants, coverage)

The twelve runs take 25 s of simulation together at the top and 29 s at the
partition, within the 40 s that sign-off allows. These mutants survive:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run catches it
   * - ``reg_port`` return stage 1, bit 31 of one source stuck at 0
     - The source is lane 3, whose registers give bit 31 only in a counter
       at 2^31 or more. The top's own source at that stage is checked with
       the 0x9234_0000 load.
   * - ``err_log`` SRAM ``we`` stuck at 1 (lane 0 at the top)
     - The extra write goes to the entry being read, which has left the log
       and is written again before it is next read.
   * - ``err_log`` ``read_q`` stuck at 0 in ``log_not_empty``
     - It changes ``LANE_STATUS`` bit 4 only in the one cycle between a read
       and the head register, which a register read cannot aim at.
   * - ``lane_align`` hunt phase bit 2 stuck at 0
     - Every 128b/150b case starts its first codeword in the first valid word,
       so the hunt never leaves phase 0.
   * - ``rs_chien`` ``active && !finish`` stuck at 1
     - The search registers keep stepping after the result is taken, and the
       next start loads them again, so only power changes.

Not reached: the block hunt's move to the next word phase (``lane_align``,
offset 19) and counter saturation at 0xFFFF_FFFF. The first needs a
128b/150b stream whose codewords start after the first valid word, and the
hunt would then take about 20 more codewords than the 48 of the preamble
allow for. The second needs 2^32 events.

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels on every landing.

Occupancy proof
---------------

``make formal`` runs ``tests/formal/run.sh``, which proves with SymbiYosys
(``abc pdr``, unbounded) that ``elastic_buf`` in front of ``capture`` never
holds more than ``EB_ENTRIES/2`` entries, never raises ``inc_eb_overflow`` and
loses no dword, at depths 4 and 16. The stripper's output is limited to 8
dwords in any 15 cycles, and the grants, credits, trigger and configuration
are free, so readout may stall in any pattern. Two covers show that the
half-full state and a read that holds the port while an entry waits are
reached. ``make formal-bad`` moves the write-priority threshold to a full
buffer, and the proof must then fail (at cycle 47, depth 4). The SRAMs and the
clock gate are black boxes, and a cone check fails the run if one of them can
reach a property. The bad case runs at depth 4 only, since at depth 16 the
shortest overflow trace is longer than 160 cycles.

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
- A window's rows may overlap the rows of the lane's previous window, since
  rows are released once read, so later windows are searched for in all of the
  lane's kept dwords.
- Case windows are sized from the kept dwords of each lane, a third of its
  rows and at most 128, so that the first window fills within the case.
- The protect stall ends once a poll of ``CNT_CAP_REFUSED`` finds at least 16
  dwords on every lane, rather than after a fixed time, so that every lane has
  refused entries and enough of the case is left for the second windows.
- In 8b/10b, a slip of n bits later on the line moves ``ALIGN`` bits 4:0
  forward by n, modulo 10.
- A later capture window that reaches back over an earlier trigger row shows
  sideband bit 29 on that row as well.
- The drop bit goes on the lane's first accepted record after the drops, even
  when a timestamp boundary lies between them, and records that the log
  refuses while a marker is pending are counted in ``CNT_LOG_DROP``.
- When ``ser_lock`` falls, every 128b/150b codeword whose last word arrived
  before the fall is expected in full, descrambled with the history of the
  line. The other reading, that the codewords still in the decoder at a loss
  of alignment are undefined, would leave the frame count and the kept dwords
  after every fall of ``ser_lock`` unspecified.

Gate-level runs
---------------

Sign-off runs every bench run on the partition's synthesized and final
netlists, each from three random power-up states and from all ones. On the
routed partition of run L8, 22 of the 24 runs pass. ``test=registers`` failed
on both netlists from every start, with a flag set in row 0 of a capture
window after the capture-trigger step.

The RTL bench fails the same way when it is started from a random power-up
state (``+verilator+rand+reset+2``). The step restarted the lanes after a core
reset and triggered before four rows had been written, so the window reached
back over rows never written since reset. The specification leaves their
content to the SRAM, and the model SRAMs start at zero in a plain run, which
hid the fault in the test. Each trigger step now writes the rows ahead of its
trigger row first (64 rows before the overlapping window, which reaches 63
rows back), and the overlapping window's 64 rows are now checked for their
trigger, loss and time fields too. A copy of the bench that writes only eight
rows before the overlapping window fails from every random start.

With the fixed bench every gate-level run passes on the partition of run L10
(24 items) and on the routed top of run T15 (24 items).

The same series of random-start runs found a fault in the resets test. A
register-port reset drawn before the bench had raised ``reg_req`` was lost,
because each access clears the abort flag when it starts, so the bench held
the request through the reset. The reset now waits for the request.

Every bench test passes on the RTL plain, from all ones and from three random
starts. The gate-level runs are repeated by the next sign-off run of the
partition.

Not covered
-----------

- Counter saturation at 0xFFFF_FFFF, which needs 2^32 events.
- ``EB_ENTRIES`` at 4 is run only in ``test=workload`` (an extra bench built
  with ``LEA_EB_ENTRIES=4``), since every depth-4 run doubles the bench's time.
- The scan ports, which are only stitched after placement.
- A loss of block lock by four codewords with bad headers. The specification
  can be read to go on hunting from the lost boundary (as the RTL and the
  model do) or to restart the hunt at offset 0 of the next valid word, so no
  case relies on it.
- 128b/150b at less than full duty, and 8b/10b phase moves, which no case
  drives.
- A ``TS_LOW`` write in the same cycle as a ``ts_sync`` edge, and entries
  dropped while capture is off, which the bench cannot place in one cycle or
  observe.
