Protocol models
===============

Two small Murphi models check the merge node and the stripper's rules ahead
of their RTL. ``model/murphi/run.sh`` generates each model with rumur,
compiles it with ``cc -O2 -mcx16``, runs it on two threads with a limit of
five minutes and prints the state counts and verdicts. It exits non-zero when
a run fails, runs out of time or finds a tool missing. Its output goes to
``build/murphi``.

Each model has a constant ``BROKEN_RULE`` that breaks one rule. The script
copies the model into the build folder with constants changed, so the broken
rules and the smaller configurations come from the same model file. A run
that should fail passes only when its counterexample shows the expected check.

Merge node
----------

``merge_node.m`` is one node with two partitions as its sources, lane 0 the
lower and lane 1 the higher. A partition opens a record at the current
``ts_low`` and closes it at any later step into its log. At a boundary both
partitions close their open record and write a marker. A marker that finds the
log full waits in the pending register, later boundaries fold into it, and a
record that closes behind it is dropped. Items go to the node against credits,
through a link of one place that carries the partition's watermark of the same
cycle. The node applies the rules of the specification (Merzig-LEA
specification, section Merge).

.. list-table:: Checks
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - order
     - Within a boundary interval a record never leaves with an earlier time
       than the record before it, nor with the same time from a lower lane.
   * - interval
     - A record leaves after the marker of the boundary before its first error
       and before the next one. Every record at a head belongs to the node's
       current interval.
   * - loss and duplication
     - Each lane's records leave in the order written, each once. Marker
       numbers leave strictly increasing, and a finished run has sent every
       written record and the last boundary.
   * - node watermark
     - It is never above a record of the node's interval that has still to
       leave, nor above ``ts_low`` while that interval runs.
   * - unexpected messages
     - An item at a full queue, a credit returned twice and a write into a
       full log are errors.
   * - deadlock
     - Every state without an enabled rule is a finished run, and a finished
       run is reachable from every state (a rumur liveness property).

The default size is the smallest at which the requests collide. Two records
a lane give equal times at both heads and a record behind a marker. Two
boundaries give a fold and markers of different numbers at the heads. A log of
one place with two credits fills while items wait at the node. Cover
statements in the model confirm that each of these cases is reached, and so
are a dropped record and a record in flight behind its watermark.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 30 20 50

   * - constant
     - model
     - design
   * - ``QUEUE_PLACES``
     - 2
     - ``ERR_CREDITS``, 8
   * - ``LOG_PLACES``
     - 1
     - write register and 256 log entries
   * - ``TIME_LAST``
     - 2
     - 0xFFFF_FFFF
   * - ``RECORDS``
     - 2 a lane
     - no limit
   * - ``BOUNDARIES``
     - 2
     - no limit
   * - ``SEQ_MODULUS``
     - 8
     - 65536

Stripper
--------

``strip.m`` steps one clock cycle a rule, with one dword or none in each
cycle. In every cycle ``dword_class`` registers the class, ``repeat`` and junk
of the new dword from its own registers (last primitive, junk mode, data since
that primitive), and the stripper applies the table of the specification
(Merzig-LEA specification, section Stripping) to the class registered in the
cycle before, with its hold count. ``LANE_CTRL`` bit 3 is chosen at reset.
A run has up to 32 dwords with any number of empty cycles between them.

The reference is a separate function of the same input. It keeps data that is
not junk, SOF, EOF and single primitives, and keeps a primitive of a run when
its position in the run is a multiple of three (triple), a multiple of six
(redundant) or zero (repeated). A run is a sequence of equal primitives with
nothing but ALIGN, NOTIFY, CONT and junk between them. Its decision travels
with the dword and must equal the stripper's when the stripper acts. The hold
count is held in a wider variable and must stay within three bits.

The input values are data, ALIGN, NOTIFY, CONT, SOF, EOF, BROADCAST and CLOSE
(triple), HARD_RESET (redundant), X_RDY and R_RDY (repeated) and ACK and NAK
(single). Two values of a class let the model tell a repeat from a change.

Results
-------

The runs below took place on this project's development machine with two
threads. The default merge run spends about 80 s on the search and the rest on
the liveness proof, and took between 178 and 187 s in our runs. The table
gives the last run.

.. list-table::
   :header-rows: 1
   :widths: 28 36 13 9 14

   * - run
     - configuration
     - states
     - time (s)
     - result
   * - ``merge_node``
     - default
     - 6,797,389
     - 187
     - no error
   * - ``merge_node_seq_wrap``
     - 2-bit sequence numbers, 3 boundaries, 1 queue place, times 0 and 1
     - 418,085
     - 7.8
     - deadlock, see below
   * - ``merge_node_seq_limit``
     - as above, at most 2 boundaries not yet out of the node
     - 967,748
     - 18.7
     - no error
   * - ``strip``
     - default
     - 159,266
     - 2.0
     - no error

Broken rules
~~~~~~~~~~~~

Each broken rule is caught within two seconds. In one further run with the
three state invariants of the merge model removed, the output checks alone
caught every broken merge rule as well. Rule 2 then fails the interval check, rules
3 and 5 the order check and rule 4 the marker order.

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 40

   * - rule
     - broken to
     - failing check
     - shortest trace
   * - merge 1
     - the higher lane leaves on an equal time
     - order
     - Both lanes have a record of time 0 at their heads, and lane 1's
       leaves first.
   * - merge 2
     - a marker leaves ahead of a record on the other input
     - interval
     - Lane 1's marker 1 leaves while lane 0's record of interval 0 is at
       its head.
   * - merge 3
     - the watermark leaves out the open record
     - node watermark
     - Lane 0 opens a record at time 0, ``ts_low`` moves to 1 and the
       watermark says 1.
   * - merge 4
     - a marker leaves when the other queue is empty
     - node watermark
     - Lane 1's marker 1 leaves while lane 0's marker 1 is still in its log.
       Lane 0's watermark of 0xFFFF_FFFF, meant for interval 0, then lies
       above its open record of interval 1.
   * - merge 5
     - the watermark reaches the node ahead of its items
     - node watermark
     - Lane 0's record is on the link while its watermark of 0xFFFF_FFFF,
       meant for the marker behind it, is already at the node.
   * - strip 1
     - a triple kept at a count of 3
     - kept stream
     - Four BROADCASTs: the fourth is removed.
   * - strip 2
     - the repeated count without saturation
     - hold count
     - Nine X_RDYs take the count to 8.
   * - strip 3
     - ALIGN clears the hold count
     - kept stream
     - BROADCAST, BROADCAST, ALIGN, BROADCAST, BROADCAST: the fourth
       BROADCAST is removed.
   * - strip 4
     - the last primitive written a cycle late
     - kept stream
     - Two BROADCASTs back to back: the second sees no repeat and is kept.

Strip 4 is a design rule as much as a check. ``dword_class`` must compare
each primitive with a last-primitive register that is written in the same
cycle as its class register, or back-to-back repeats are missed.

Sequence numbers that wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specified rules fail when two markers at a node's heads differ by half the
range of the sequence numbers or more. The model finds this with 2-bit
numbers. Lane 0 holds a record in its full log, so its marker 1 waits and
boundaries 2 and 3 fold into it. Lane 1 writes marker 1 and marker 2 and folds
only boundary 3. Lane 0's record leaves against lane 1's marker 1, and then
lane 0's marker 3 meets lane 1's marker 1. The difference of 2 is half the
range, the serial compare takes 3 as the lower number, marker 3 leaves, and
lane 1's marker 1 waits for a partner that never comes. With later boundaries
it would leave after marker 3 instead, out of order.

In the design this needs 32,768 boundaries folded at one lane while another
lane's older marker has not yet met it. We expect that only during a long
stall of ``err_tready`` with ``ts_sync`` pulsed at its fastest, about 0.23 ms
at one pulse every 8 cycles. The single-node model does not show the stall. For the testbench, hold ``err_tready`` low, fill lane
0's log with a burst of records, keep lane 1 quiet, pulse ``ts_sync`` 32,769
times and then raise ``err_tready``. The markers must leave in increasing
order and the stream must not stop.

We propose that the interface limits the boundaries that have not yet been
reported: at most 32,768 boundaries may be numbered after the last marker
that has left ``err_tdata``, and the host holds back ``ts_sync`` and
``TS_LOW`` writes to keep this. A node's heads then never differ by half the
range, since both lie between the root's last marker and the newest boundary.
The run ``merge_node_seq_limit`` shows the limit at the small size. A
comparison against the node's current interval instead of between the heads
would double the range, but would still need a limit.

Decisions
---------

The specification leaves these points open. The models take the following
choices, which the RTL and the testbench should share.

- Boundaries are numbered from 1. Records before the first boundary belong to
  interval 0, and a marker carries the count after its boundary.
- The open record counts as waiting for the watermark. Broken rule 3 shows
  that leaving it out fails.
- The watermark that travels with an item covers the items behind it, not the
  item itself. We did not run the other choice.
- A watermark may pass without an item, but never ahead of an item already
  sent. Broken rule 5 shows the failure.
- The pending marker is written as soon as the log has a place, ahead of any
  record closing in the same cycle.
- With equal sequence numbers the lower lane's marker leaves. Both markers
  carry the same fields apart from the lane.
- The watermark at a node input is 0 after reset.
- The idle watermark must be the ``ts_low`` of the stage where a record takes
  its time. A later ``ts_low`` would be above a record still in the
  ``err_tag`` pipeline. The model has no such pipeline.
- With ``LANE_CTRL`` bit 3 low the stripper keeps every dword, and its hold
  count still follows the rules (Merzig-LEA specification, section
  Stripping). The model chooses the bit at reset and keeps it for a whole
  run, so with the bit low the count changes nothing that the model checks,
  and the model leaves it at 0.

Left out
--------

The merge model leaves out:

- the tree above the node, whose needs the node watermark check stands for,
  and any stall at the node's output;
- register stages beyond one link place, and the delay of returning credits
  (a credit goes back as its item leaves the queue);
- record contents other than time, and how records close (class, count, the
  16-cycle gap), since a record may close at any step;
- the drop bit and the drop counter;
- the marker's high time and clear flag, which are written with its sequence
  number in every fold and do not steer the node;
- any skew of the boundary between partitions, since both see it in the same
  step.

The stripper model leaves out the classifier's decoding of values, a change of
``LANE_CTRL`` bit 3 during a run, and realignment or a line-code change, for
which the specification gives no reset of the class registers or the hold
count.
