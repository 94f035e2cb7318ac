lea_lane clock tree and routing, revision A
===========================================

Runs L3 to L8 took the partition from detailed placement through the clock
tree into routing, with the RTL of commit a9f9b13. L3 to L5 overflowed in
global routing. L6, with the error log and sideband RAMs 20 um lower, routed
globally with no overflow and went on to detailed routing. L8 fixed the clock
tree and the repair after global routing.

Clock tree
----------

The tree starts at the clock pin in the middle of the north edge and is built
with LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, root ``BUFx12f``), clock
wires estimated on M5. The four SRAM clock pins are taken off the clock net
before the tree is built and put on the nearest ungated leaf net afterwards,
so that they do not get a macro tree of their own::

  Clock: u_capture/u_bank0/u_ram/clk on clknet_leaf_13_clk_core_regs, 11.6 um from clkbuf_leaf_13_clk_core_regs
  Clock: u_err_tag/u_log/u_log/u_ram/clk on clknet_leaf_15_clk_core_regs, 11.1 um from clkbuf_leaf_15_clk_core_regs

The first tree (L3, without ``-balance_levels``) left 3,840 endpoints with
hold misses, up to -66.5 ps, and hold repair stopped at its buffer limit
(``RSZ-0060 Max buffer count reached``) after 4,993 buffers. With
``-balance_levels`` and a 40% buffer limit, repair met hold within 0.5 ps
but needed 5,543 buffers. The tree itself is the cause. The registers' clock
arrivals at SS spread from about 127 ps to 330 ps, and two bits of one
register (``err_wm[12]`` and ``err_wm[13]`` in ``err_log``) are 58 ps apart
(L5, ``report_clock_skew``)::

   127.00 source latency u_err_tag/u_log/err_wm[13]$_SDFF_PN0_/CLK ^
  -185.34 target latency u_err_tag/u_log/err_wm[12]$_SDFF_PN0_/CLK ^
   -82.07 hold skew

The tree builder reports 107 sinks on a separate "macros" net, the clock gates
among them, and balances the gated branches against the free ones only
coarsely. The next run must bring the skew down before hold repair, with the
gates' subtrees balanced, instead of adding more buffers.

Global routing
--------------

L3 placed the 521 north pins along the whole north edge, alternating M5 and
M3. Global routing overflowed (1,319 in total, 870 on M2) in the corners over
the two capture banks::

  M2              134592         71737           53.27%             5 /  0 / 870
  [ERROR GRT-0116] Global routing finished with congestion.

Over a bank only M5 passes, and an M3 pin there can only be reached through
the 2 um between the bank and the edge. L4 kept the pins between the banks'
halo boxes. The overflow fell to 784 and moved to the middle of the north
edge, where the error log and sideband RAMs also stand 2 um below the edge.
The nets in the overflowed cells were the readout (``cap_data``, 554 cells),
``rbus_rdata``, ``err_data`` and ``ts_low``. L5 put every north pin over the
RAM pair on M5 alone, and global routing still had overflow after 50 extra iterations and 12 more with the clock net's rule dropped (``GRT-0273``). The run was stopped there, without a final overflow figure, to free the cores for L6.

The floorplan of the plan leaves the north edge blocked by macros except for
two columns of about 16 um, through which about 520 north pins must reach the
logic. Run L6 moved the RAM pair 20 um down from the north edge, which leaves
a band above it for the pins (design review DR14). Global routing then
finished with no overflow::

  M2              134622         60521           44.96%             0 /  0 /  0
  M3              262377        130430           49.71%             0 /  0 /  0
  M4              199908         58597           29.31%             0 /  0 /  0
  M5              182600         47518           26.02%             0 /  0 /  0

Repair after global routing met setup (+17.7 ps) and hold (135 more
buffers). The incremental reroute of the repaired nets then gave -238.6 ps
(``Stage repair``). The worst path runs from ``read_index[0]`` in
``elastic_buf`` through a ``BUFx2`` that drives 56 fF with a 274 ps slew, to
the write data of capture bank 1::

   10   56.3  273.6   87.1  489.9 v u_elastic_buf/_07183_/Y (BUFx2_ASAP7_75t_L)
   10   40.7  190.1  293.9  783.8 v u_elastic_buf/_09504_/Y (BUFx2_ASAP7_75t_SL)
                            -238.6   slack (VIOLATED)

The reroute also dropped the clock rule of a gated clock's root net to
relieve congestion (``GRT-0273``).

Detailed routing of L6 had 12,323 violations after its first iteration and
2,230 after its second, and ended with none, in 1 h 46 min on 8 threads
beside other jobs (184,548 um of signal wire, none above M5)::

  [INFO DRT-0199]   Number of violations = 0.
  [ERROR DPL-0050] No fillers found for RVTN.

Filler placement then stopped, because the fill list held only LVT fillers and
RVT rows need fillers of their own implant. The stage saved nothing after
the router, so L6 left no routed database, GDS or views. The fill list now
holds the fillers of all three flavours, and the route stage saves its
database before fill (``6_route_unfilled.odb``).

Run L7 repeated the route stage from L6's clock tree database with a second
round of repair after the reroute. That round found 48 slew violations
(81 buffers) and brought setup back to +1.6 ps, but its own incremental
reroute then ended with congestion::

  [ERROR GRT-0116] Global routing finished with congestion.

So the partition is short of routing room where the write data of the two
capture banks meets their pins, and each repair of the long write-data nets
moves the overflow elsewhere.

.. image:: lane_route_a.png
   :width: 360

The picture of L6 after the clock tree shows why. The cells fill the middle
column between the banks and the band below the RAM pair at the placement
density of 0.65, while the south band's corners under the two banks stay
almost empty. The 6,015 hold buffers added by the tree's repair sit in the
same crowded middle. The next run should spread the cells over the whole core (a placement
density nearer the utilization of 0.50), build a tree with less skew so that
hold repair needs far fewer buffers, and place the elastic buffer's
write-data drivers near each bank, rather than add more repair rounds. The second repair round is not kept in the route
stage.

.. list-table::
   :header-rows: 1

   * - run
     - north pins
     - hold buffers
     - WNS after tree (ps)
     - hold after repair (ps)
     - overflow
   * - L3
     - whole edge, M3 and M5
     - 5,543 (a first tree stopped at 4,993)
     - +53.5
     - +0.5
     - 1,319
   * - L4
     - between the banks
     - 5,522
     - +3.4
     - -5.5
     - 784
   * - L5
     - between the banks, M5 over the RAM pair
     - 5,731
     - +122.2
     - -8.3
     - not finished (stopped)
   * - L6
     - as L5, RAM pair 20 um lower
     - 6,015
     - +10.5
     - -5.1
     - 0
   * - L7
     - as L6, second repair after the reroute
     - 6,015
     - +10.5
     - -5.1
     - congestion after the second repair

Not run: GDS, views from the routed database and sign-off. L6 ran from a
copy of the floorplan script with the RAM pair moved, in its own build
folder; the committed floorplan script gives the same placement of the RAMs
and is held to it by the floorplan check.

Run L8: clock tree and second repair round
------------------------------------------

Before L8 we read the clock paths of L6's tree. The free registers were late,
not the gated ones. The tree builder had put six ``BUFx12f`` delay buffers
(``delaybuf_15`` to ``delaybuf_20``, about 150 ps) in front of the register
tree to match its estimate of the clock gates' tree, and overshot. Worse, the
SRAM clock pins had gone onto leaves of the gates' tree, which ``attach_sram_clocks``
took for ungated because nothing gates the buffers above them. So bank 1 was
clocked 77 ps before the registers that write it::

     1   12.13   27.73   56.68  308.05 ^ clkbuf_leaf_23_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
                      226.9 1115.7   clock network delay (propagated)   (bank 1 clock pin)

We made three changes, each tried on the committed placement with the tree
and its repair alone (about 4 minutes each):

- SRAM clock pins go only on leaves that clock registers themselves
  (``register_leaf`` in ``flow/clock_sram.tcl``). The four SRAMs now arrive at
  315 to 324 ps, with the registers.
- The clock gates are clustered like the registers (``-macro_clustering_size 10
  -macro_clustering_max_diameter 30``, against the builder's 4 and 168 um).
- ``-balance_levels``, which this OpenROAD ignores (``CTS-0132``), is gone.

Arrivals at SS after the tree, from the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - registers, min / mean / max (ps)
     - SRAMs (ps)
     - hold buffers
     - WNS after repair (ps)
   * - L6 settings, SRAMs on register leaves
     - 244 / 280 / 317
     - 316 to 324
     - 6,036
     - +10.5
   * - gates clustered as registers (kept)
     - 246 / 284 / 316
     - 315 to 323
     - 5,663
     - +56.6
   * - as above, cluster of 4 within 20 um
     - 241 / 276 / 316
     - 314 to 323
     - 5,812
     - +23.0
   * - L6 settings with the kit's ``HB*xp67`` delay cells allowed for hold
     - 244 / 280 / 317
     - 316 to 324
     - 4,025, most of them delay cells
     - -84.2
   * - ``-no_insertion_delay``
     - 159 / 265 / 314
     - 208 to 215
     - not repaired
     - +130.0 before repair

``-delay_buffer_derate`` 0 and 0.5 gave exactly the tree of the first row, so
the delay buffers do not come from that setting. The remaining hold buffers
are mostly on the SRAM inputs (50 ps of hold at every pin) and on the scan
path between neighbouring flops, so the count fell by less than the skew.

A placement density of 0.55 in place of 0.65 (run L8b, otherwise as L8) made
the wires longer and failed global routing::

  Total           779467        348159           44.67%             2 /  2 / 29
  [ERROR GRT-0116] Global routing finished with congestion.

L8 kept 0.65 and routed globally with no overflow and +28.0 ps of setup::

  Total           779509        297653           38.18%             0 /  0 /  0
  Stage global_route: 28.0 ps worst setup slack, 0.0 ps total

Hold repair there may no longer trade setup away. After the repair and its
incremental reroute setup was again far off, on the same kind of path as L6:
a hold buffer of the SRAM's write data drives the long wire to bank 1 with a
288 ps slew, under the Liberty limit, so ``repair_design`` left it::

     2   47.8  287.9   84.4 1114.6 v u_capture/hold2859/Y (BUFx2_ASAP7_75t_R)
               427.2  179.0 1293.7 v u_capture/u_bank1/u_ram/wd_in[94] (fakeram_256x128)
  Stage repair: -140.1 ps worst setup slack, -4692.4 ps total

A second incremental round with ``repair_design -slew_margin 30`` (99 slew
violations, 225 buffers, 39 cells resized) and setup repair brought setup to
+17.3 ps with no overflow and no clock rule dropped; hold is -12.1 ps at FF.
Two other second rounds, both with ``-max_wire_length 40`` in the first
round, added 1,256 buffers on 720 long wires and 1,770 hold buffers, and were
stopped when their reroute began dropping clock rules (``GRT-0273``) to
relieve congestion. The second round ran from L8's saved global route in a
session of its own. The committed global route stage runs both rounds in one
session, which we have not run end to end.

Run L8: detailed routing, Vt recovery and sign-off
--------------------------------------------------

Detailed routing of L8 took 1 h 42 min on 8 threads (10 h 48 min of CPU),
from 15,617 violations after the first pass to none after 28 passes, with
184,557 um of signal wire on M2 to M5 (M3 84,660 um). Fill placed 25,889
fillers. Vt recovery then swapped 6,925 SLVT cells with more than 150 ps of
setup slack to LVT, and undid none::

  Vt: 7222 SLVT of 31321 cells before recovery
  Vt: threshold 150 ps, 6925 swapped to LVT, 0 undone, SLVT 0.9%, worst setup 6.3 ps

The ECO stage (``flow/lea_lane/eco.tcl``) read the routed database with its
extracted parasitics (+6.2 ps setup, -11.0 ps hold with the flow's 10 ps hold
margin), found 300 hold endpoints within the margin and could add only 3
buffers without costing setup. Its detailed route of the 948 touched nets then
stopped in the third pass::

  [ERROR DRT-1231] Pin u_rs_dec/_2570_/A does not have access point

So Vt recovery, GDS and views were made from the routed database without the
ECO, and the ECO stage stays out of the chain to GDS until it destroys the
wires of such nets too and routes again.

``signoff run signoff/lea_lane.toml`` on that layout:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, func
     - -0.4 ps, 1 of 12,135 endpoints (``rbus_addr[7]`` to its input register)
   * - hold at FF, func and shift
     - -0.45 ps, 1 endpoint (scan input of ``u_dword_class/last_prim[12]``)
   * - setup slack at TT and FF
     - +142.6 ps and +219.6 ps
   * - clock latency, skew, port skew at SS
     - 270.7 ps, 113.7 ps, 29.6 ps
   * - clock slew at TT
     - 73.2 ps at 22 pins, limit 60 ps
   * - router violations, DRC
     - 0, 0 (19,083 markers in rules that stock blocks break too)
   * - shorts (routing, LVS)
     - 3: ``cap_data[29]``, ``cap_data[51]`` and ``ser_sym[8]`` to VSS on M3
   * - static IR drop
     - 0.36% (2.5 mV), limit 1.0%
   * - power (workload, TT)
     - 26.4 mW, 21.7 mW of it the SRAMs' stated power
   * - gate-level runs
     - 22 of 24 pass; ``test=registers`` fails on both netlists
   * - netlist against RTL
     - 4 of 5,876 registers differ (``u_rs_dec.u_chien`` positions)

The three shorts are M3 pins placed over a strap, where the via stack from the
edge row's rail up to the M5 strap has an M3 pad. The floorplan kept only M5
pins off the straps. It now keeps M3 pins off them too, which needs the
partition rebuilt from its floorplan. Clock slew at TT comes from leaf buffers
driving clusters of 20 sinks. The registers test fails in gate-level
simulation from three random power-up states and from all ones, with a loss
flag in lane 2's capture window, and passes on the RTL. Its cause is not yet
found. Bit 0 of the Chien search position has no
reset and is only ever loaded with 1, so synthesis ties it to 1. The misses
stand in ``signoff/pending``.

Not run on this layout: the ECO stage to its end, flat timing (the top is not
routed), and the scan shift simulation, which runs on the placed netlist. The
floorplan check does not follow scan chains through the hold buffers that now
sit in them, so it finds no flops on the chains of the final database.

ECO run E1 on L8
----------------

The ECO stage now destroys the wires of a net whose pin loses its access
point and starts detailed routing again. Run E1 repeated the stage on L8's
routed database. Setup repair found nothing to do, and hold repair with the
10 ps margin added 304 buffers, which left 948 nets to route again. The router
stopped as before in its third pass, on the same pin, and the retry went
through::

  [ERROR DRT-1231] Pin u_rs_dec/_2570_/A does not have access point
  Eco: wires of u_rs_dec/_1443_ destroyed for pin u_rs_dec/_2570_/A

The second detailed route came down from 2,519 violations to 541 after five
passes and then stayed at 541 through pass 64 (333 metal spacing, 92 shorts,
82 end-of-line keep-out, 22 end-of-line spacing, 10 cut spacing, 2 cut
shorts), mostly on M2, some with the supply rails. The flow's timing after the
ECO read +6.8 ps of setup and -9.6 ps of hold at FF with one reading of the
SPEF for both corners, against +6.2 and -11.0 before. A routed database with
541 violations is no use, so the ECO stays out of the chain to GDS. The slack
that it was to recover is now sought in the route stage itself. Not done: a
comparison of the violations' places with the new buffers, and a reroute of
every net from its guides, which would take about as long as the first
detailed route.

Run L9: rebuild from the floorplan
----------------------------------

L9 rebuilt the partition from synthesis with the floorplan that keeps M3 pins
off the straps, the Chien search change of the RTL, and a buffer of its own for
each SRAM clock pin. The incremental reroute after the first repair round
stopped on congestion::

  [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 16%
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A full route after the repair then overflowed by one or two tracks in 97
gcells of the north pin field. The global route stage now routes every net
again after each repair round, with a reserve of 0.2 above M2, and reached
+52.7 ps of setup with no overflow. Detailed routing took 1 h 44 min and 30
passes to reach 0 violations (178,315 um of wire), and Vt recovery left 0.3%
SLVT.

Sign-off of L9 (``signoff run signoff/lea_lane.toml`` from the rebuild's own
checkout) found setup met, and hold broken on many endpoints::

  fail hold/func/FF: -0.065018 ns (at least 0), u_elastic_buf/g_entry[4].g_dword[2].data[4]$_DFF_P_/QN to u_elastic_buf/g_entry[8].g_dword[2].data[13]$_DFF_P_/SI; 721 of 12135 endpoints miss, by 21.41 ns in all
  fail slew/func/SS: 2 pins over; worst clkbuf_leaf_3_clk_core/A 0.3333 ns (at most 0.32), clkbuf_leaf_2_clk_core/A 0.3331 ns (at most 0.32)

The late registers hang on two leaves of the clock gates' tree whose input net
(``delaynet_6_clk_core``) spans about 40 x 45 um and is routed mostly on M2
and M3. At FF the leaves' outputs switch 151 ps after that net's driver, where the
flow's estimate after global routing had hold met within its margin. The L8
flow rerouted only the nets that its repairs changed, so its clock nets kept
their first global routes. Whether the full reroute moved this branch to the
lower layers, or L9's placement alone gave the tree this net, was not checked.
The SRAM clock buffer of the error log hangs on the same branch, since the
nearest leaf that clocks registers there belongs to the gates' tree.

So L8 stays the partition of record.

Run E2 tried to mend L9 on its routed database with a new stage
(``flow/lea_lane/clock_reroute.tcl``): the 232 clock nets between the root and
the leaf buffers lost their wires and were routed again on M4 and M5. Its
detailed route stopped once on a pin without an access point, on a branch of
the scan enable that it had not touched, and went on after that net's wires
were destroyed too (``detailed_route_again`` in ``flow/common.tcl``). It then
came down from 4,186 violations to 1,154 and stayed there through pass 64,
so it was stopped, and the stage is out of the chain to GDS. The
flow now routes every clock net on M4 and M5 from global routing on, which is
not yet run. Not done either: a rebuild from L9's clock tree with the reroutes
limited to the changed nets.

Run L10: clock nets on M4 and M5
--------------------------------

L10 rebuilt the partition with every clock net routed on M4 and M5 from global
routing on (8 threads). After the second repair round the full reroute left
47 write-data paths to the capture banks short::

  Stage repair: 5.8 ps worst setup slack, 0.0 ps total
  Stage repair2: -77.2 ps worst setup slack, -1418.9 ps total

The worst ran from the elastic buffer's read index to ``wd_in[120]`` of capture
bank 1, through a BUFx2 with 53 fF on its output and 367 ps to the next
buffer. Each full reroute gives some long nets other layers, and the script
ended on one without repairing after it. The run was stopped in detailed
routing, and a last round of setup and hold repair was added, finished by an
incremental route. From the same clock tree database it gave +11.7 ps of
setup and +8.3 ps of hold at global route (201 hold buffers), and L10 went on
from global routing with it. Detailed routing took 1 h 11 min to 0 violations
(186,278 um of wire), and Vt recovery left 0.5% SLVT.

``signoff run signoff/lea_lane.toml`` (SIGNOFF FAIL, 19 checks pass, with the
pending rows of L8 still listed; SIGNOFF OPEN with 24 passing once they were
replaced by L10's misses and the record renewed) finds the clock branch of L9
mended and two misses of the new round::

  PASS  clocks: clock_slew_ps 50.7 (TT limit 60), port_skew 43.1 ps
  hold_slack_func_FF_ns 0.005906
  fail setup/func/SS: -0.032049 ns (at least 0), rbus_wdata[1] to rbus_wdata_q[1]$_DFF_P_/D; 2 of 12135 endpoints miss
  fail slew/func/SS: 40 pins over; worst u_strip/_136_/A 0.4299 ns (at most 0.32), u_err_tag/_0956_/A 0.4298 ns (at most 0.32)

The two register-bus inputs carry four hold buffers each, which the last hold
repair put in at global route with setup still met by its own estimate. The
slew misses sit on high-fanout data nets (the elastic buffer's broadcast of
dword bit 3, the stripper's class bits) whose buffering the second round had
fixed and the last round's placement moves undid, since it repaired no slew.
Everything else that L8 and L9 missed passes: routing and LVS without shorts,
hold at FF (+5.9 ps), clock slew at TT, the gate-level runs and ``rtl``. L10
is the partition of record from here on, since it is built from the current
RTL.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - L8
     - L9
     - L10
   * - setup WNS at SS
     - -0.4 ps
     - +18.5 ps
     - -32.0 ps (2 endpoints)
   * - hold WNS at FF
     - -0.45 ps
     - -65.0 ps (721 endpoints)
     - +5.9 ps
   * - clock slew at TT
     - 73.2 ps
     - passes
     - 50.7 ps
   * - pins over the slew limit at SS
     - 0
     - 2 (clock)
     - 40 (data)
   * - shorts
     - 3
     - 0
     - 0
   * - IR drop
     - 0.36%
     - not read
     - 0.71%

Run L11: slew repair in the last round
--------------------------------------

L11 went on from L10's clock tree database with slew repair (margin 30 ps)
ahead of the last round's setup repair, and with hold repair that keeps 30 ps
of setup. The round fixed 23 slew violations (44 buffers) and put in 202 hold
buffers, and global routing ended at -7.7 ps, on the input ``ts_low[30]``.
Sign-off (SIGNOFF FAIL, 19 checks pass)::

  fail setup/func/SS: -0.045142 ns (at least 0), ts_low[30] to ts_low_q[30]$_DFF_P_/D; 1 of 12135 endpoints miss
  fail hold/func/FF: -0.005628 ns (at least 0), u_err_tag/high_time[7]$_SDFFE_PN0P_/QN to u_err_tag/u_log/pending_high[7]$_DFF_P_/D; 43 of 12135 endpoints miss
  fail slew/func/SS: 5 pins over; worst u_lane_regs/_1149_/B 0.4807 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.059225 ns (at most 0.04444), u_err_tag/u_log/write_item[60]$_DFF_P_/CLK at 0.3217, mean 0.2624; 67 of 542 port registers over

Slew came down from 40 pins to 5, but setup on a north input is worse, hold
and the port skew of the error log's registers now fail, so L10 stays the
partition of record. In both runs the input registers of north ports carry
chains of hold buffers: the inputs' minimum delay is 0 ps from the mean clock
arrival, the port registers may be clocked up to 44 ps after it, and every hold
buffer counts about twice as much at SS as at FF. Not tried yet: placing the
north input registers on the earliest leaves of the tree, or building the
last round's hold repair on the detailed routes.

Rebuild of the partition of record
----------------------------------

The route stage's last repair round is L10's again (timing only, no slew
repair), so that ``make`` rebuilds the partition of record. ``make
lane-final lane-views`` ran in a clean checkout of commit adb2be8 (8 threads,
1 h 46 min, detailed routing 87 minutes of it) and gave L10's figures
exactly: the flow's own setup at -7.0 ps and hold at -4.7 ps on the routed
database, 7,039 of 7,198 SLVT cells swapped to LVT, and the same clock
latency in each view (227.3 ps at SS, 173.4 ps at TT, 142.7 ps at FF).
``signoff run signoff/lea_lane.toml`` on it gave SIGNOFF OPEN with 25 checks
passed (L10's 24 and the record, which now holds L10's figures), and L10's
misses: setup -32.0 ps on
``rbus_wdata[1]`` and ``rbus_wdata[5]``, and 40 pins over the slew limit at
SS (worst 429.9 ps).

ECO run E3 on L10
-----------------

E3 ran the partition's ECO stage (``flow/lea_lane/eco.tcl``) on L10's routed
database, now with slew repair first. On the extracted wires it found 15 slew
violations (8 buffers, 1 resize), one setup endpoint and 219 hold endpoints
within the 10 ps margin (231 hold buffers), and left 464 nets to route again.
Its detailed route now runs twelve passes a round, and the signal nets named
in the violations left lose their wires before the next round
(``flow/eco_route.tcl``). It did not converge::

  Route: round 1, wires of 1 nets destroyed      (DRT-1231, a pin without access)
  [INFO DRT-0199]   Number of violations = 772.
  Route: round 2, wires of 533 nets destroyed
  [INFO DRT-0199]   Number of violations = 773.
  Route: round 3, wires of 533 nets destroyed

Of the 773 violations of round 3, 332 are metal spacing, 238 shorts and 153
end-of-line keep-outs, 217 of them against the VDD and VSS rails and straps,
spread across the partition. The run was stopped in its fourth round (1 h 20
min), and the ECO stays out of the chain to GDS, as after E1. Not done: a
look at where the new cells stand against the straps, and a detailed route of
every net from the ECO's guides.

Run L12: repair limits at placement and the hold budget
-------------------------------------------------------

L12 rebuilt the partition with ``make lane-final lane-views`` from commit
760a594 (8 threads, 1 h 36 min from the floorplan, 73 min of it in detailed routing). Three
things changed against L10:

- ``constraints/lea_lane.repair.sdc`` sets a 250 ps transition and a fanout
  of 20 for the flow's repairs, which start at placement. There the repair
  found 68 slew, 35 fanout and 5 capacitance violations and added 599 buffers
  on 67 nets. The second repair round after global routing no longer adds a
  30% slew margin, since the margin now lies in the limits.
- The north inputs from top registers have a minimum input delay of 15 ps
  (specification, Hold budgets at the partition boundary), so hold repair no
  longer buys the delay that the top's launching registers give.
- Every stage estimates the wires through ``set_estimate_rc``, with the same
  values as before (``runs/estimate_a.rst``).

The flow's own figures::

  Stage repair_design: 171.7 ps worst setup slack, 0.0 ps total
  Stage repair3: 17.1 ps worst setup slack, 0.0 ps total
  Vt: threshold 150 ps, 6946 swapped to LVT, 0 undone, SLVT 0.8%, worst setup 39.1 ps
  Timing: hold at fast, worst slack 0.6 ps, total negative slack 0.0 ps

Sign-off (``signoff run signoff/lea_lane.toml`` in the build of L12):

.. list-table::
   :header-rows: 1

   * - figure
     - L10
     - L12
   * - setup at SS
     - -32.0 ps (2 endpoints)
     - +39.1 ps
   * - hold
     - +5.9 ps
     - +1.5 ps
   * - pins over the slew limit at SS / TT / FF
     - 40 / 29 / 27
     - 18 / 1 / 1
   * - cells
     - 30,298
     - 30,666
   * - detailed route violations
     - 0
     - 0

Setup is met, so its pending row is removed. Of the 18 slew pins, one is the
input of a fanout buffer (``fanout2294/A``, 673 ps at SS): the BUFx2 in front
of it drives 54 fF, the 16 entries of one elastic-buffer bit and a 40 um
branch to it. The other 17 are on that same net. The sign-off's constraint
check first refused the 15 ps budget, because the configuration's catch-all
port entry still gave every input a minimum of 0; the configuration now gives
each interface its own entry.

ECO run E7 on L12
-----------------

E7 ran the partition's ECO stage on L12's routed database with slew repair
alone, since L12 meets setup and hold. On the extracted wires the one long
fanout branch reads 47.1 fF of wire against 22.4 fF on its global route
(``fanout2294/A`` at 673 ps at SS against 248 ps estimated), and the repair
was small::

  [INFO RSZ-0034] Found 5 slew violations.
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
  Eco: 4 cells added, 9 nets to route again

Detailed routing did not converge. Its first round stopped on a pin without
access point that the ECO did not touch (DRT-1231 on the SE pin of an
elastic-buffer flop), with 197 violations at 30% of the first pass. The
second round had about 600 violations at 90% of its first pass when the run
was stopped (30 minutes). To find the cause, L12's routed database was read
back and detailed-routed for one pass with nothing changed (fillers removed,
as in the ECO): it started with 156 violations and the same DRT-1231, so the
violations of E1, E3 and E7 come from routing a routed database again, not
from the ECO's cells. The ECO stays out of the chain to GDS, and L12's slew
row stays open. Not done: routing the whole partition again from the saved
guides after the ECO (about 70 minutes, as L12's own detailed route), which
would also move the clock wires under L12's 1.5 ps of hold.

A second try, E8, keeps the clock nets' wires and routes every other signal
net again on its saved guides after the same four buffers
(``flow/lea_lane/eco.tcl`` as it stands, run by hand at 4 threads). Its first
pass ended with 11,136 violations, as a fresh detailed route of the
partition does, and it was stopped in its second pass (about 35 minutes) to
free memory for the top's runs, after the machine's memory ran out once with
three detailed routes side by side. E8 did not finish, so the ECO stays out
of the chain and L12's slew row stays open.

Run L13: a tighter repair limit, stopped by congestion
------------------------------------------------------

L13 tried to meet the slew limit at its cause, the repair on estimated wires.
The flow's repair limit (``constraints/lea_lane.repair.sdc``) went from 250
to 200 ps, so that a net estimated at 248 ps, like L12's fanout branch, would
be buffered at placement with the rest. Everything else was L12's. The
placement repair took 630 buffers in 76 nets (L12's rebuild: 599 in 67) and
the clock stage 5,156 hold buffers (5,081), and setup after the tree fell
from +82.9 to +64.2 ps. The first global route then ended with congestion::

  M3              262377        153374           58.46%             0 /  7 / 12
  M5              182600         43951           24.07%             0 /  3 / 16
  Total           779443        327909           42.07%             3 / 10 / 34
  [ERROR GRT-0116] Global routing finished with congestion.

The stage refuses overflow there, so L13 stopped. The limit stays at 250
ps. The next attempt works on the routed database, where the wires are
known: the Vt stage swaps the driver of every pin over 300 ps to SLVT, whose
footprint is the same, so no routing changes.

Run L14: L12's flow again, with the Vt stage's swaps
----------------------------------------------------

L14 is L12 built again from an empty build folder with ``make lane-final
lane-views``, at 8 threads, in the checkout of commit aa97a9e. Up to the
routed database it repeats L12 (setup +39.1 ps after Vt recovery, 0 router
violations after 33 passes, 71 minutes of detailed routing). The Vt stage now
also swaps cells to SLVT on paths short of setup, swaps the driver of every
pin over 300 ps of slew to SLVT, and slows cells on paths short of hold by
one flavour where setup has room (``flow/vt_recovery.tcl``). A swap keeps the
footprint, so nothing is routed again::

  Vt: threshold 150 ps, 6946 swapped to LVT, 0 undone, SLVT 0.8%, worst setup 39.1 ps
  Vt: 17 pins over 300 ps, 1 of 1 drivers to SLVT, worst setup 39.1 ps, SLVT 0.8%
  Vt: hold pass 1, 2 endpoints under 5 ps at FF, 4 of 4 cells slower, worst hold 5.0 ps

``signoff run signoff/lea_lane.toml --record`` says SIGNOFF OPEN with 27
checks passed. Only the slew limit stays open, on one pin::

  fail slew/func/SS: 1 pins over; worst fanout2294/A 0.641 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - L12
     - L14
   * - setup at SS
     - +39.1 ps
     - +39.1 ps
   * - hold (worst corner)
     - +1.5 ps
     - +8.6 ps
   * - pins over the slew limit at SS / TT / FF
     - 18 / 1 / 1, worst 673 ps
     - 1 / 1 / 1, worst 641 ps

The driver of the long branch is now an SLVT BUFx2, which took its load's
slew from 673 to 641 ps, and the 16 elastic-buffer entries behind the next
fanout buffer pass. The remaining pin needs a stronger driver or a shorter
branch, and either changes the routing. Three attempts have missed it: the
ECO with a new detailed route (E7, E8), a tighter repair limit (L13) and the
swap (L14). It stays on the pending list with its figure, and L14 is the
partition of record.

ECO run E10 and partition L15: the detoured branch split
--------------------------------------------------------

The pin of L14 is the input of ``fanout2294``, at the end of a branch of
``net2279``. Read from L14's DEF, that branch did not run the 72 um from its
driver ``fanout2295`` at (30, 78) um to the pin at (62, 38) um: detailed
routing took it up to the north edge, down the 2 um gap west of capture bank
0 and along the south edge, about 250 um of M2 and M3. Its extracted network
has 10.7 kohm and 47 fF, where the global route had estimated 22 fF. No
driver size mends that, as the ECO's first try showed on L14's extracted
wires (SLVT buffers)::

  BUFx2:   fanout2294/A=641 ps
  BUFx6f:  fanout2294/A=538 ps
  BUFx24:  fanout2294/A=507 ps

The ECO stage (``flow/lea_lane/eco.tcl``) now works on the Vt stage's
database. For each net with a pin over 300 ps at SS on the extracted wires,
it puts a BUFx4f in front of the worst pin, halfway between driver and pin,
legalizes it with every other cell locked, and routes again only the nets
that it touched. A pin that the router then finds without an access point
has its net's wires destroyed too, and the router starts again, as the kit's
trap list advises (``detailed_route_again`` in ``flow/common.tcl``). E10 ran
the stage by hand at 8 threads on L14's database, beside another try that
also destroyed every signal wire but the clock's (stopped at its third pass
once E10 had passed sign-off)::

  Eco: 1 nets with pins over 300.0 ps at SS
  Eco: fanout2294/A at 641 ps, buffer eco_split1 at (46.0, 58.0) um
  Eco: 2 nets to route again
  [ERROR DRT-1231] Pin u_elastic_buf/g_entry\[10\].g_dword\[3\].prim$_DFF_P_/SE does not have access point
  Route: wires of net2505 destroyed for pin u_elastic_buf/g_entry\[10\].g_dword\[3\].prim$_DFF_P_/SE
  [INFO DRT-0199]   Number of violations = 160.
  Eco: 0 pins over 300 ps at SS after routing, worst setup 39.1 ps

The router's second start ended its first pass at 527 violations, and its
64 passes left 160: metal spacing on M1 and M2 between the gated clock
nets' pin stubs and the rails (156), and 4 shorts on M2 between the new
nets and their neighbours. As in E7, they do not converge, because they lie
between wires that the router reads back from the database. Sign-off's DRC
deck and its LVS trace pass on the result, so they are the router's own
findings on a routed database read back, not errors of the layout. The
script's last report line stopped on a Tcl error after every database was
written; the line was mended and run again on E10's results, and it prints
the figure above.

E10's databases became the partition of record, L15: ``make lane-final
lane-views`` took them as the ECO stage's results (their stamp made by
``make build/lea_lane/stamps/eco`` from the committed script), and made the
GDS, the copy of the final database and the views. ``signoff run
signoff/lea_lane.toml --record`` says SIGNOFF PASS, 28 checks passed::

  PASS  electrical   13 of 13 items passed, 86 s
  PASS  drc          3 of 3 items passed, 541 s
  SIGNOFF PASS lea_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - L14
     - L15
   * - setup at SS
     - +39.1 ps
     - +39.1 ps
   * - hold (worst corner)
     - +8.6 ps
     - +7.4 ps
   * - pins over the slew limit at SS / TT / FF
     - 1 / 1 / 1, worst 641 ps
     - 0 / 0 / 0, worst 290 ps at SS
   * - ``fanout2294/A`` at SS
     - 641 ps
     - 28 ps
   * - clock slew at TT, port skew at SS
     - 34.0 ps, 33.1 ps
     - 34.0 ps, 34.0 ps
   * - IR drop (VSS)
     - 0.38%
     - 0.38%
   * - cell area
     - 4,459 um2
     - 4,459 um2

The router also moved the stubs of some gated clock nets next to the
violations that it tried to clear, so the mean clock arrival at the
registers in the views went from 223.8 to 224.4 ps at SS (139.4 to 140.0 at
FF), and the views' arcs moved by about 0.6 ps. The abstract is unchanged.
The slew rows of ``signoff/pending`` are removed, and the ECO stage is in
the chain to GDS: ``make lane-final`` now ends with it. It reached the
electrical class only, and left setup, hold, clocks, DRC and LVS as they
were.
