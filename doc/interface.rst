Merzig-LEA interface
====================

This note gives what is seen at the ports and registers of ``lea_top`` and of the
partition ``lea_lane``. It is the reference for the testbench and the reference
model. Sizes, budgets and the floorplan are in the specification.

Clocks and resets
-----------------

``clk_core`` runs at 888.8 ps. ``clk_reg`` runs at 5.0 ns and is asynchronous to
``clk_core``. In the scan shift mode both clocks run at 10 ns with ``scan_en``
high. Every port except the clocks, the resets and ``ts_sync`` is sampled or
launched on the rising edge of its clock, as the tables below state.

Both resets are asserted low and are asynchronous at the pins. Each is
synchronized in its own domain by three flip-flops, and every register behind
the synchronizer has a synchronous reset or none.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, north edge centre
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, west edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, north edge
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, west edge
   * - ``ser_sym``
     - in
     - 160
     - clk_core
     - symbol words, bits ``[20k+19:20k]`` for lane ``k``; bit 0 is the first bit on the line
   * - ``ser_valid``
     - in
     - 8
     - clk_core
     - the word of lane ``k`` is valid this cycle
   * - ``ser_lock``
     - in
     - 8
     - clk_core
     - the SerDes of lane ``k`` is locked, and words are ignored while it is low
   * - ``cap_tdata``
     - out
     - 256
     - clk_core
     - capture beat, eight dwords, dword 0 in bits ``[31:0]``
   * - ``cap_tuser``
     - out
     - 32
     - clk_core
     - sideband word of the beat's row
   * - ``cap_tid``
     - out
     - 3
     - clk_core
     - lane of the beat
   * - ``cap_tlast``
     - out
     - 1
     - clk_core
     - last beat of a burst
   * - ``cap_tvalid``
     - out
     - 1
     - clk_core
     - AXI4-Stream valid
   * - ``cap_tready``
     - in
     - 1
     - clk_core
     - AXI4-Stream ready
   * - ``err_tdata``
     - out
     - 64
     - clk_core
     - error record or marker
   * - ``err_tvalid``
     - out
     - 1
     - clk_core
     - AXI4-Stream valid
   * - ``err_tready``
     - in
     - 1
     - clk_core
     - AXI4-Stream ready
   * - ``xtrig_in``
     - in
     - 8
     - clk_core
     - cross-trigger from the sibling analyzer, a level that needs one cycle. It shows on ``xtrig_out`` at the third core edge after the edge that samples it, and is ignored while the core is in reset.
   * - ``xtrig_out``
     - out
     - 8
     - clk_core
     - cross-trigger to the sibling analyzer, one-cycle pulses
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - 4-phase request
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - write when high, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - byte address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data, held with ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - 4-phase acknowledge
   * - ``ts_sync``
     - in
     - 1
     - async
     - timestamp clear on a rising edge, high and low for at least 4 core cycles each
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 145
     - shift
     - chain inputs, ``[16k+15:16k]`` for partition ``k``, ``[144:128]`` for the top
   * - ``scan_out``
     - out
     - 145
     - shift
     - chain outputs, numbered as ``scan_in``

The scan ports are declared in the RTL, where ``scan_out`` is tied low. The
chains are stitched after placement.

Partition ports
---------------

The partition's clock port is ``clk_core`` and its reset ``rst_n`` is
synchronous to it. Every output is driven by a register, and every input except
``lane_id`` and ``scan_en`` goes to a register with no logic in front of it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``lane_id``
     - in
     - 3
     - north
     - tied to the instance's lane number
   * - ``ser_sym``, ``ser_valid``, ``ser_lock``
     - in
     - 20, 1, 1
     - south
     - the lane's symbol word, valid and lock
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - south
     - scan
   * - ``ts_low``
     - in
     - 32
     - north
     - low half of the timestamp
   * - ``ts_mark``
     - in
     - 1
     - north
     - a boundary: ``ts_low`` restarts at 0 in this cycle
   * - ``ts_clear``
     - in
     - 1
     - north
     - with ``ts_mark``: the boundary is a clear, else a wrap
   * - ``rbus_req``
     - in
     - 1
     - north
     - one-cycle request to this partition
   * - ``rbus_we``, ``rbus_addr``, ``rbus_wdata``
     - in
     - 1, 12, 32
     - north
     - valid with ``rbus_req``
   * - ``rbus_ack``, ``rbus_rdata``
     - out
     - 1, 32
     - north
     - one-cycle acknowledge with read data
   * - ``evt``
     - out
     - 1
     - north
     - lane event for the cross-trigger
   * - ``trig``
     - in
     - 1
     - north
     - capture trigger from the top
   * - ``err_valid``, ``err_data``
     - out
     - 1, 64
     - north
     - error stream, one item a cycle at most
   * - ``err_wm``
     - out
     - 32
     - north
     - the stream's watermark
   * - ``err_credit``
     - in
     - 1
     - north
     - returns one credit of the error stream
   * - ``cap_pend``
     - out
     - 1
     - north
     - a captured window waits for upload
   * - ``cap_grant``
     - in
     - 1
     - north
     - one-cycle pulse: start a burst
   * - ``cap_credit``
     - in
     - 1
     - north
     - one credit for one beat of the burst
   * - ``cap_valid``, ``cap_data``, ``cap_user``, ``cap_last``
     - out
     - 1, 256, 32, 1
     - north
     - readout beat

The error stream and the readout use credits, so neither has a ready. The
partition starts with ``ERR_CREDITS`` error credits (package ``lea_pkg``) and
sends an item only while it holds a credit. The top returns a credit when the
item leaves the merge node's input queue. Readout credits follow
``cap_grant``, at most one a beat, and a partition ignores credits outside a
burst.

Register port
-------------

A transfer is a 4-phase handshake in ``clk_reg``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The host
then lowers ``reg_req``, and the port lowers ``reg_ack``. A new request may rise
in the cycle after ``reg_ack`` is seen low.

The request crosses to ``clk_core`` as a level that is withdrawn once the
acknowledge has come back, so an access is performed once. ``reg_ack`` and the
state that remembers a completed access are kept in ``clk_reg``. Once
``reg_ack`` is high it stays high until ``reg_req`` falls, whatever the core
reset does.

Addresses are byte addresses of 32-bit registers, and the two low bits are
ignored. Bit 15 selects the lane space, where bits 14 to 12 give the lane and
bits 11 to 0 the offset. An address that maps no register reads 0 and ignores
writes, and is acknowledged like any other. Bits above a register's fields
read 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``TOP_ID``
     - RO
     - 0x4C45_4101
     - design identifier
   * - 0x0004
     - ``TOP_CTRL``
     - WO
     - 0
     - bit 0: fire the capture trigger once
   * - 0x0008
     - ``CAP_TRIG_MASK``
     - RW
     - 0
     - bits 7:0 lane events and bits 15:8 ``xtrig_in`` bits, whose OR fires the capture trigger once on each rising edge
   * - 0x0010 + 4j
     - ``XTRIG_MAP[j]``
     - RW
     - 0
     - bits 7:0 lane events, bits 15:8 ``xtrig_in`` bits that drive ``xtrig_out[j]``, j = 0 to 7
   * - 0x0040
     - ``TS_LOW``
     - RW
     - 0
     - read: timestamp bits 31:0, and bits 63:32 are copied to ``TS_HIGH``; write: the count is loaded with the written value in bits 31:0 and 0 in bits 63:32, as a clear
   * - 0x0044
     - ``TS_HIGH``
     - RO
     - 0
     - timestamp bits 63:32 as copied by the last read of ``TS_LOW``
   * - 0x0050
     - ``ERR_RECORDS``
     - RO
     - 0
     - records sent on ``err_``, wrapping
   * - 0x0054
     - ``ERR_MARKERS``
     - RO
     - 0
     - markers sent on ``err_``, wrapping
   * - 0x0058
     - ``CAP_BEATS``
     - RO
     - 0
     - beats sent on ``cap_``, wrapping

Lane registers
~~~~~~~~~~~~~~

Lane ``k`` is at 0x8000 + 0x1000 k. All counters are 32 bits, saturate at
0xFFFF_FFFF and are cleared by a write to ``CNT_CLEAR``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``LANE_CTRL``
     - RW
     - 0x0000_003D
     - bit 0 enable, bit 1 line code (0 8b/10b, 1 128b/150b), bit 2 descramble, bit 3 strip, bit 4 capture, bit 5 error log
   * - 0x004
     - ``LANE_STATUS``
     - RO
     - 0
     - bit 0 ``ser_lock``, bit 1 aligned, bit 2 window filling, bit 3 window waiting for upload, bit 4 log not empty
   * - 0x008
     - ``TRIG_MASK``
     - RW
     - 0x3
     - error classes that raise ``evt``: bit 0 code, bit 1 disparity, bit 2 FEC corrected, bit 3 FEC uncorrectable
   * - 0x00C
     - ``CAP_CFG``
     - RW
     - 0x0000_FF80
     - bits 7:0 rows after the trigger row, bits 15:8 window length in rows minus 1
   * - 0x010
     - ``CNT_CODE``
     - RO
     - 0
     - characters with a code error, and 128b/150b blocks with a bad header after RS correction
   * - 0x014
     - ``CNT_DISP``
     - RO
     - 0
     - characters with a running disparity error
   * - 0x018
     - ``CNT_FEC_CORR``
     - RO
     - 0
     - symbols corrected by the RS decoder
   * - 0x01C
     - ``CNT_FEC_UNCORR``
     - RO
     - 0
     - codewords that could not be corrected
   * - 0x020
     - ``CNT_EB_OVERFLOW``
     - RO
     - 0
     - dwords lost because the elastic buffer was full
   * - 0x024
     - ``CNT_CAP_REFUSED``
     - RO
     - 0
     - dwords refused because the next row belongs to a window not yet read
   * - 0x028
     - ``CNT_LOG_DROP``
     - RO
     - 0
     - records dropped because the error log was full
   * - 0x02C
     - ``CNT_DWORDS``
     - RO
     - 0
     - dwords into the stripper
   * - 0x030
     - ``CNT_KEPT``
     - RO
     - 0
     - dwords kept by the stripper
   * - 0x034
     - ``CNT_CLEAR``
     - WO
     - 0
     - any write clears every counter of the lane
   * - 0x038
     - ``ALIGN``
     - RO
     - 0
     - bits 4:0 bit offset, bits 8:5 word phase of the codeword (128b/150b)

Capture upload
--------------

A beat on ``cap_tdata`` is one row of the capture window: the eight dwords of
the two 256x128 banks at one address, bank 0 in bits 127:0. Every beat of a
burst comes from one lane, given on ``cap_tid``. A burst is 32 beats, or fewer
at the end of a window, and ends with ``cap_tlast``. The lanes with a window
waiting take bursts in turn, lowest lane first after reset.

``cap_tuser`` carries the row's sideband word:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 31
     - first row of the window (set at readout)
   * - 30
     - last row of the window (set at readout)
   * - 29
     - the trigger took effect in this row
   * - 28
     - dwords were lost or refused before this row
   * - 27:20
     - bit ``i`` set: dword ``i`` of the row is a primitive
   * - 19:0
     - timestamp bits 19:0 when the row's first dword was written

Error records and markers
-------------------------

Each item on ``err_tdata`` is a record or a marker. Records count errors of one
class in a run, with the time of the first.

.. list-table:: Record
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 63
     - marker
     - 0
   * - 62:60
     - lane
     - lane number
   * - 59:58
     - class
     - 0 code, 1 disparity, 2 FEC corrected, 3 FEC uncorrectable
   * - 57
     - drop
     - records of this lane were dropped between the previous record and this one
   * - 56:51
     - count
     - errors in the run, 1 to 63
   * - 50:42
     - frame
     - frame number of the first error, modulo 512
   * - 41:32
     - offset
     - dword offset of the first error in its frame, saturating at 1023
   * - 31:0
     - time
     - timestamp bits 31:0 of the first error

.. list-table:: Marker
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 63
     - marker
     - 1
   * - 62:60
     - lane
     - source lane (not meaningful at ``err_tdata``)
   * - 59
     - clear
     - the last boundary that the marker stands for was a clear
   * - 58:48
     - reserved
     - 0
   * - 47:32
     - sequence
     - number of the last boundary that the marker stands for, modulo 2^16
   * - 31:0
     - high time
     - timestamp bits 63:32 from this boundary on

A boundary is a clear of the timestamp by ``ts_sync`` or a wrap of its low 32
bits. The host rebuilds the full time of a record as the high time of the last
marker before it, joined to the record's time. Every boundary is numbered. A
marker stands for one or more consecutive boundaries, so its sequence number
can skip. A record comes out after every marker of a lower sequence number and
before every marker of a higher one than the boundary that preceded its first
error.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - register write and a counter increment in one cycle
     - ``CNT_CLEAR`` wins: the counter reads 0 and the increment of that cycle is lost
   * - register read and a counter increment in one cycle
     - the read returns the value before the increment
   * - ``CAP_CFG`` write while a window is filling
     - the window keeps the geometry latched at its trigger, and the new value applies from the next trigger
   * - ``LANE_CTRL`` line code change
     - alignment restarts at once, and words in the pipeline finish under the old code
   * - ``LANE_CTRL`` bits 2 to 5 change
     - dwords in the pipeline may be handled under the old or the new value. The dword LFSR and the block descrambler's history step while bit 2 is low, so the bit may change inside a frame
   * - capture write and readout on the SRAM port
     - readout has the port while the elastic buffer is less than half full; from half full a full entry is written ahead of the next read. Rows of a window not yet read are never written
   * - error log write and read
     - the read has the port, and the write waits in the log's write register; a record that finds that register full is dropped and counted
   * - merge inputs with equal times
     - the lower lane leaves first
   * - record against marker at a merge node
     - a record of the current boundary interval leaves ahead of a marker on the other input
   * - two markers at a merge node
     - the one with the lower sequence number leaves; with equal numbers one leaves for both
   * - ``ts_sync`` against a record in flight
     - a record whose first error reached its partition's tagging stage before the boundary did keeps the old interval and leaves before the marker
   * - trigger while a window is filling or waiting
     - ignored, and counted in no register
   * - ``TS_LOW`` write and a ``ts_sync`` edge in one cycle
     - the write wins
   * - two markers with equal sequence numbers at a node
     - the lower-lane input's marker is sent
   * - lane events and ``xtrig_in`` in one cycle
     - all are ORed through the matrix

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every register in ``clk_core`` returns to its reset value, in the top and in every partition: configuration, counters, timestamp, merge queues, logs, capture windows and the readout chain. ``cap_tvalid``, ``err_tvalid`` and ``xtrig_out`` are low from the sixth core edge after the reset is asserted until the logic is out of reset. The top's registers take their first value out of reset at the sixth core edge after the reset is released, and those of the partitions at the seventh. ``ser``, ``xtrig_in`` and ``ts_sync`` are ignored. A register request that is waiting or arrives meanwhile is performed after the reset, and ``reg_ack`` rises then. A request already acknowledged keeps ``reg_ack`` high until ``reg_req`` falls.
   * - ``rst_reg_n`` alone
     - The register port's ``clk_reg`` side is reset: ``reg_ack`` falls and the internal request is withdrawn. An access already in the core may still take effect, but it is not acknowledged. After the reset the port waits to see ``reg_req`` low before it takes a request. Core state is untouched.
   * - both
     - as both rows above

Minimum lengths:

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - reset
     - clk_core cycles
     - clk_reg cycles
     - what it must clear
   * - ``rst_core_n``
     - 32
     - 6
     - three synchronizer stages, the two stages of the strip's reset tree and the partition's own reset register, one cycle at every register, and the core acknowledge seen low in ``clk_reg``
   * - ``rst_reg_n``
     - 27
     - 5
     - three synchronizer stages, and the withdrawn request seen low in ``clk_core``

Both figures must hold. At the nominal clocks, 32 core cycles are 28.4 ns, which
is 5.7 ``clk_reg`` cycles, so 6 ``clk_reg`` cycles (30 ns, 34 core cycles) sets
the core reset. A reset port accepts no transfer in the cycles that follow the
table's length until the logic behind it is out of reset. The first register
access after either reset may start in the first ``clk_reg`` cycle after
``rst_reg_n`` is high, provided ``reg_req`` was low at a ``clk_reg`` edge
during or after the reset; it is performed once the core is out of reset.
Write-only registers read 0.
