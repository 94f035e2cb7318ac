Top clock tree and routing, revision A
======================================

Runs T8 to T10 took ``lea_top`` from its placement through the clock tree to
global routing, with the partition views of run L8 (``lea_lane.lef`` and one
Liberty view a corner), 6 threads.

Scan order along the tree (T8)
------------------------------

T7 had put 14,754 hold buffers into the strip, most of them on scan inputs.
The chains were stitched by location after global placement, so nearly every
link ran from one clock branch to another, and the branches' arrivals spread
over 128 ps. The clock stage now keeps each chain's flops and ports and
re-stitches them in the order of their leaf nets, west to east, once the tree
is built (``flow/scan_restitch.tcl``). A synchronizer's stages stay together
and never end a chain. The restitched netlist is written as ``5_scan.v``, the
top's scan-inserted netlist of record, with its chain list, and the scan shift
simulation reads those::

  Scan restitch: 10043 flops in 16 chains, links across leaf nets 8757 before and 1170 after, 67 scan buffers removed
  [INFO RSZ-0046] Found 2029 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3255 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, after the clock stage
     - T7
     - T8
   * - hold buffers
     - 14,754
     - 3,255
   * - setup WNS at SS
     - -274.9 ps
     - -77.6 ps
   * - hold WNS at FF
     - -48.1 ps
     - -5.9 ps

The worst setup paths of T8 were the merge root's order register (16 levels,
-77.6 ps), ``err_tready`` and ``cap_tready`` to the enables of the clock gates
that they feed (-76.4 and -37.8 ps), lane 1's error record into the first
merge leaf (19 levels, -47.0 ps) and lane 3's read data into the register
chain (-37.3 ps).

Global routing of T8 did not converge. A run cut to two extra iterations gave
the congestion that the full run was working through::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              360059        289222           80.33%            36 /  3 / 124003
  M4              481446        412310           85.64%            39 /  1 / 160565
  M6              855040        833275           97.45%            64 /  2 / 528778
  Total          4681907       2595263           55.43%            145 / 75 / 1067130

Over the partitions M6 is the only horizontal layer. The grid's M6 straps and
the 0.3 routing reserve took 45% of it (21% with the straps alone), and the overflow
lay in the band between 91 and 117 um, over the partitions' north part, where
the strip's horizontal wiring spills down. With a reserve of 0.05 on M6 and M7
the overflow was still 923,029 (M6 549,280). The strip itself held 7,431 um2
of cells on 11,064 um2, over 90% in its densest 46 um, because the top is 2.5
times its planned size. The full run was stopped at its 17th extra iteration.

Clock cells kept from repair (T9)
---------------------------------

After T8's clock stage the top's registers stood 41.7 ps ahead of the
partitions' registers at SS, although the balance had left them 16.6 ps
ahead. A copy of the stage that measured the offset after each step found the
change in setup repair, which resizes cells of the balanced clock network::

  Probe after_design: offset -16.6 slow -3.2 fast
  Probe after_setup: offset -44.2 slow -11.3 fast

The clock buffers and gates are now kept from repair (``setDoNotTouch``) and
held in place (``FIRM``) while the repair buffers are legalized. With the
cells held in place only, hold after the stage went from -5.9 to +7.7 ps.

Taller strip (T10)
------------------

The strip is now 24 um tall (design review DR15), so the die is 922 x 142.83
um. East and west pins keep their window from the south edge, and the bump
feed points of ``signoff/lea_top.toml`` came out unchanged.

After its clock stage T10 missed setup only on three paths from the north
ready inputs to the enables of the clock gates behind them (-78.2 ps for
``cap_tready`` to the upload queue's head gate, -49.8 ps for ``err_tready``,
-29.9 ps), with hold met (+7.0 ps) and the top's registers 6.3 ps ahead of
the partitions' at SS. The taller strip also made the top's tree shorter: its
registers are clocked at 417 to 439 ps at SS, against 581 to 602 ps in T8.
Global routing cut to two extra iterations overflowed by 95,539 (M6 73,682),
a tenth of T8's, all of it in the band 91 to 117 um over the middle four
partitions, on the partitions' readout buses (``lane_cap_data``, 74,838 of the
nets named in the congested gcells) that run along the north edge to the
readout stages above every second partition. The full run reached its 29th
extra iteration after about 65 minutes and was stopped.

Narrower M6 straps (T11)
------------------------

T11 started again from the floorplan with M6 straps of 0.288 um, half the
width of M7's, which gave M6 5.6% more routing resource. It placed and
clocked like T10 (setup -74.8 ps on the same three paths, hold +8.2 ps,
top registers 11.3 ps after the partitions' at SS). Two extra iterations of
global routing left 74,906 of overflow (M6 58,184), and the full run was
stopped at its 24th extra iteration after 37 minutes, so the top is still not
routed. Ways on from here, none of them tried yet: readout stages above every
partition so that no readout bus runs along a partition's edge, partition pins
for readout on the side that faces their stage, with every second partition
mirrored, or a top routing layer above M7.

Sign-off of the unrouted top
----------------------------

To find the rest of the top's closure work, ``signoff run
signoff/lea_top.toml`` ran in full on T11's clock tree database with fill
added and streamed to GDS with the partition's L8 layout (SIGNOFF FAIL,
13 checks pass: placement, size, grid, equivalence, design, macros, bench,
coverage, mutants, rtl, gate-level simulation, DRC and goals). It found two
faults of the configuration and one of the floorplan:

- ``reg_addr[0]`` and ``reg_addr[1]`` are unread (byte addresses of 32-bit
  registers) and were not listed under ``[[allow]]``;
- the register port's handshake and its held address, data and read data
  cross between ``clk_reg`` and ``clk_core`` and had no ``[[crossing]]``
  entries (81 crossings);
- three north pins on M3 (``cap_tdata[129]``, ``cap_tdata[145]``,
  ``err_tdata[16]`` and others) sit over M5 straps and short to VSS.

The first two are now in ``signoff/lea_top.toml`` and both checks pass on the
same database. The floorplan keeps M3 pins off the M5 straps, as the
partition's does, which is not yet run. The partition report that the top
reads predates the Chien search change of the RTL, so ``levels`` fails too.
Every check that needs extracted wires (parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, corners, power, IR drop) could not
run, and routing and LVS find every signal net open. The netlist that sign-off
wrote failed to load at first, because the clock stage named each of its
buffers and the net that it drives alike (``clk_balance0``). The stage now
names such nets with a ``_net`` suffix, and the nets of T11 were renamed by
hand before this run.

Committed scripts through the clock tree (T12)
----------------------------------------------

T12 ran the committed top scripts from the floorplan through the clock stage,
with the M3 pin rule and the new net names (3 threads). After the clock stage
setup misses by 28.2 ps and 19.6 ps on two paths from ``cap_tready`` to clock
gate enables, and hold is met (+8.0 ps). The balance needed no delay buffer,
and the top's registers end 7.9 ps ahead of the partitions' at SS and 11.0 ps
at FF. The scan shift simulation passes on T12's netlist of record
(``5_scan.v``) as written, 144 chains in 1,392 cycles. Not run on T12: global
and detailed routing, and sign-off.

A readout stage above every partition (T13)
-------------------------------------------

The congestion of T10 and T11 came from the readout. Counted over the placed
T12 database, the nets whose pins span each vertical cut of the strip reach
about 1,070 in the middle of the die, and about 290 of them are partitions'
beats on their way along the north edge to the stage above their pair
(design review DR16). The readout chain now has a stage above every
partition (``rtl/cap_read.sv``), so each beat rises straight into the strip
and only the chain runs along it. The added stages brought the top to 11,206
flip-flops, and scan stitching stopped with 15 ``clk_core`` chains of at most
700, so the top has 17 chains of its own. In T13 the widest cut of the placed
database fell to about 850 nets, and global routing cut to two extra
iterations left 1,545 overflows against T11's 74,906::

  M2     559379   224239   40.09%   3 / 0 / 361
  M4     841701   411737   48.92%   3 / 0 / 480
  M6    1553504   381438   24.55%   2 / 0 / 702
  Total 7602888  1354913   17.82%   9 / 0 / 1545

T13 also gave the readout buffer's head a clock gate for every 64 bits, to
clock the gates later in the tree. ``cap_tready`` still missed the five gates'
enables by up to 41.2 ps after the clock stage, so the two output buffers now
open their head's gate for any waiting item and hold the head by a
multiplexer until the pop, and their counters count one cycle late. With that
RTL (T14) the clock stage meets setup (+7.5 ps) and hold (+7.1 ps).

Global routing of the top (T14)
-------------------------------

T14's route stage met four faults of its own, each fixed in
``flow/lea_top/route.tcl`` or the settings before the next attempt:

- With overflow left after its extra iterations, the router takes the
  non-default rule off one clock net and runs the iterations again, once for
  each of 246 clock nets (``GRT-0273``, over an hour). The rules are now taken
  off before global routing.
- Twenty extra iterations took the overflow to 10 but the estimated setup
  slack to -1,201 ps, and five left 982 overflows at -147.2 ps. The router
  now stops after five.
- ``repair_design`` could not buffer the scan enable ahead of the clock gates,
  which the clock stage marks as not to be touched (``RSZ-3006``). Inside the
  incremental route it then made no progress for 25 minutes at 4,000 of
  47,297 nets; alone it took two minutes (481 slew violations, 836 buffers).
- After that repair, hold at FF failed on 4,427 endpoints by up to 136 ps,
  from readout stage to readout stage: on the global routes the tree's
  latency rose by 100 to 300 ps against the placement estimate (the stage
  registers at 625 to 836 ps at SS, against 521 to 542). The clock nets' guides
  lay mostly on M2 (43,216 um) and M3 (27,839 um), and M4 to M7 took 23,753 um.
  Clock nets now route on M4 to M7. With that, global routing left 984
  overflows at -102.7 ps of setup.

Slew repair then took the estimate to -357 ps, and setup repair inside the
incremental route made no progress in half an hour, so the route stage now
goes from global to detailed routing without repair, and sign-off judges the
routed top. Detailed routing of T14 then stopped at once::

  [ERROR DRT-0073] No access point for u_lane1/cap_data[101] (lea_lane).

in seven of the eight partitions. The partitions stood 12 + 113k um from the
die's west edge, which is off the M3 track grid by a different fraction of a
pitch for each, and this M3 pin was off track in seven. The floorplan now
puts each partition on a multiple of both the M3 and the M5 pitch (0.144 um),
so that its pins are on the top's tracks. T14 also used the views of run L8, in
whose LEF 12 pins stand where they were before the partition's floorplan kept
M3 pins off its straps. Run T15 starts again from the floorplan with the views
of run L10.

The first routed top (T15)
--------------------------

T15 ran the committed top scripts from the floorplan (7 threads, the views of
run L10, the partitions on the track grid). After the clock stage setup was
met (0.0 ps) with hold at +8.1 ps, and the top's registers stood within 3 ps
of the partitions' registers at SS and FF. Global routing stopped after five
extra iterations with 930 overflows (M6 414, M4 311, M2 199), and detailed
routing cleared them all in eight passes and 64 minutes::

  Number of violations: 25956, 5323, 3765, 162, 33, 23, 23, 0
  Total wire length = 791635 um.

Vt recovery took SLVT from 28.0% to 7.1% of the top's cells (9,223 cells to
LVT), and the top was streamed with the partition's GDS of run L10. The
flow's own timing on the routed top, from its extracted parasitics::

  Timing: setup at slow, worst slack -147.9 ps, total negative slack -5901.9 ps
  Timing: hold at fast, worst slack -76.9 ps, total negative slack -45335.6 ps

The worst setup paths run from the core reset synchronizer's output to the
eight ``xtrig_out`` registers in the east margin (-95 to -148 ps), then the
merge root's queue (-94 ps) and register-chain writes into the partitions
(-77 ps). The worst hold paths are inside the merge leaves, from a queue's
count and slot registers to its head registers (-77 ps). The route stage has
no repair since T14, so these are the work of a post-route repair or ECO,
which was not run.

``signoff run signoff/lea_top.toml`` on T15 passes placement, size,
structure, crossings, design, equivalence, bench, grid, macros, coverage,
``rtl``, the gate-level runs, mutants, goals, parasitics, corners, power,
exceptions, constrained, sdc, IR drop (1.58%, 11.1 mV), routing, LVS and DRC
(1,503 s). Open::

  fail setup/func/SS: -0.14791 ns (at least 0), u_rst_sync/u_core_sync/q$_SDFF_PN0_/QN to u_xtrig/xtrig_out[1]$_SDFF_PN0_/D; 160 of 23366 endpoints miss
  fail hold/func/FF: -0.076174 ns (at least 0), u_err_merge/g_leaf[3].u_node/u_low_queue/head_valid$_SDFF_PN0_/QN to u_err_merge/g_leaf[3].u_node/u_low_queue/g_slot[2].slot_data[11]$_DFF_P_/SI; 3584 of 23316 endpoints miss
  fail slew/func/SS: 2557 pins over; worst u_reg_port/_2266_/A 1.598 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.092927 ns (at most 0.04444), u_err_merge/g_leaf[3].u_node/out_wm[25]$_DFF_P_/CLK at 0.5612, mean 0.6541; 43 of 427 port registers over
  fail slew/func/TT: 151.36 ps (at most 60), u_cap_read/lane_credit[3]$_SDFF_PN0_/CLK; 153 of 11206 pins over

``levels`` stays open while the partition's verdict is OPEN. Of the own
scripts, the scan shift simulation passes on T15's netlist of record (145
chains, 1,454 cycles), and the target check passes on the final top except
the side margins (11.952 and 12.056 um against the plan's 12.0, from the
track grid). Flat timing does not run on sign-off's SPEFs: they use ``|`` as
divider, which ``flow/flat_timing.tcl`` refuses, and with that accepted in a
trial, joining the partition's boundary nets stopped on a node
(``cap_data[230]`` of net ``cap_data[232]``) that is neither a pin nor
internal. Not run: a post-route repair or ECO of the top.

Flat timing and the target check on the final levels (T15 with L10)
--------------------------------------------------------------------

In sign-off's SPEFs a coupling capacitor is listed under both of its nets,
sometimes with the other net's node first, and the divider is ``|``.
``flow/flat_timing.tcl`` now takes either divider and grounds each coupling
capacitor at whichever of its two nodes lies on the net, and the join of the
partition's boundary nets went through (4,384 partition pins). Each session
took about six minutes with sign-off's netlists and SPEFs of T15 and L10::

  Timing: setup func SS, worst slack -147.9 ps, total negative slack -5564.7 ps
  Timing: hold func SS, worst slack -56.7 ps, total negative slack -9412.9 ps
  Timing: hold func FF, worst slack -76.2 ps, total negative slack -68990.3 ps
  Timing: hold shift SS, worst slack -16.2 ps, total negative slack -20.8 ps
  Timing: hold shift FF, worst slack -60.3 ps, total negative slack -1189.9 ps

Setup at FF (+146.5 ps) and in shift (+512.8 ps at SS) is met. The worst
paths are the top's own, as at the top's sign-off: the reset synchronizer to
``xtrig_out`` for setup, the merge leaves at FF and the timestamp taps in
shift for hold. The worst path that crosses a partition's edge misses hold
by 34.4 ps at func SS, from lane 1's error log into the first merge leaf. Of
the 40 worst paths that each session lists, none that misses lies inside a
partition. Paths inside a partition show up only in shift mode, at +30.6 ps
of hold at SS.

The target check now holds the west and east margins to the plan within half
of the 0.144 um step on which the floorplan places the partitions, and passes
every target on T15's final database (west 11.952 um, east 12.056 um).

ECO of the routed top (E4, stopped)
-----------------------------------

On T15's extracted wires the clock tree no longer matched what the clock stage
had balanced on placement estimates. At SS the gated registers came at 594 to
694 ps against 481 to 504 estimated, the free registers at 616 ps against
480, and the partitions' clock pins spread over 44 ps instead of 0.7::

  Clock: routed, slow, free registers 615.8 ps, gated from 593.9 to 693.8 ps, partitions' registers from 604.2 to 647.8 ps
  Clock: routed, fast, free registers 392.6 ps, gated from 381.7 to 455.0 ps, partitions' registers from 385.4 to 428.5 ps

No wire setting of the placement estimate comes near: with M5's values in
place of M7's the gated registers came at 525 to 563 ps and the partition pins
at 311 ps against 377 to 420 routed. This spread is what fails hold in the
merge leaves and the port skew, so the top's ECO stage
(``flow/lea_top/eco.tcl``) balances the clock groups again on the extracted
wires. It aims every group at the latest arrival that some group cannot
leave, 656.7 ps at SS, and adds BUFx2 delay buffers in front of the early
groups (a clock gate, a partition's clock pin, the free registers' tree) or
takes the clock stage's delay buffers out in front of late gates.

E4 ran that balance (79 delay buffers in, 37 out) with slew, setup and hold
repair on T15's routed database. Slew repair put 1,639 buffers on 1,351 nets,
setup repair met its estimate, and hold repair inserted 110 buffers and left
-48.3 ps. Legalizing the new cells among the locked ones added 8% to the
half-perimeter wire length, and 9,910 nets were left to route again. The
incremental global route of those nets had not ended after 25 minutes with
the router's 50 extra iterations, nor after 14 with five. A full global
route in its place (two minutes) gave every net new guides, and the detailed
router then routed the whole top again rather than the changed nets
(violations 40,425, 2,709 and 42,187 after its first three passes, 67
minutes). E4 was stopped there. A test on T15's database with one delay
buffer in front of each of 100 clock gates (200 changed nets) ended its
incremental route in one second, so the ECO stage now leaves slew repair out
and routes incrementally.

ECO without slew repair (E5)
----------------------------

E5 ran the ECO stage on T15's routed database as it now stands: the same
clock balance (79 delay buffers in, 37 out), setup repair (140 cells resized,
10 cloned) and hold repair (71 buffers, -48.3 ps left on its estimate), and no
slew repair. Legalization moved 3,538 cells, and 6,617 nets were routed
again. The incremental global route took seconds, and detailed routing
reached 0 violations in its first round (11,140, 1,157, 913, 36, 0; 42
minutes on 8 threads). The fill step then stopped on the new delay buffers'
supplies, since global_connect passes over cells that are not to be touched.
The stage now connects them before it keeps them, and E5's routed database
was filled and extracted by the stage's last steps alone. Vt recovery left
7.2% SLVT.

On the extracted wires the gated groups now come within 25 ps of each other
at SS, but the partitions' clock pins still spread over 46 ps, since their
new delay buffers are routed anew::

  T15  free 615.8 ps, gated 593.9 to 693.8 ps, partition pins 376.9 to 420.5 ps
  E5   free 675.6 ps, gated 679.8 to 705.3 ps, partition pins 435.8 to 481.9 ps

``signoff run signoff/lea_top.toml`` on E5 passes routing, LVS, DRC, IR drop,
power and the constraint checks as on T15 (24 checks), and fails the record
check only because the recorded figures are T15's (850,710 um of wire against
791,635, 7,907.9 um2 of cells against 7,657.6). Against T15:

.. list-table::
   :header-rows: 1

   * - item
     - T15
     - E5
   * - setup at SS
     - -147.9 ps, 160 endpoints
     - -236.5 ps, 281 endpoints
   * - hold at FF
     - -76.2 ps, 3,584 endpoints
     - -31.8 ps, 1,162 endpoints
   * - port skew at SS
     - 92.9 ps, 43 of 427 registers
     - 77.9 ps, 8 of 427 registers
   * - clock slew at TT
     - 151.4 ps, 153 pins
     - 175.8 ps, 161 pins
   * - pins over the slew limit at SS
     - 2,557
     - 2,586, and one pin over its capacitance limit

Hold, port skew and the gated groups improved, but setup got worse. The
worst path now runs from ``u_lane2/rbus_ack`` into the register chain
(-236.5 ps), whose launch the two delay buffers at lane 2's clock pin moved
70 ps later. Next come the paths from ``cap_tready`` into the readout
buffer's head (-190 ps), since the input delays count from the mean clock
arrival, which the balance raised from 654 to 693 ps at SS. Setup repair had
judged these paths on estimated wires for the changed clock nets and ended at
+0.1 ps. So T15 stays the top of record, and the ECO stage stays out of the
chain to GDS. Next for the ECO: balance with each
group's setup and hold slack in view rather than to one target, measure the
tap buffers' routed delay before adding more, and repair slew in the route
stage, where it can be routed in full.

Run T17: core reset tree, shared clock trunk and the new wire estimate
-----------------------------------------------------------------------

T17 is the top built by ``make top-final`` from commit e5844cc, on the
partition of run L12, with three changes against T15: the core reset tree
with a stage in every region (specification, Clocks, resets and modes, and
the RTL freeze table), the wire estimate set from T15's extracted nets
(``runs/estimate_a.rst``), and the clock distribution tried in run T16
(``runs/top_clock_a.rst``), with the repair limits of 250 ps and fanout 20 at
placement. It ran at 8 threads in 1 h 36 min from synthesis, 63 min of it in
the route stage. Two earlier starts at commits 689f1a4 and 17730d7 were
stopped: the first to take in the held legalization, the second because the
clock stage then held the trunk and the trees before they had ever been
legalized (1,366 clock cells off the site grid, DPL-0033).

The clock stage balanced the 128 groups to 613.7 to 632.4 ps at SS and 378.8
to 397.2 ps at FF on the placement estimate, with 471 delay buffers and the
top 10 ps later than the partitions at SS. On the global routes the groups
spread from 630.5 to 718.6 ps, and the route stage's balance added 225 delay
buffers to bring them to 709.2 to 728.0 ps at SS, but 451.2 to 485.2 ps at
FF. Detailed routing ended with 0 violations after eight passes.

Sign-off (``signoff run signoff/lea_top.toml --record``): SIGNOFF OPEN, 24
checks passed, open slack, clocks, electrical and levels.

.. list-table::
   :header-rows: 1

   * - figure
     - T15
     - T17
   * - setup at SS
     - -147.9 ps, 160 endpoints
     - -86.2 ps, 316 endpoints (292 from ``cap_tready``)
   * - hold at FF
     - -76.2 ps, 3,584 endpoints
     - -40.3 ps, 237 endpoints
   * - port skew at SS
     - 92.9 ps (limit 44.4)
     - 30.2 ps
   * - clock slew at TT
     - 151.4 ps on 153 pins
     - 76.4 ps on 22 pins
   * - pins over the slew limit at SS
     - 2,557
     - 58
   * - clock arrival at the registers, SS
     - mean 654 ps
     - mean 719 ps, 692 to 750 ps
   * - wire
     - 791,636 um
     - 824,369 um
   * - routing, LVS, DRC, IR drop
     - pass (IR 1.58%)
     - pass (IR 1.59%)

The reset paths that set T15's worst slack are gone. The worst setup paths
now run from ``cap_tready`` into the 292 head registers of the readout
buffer::

    400.0 1073.5 ^ input external delay      (counted from the mean arrival, late derate)
     26.8 1101.8 ^ hold20688/Y (BUFx2_ASAP7_75t_R)
    ...
    577.8 1466.6   clock network delay (propagated), capture (early derate)

The input budget counts from the mean clock arrival with the late derate and
the capturing register takes the early one, so at about 620 to 720 ps of
insertion the derates take some 65 ps from the budget's setup side and as
much from its hold side, where repair then puts about 100 ps of buffers on
the input's stem. The 15 other setup misses run from ``xtrig_in`` to the
cross-trigger outputs in the east margin. Hold at FF misses on scan inputs
and on links between regions (57 merge leaf to branch, 55 readout stage to
stage), because the route stage balanced the groups at SS only and they end
34 ps apart at FF, and the stage has no hold repair after that balance.

The worst slew pins (2,184 ps) are the far loads of one ``TIELOx1`` that holds
a constant across the whole strip in ``u_reg_port``. The electrical check
also finds 409 ports that meet a partition pin or logic with no buffer
between, which T15's sign-off did not list under its open row.

Flat timing (``make flat-timing`` on sign-off's netlists and SPEFs of L12 and
T17): func SS setup -93.8 ps and hold -23.3 ps, func FF hold -40.9 ps, shift
SS hold -7.0 ps and shift FF hold -13.0 ps. Among the 80 worst paths of each
session, the only paths across the partition boundary are the scan inputs
into the partitions' first scan flops. The target check passes every target
(SLVT 4.66%, channels 5.896 to 6.040 um), and the scan shift simulation
passes on the top's 145 chains.

ECO run E6 on T17
-----------------

E6 ran the top's ECO stage (``make top-eco``), now without a clock balance:
a tie cell for every load, slew repair to the library's limit and hold repair
that may not cost setup, on T17's routed database and the flow's extraction::

    [INFO RSZ-0042] Inserted 28 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 21 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0038] Inserted 10 buffers in 12 nets.
    [INFO RSZ-0032] Inserted 312 hold buffers.
    Eco: 366 cells more, 681 nets to route again

Its first round of detailed routing went from 1,300 to 121 violations in two
passes and then stopped on a scan input pin without an access point
(DRT-1231, ``u_cap_read/g_west[3].u_stage/out_beat[217]/SI``). The second
round, with that net's wires destroyed, started again at 837 violations. The
run was stopped there to leave time for this session's records, so the ECO is
not in the chain to GDS and T17 stays the top of record. Not known: whether
the second round converges, and what sign-off says of the result.

Run T18: tie cells, far clock leaves and repair after the balance
------------------------------------------------------------------

T18 rebuilt the top from detailed placement with ``make top-final`` on the
partition of run L12. Its stages ran from commits 1ba0251 (placement and
clock tree) and 442d458 (global route and route), at 8 threads. Each change
answers a cause read on T17:

- Placement gives every load of a constant its own tie cell
  (``repair_tie_fanout``, 28 ``TIELOx1`` and 21 ``TIEHIx1``), against the one
  tie cell that held a constant across the strip.
- After the tree is built, registers more than 30 um from their leaf buffer
  move to a new buffer of the same cell at their centre, at the same depth
  (38 leaves split), against the 55 um leaf that gave 76 ps of clock slew.
- The clock stage's hold buffers (1,661 of 1,662) are taken out before
  global routing, and a new stage after the balance repairs slew, setup and
  hold on the global routes. On T17, 105 ps of hold buffers stood on the stem
  of ``cap_tready`` in front of 288 head registers that had 65 ps of hold
  slack of their own, and the balance left the groups 34 ps apart at FF
  with no hold repair after it.

Four starts were stopped before the one of record. Inside the balance's
session the resizer stopped on ``EST-0104`` (inconsistent parasitics state)
twice, so global routing and the balance became a stage of their own
(``flow/lea_top/global_route.tcl``). In a fresh session with the router's
incremental mode open, ``repair_design`` had not passed the first of 50,773
nets after 25 minutes, on the live estimate and on the routes' SPEF alike.
The repair now reads the global routes' SPEF over the placement estimate
with no incremental route open, and every net is routed again after it::

    Route: 1661 of 1662 hold buffers of the clock stage taken out
    Clock: 201 delay buffers on the global routes, groups from 678.2 to 704.3 ps at the slow corner and 422.1 to 464.3 ps at the fast corner
    Stage global_route_again: -33.3 ps worst setup slack, -49.5 ps total
    [INFO RSZ-0038] Inserted 102 buffers in 64 nets.
    [INFO RSZ-0046] Found 3992 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2288 hold buffers.
    Stage repair: -63.6 ps worst setup slack, -628.8 ps total

Detailed routing took 50 minutes to 0 violations (28,439 after the first
pass). The global route stage took 5 min and the route stage 62 min.

Sign-off (``signoff run signoff/lea_top.toml --record``): 24 checks passed.
Clocks now pass, so the run ended SIGNOFF FAIL only on the pending row that
no longer matched. With that row removed, the same sign-off again says
SIGNOFF OPEN with 25 checks passed and the same figures. Slack, electrical
and levels stay open. ``make handoff`` then built 31 files (699 MB) from L12
and T18, both verdicts OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - T17
     - T18
   * - setup at SS
     - -86.2 ps, 316 endpoints
     - -53.6 ps, 33 endpoints
   * - hold at FF / SS
     - -40.3 ps, 237 endpoints / -26.7 ps
     - -35.1 ps, 67 endpoints / -43.8 ps, 11 endpoints
   * - clock slew at TT
     - 76.4 ps on 22 pins
     - 53.8 ps (limit 60)
   * - port skew
     - 30.2 ps
     - 24.0 ps (limit 44.4)
   * - mean clock arrival at SS
     - 719 ps
     - 709 ps
   * - pins over the slew limit at SS / TT / FF
     - 58 / 15 / 15
     - 10 / 0 / 0, worst 349 ps
   * - ports without a buffer
     - 409
     - 363
   * - placed cells
     - 48,493
     - 50,668
   * - routing, LVS, DRC, IR drop
     - pass (IR 1.59%)
     - pass (IR 1.59%)

The 292 head registers behind ``cap_tready`` now miss by 1.4 ps at most (6
of them). The worst setup misses are 14 scan inputs into the partitions'
``scan_in`` pins in ``func`` mode (-53.6 ps). Those die pins stand under the
partitions, where the south margin has no row, so the hold buffers that
their hold check needs are placed in the strip and drive over 100 um of wire
back to the pin::

    0.4444    1.2046 ^ input external delay
    0.0572    1.2618 ^ scan_in[53] (in)
    0.0551    1.3169 ^ hold26230/Y (BUFx2_ASAP7_75t_R)
    0.0869    1.4038 ^ hold23544/Y (BUFx2_ASAP7_75t_R)        22.9 fF
    0.0291    1.4328 ^ u_lane3/scan_in[5] (lea_lane)

The same missing rows leave 363 ports without a buffer. The 11 cross-trigger
misses (-47.5 ps) run from the east input register ``in_q`` over about 440
um to the matrix. Hold misses at FF are scan inputs into the top's own scan
flops and links between regions, which the repair left within its 10 ps
margin.

Flat timing (``make flat-timing`` on sign-off's netlists and SPEFs of L12
and T18): func SS setup -110.5 ps and hold -39.8 ps, func FF hold -35.6 ps,
shift SS hold -25.4 ps and shift FF hold -23.4 ps. The worst setup paths run
from the scan inputs through the top's far hold buffers into the partitions'
first scan flops in ``func`` mode, then come the cross-trigger path and two
south lane inputs into lane 3 (-39.7 and -22.6 ps). The worst hold paths are
scan inputs into the top's own scan flops. The target check passes every
target (SLVT 4.69%, channels 5.896 to 6.040 um, clock skew at the registers
61.9 ps at SS and 47.9 ps at FF), and the scan shift simulation passes on the
top's 145 chains of T18's netlist of record.

Run T19: south margin rows, a third cross-trigger hop and hold mending
----------------------------------------------------------------------

T19 rebuilt the top from synthesis with ``make top-final`` on L12's
partition and views, at 8 threads: synthesis from commit 3e4a636, floorplan
to global route from 531210a, and the route stage from 99743b9 (the route
stage's script is the only top stage file that changed between the two). Each change answers
a cause read on T18 and was read by a design review first (DR25 to DR32):

- The south margin holds four rows under the partitions and channels (0.54
  to 1.62 um), with a soft blockage, and the grid above M2 is taken out there
  (7,127 shapes), so every south pin gets its buffer under it and the hold
  buffers on the partitions' scan inputs stand next to their pins. The
  horizontal straps and every signal pin stay where they were.
- Every port is buffered at placement, partition feedthroughs included.
- ``xtrig_in`` takes a third hop at x = 698 um, and the east input register
  and the hop are held clear in reset (RTL, ``rtl/xtrig.sv``).
- The route stage mends hold after the full reroute that follows the repair.

The flow's own lines::

    Floorplan: 7127 grid shapes taken out of the south margin under the partitions
    [INFO RSZ-0038] Inserted 6794 buffers in 2141 nets.              (placement, port buffers and repair)
    Clock: 491 delay buffers, 18.5 ps a buffer, partitions counted 10.3 ps later at SS, groups from 610.3 to 628.4 ps at the slow corner
    Route: 1442 of 1443 hold buffers of the clock stage taken out
    Clock: 188 delay buffers on the global routes, groups from 667.2 to 687.5 ps at the slow corner and 415.5 to 450.2 ps at the fast corner
    Stage global_route_again: -15.8 ps worst setup slack, -84.4 ps total
    [INFO RSZ-0032] Inserted 741 hold buffers.
    Stage repair: -8.1 ps worst setup slack, -8.5 ps total
    Timing: hold mending round 1, worst hold slack 1.1 ps, 162 endpoints under 5.0 ps, 161 delay buffers, 0 refused
    Timing: hold mending round 2, worst hold slack 4.2 ps, 12 endpoints under 5.0 ps, 11 delay buffers, 0 refused
    Timing: 172 delay buffers for hold, worst hold slack 3.9 ps
    Vt: threshold 150 ps, 9908 swapped to LVT, 0 undone, SLVT 4.0%, worst setup -28.2 ps
    Timing: hold at fast, worst slack -27.1 ps, total negative slack -175.0 ps

At placement, with ideal clocks, setup was met within 1.2 ps (T18: -306.8
ps). The first global route ended with 1,018 overflows (T18: 901), all in
the strip around the centre, none in the south margin. The route stage took
70 minutes, most of it in detailed routing, which ended with 0 violations.

The route stage ran three times. With a margin of 20 ps and a full reroute
in each round, the mending took in about 5,000 endpoints a round, most of
them passing, and left -2.5 ps after 11,560 buffers; that start was stopped.
With 5 ps and a full reroute, round 2 found 868 endpoints short where round
1 had left none, because every full reroute moved the clock branches again
(worst -13.4 ps); that start was stopped in detailed routing. The run of
record mends on the global routes' SPEF and routes only the changed nets,
which took 172 buffers in two rounds. Inserted with the global routes as
the live estimate, each buffer had routed its nets at once, minutes for a
few of them (a test on T18's database was stopped).

The mending named each buffer and its new net alike, and sign-off's netlist
reader refused a wire and a cell of one name. The 137 such nets of T19's
final database were renamed by a one-off command (``hold_mend_net`` and the
number), which changes no shape, and the route stage now names them apart.

Sign-off (``signoff run signoff/lea_top.toml --record``, in the checkout of
commit 99743b9 with the renamed nets) said SIGNOFF FAIL with 24 checks
passed: clocks failed, since the pending list held no clock row, and slack,
electrical and levels stayed open. With the pending rows brought to T19,
``signoff run signoff/lea_top.toml --only slack,electrical,clocks,levels``
finds each of the four OPEN and nothing else failing, so the full run would
now end SIGNOFF OPEN; it was not run again whole. Routing, LVS, DRC, IR drop, equivalence,
the bench on RTL and netlist, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - figure
     - T18
     - T19
   * - setup at SS
     - -53.6 ps, 33 endpoints
     - -28.2 ps, 35 endpoints
   * - hold at FF / SS
     - -35.1 ps, 67 endpoints / -43.8 ps, 11
     - -35.0 ps, 38 endpoints / -34.9 ps, 4
   * - clock slew at TT
     - 53.8 ps
     - 82.6 ps on 12 pins (limit 60)
   * - port skew at SS / TT / FF
     - 24.0 ps at SS
     - 38.3 / 23.3 / 19.6 ps (limit 44.4)
   * - mean clock arrival at SS
     - 709 ps
     - 691 ps
   * - pins over the slew limit at SS / TT / FF
     - 10 / 0 / 0, worst 349 ps
     - 15 / 3 / 2, worst 336 ps
   * - ports without a buffer
     - 363
     - 0
   * - placed cells
     - 50,668
     - 49,906
   * - IR drop (VSS / VDD)
     - 1.59%
     - 1.58% / 1.23%

The scan inputs into the partitions and the ``xtrig_in`` path no longer
miss. The worst setup paths are now a merge link into the root
(``u_err_merge/u_root/u_low_queue/read_slot[0]`` to ``low_first``, 17 levels,
-28.2 ps), a lane event into the trigger broadcast (``event_q[6]`` to
``trig_pulse``, -22.5 ps in the flow) and the readout head behind
``cap_tready`` (-19.0 ps in the flow). The worst hold paths are scan inputs
into the top's own scan flops in the channels (``scan_in[134]``, -35.0 ps),
whose capture clock stands 68 ps after the mean arrival at FF, and a few merge
links. The flow's mending had left every endpoint at +3.9 ps or more on the
global routes, so detailed routing moved these paths by up to 31 ps.

The clock slew miss is new. A far-leaf buffer (``clk_far_16``) stands at the
centre of twelve registers that lie on both sides of their leaf, 358 to 472 um
along the strip, so it drives 57 um of wire each way. The clock stage now
groups a leaf's far registers along the strip, each group within 30 um, with
a buffer for each (run T20).

Flat timing (``make flat-timing`` on sign-off's netlists and SPEFs of L12
and T19): func SS setup -28.2 ps and hold -24.7 ps, func FF hold -30.9 ps,
and shift mode passes at SS (+18.1 ps) and FF (+0.5 ps). On L12 and T18 it
was -110.5 ps setup and -39.8 ps hold at SS, -35.6 ps hold at FF, and -25.4
and -23.4 ps of hold in shift mode. The partition's sign-off had to run again
for the top's ``levels`` check, which refused L12's report once
``rtl/xtrig.sv`` had changed.

The target check (``make check-targets-top``) passes every target but the
new ``south_buffers``: the 439 south pins under the partitions meet their
buffer under them, while 27 of the top's own 34 chain pins in the channels
and side margins do not. Their port buffers went in at the pins, and the
placement stage's repair then took them off or moved them along the long
wires up to the strip, up to 78 um away (``scan_in[129]`` to a BUFx16f at
x = 93.2 um for a pin at 120.2 um) or into the strip itself for most
``scan_out`` pins. Sign-off's own port check passes, since every port still
meets a buffer. Holding the port buffers in place through repair is not yet
in the flow. SLVT is 4.04% of 49,906 cells.

Run T20: far leaves grouped, stopped in detailed routing
---------------------------------------------------------

T20 started T19 again from the clock stage, with the far registers of a
leaf grouped along the strip, each group within 30 um and with its own
buffer (commit b198136). The clock stage added 46 far-leaf buffers (T19:
37), and the farthest load of any far-leaf buffer stood 10.9 um from it,
against 63.1 um on T19's clock stage (both read from the stage's database).
The route stage's repair and mending gave::

    Timing: 238 delay buffers for hold, worst hold slack 0.8 ps
    Stage hold_mending: -42.3 ps worst setup slack, -156.8 ps total

Its detailed route was killed by the machine running out of memory in the
first pass (19 GB for the route, beside revision B's sign-off and CI), and
it was not started again, so T20 has no routed database and no sign-off.

Run T21: port buffers restored, scan inputs mended wide, swaps after routing
----------------------------------------------------------------------------

T21 is the first top built from an empty build folder on the partition of
record L14 (``make top-final``, 8 threads, checkout of commit cbf402c). Against
T19 it has four changes, each aimed at one of T19's misses:

- far registers of a clock leaf are grouped in boxes no wider and no taller
  than 30 um, at most 20 to a buffer (T19's clock slew, T20's grouping along
  the strip alone);
- after the route stage's repair, every south pin that lost its buffer gets a
  new BUFx2 at the pin (T19's ``south_buffers`` target);
- the hold mending takes endpoints reached from input pins to 40 ps of hold
  where setup has 300 ps of room, and scan inputs from pins into a flop's SI
  pin whatever their setup in the flow, since that setup is timed only in
  shift mode (T19's hold on ``scan_in`` paths);
- the Vt stage swaps cells to SLVT on paths short of setup and at drivers of
  pins over 300 ps of slew, and slows cells on paths short of hold (T19's
  setup and slew).

The first start of the placement stage held the south port buffers with
``dont_touch`` instead, and ``repair_design`` stopped on it::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output14020/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_reg_port/_0327_

With the buffers restored after the repair instead, the placement stage found
none missing and the route stage 30, so the repairs of the clock and route
stages are the ones that move them. The first start of the route stage
mended the wide margin only where the flow saw 300 ps of setup, which left
out the scan inputs, whose functional setup the flow times with scan_en free
(-66.5 ps on ``scan_in[143]``, a path that sign-off does not time in
functional mode); it was stopped before detailed routing and started again.
The flow's lines::

    Clock: 46 leaf buffers added for registers over 30.0 um from their leaf buffer
    Clock: 490 delay buffers, 18.6 ps a buffer, partitions counted 10.3 ps later at SS, groups from 610.6 to 629.1 ps at the slow corner
    Clock: 222 delay buffers on the global routes, groups from 654.3 to 688.6 ps at the slow corner and 405.7 to 443.7 ps at the fast corner
    Route: 30 south pins given a new buffer at the pin
    Timing: hold mending round 1, worst hold slack -4.7 ps, 294 endpoints under 5.0 ps, 397 more from input pins under 40.0 ps, 332 delay buffers, 0 refused
    Timing: hold mending round 4, worst hold slack -3.0 ps, 23 endpoints under 5.0 ps, 349 more from input pins under 40.0 ps, 1 delay buffers, 0 refused
    Vt: threshold 150 ps, 9817 swapped to LVT, 0 undone, SLVT 4.1%, worst setup -49.0 ps
    Vt: setup pass 1, 125 endpoints under 10 ps, 207 of 280 cells to SLVT, worst setup -20.1 ps
    Vt: setup pass 3, 84 endpoints under 10 ps, 0 of 57 cells to SLVT, worst setup -20.1 ps
    Vt: 43 pins over 300 ps, 15 of 15 drivers to SLVT, worst setup -20.1 ps, SLVT 4.6%
    Vt: hold pass 1, 79 endpoints under 5 ps at FF, 178 of 178 cells slower, worst hold 1.0 ps

The first global route ended with 868 overflows (T19: 1,018). Detailed
routing reached 0 violations in 8 passes, and the route stage took 72
minutes. The Vt stage's swaps took setup from -49.0 to -20.1 ps and hold at
FF from -3.9 to +1.0 ps on the extracted wires, with no new routing.

``signoff run signoff/lea_top.toml --record`` says SIGNOFF OPEN with 25
checks passed. Routing, DRC, LVS, IR drop, port buffers, mutants and the
bench pass, and hold now passes at every corner and mode. Open::

    fail setup/func/SS: -0.017636 ns (at least 0), cap_tready to u_cap_read/u_out_queue/head_data[144]$_DFFE_PP_/D; 47 of 23422 endpoints miss
    fail slew/func/SS: 19 pins over; worst fanout20924/A 0.5237 ns (at most 0.32), fanout20827/A 0.5148 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.063061 ns (at most 0.04444), u_cap_read/u_out_queue/g_slot[3].slot_data[239]$_DFF_P_/CLK at 0.6426, mean 0.7057; 1 of 429 port registers over
    lea_lane: build/signoff/lea_lane/report.json says OPEN

.. list-table::
   :header-rows: 1

   * - figure
     - T19
     - T21
   * - setup at SS
     - -28.2 ps, 35 endpoints
     - -17.6 ps, 47 endpoints
   * - hold at FF / SS
     - -35.0 ps, 38 endpoints / -34.9 ps, 4
     - +1.1 ps / +13.0 ps
   * - clock slew at TT
     - 82.6 ps on 12 pins
     - 50.4 ps
   * - port skew at SS / TT / FF
     - 38.3 / 23.3 / 19.6 ps
     - 63.1 / 39.4 / 24.5 ps (limit 44.4)
   * - pins over the slew limit at SS / TT / FF
     - 15 / 3 / 2, worst 336 ps
     - 19 / 5 / 5, worst 524 ps
   * - south pins without a buffer beside them
     - 27 of 466
     - 0
   * - IR drop (VSS / VDD)
     - 1.58% / 1.23%
     - 1.58% / 1.22%
   * - SLVT share
     - 4.0%
     - 4.6%

The setup misses start at ``cap_tready``: its path through the head enable's
fanout to the readout head registers is SLVT throughout, so swaps cannot
shorten it further. The worst slew pins are the inputs of six fanout
buffers on one 127 um net in the readout stages, driven by one BUFx16f
repeater, which met the limit on the placement estimate under which the
route stage repairs changed nets. The port skew miss is one output queue
register whose leaf of its gate's tree comes 63 ps before the mean at SS.
The clock slew and the south pins' buffers are closed, and the hold misses of
T19 are gone. T21 is the top of record.
