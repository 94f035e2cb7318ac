Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
Faults DR1 to DR9 came from the first round and DR10 to DR13 from a second
reading of the plan. DR14 was found by the partition's first routing runs and
DR15 and DR16 by the top's. DR14 and DR15 change the floorplan and DR16 the
readout chain, so they are listed here with the same columns. DR17 to DR21
come from a reading of the top's new clock distribution and the partition's
hold budget, DR22 to DR24 from a reading of the revision B plan, and DR25
to DR32 from a reading of the south margin's rows and the third
cross-trigger hop, each before its first run. Each row names the test or run that covers it. A test
marked *open* is not yet in place or not yet passing, and the reason is given
in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - Merge node over lanes 0 and 1 with heads 100 and 50: the rule let 100
       leave first. Equal heads had no tie rule and a silent subtree gave
       upper nodes no watermark.
     - high
     - Lower-lane head leaves on an equal or later other head or watermark,
       higher-lane head only on a strictly later one. A node's watermark is
       the earliest of its inputs' heads or watermarks.
     - Murphi model ``merge_node``; bench run ``test=merge``; the bench's
       order check at ``err_tdata`` in every run
   * - DR2
     - Full-duty 128b/150b with ``cap_tready`` low for 40 cycles after beat 10
       of a 32-beat burst: the burst held the SRAM port for over 70 cycles and
       38 dwords arrived into 32.
     - high
     - The port is arbitrated every cycle, reads need a readout credit, and
       writes take the port from half full.
     - bench run ``test=workload`` at the chosen depth (16), and again at
       ``EB_ENTRIES`` 4 as an extra bench; the occupancy proof
       ``tests/formal`` (PDR, unbounded) at depths 4 and 16
   * - DR3
     - Lane 0's event travels about 840 um to the east edge. At one partition
       pitch a cycle ``xtrig_out`` came at edge 12 or later.
     - high
     - Top hops of up to 500 um on repeated M6/M7. The trigger uses two hops,
       the second at x = 480 um.
     - bench run ``test=xtrig``; STA of the ``u_lane0`` and ``u_lane7`` event
       paths at SS on the first top placement
   * - DR4
     - Lane 0 holds a record 1 s after the last clear and lane 1 is silent.
       After ``ts_sync`` lane 1's watermark restarts near 0, and lane 0's head
       waits about 1 s. A plain compare stalls the same way at every wrap.
     - high
     - Replaced by DR11's markers: records compare only within a boundary
       interval, and every stream carries the markers.
     - bench run ``test=boundary``
   * - DR5
     - A slipped SAS-3 lane gives about 1.07 error records a cycle. The
       single-port log either never drains or drops records uncounted.
     - medium
     - Runs of one class fold into a record with a count, log reads have the
       port, and a full log counts and flags what it drops.
     - bench run ``test=burst``
   * - DR6
     - A 32-bit configuration register behind a gate enabled only by its
       write strobe is never clocked during reset, so ``xtrig_out`` can be X.
     - medium
     - A gate in front of registers with a reset is also enabled while the
       reset is asserted.
     - four-state Icarus reset run (open: not written yet)
   * - DR7
     - The back-to-back RAMs' halo boxes overlapped, so the blocked area was
       4,926 um2, not 5,170, and 117.5 um was not a whole number of rows.
     - medium
     - Macros stand 2 um inside the core and 4 um apart, so halos are
       disjoint. Heights are whole rows, derived from the first synthesis.
     - floorplan target check (``make check-floorplan``)
   * - DR8
     - The partition sends 288 bits a beat and the chain was 256. With a skid
       buffer in each of 8 stages the chain needs about 9,200 cells.
     - medium
     - The sideband rides on ``cap_tuser``. The chain is 288 bits with a stage
       every second partition, credits and one output buffer.
     - bench check of ``cap_tuser`` in ``test=workload``; cell count by unit
       of ``lea_top``
   * - DR9
     - Setting ``EB_ENTRIES`` to reach a cell count was read as logic added
       to reach a size.
     - medium
     - No change. The depth is the requirements' sizing parameter within 4 to
       16, and DR2's arbitration keeps every depth free of overflow.
     - DR2's runs at both depths
   * - DR10
     - SATA at offset 10: a character with a code error ends in word n, but
       the aligned word that holds it forms only with word n+1, up to 4 cycles
       later, and ``xtrig_out`` comes at edge 10.
     - high
     - The aligned word is the two characters that end in the newest word, so
       every character is checked in the cycle after its last bit, at any
       phase and duty, with running disparity carried between characters.
     - bench run ``test=xtrig`` (all 20 offsets, both characters, SATA duty)
   * - DR11
     - A record stamped 0xFFFF_FFFE is still in the tree when the root sends
       its wrap marker, so the host dates it 3.8 s late. With ``err_tready``
       low across two clears, a later record of the same epoch leaves first.
     - high
     - Every partition puts a numbered marker into its own stream at each
       boundary, folded and never dropped. Nodes compare times only within an
       interval and pass one marker for both inputs.
     - Murphi model ``merge_node``; bench run ``test=boundary``
   * - DR12
     - All lanes at 0.533 dwords a cycle rewrite a 2,048-dword window every
       3,840 cycles. With ``cap_tready`` low for 4,000 cycles lane 7's
       triggered window is overwritten before upload, with no flag.
     - high
     - Rows of a triggered window are protected until read, refused dwords
       are counted and flagged, and the window rearms after its last row is
       read.
     - bench run ``test=protect``
   * - DR13
     - A core reset while ``reg_ack`` is high and ``reg_req`` still high drops
       ``reg_ack`` early, and the cleared core takes the held request for a new
       one and repeats the access.
     - medium
     - ``reg_ack`` and the completion state live in ``clk_reg``. The internal
       request is withdrawn when the acknowledge arrives, and ``reg_ack``
       falls only after ``reg_req``.
     - bench run ``test=resets``
   * - DR14
     - Partition with the error log and sideband RAMs 2 um below the north
       edge: with the capture banks they block the north edge but for two
       columns of about 16 um, and the 511 north pins cannot reach the logic.
       Global routing overflowed by 1,319 (pins along the edge) and 784 (pins
       between the banks).
     - high
     - The RAM pair stands 22 um below the north edge, and the north pins
       stand between the banks' halo boxes, on M5 alone over the RAM pair.
       Utilization is unchanged, since the halo boxes stay disjoint.
     - runs L3 to L6 (``runs/lane_route_a.rst``); the floorplan check holds
       the RAM pair at 22 um
   * - DR15
     - Top with its logic in a 12 um strip: the synthesized top is 29,636
       cells against 11,600 planned, and after its clock tree the strip holds
       7,431 um2 of cells on 11,064 um2 (67%, over 90% in the densest 46 um
       of its length). Over the partitions M6 is the only horizontal layer.
       Global routing overflowed by 923,029 (M6 549,280) and did not converge
       (runs T7 and T8).
     - high
     - The strip is 24 um tall, so the die is 922 x 142.83 um (6.5:1). East
       and west pins keep their window from the south edge, below the strip
       that revision B removes. M6 and M7 keep a 0.05 routing reserve, since
       no cells lie under them over the partitions.
     - runs T8 and T10 to T15 (``runs/top_route_a.rst``); with DR16 the
       top routes (T15); the target check holds the pin window, channels and
       sides
   * - DR16
     - Readout with a stage above every second partition: each partition's
       288-bit beat runs along the partitions' north edge to the stage above
       its pair. Over the middle of the die about 1,000 nets cross each
       vertical cut of the strip, 290 of them readout beats, and global
       routing overflowed by 74,906 in the band 91 to 117 um over the middle
       partitions (run T11).
     - high
     - A readout stage stands above every partition, so that beats rise
       straight into the strip and only the 289-bit chain runs along it. The
       longest round trip grows by two cycles (lanes 0 and 7), and the eight
       output places still give 0.67 beats a cycle against 0.533 needed.
     - bench (every test, line rate 100% in ``test=workload``); runs T13
       (1,545 overflows after two extra iterations) and T15 (routed with 0
       violations, ``runs/top_route_a.rst``)
   * - DR17
     - Top groups balanced to the partitions at SS: a ``BUFx2`` chain takes
       0.49 to 0.53 of its SS delay at FF, the partition's tree 0.63. With
       130 ps of delay buffers in a region, the top's registers come 12 to
       19 ps ahead of the partition's mean at FF, and flat hold into the
       partition's north inputs misses by 2.5 to 8.5 ps. The split of 15 ps
       to the partition and 18 ps to the top left out the early derate on
       the unshared clock and on the clock-to-output, which leave 9.7 ps.
     - high
     - The clock stage balances the top's groups once more, to a target
       later than the partitions' registers at SS by the top's shortfall at
       FF over the buffers' ratio of FF to SS delay, so the top is level with
       the partitions at FF and later at SS, where the top's paths into the
       partitions have about 300 ps to spare. The route stage does the same
       on the global routes. The top's own hold repair, which times the
       partitions by their views, closes what remains.
     - clock stage report (offset of the top's registers at SS and FF);
       flat timing at FF, boundary paths: on T17 the top is 4.3 ps after
       the partitions at FF at the clock stage, and no path from a top
       register into a partition is among the 80 worst hold paths of flat
       timing (L12 with T17)
   * - DR18
     - Clock slew at SS: a trunk buffer where the trunk splits drives two
       56.5 um runs and reaches 56.6 ps (LVT) or 63.7 ps (RVT) at their far
       ends. A ``BUFx2`` driving 40 um into a ``BUFx12f`` gives 76.6 ps.
     - high
     - The buffers at the splits are ``BUFx16f``, every trunk and delay
       buffer is LVT, and each delay buffer stands at its load.
     - sign-off's clock slew check: 76.4 ps at TT on 22 of 11,226 pins on
       T17, readout stage registers (*open*)
   * - DR19
     - The plan's 15 ps a trunk stage counted only the wire. With the cells
       the seven stages take 290 to 370 ps at SS, and the insertion delay is
       about 550 ps with LVT buffers, not 430.
     - medium
     - The plan's figures are corrected from the clock stage's measurement.
     - clock stage report
   * - DR20
     - Registers at x = 460 and 462 um share only the root. At FF each side
       has about 330 ps of clock of its own, and the derates and uncertainty
       take 41 to 44 ps against 31.4 ps of clock-to-output, so a direct hop
       across the centre misses hold by about 12 ps. The north port cluster
       straddles the centre.
     - medium
     - The north port cluster belongs wholly to the region west of the
       centre. The remaining hops across it (merge root and readout links of
       226 um or more, scan links) take hold repair.
     - sign-off hold at FF in both modes: T17 misses on 237 endpoints,
       links between regions and scan inputs, 40.3 ps at worst (*open*)
   * - DR21
     - A single budget file counted from one mean arrival would be wrong at
       one of the two corners: the partition's mean arrival is 227.3 ps at
       SS and 142.7 ps at FF.
     - medium
     - No change. The budgets are set relative to the mean arrival measured
       in each corner's own session, with one corner loaded, and the 15 ps
       minimum counts from that mean, not from the clock pin.
     - sign-off's port budget check at SS and FF (partition)
   * - DR22
     - Revision B's top keeps A's netlist and pins with fewer horizontal
       tracks in the strip (641, 481 and 361 on M2, M4 and M6 against 671,
       503 and 377 in A) and fewer M6 tracks over the partitions, while A's
       top ended global routing with 930 overflows (run T15).
     - high
     - B's outline is not handed off until B's top routes globally with no
       overflow. A's overflow is cleared first.
     - ``make b-top-overflow``, which fails on any overflow left in B's top
       global route and refuses A's T15 log (*open*: it fails on B's run
       TB5 with 854 overflows, and A's T27 has 845)
   * - DR23
     - "Shared in proportion" took the partitions' fraction from their die
       height and applied it to the strip's 24 um setting rather than its
       built 24.19 um, and a share by placeable area would give a die three
       rows lower.
     - medium
     - We read the requirement as a share of height: the partitions and the
       strip each give up the same fraction of their height as built in A
       (116.64 and 24.19 um). The generator prints that basis and both
       fractions, and the die is rounded up to whole rows (503 rows, 922 x
       135.81 um, on the mended netlist).
     - ``flow/revision_b.tcl`` (its figures in the specification, Floorplan,
       Revision B)
   * - DR24
     - The planning table's revision B column gave a 413-row core where the
       formula needs 414, and die heights that are not whole rows.
     - low
     - The planning table gives estimates from before the first synthesis;
       the figures of record are those of the Revision B section.
     - ``flow/revision_b.tcl``
   * - DR25
     - The ``xtrig_in`` hop changes the top's netlist, while revision B's top
       was laid out from an older netlist of record without it. B would keep
       the 436 um path that missed by 47.5 ps and show ``xtrig_in`` one edge
       earlier than A.
     - high
     - B's top is laid out from the netlist of record of A's first run with
       the hop, and B's floorplan places the hop registers as A's does.
     - sign-off's ``frozen`` check of ``lea_top_b`` against that netlist
       (passes on run TB5)
   * - DR26
     - Revision B's floorplan repeats A's commands, and the plan did not list
       the south margin's rows, blockage and grid cut among them. B would
       repeat T18's unbuffered ports and far hold buffers.
     - medium
     - B's floorplan builds the same margin, and the plan lists it.
     - the target check's ``south_buffers`` and ``south_margin_grid`` on B's
       top (pass on run TB5, ``make check-targets-top-b``)
   * - DR27
     - A soft blockage binds only global placement. Port buffers that exist
       before it would be pushed into the strip, and repair and legalization
       may put other cells into the margin.
     - medium
     - The port buffers go in at the placement stage, after global
       placement, at their pins, and are legalized into the margin's rows.
     - the target check's ``south_buffers``: every south pin meets one
       buffer within 5 um of its x in the margin (fails on T18 with 466 of
       466 pins)
   * - DR28
     - The plan's account of the ``in_q`` miss would make lane 0's hop to
       the matrix miss too, if it shared its clock only at the root.
     - medium
     - No change. The matrix registers belong to the region west of the
       centre, so lane 0's hop shares the west half of the trunk, and none
       of T18's 33 setup misses was on a lane event's hop. The account in
       the plan now gives the path's parts.
     - sign-off setup at SS of the next top run
   * - DR29
     - ``in_q`` and the new hop had no reset, so an ``xtrig_in`` level
       sampled in the last two cycles of a core reset would enter the
       matrix after it, one cycle more than before.
     - medium
     - Both registers are held clear in reset from the copies of their
       places (east margin, region 6).
     - bench core reset case ``xtrig_in across a core release``: pulses on
       every second edge from inside the reset on, each ``xtrig_out`` pulse
       exactly three edges after a sample out of reset. No port can show
       a level sampled in reset, because ``XTRIG_MAP`` and ``TRIG_MASK``
       are cleared by the same reset and the first write to them lands
       about eight edges after the release, so the case checks the edges
       after the release and the latency
   * - DR30
     - The freeze note claimed the lane path's spare cycles for the hop,
       which does not touch that path, and no latency was given for
       ``xtrig_in``.
     - low
     - The note and the interface now give three edges for ``xtrig_in``,
       and the lane path stays at 6 of 8.
     - bench ``xtrig_in`` matrix case (exact latency)
   * - DR31
     - A partition has 55 south pins and only 54 die pins stand under them.
     - low
     - The 55th is ``scan_en``, which comes from the west pin through the
       strip. The plan says so.
     - sign-off ``routing`` and ``lvs`` of the next top run
   * - DR32
     - The margin's rails are fed from the channels only, 56 um from the
       middle of a partition, which could add about 1.5% of drop on one
       rail if the lane buffers crowd it.
     - low
     - No change. The margin holds only buffers, spread over four rows.
     - sign-off ``ir`` of the next top run
