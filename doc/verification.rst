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
  the sixth edge after ``rst_core_n`` falls until three edges after it rises.
  These edge numbers and the minimum reset lengths are named constants of
  ``tb/lea_tb_pkg.sv`` (``OUTPUTS_LOW_EDGE``, ``OUTPUTS_RELEASE_EDGES``,
  ``CORE_RESET_CORE_CYCLES`` and the others), set from the interface note,
  section Resets.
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

CPU times are those of the sign-off build on this machine, from the top's
sign-off of the bench of the working tree on 2026-12-25. The twelve runs take
17.7 s together at the top and 18.4 s at the partition, within the 40 s that
sign-off allows. The sign-off of commit 9fbac7d gave 25 s and 29 s. CPU
time on this machine varies with its other load by as much as a third, so the
two pairs of figures do not compare the benches closely.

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
     - 0.9 s
   * - ``test=xtrig``
     - The ``span_full`` and ``span_sata`` cases (alignment offsets 0 to 19,
       each after a fall of ``ser_lock``, a code error in a character that
       spans two words) on every lane, and bench errors in both characters of
       a word at SATA duty. Prints ``FIGURE xtrig_latency_cycles``.
     - DR3, DR10
     - 1.3 s
   * - ``test=prims``
     - The ``prims_8b10b`` case (every primitive class, CONT with junk, lanes
       0 to 3 at SAS-3 and 4 to 7 at SATA duty) with a ``CAP_CFG`` write and a
       second trigger while the windows fill, then ``nostrip_8b10b``.
     -
     - 1.3 s
   * - ``test=errors``
     - The ``errors_8b10b`` and ``errors_150b`` cases: code, disparity and FEC
       errors, correctable and not, bad headers, runs that fold. In
       ``errors_150b`` every lane loses ``ser_lock`` in the cycle after the
       last word of a codeword, with codewords still in the decoder, and locks
       again on a new preamble. Then the ``hunt_150b`` case, whose first
       codewords start 26 to 99 bits after the start of the first valid word,
       so the block hunt moves through word phases 1 to 4. Then
       ``klike_8b10b``, code errors that look like K characters in data
       dwords, and ``hunt_duty_150b``, block hunts with gaps in
       ``ser_valid`` (below).
     -
     - 4.2 s
   * - ``test=burst``
     - The ``burst_8b10b`` case: a code error on every character of lane 0
       for 5,000 cycles with sparse errors on the other lanes. Other lanes'
       records must leave within the latency bound, and lane 0's record counts
       must add up to the errors injected with nothing dropped.
     - DR5
     - 0.7 s
   * - ``test=merge``
     - Lanes 0 to 3 in lockstep with errors at equal and crossing positions,
       so that lanes 1 and 2 meet at the second merge level with equal and
       crossing times, at full and SATA duty, with traffic on lanes 4 to 7.
     - DR1
     - 0.2 s
   * - ``test=boundary``
     - ``ts_sync`` swept across a record in flight on lane 0 with lane 1
       silent, a ``TS_LOW`` load of 2^32 - 100 run through the wrap with
       records on two lanes, and ``err_tready`` held low across two clears
       with records queued on two lanes. Order, the marker sequence (the first
       boundary after reset is 1, then one marker a boundary) and the rebuilt
       time of every record are checked, with a latency bound.
     - DR4, DR11
     - 0.3 s
   * - ``test=protect``
     - The ``sustained_150b`` case with 16-row windows and ``cap_tready`` low
       in lane 0's first burst until every lane has come round to its waiting
       window and refused at least 16 dwords. The windows must be uploaded
       intact. The second windows are 64 rows long and reach back over the
       row with the loss flag, whose place in the model's kept dwords must
       skip exactly the lane's ``CNT_CAP_REFUSED`` dwords, in whole entries.
     - DR12
     - 0.8 s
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
     - 2.5 s, 2.3 s
   * - ``test=transfer``
     - A write cut by the core reset, the register port reset and both, at
       every core cycle of the transfer.
     - DR13
     - 2.6 s
   * - ``test=registers``
     - Reset values, read and write, ignored address bits, unmapped and
       read-only addresses, the timestamp registers across a load, a wrap and
       ``ts_sync``, the ``xtrig_in`` and lane event matrix, ``TRIG_MASK``, the
       error log enable, counter reads and ``CNT_CLEAR`` against the errors
       in flight, lane disable, the three capture trigger sources,
       ``LANE_STATUS`` and the timing of its bit 4 around one record.
     -
     - 2.8 s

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

The runs gained these checks against mutants that survived earlier draws:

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
- ``test=errors`` replays ``hunt_150b``. Its first codewords start after the
  first valid word, lane 0's at bit 87 (word phase 4, offset 7), so every lane
  must hunt past offset 19 into later word phases before it locks. ``ALIGN``,
  ``LANE_STATUS`` bits 1:0, the counters, the records and the uploaded rows
  are compared with the model. A stuck bit of the hunt's word phase leaves
  the lane on a wrong boundary.
- ``test=errors`` replays ``klike_8b10b``: the 24 code errors whose bit
  groups look like K characters (six bits 001111 or 110000 with four bits of
  no K28.y, and the six bits of D.23, D.27, D.29 or D.30 with the other
  column's K.x.7 four bits), three on each lane, in data dwords of a frame at
  SAS-3 duty. Each must decode as a data byte, so each lane's window of 15
  rows from its SOF, which holds the errors and at least 17 dwords after the
  last one, must match the model, with the records and counters. The RTL
  before commit 87d9f48 fails it, since it cut the dword short at such a
  character and shifted the trace after it.
- ``test=errors`` then replays ``hunt_duty_150b``: block hunts with gaps in
  ``ser_valid``, from bits 1, 1, 2 and 45 at SATA duty on lanes 0 to 3 and
  from bits 26, 87, 140 and 236 at SAS-3 duty on lanes 4 to 7. The preamble
  is of data codewords, so row 0 of each lane's first window is the first
  decoded codeword. It, ``ALIGN``, ``LANE_STATUS`` and ``CNT_DWORDS`` are
  compared with the model. The RTL before commit 87d9f48 never locks from
  bit 1 at SATA duty and locks 1 to 15 codewords early on the lanes from
  bits 2, 45, 140 and 236. Whether a fault of this kind locks early depends
  on the data, and the lanes from bits 26 and 87 locked right on that RTL.
  ``ALIGN`` is the same for a lock whole codewords early, so an early lock
  shows in the rows and in ``CNT_DWORDS``, and the cycle at which
  ``LANE_STATUS`` bit 1 rises is not checked.
- ``test=registers`` reads lane 0's ``LANE_STATUS`` around one record,
  which keeps the log not empty for a short run of cycles. Each read starts at
  a ``clk_reg`` falling edge that lies between 0.35 and 0.45 of the
  ``clk_core`` period after a rising edge, so it samples the status a fixed
  number of core cycles after its start. The record's error is placed so that
  the reads step through its stay in the log one cycle at a time, from four
  cycles before the first read that sees bit 4 high to four after the last.
  Bit 4 must read as one unbroken run. The RTL gives ``000011110000`` over 12
  offsets in 22 reads.
- Every case replay ends with ``LANE_STATUS`` bits 1:0 read as 11 on every
  lane.

The full-log check caught three of the first draw's survivors in the mutant
runs of ``lea_top`` (``lane_ts_clear`` of lane 1 stuck at 0, ``log_drop_q`` of
lane 6 stuck at 0, the read term of lane 4's log), and the held ``ts_sync``
caught the inverted first stage of its synchronizer. A copy of the RTL in the
build folder with the sideband RAM's write enable tied high fails the overlap
check, and one whose comma search never moves an aligned phase fails the phase
move. The 0x9234_0000 load has not been seen to fail, since no mutant of the
draw sits on the top's own source. The phase move drives the 8b/10b phase
moves that were listed as not covered.

Against the second draw's survivors, a copy of the RTL in the build folder
with bit 2 of lane 0's hunt phase held at 0 fails ``test=errors`` in
``hunt_150b``, where lane 0 never locks at its boundary and the first record
comes from another lane. A copy with ``read_q`` dropped from lane 0's
``log_not_empty`` fails ``test=registers``, whose status reads give
``000011010000``. Copies with lane 0's log SRAM ``we`` held at 1, or with the
Chien search's ``active && !finish`` held at 1, pass all twelve runs, as the
survivors table below explains.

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
     - 29 of 30
     - 20 of 20
     - 99.8%
     - 99.5%
     - sign-off of the bench of the working tree, 2026-12-25 (bench, mutants, coverage)
   * - ``lea_lane``
     - 12 + 1
     - 30 of 30
     - 19 of 20
     - 99.8%
     - 99.4%
     - sign-off of the bench of the working tree, 2026-12-25 (bench, mutants, coverage)

The sign-off of commit 9fbac7d gave 28 of 30, 20 of 20, 99.6% and 99.1% at
the top, and 29 of 30, 18 of 20, 99.5% and 98.8% at the partition. Since the
RTL has changed after that commit, the draw of the top is not the same: lane
0's log SRAM ``we`` was not drawn again. At the partition sign-off set aside
22 mutants by its rule for RAM pins and scan mode and drew others in their
place. At both levels the branches left uncovered are the wraps of the
hunt's word phase and of its mid-codeword phase from 14 to 0, and the
counters' saturation.

The twelve runs take 17.7 s of simulation together at the top and 18.4 s at
the partition. Two survivors of the previous draw are now caught:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - mutant
     - caught by
     - how
   * - ``err_log`` ``read_q`` stuck at 0 in ``log_not_empty``
     - ``test=registers``
     - The status sweep reads ``000011010000`` where the RTL gives
       ``000011110000``.
   * - ``lane_align`` hunt phase bit 2 stuck at 0 (at the partition drawn
       on the multiplexer in front of ``phase``)
     - ``test=errors``
     - In ``hunt_150b`` lane 0 must lock at word phase 4 and cannot.

These mutants survive, or survived the previous draw and cannot be caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run catches it
   * - ``reg_port`` return stage 1, bit 31 of one source stuck at 0 (top,
       both draws)
     - The source is lane 3. A lane register has bit 31 only in a counter at
       2^31 or more, the counters cannot be loaded, and 2^31 events take
       hundreds of millions of cycles. No short run can catch it. The top's own source at
       that stage is checked with the 0x9234_0000 load.
   * - ``err_log`` SRAM ``we`` stuck at 1 (lane 0 at the top, previous draw
       only)
     - Equivalent at the ports. The extra write goes to the entry being read
       in the same cycle, and the SRAM returns the old word. That entry has
       left the log, and the FIFO pointers write it again before it is next
       read, after a reset too. A copy of the RTL with it passes all twelve
       runs.
   * - ``rs_chien`` ``active && !finish`` stuck at 1 (partition, both draws)
     - Equivalent at the outputs, so only power changes. The search
       registers keep stepping after ``finish``. Every ``finish`` comes
       exactly 15 cycles after its ``start``, both from one shift register in
       ``rs_dec``, and ``start`` reloads every search register that the
       results use. The first search cycle overwrites both root slots. A
       k-induction proof (SymbiYosys, ``smtbmc yices``) of two copies of
       ``rs_chien``, the RTL and the mutant, with equal inputs,
       ``start`` and ``finish`` from such a shift register and codewords at
       least 15 cycles apart, shows that every output is equal from the
       first ``start`` and ``finish`` on. The same miter fails at step 25
       when the mutant also stops clearing its root count at ``start``. The
       proof was run by hand in the build folder, with the clock gates
       written as enables, and is not part of ``make formal``.

Not reached: counter saturation at 0xFFFF_FFFF, which needs 2^32 events, and
the wraps of the hunt's phases from 14 to 0. The mid-codeword phase wraps
only for a first codeword at bit 160 or later and the word phase at bit 280
or later, after about 210 and 370 codewords of hunt. The hunt's move to the
next word phase at offset 19 is reached in ``hunt_150b``, where each lane's
preamble is 132 codewords long.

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
- ``LANE_STATUS`` bit 4 is high in every cycle from the one in which a record
  enters the log's write register until it leaves on ``err_data``, so one
  record gives one unbroken run. Reads at a fixed phase of the two clocks
  sample a fixed number of core cycles after they start, which the status
  sweep relies on. The RTL bears it out, since no offset gave two values.
- A 128b/150b stream may start its first codeword at any bit of the first
  valid words, not only within the first word. ``ALIGN`` then gives that bit
  as offset and word phase (``hunt_150b`` lane 4 ends at phase 4, offset 19).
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
- The hunt's word phase wrap from 14 to 0, which no case reaches.
- A ``TS_LOW`` write in the same cycle as a ``ts_sync`` edge, and entries
  dropped while capture is off, which the bench cannot place in one cycle or
  observe.
