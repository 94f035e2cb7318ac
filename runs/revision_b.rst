Revision B runs
===============

Run LB1: the partition of revision B
------------------------------------

LB1 laid out revision A's partition netlist of record (``3_scan.v`` of run
L12) in B's outline with ``make b-lane-final b-lane-views`` from commit
cbeeefa (8 threads, 1 h 35 min, 68 min of it in detailed routing). No
synthesis, scan swap or stitching ran. The floorplan copies every pin from
L12's final database and moves the north pins down with the north edge::

  Floorplan: 3618.8 um2 of cells, 5168.4 um2 of halo boxes, 407 rows, die 107.000 x 110.430 um, utilization 54.9%
  Floorplan: capture banks at y = 24.144 um, error log and sideband RAMs at y = 46.128 um
  Floorplan: pins copied from the record, 511 north moved down 6.210 um, 55 south, 0 east, 0 west

The rest of the chain is A's partition stages unchanged. Global routing ended
with no overflow, and detailed routing with no violation::

  Stage repair3: 72.3 ps worst setup slack, 0.0 ps total
  Vt: threshold 150 ps, 7141 swapped to LVT, 0 undone, SLVT 0.2%, worst setup 81.7 ps
  Timing: hold at fast, worst slack 2.2 ps, total negative slack 0.0 ps

``make b-check-pins-lane`` found every pin where A has it::

  Check pins: 566 die pins and 0 partition pins against A, 511 north pins on the moved edges, die edge 6.210 um lower
  Check pins: pass

Sign-off (``signoff run signoff/lea_lane_b.toml --record``, in the same
build) says SIGNOFF PASS with 28 checks passed. The frozen check holds the
logic to A's netlist of record, and the equivalence check passes. The lock
check had no locked limits to compare in that checkout, and the levels,
antenna, rebuilt and faults checks had nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - L12 (revision A)
     - LB1 (revision B)
   * - die
     - 107 x 116.64 um (12,480 um2)
     - 107 x 110.43 um (11,816 um2, goal 11,817)
   * - setup at SS
     - +39.1 ps
     - +81.7 ps
   * - hold at FF / SS
     - +1.5 / +21.8 ps
     - +6.5 / +19.7 ps
   * - pins over the slew limit at SS
     - 18
     - 0
   * - clock slew at TT
     - 34.0 ps
     - 34.7 ps
   * - port skew
     - 33.1 ps
     - 27.1 ps
   * - mean clock arrival at SS
     - 252.1 ps
     - 254.7 ps
   * - IR drop
     - 0.38%
     - 0.33%
   * - placed cells
     - 30,666
     - 30,825

The slew miss of L12 (one fanout buffer driving a 40 um branch) did not
come back in B, whose core is 6.2 um shorter. Its cause in A's flow is
unchanged, so a rebuild of A may show it again.

Not run on LB1: the floorplan target check, whose utilization target is
revision A's 50%. B's 54.9% is the floorplan stage's own figure above. The
partition's scan chains are those of A's netlist of record, which the scan
shift simulation covers.

Run TB1: the top of revision B
------------------------------

TB1 started ``make b-top-final`` on LB1's views and revision A's top
netlist of record from T18's clock stage. Its first start stopped in the
clock stage, where a far-leaf buffer's name was already in A's netlist
(fixed in ``flow/lea_top/clock_tree.tcl``). The second start reached
GDS (detailed routing to 0 violations), with the flow's own figures below.
The flow's own figures::

    Floorplan: pins copied from the record, 362 north moved down 7.290 um, 466 south, 16 east, 87 west
    Route: 2180 of 2180 hold buffers of the clock stage taken out
    Stage global_route: -68.5 ps worst setup slack, -172.5 ps total
    Stage global_route_again: -208.6 ps worst setup slack, -4982.0 ps total
    [INFO RSZ-0032] Inserted 1449 hold buffers.
    Stage repair: -110.0 ps worst setup slack, -8462.3 ps total
    Vt: threshold 150 ps, 6869 swapped to LVT, 0 undone, SLVT 8.0%, worst setup -184.1 ps
    Timing: hold at fast, worst slack -28.7 ps, total negative slack -619.9 ps

Its first global route ended with 1,032 overflows (A's T18 with 901), so the
overflow gate that DR22 sets before B's outline is handed off refuses it.

``signoff run signoff/lea_top_b.toml --record`` on TB1 (checkout of commit
bc44f42) said SIGNOFF FAIL with 26 checks passed, since B's top has no
pending rows. Routing, LVS, DRC, IR drop, equivalence and the ``frozen``
check against A's netlist of record pass. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - TB1
     - A's T18, for comparison
   * - setup at SS
     - -184.1 ps on 177 endpoints (a merge link into the root,
       ``u_err_merge/g_branch[0]`` to ``u_root``)
     - -53.6 ps on 33
   * - hold at SS / FF
     - -43.2 ps on 7 / -32.0 ps on 177 (``scan_in[134]`` into a readout stage)
     - -43.8 ps on 11 / -35.1 ps on 67
   * - clock slew at TT
     - 329 ps on 48 pins, the register port's ``clk_reg`` flops
     - 53.8 ps, passing
   * - pins over the slew limit at SS
     - 58 (worst 826 ps at a repeater)
     - 10
   * - ports without a buffer
     - 305
     - 363

The figures went into ``runs/signoff.csv`` (``lea_top_b``). B's top is laid
out again from the netlist of record of A's run with the south margin's rows
and the ``xtrig_in`` hop, so its own causes (the ``clk_reg`` leaves and the
merge link) are read on that run.

Run TB2: the top of revision B from T19's netlist
-------------------------------------------------

TB2 laid out the netlist of record of A's run T19 (south margin rows, the
``xtrig_in`` hop) in B's outline, on LB1's views. Its first detailed route
was killed when the machine ran out of memory beside A's T20; the second
reached GDS with 0 router violations. The flow gave -59.0 ps of setup and
-14.4 ps of hold at the Vt stage, with 6.5% SLVT. ``make b-check-pins-top``
passed against T19's pins, and ``make b-top-overflow`` failed on 989
overflows in the first global route.

Its sign-off was cut off when the machine stopped, so it has no verdict.
The checks that had ended by then: the frozen, equivalence, gate-level
simulation, LVS, routing and IR drop checks passed; slack failed (setup
-59.0 ps on 55 endpoints, hold -17.1 ps at FF on 10 and -0.4 ps at SS on 1),
electrical failed (71 pins over the slew limit at SS, worst 435 ps at a
register port hold register's clock pin) and clocks failed (299.6 ps of clock
slew at TT on 80 pins, the register port's ``clk_reg`` registers, behind the
gate of ``rdata_hold``). Mutants, DRC and levels had not ended. The build
folder did not survive, so TB2's database can't be read again, and its
figures are not in ``runs/signoff.csv``.

Run LB2: the partition of revision B from L14's netlist
-------------------------------------------------------

LB2 laid out the partition netlist of record of L14, which is L12's, in B's
outline (``make b-lane-final b-lane-views``, 8 threads, stage scripts of
commit cbf402c). The plan's partition lines were computed with the top's
synthesized netlist and floorplan in place of T21's, before T21 was built.
They read the partition's own figures only, and the plan computed again on
T21's clock-stage netlist gave the same lines. Detailed routing reached 0
violations in 28 passes, and the route stage took 77 minutes. The Vt stage's new swaps::

    Vt: threshold 150 ps, 7141 swapped to LVT, 0 undone, SLVT 0.2%, worst setup 81.7 ps
    Vt: 4 pins over 300 ps, 1 of 1 drivers to SLVT, worst setup 81.7 ps, SLVT 0.2%
    Vt: hold pass 1, 11 endpoints under 5 ps at FF, 22 of 22 cells slower, worst hold 5.3 ps

``signoff run signoff/lea_lane_b.toml --record`` says SIGNOFF PASS with 29
checks passed: setup +81.7 ps, hold +6.5 ps, clock slew 34.7 ps at TT, IR
drop 0.33%, the same figures as LB1. ``make b-check-pins-lane`` passes (566
die pins against L14, the 511 north pins 6.210 um lower), and ``make
check-targets-lane-b`` passes every target (54.94%, SLVT 0.2%). The target
check's rule could not be made before: its folder names were read before
they were defined in the Makefile, which now defines them first.

Run TB3: the top of revision B from T21's netlist, stopped in the route stage
-------------------------------------------------------------------------------

TB3 started ``make b-top-final`` on LB2's views and T21's scan-inserted
netlist of record, with the B plan computed on T21's clock-stage database,
whose die and pins are those of T21's final one (the plan's figures that read
the top's final cells then differ, so ``make`` builds B's top again from its
floorplan once T21's final database is in place). The stages before the
route stage gave::

    Floorplan: 12478 buffers and 438 dummy loads taken out of the netlist of record, 34180 cells left
    Floorplan: pins copied from the record, 362 north moved down 7.290 um, 466 south, 16 east, 87 west
    Place: 0 south pins given a new buffer at the pin
    Clock: 52 leaf buffers added for registers over 30.0 um from their leaf buffer
    Clock: 136 delay buffers on the global routes, groups from 648.0 to 687.3 ps at the slow corner and 398.0 to 467.7 ps at the fast corner
    Stage clock_balance: -68.1 ps worst setup slack, -182.0 ps total

The first global route ended with 858 overflows (T21: 868). The route stage
then stopped twice with a segmentation fault in the timing engine's
multi-threaded arrival search (``sta::Search::arrivalsChanged``): the first
time in ``repair_timing -setup`` right after the slew repair, the second,
started again unchanged, after the repair (903 hold buffers against T21's
557, 3,093 hold endpoints found) and the full global route that follows it::

    [WARNING EST-0026] Missing route to pin output15579/A in net net15722.
    Signal 11 received
    2# sta::Search::arrivalsChanged(sta::Vertex*, sta::TagGroupBldr*) in /usr/local/bin/openroad.bin

The estimate's warnings on 177 nets without routes to some pins come in
T21's route stage too, at the same point, so they are not what sets B apart.
T21's route stage ran the same script to the end. A third start, unchanged, stopped where the second did, after the same
repair (903 hold buffers), in the timing update that follows the full
global route. The route stage reads the global routes' parasitics as SPEF
and then estimates again from the new global routes in the same session,
which is where T18 met the resizer's inconsistent parasitics state
(EST-0104). A test outside the chain ran the stage's repair by hand on
TB3's global route database and wrote the repaired database before the full
global route, to go on in a fresh session. That session could not read the
database back::

    stl_vector.h:1130: ... [with _Tp = odb::dbId<odb::_dbMTerm> ...]: Assertion '__n < this->size()' failed.
    7# odb::operator>>(odb::dbIStream&, odb::_dbBlock&)

So after the repair B's database holds a pin that points past its cell's
pin list, which the timing engine then meets as a segmentation fault. A
second test wrote the database after each repair command. The one written
right after ``repair_design`` (57 buffers in 38 nets, 6 cells resized) could
not be read back either, and that session then stopped in ``repair_timing
-setup`` with the same segmentation fault as TB3's first start, while TB3's
global route database read and written with nothing changed reads back
cleanly. So the slew repair on B's global routes leaves the bad pin. In a
third test every instance, read through the database's Tcl interface right
after that repair, had exactly its cell's pins, so the bad reference lies
in a part of the database that the interface does not show, and it was not
found. TB3 has no routed database.

Run TB4: B's top routed, from a database rebuilt from DEF
---------------------------------------------------------

Tests on TB3's databases, each adding buffers with ``insert_buffer``,
writing the database and reading it back in a new session, found where the
fault of TB3 comes in. One new cell reads back, two do not. B's floorplan,
placement and clock stage databases and the global route stage's database
before its clock balance take two new cells and read back; the database that
the stage writes after the balance, whose delay buffers go in and out of B's
flat netlist, does not. A plain write and read of that database keeps the
fault; written to DEF and read into a new database it is gone. A's
hierarchical top goes through the same balance and route stage without it.
We did not find the odb object at fault. B's global route stage therefore
ends with that round trip (``flow/revision_b/rebuild.tcl``, which sets the
supply connection rules and the held cells again, since DEF carries
neither)::

    Route: database rebuilt from DEF, 46735 cells, 2062 held

TB4 ran B's top from its global route stage on, with the B plan computed as
in TB3. The route stage then ran through: 48 slew buffers, 425 hold buffers,
detailed routing to 0 violations in five passes. ``signoff run
signoff/lea_top_b.toml`` (without ``--record``) says SIGNOFF FAIL with 27
checks passed. Routing, DRC, LVS, IR drop, equivalence, the ``frozen`` check
against A's netlist of record, the bench, mutants and coverage pass. The
misses::

    fail setup/func/SS: -0.16246 ns (at least 0), u_err_merge/g_branch[0].u_node/out_valid$_SDFF_PN0_/QN to u_err_merge/u_root/low_first$_DFF_P_/D; 208 of 23422 endpoints miss, by 4.237 ns in all
    fail hold/func/FF: -0.005677 ns (at least 0), u_err_merge/u_root/u_low_queue/g_slot[2].slot_data[25]$_DFF_P_/QN to u_err_merge/u_root/u_low_queue/head_data[25]$_DFF_P_/D; 6 of 23372 endpoints miss, by 0.01082 ns in all
    fail slew/func/TT: 268.98 ps (at most 60), u_reg_port/hold[19]$_DFF_P_/CLK; 59 of 11234 pins over
    fail slew/func/SS: 53 pins over; worst u_reg_port/hold[19]$_DFF_P_/CLK 0.3933 ns (at most 0.32), u_reg_port/hold[23]$_DFF_P_/CLK 0.3933 ns (at most 0.32)

The clock slew miss is the register port's gate ``u_hold_gate`` driving its
49 registers with no tree under it. The global route stage takes the clock
stage's hold buffers out by name, and its filter (last name part beginning
with ``hold``) also matched the tree's buffers ``clkbuf_*_u_reg_port/hold_gclk``.
TB1 missed the same way (329 ps). In A's T21 the same filter took four of the
tree's five buffers, which passed by chance. The filter now takes only the
repairer's names (``hold`` and a number), for both revisions.

The setup miss is the merge link from ``g_branch[0]`` into the root, as in
TB1 (-184.1 ps): after the link's register, the root's compare runs through
seven repeaters and a 40 fF wire (``wire1`` into ``wire16016``, 179 ps),
SLVT throughout, and its clock is launched from region 2's free tree and
captured in region 4's, so the two share only the trunk. A's top closes the
same link, so B's shorter strip places the root's logic further apart; this
was read on TB4 and not yet changed.

Run TB5: B's top with the register port tree kept
-------------------------------------------------

TB5 is TB4 again from the global route stage with the hold buffer filter of
T22 (``runs/top_route_a.rst``)::

    Route: 2245 of 2245 hold buffers of the clock stage taken out
    Route: database rebuilt from DEF, 46754 cells, 2081 held

The first global route ended with 854 overflows, and detailed routing
reached 0 violations. ``signoff run signoff/lea_top_b.toml --record`` gives
the misses below. The register port's gate drives its tree of five buffers
again (read in TB5's final database), hold passes at every corner, and 49
slew pins are gone::

    fail setup/func/SS: -0.14292 ns (at least 0), u_err_merge/g_branch[0].u_node/out_valid$_SDFF_PN0_/QN to u_err_merge/u_root/low_first$_DFF_P_/D; 243 of 23422 endpoints miss, by 6.42 ns in all
    fail slew/func/SS: 4 pins over; worst wire15996/A 0.333 ns (at most 0.32), u_reg_port/_1353_/C1 0.329 ns (at most 0.32)
    fail slew/func/TT: 125.48 ps (at most 60), u_err_merge/u_root/u_low_queue/head_data[19]$_DFF_P_/CLK; 12 of 11234 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - TB4
     - TB5
   * - setup at SS
     - -162.5 ps, 208 endpoints
     - -142.9 ps, 243 endpoints
   * - hold at FF
     - -5.7 ps, 6 endpoints
     - passes
   * - clock slew at TT
     - 269.0 ps on 59 pins
     - 125.5 ps on 12 pins
   * - pins over the slew limit at SS
     - 53
     - 4

The merge link into the root stays B's main miss, and one gate's leaves in
the root's low queue are now over the clock slew limit. The first sign-off
said SIGNOFF FAIL, since the misses were not yet listed. With them in
``signoff/pending`` under ``lea_top_b``, a second full run says SIGNOFF OPEN
with 27 checks passed, with the same figures. TB5 is B's top of record.

Run TB6: B's top with T23's route stage
---------------------------------------

TB6 is TB5 again from the route stage, with the route stage of run T23
(``runs/top_route_a.rst``). B's floorplan stage ran again first, since B's
floorplan stamp names A's top record by path, and it gave the same database,
so every later stage before routing was kept. In B's database, rebuilt from
DEF, the wire length repair stopped on a net into a clock gate's enable::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_reg_port\/_0004_
    Route: repair with the wire length limit stopped (RSZ-3006), repaired without it
    Stage repair: -31.3 ps worst setup slack, -3523.6 ps total
    Stage setup_again: -37.1 ps worst setup slack, -38.0 ps total
    Timing: 1777 delay buffers for hold, worst hold slack -7.4 ps

TB6 ran its detailed route in the same session as its repairs, as TB5 did,
before the detailed route became a stage of its own. Detailed routing
reached 0 violations. ``signoff run signoff/lea_top_b.toml --record`` says
SIGNOFF OPEN with 27 checks passed::

    fail setup/func/SS: -0.070528 ns (at least 0), u_err_merge/g_branch[0].u_node/out_valid$_SDFF_PN0_/QN to u_err_merge/u_root/low_first$_DFF_P_/D; 2 of 23422 endpoints miss, by 0.07496 ns in all
    fail slew/func/SS: 4 pins over; worst wire18665/A 0.5165 ns (at most 0.32), u_cap_read/_734_/B1 0.477 ns (at most 0.32)
    fail slew/func/TT: 110.55 ps (at most 60), u_err_merge/u_root/u_low_queue/head_data[19]$_DFF_P_/CLK; 12 of 11234 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - TB5
     - TB6
   * - setup at SS
     - -142.9 ps, 243 endpoints
     - -70.5 ps, 2 endpoints
   * - hold at FF
     - +2.0 ps
     - +3.7 ps
   * - clock slew at TT
     - 125.5 ps on 12 pins
     - 110.6 ps on 12 pins
   * - pins over the slew limit at SS
     - 4, worst 333 ps
     - 4, worst 517 ps
   * - port skew at SS
     - 32.7 ps
     - 29.7 ps
   * - cell area
     - 8,114 um2
     - 8,219 um2
   * - SLVT share
     - 7.88%
     - 7.25%
   * - IR drop
     - 1.87%
     - 1.87%

The two endpoints left are ``low_first`` and one more register of the root,
behind the merge link from ``g_branch[0]``. Their capture clock comes 104 ps
before the launch clock (``clk_free4`` against ``clk_free2``), and the data
path runs 250 um from the branch's output register through the root's low
queue to the root's compare logic. The slew pins were not repaired with the
wire length limit in B. ``check_targets.tcl`` on TB6's database passes every
target (SLVT 7.25%). The global route stage did not run again, so its first
global route keeps TB5's 854 overflows. TB6 was B's top of record then.

Run TB7: B's top with T24's route stage
---------------------------------------

TB7 is TB6 again from the route stage, with the route stage of run T24
(``runs/top_route_a.rst``). Its first try stopped twice on B's database. The
plain slew repair with the 20% margin tried to buffer the scan enable in
front of the clock gates' test pins::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_reg_port\/g_forward\[3\].u_gate\/u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net21641

so nets into held cells are now held while long nets are repeated. The
second try stopped with signal 11 in the useful skew step, on a
``find_timing_paths -from`` of the root's ``low_first`` register, and the
step now reads the setup room from the register on its output pins. The
third try::

    Route: u_err_merge/u_root/low_first$_DFF_P_ misses setup by 43.1 ps, 52.0 ps of setup from it, 3 clock delay buffers
    Stage repair: -18.5 ps worst setup slack, -131.7 ps total
    Stage setup_again: -22.5 ps worst setup slack, -22.5 ps total
    Timing: 958 delay buffers for hold, worst hold slack 5.4 ps

At the same point TB6 stood at -37.1 ps of setup and -7.4 ps of hold. The
detailed route reached 0 violations and then stopped on the supplies of the
three new clock delay buffers, as T24 did, and was finished by hand the same
way (``runs/top_route_a.rst``). ``signoff run signoff/lea_top_b.toml --out
build/signoff_tb7/lea_top_b``::

    fail setup/func/SS: -0.050159 ns (at least 0), u_err_merge/g_branch[0].u_node/out_valid$_SDFF_PN0_/QN to u_err_merge/u_root/low_first$_DFF_P_/D; 1 of 23422 endpoints miss, by 0.05016 ns in all
    fail hold/func/FF: -0.000886 ns (at least 0), u_err_merge/u_root/u_low_queue/g_slot[1].slot_data[25]$_DFF_P_/QN to u_err_merge/u_root/u_low_queue/head_data[25]$_DFF_P_/D; 2 of 23372 endpoints miss, by 0.000944 ns in all
    fail slew/func/SS: 3 pins over; worst u_cap_read/g_east[6].u_stage/_0766_/A 0.3274 ns (at most 0.32), u_cap_read/g_east[6].u_stage/out_beat[22]$_DFF_P_/SI 0.3255 ns (at most 0.32)
    fail slew/func/TT: 165.65 ps (at most 60), u_err_merge/u_root/u_low_queue/head_data[19]$_DFF_P_/CLK; 12 of 11234 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - TB6
     - TB7
   * - setup at SS
     - -70.5 ps, 2 endpoints
     - -50.2 ps, 1 endpoint
   * - hold at FF
     - +3.7 ps
     - -0.9 ps, 2 endpoints in the root's low queue
   * - clock slew at TT
     - 110.6 ps on 12 pins
     - 165.7 ps on the same 12 pins
   * - pins over the slew limit
     - 4 at SS, worst 517 ps, 2 at TT and FF
     - 3 at SS, worst 327 ps

DRC, LVS, routing and IR drop pass. The verdict is SIGNOFF FAIL with 27
checks passed, failed only by the record check, since ``runs/signoff.csv``
holds TB6's setup figure; the misses above are those of TB6's pending rows.
The later clock of ``low_first`` took 20 ps off the merge link's miss, and the
slew pins are fewer and nearer the limit. The root's low queue now misses
hold by 0.9 ps, and its far leaves read more clock slew. TB6 stays B's top of
record, and TB7's sign-off was not recorded in ``runs/signoff.csv``.


Run TB8: B's top with T25's route stage
---------------------------------------

TB8 is TB7 again from the route stage, with the route stage of commit
f52df20: T25's changes (slew mended on the last global routes, port groups
moved from 15 ps early, hold mended to 10 ps and partition inputs 18 ps
wider), and two that B needed. Its first try found 9 of the reported slew
pins under no name, since B's database keeps each hierarchical instance name
as one escaped name, and the second stopped in the slew mending::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cap_read\/g_west\[2\].u_stage\/u_gate\/u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net21168

The stage now looks a reported pin up under its escaped name too, and a net
that the resizer refuses is repaired again with its held loads freed. The
third try::

    Route: gate u_err_merge\/u_root\/u_low_time_gate\/u_icg with port registers from 646.6 to 646.6 ps (mean 672.8), 1 delay buffers
    Route: u_err_merge/u_root/low_first$_DFF_P_ misses setup by 43.1 ps, 52.0 ps of setup from it, 3 clock delay buffers
    Stage setup_again: 6.7 ps worst setup slack, 0.0 ps total
    Timing: slew mending freed 1 held loads of net21168
    Timing: 6 nets repaired again for slew, 0 pins over the repair limit
    Timing: 1894 delay buffers for hold, worst hold slack 1.1 ps

Three port groups of the merge tree moved by one delay buffer each. The
route stage ended at +6.7 ps of setup on the global routes, and detailed
routing (72 minutes, 0 violations) took the merge link to -68.0 ps, which the
Vt stage brought to -45.0 ps. The link's 250 um through the root's low queue
loses about 75 ps between the global routes and the extracted wires, far
more than any path of revision A. ``signoff run signoff/lea_top_b.toml
--record``::

    fail setup/func/SS: -0.04504 ns (at least 0), u_err_merge/g_branch[0].u_node/out_valid$_SDFF_PN0_/QN to u_err_merge/u_root/low_first$_DFF_P_/D; 1 of 23422 endpoints miss, by 0.04504 ns in all
    fail hold/func/SS: -0.004459 ns (at least 0), u_cap_read/g_west[3].u_stage/out_beat[67]$_DFF_P_/QN to u_cap_read/u_out_queue/g_slot[1].slot_data[36]$_DFF_P_/SI; 2 of 23372 endpoints miss, by 0.00562 ns in all
    fail slew/func/TT: 123.02 ps (at most 60), u_err_merge/u_root/u_low_queue/head_data[20]$_DFF_P_/CLK; 12 of 11234 pins over
    fail pending/*: nothing fails under the pending row lea_top_b:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - TB6
     - TB7
     - TB8
   * - setup at SS
     - -70.5 ps, 2 endpoints
     - -50.2 ps, 1 endpoint
     - -45.0 ps, 1 endpoint
   * - hold
     - passes
     - -0.9 ps at FF, 2 endpoints
     - -4.5 ps at SS, 2 scan paths into output queue slot 1; FF passes
   * - clock slew at TT
     - 110.6 ps on 12 pins
     - 165.7 ps on the same 12 pins
     - 123.0 ps on the same 12 pins
   * - pins over the slew limit
     - 4 at SS, worst 517 ps
     - 3 at SS, worst 327 ps
     - 0

DRC, LVS, routing and IR drop (1.87%) pass, port skew is 24.7 ps at SS, and
TB8 has 50,421 cells in 8,410 um2. The verdict line::

    SIGNOFF FAIL lea_top_b (not signed off): 27 passed; failed: electrical; open: slack, clocks; not applicable: antenna, rebuilt, faults, record

No pin of TB8 is over the slew limit, its setup miss is the smallest of B's
runs, and port skew passes. Hold at SS misses on two scan paths from the
readout stage ``g_west[3]`` into the output queue, which the route stage
mends only at FF. TB8 is B's top of record. Its record run reads FAIL
because the slew row of TB6 had nothing left under it, and that row is
removed.

``check_targets.tcl`` and ``check_pins.tcl`` were run directly on TB8 (``make``
would rebuild its route stage from the current script). The target check
passes every target (SLVT 6.98%), and the pin check passes: 931 die pins and
4,528 partition pins against T25, 4,450 north pins on the moved edges, the die
edge 7.290 um lower.

Run TB9: the merge root gathered into a fence (stopped)
-------------------------------------------------------

TB8's one setup miss runs from ``g_branch[0].u_node/out_valid`` through the
root's low-queue fill logic into ``u_root/low_first``. Read on TB8's routed
database, the low queue sat by the lower branch (median x = 346 um), while
the rest of the root sat about 200 um east (median x = 559 um), and one
gate of the root's own compare logic (``u_root/_1208_``) sat by the low
queue. The path therefore crossed the strip three times in one cycle, with
eight long-wire buffers on it (``wire16340``, ``wire54``, ``wire16227``,
``rebuffer21599``, ``wire16009``, ``wire14``, ``wire16007`` and more). A's
top (T25) places the root the same way, and its wider strip leaves it in
time.

TB9 kept the root whole. B's global placement script gathered the root's
2,361 cells (424 um2) after global placement into a fence of the strip by
the ``err_`` pins, sized for half density and started east of the fixed
cross-trigger registers (x = 520.9 to 558.0 um), in their placement's order.
A fence given to global placement itself made it diverge::

  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

With the root gathered after global placement, the root's paths became
local, but the worst of them, through the low queue's fill count and four
fanout buffers in a row, read -47.5 ps after placement (TB8: -4.2 ps on its
worst path). The clock stage's groups came up to 665.0 ps before balancing
(TB8: 631.7 ps), since the gates inside the fence are reached from buffers
outside it. On the global routes, setup read -269.7 ps (TB8: -83.7 ps). The
route stage's repair then stopped twice. The resizer refused the scan
enable into the root's head gate (RSZ-3006), which the stage now mends by
freeing the held loads for that repair, and then the detailed placer could
not legalize 97 hold buffers, which may not stand inside a fence that they do
not belong to (``DPL-0036``; an inclusive fence gave the same, tried on
TB9's placement with 20 test buffers).

TB9 was stopped in its route stage. The fence is taken out of B's script
again: keeping the root whole needs the clock, repair and hold buffers of
the root's nets to join its fence, in every stage after placement, which
was not tried. It is the fourth attempt at the merge link, and the link
stays on the pending list with TB8's figure.

Run TB10: TB8's flow with hold mended at SS too
-----------------------------------------------

TB10 built B's top again from global placement with TB8's scripts, but for
the route stage, which now also mends endpoints short of their margin at SS
(``flow/lea_top/route.tcl``, hold mending), never to the wide margin, and
frees the held loads of a net that the resizer refuses in its first repair
(the fix found in TB9). Placement, the clock stage and the global routes
repeated TB8's figures (global placement -5,417.9 ps, the same 188 held nets
and the same useful skew on ``low_first``). Hold mending found a few more
endpoints::

  Timing: hold mending round 1, worst setup slack 11.1 ps, worst hold slack -12.1 ps, 1106 endpoints under their margin, 152 more from input pins under 40.0 ps, 1147 delay buffers, 0 refused
  Timing: 1899 delay buffers for hold, worst hold slack 1.1 ps

Detailed routing ended with 0 violations, and the Vt stage left setup at
-37.5 ps. ``signoff run signoff/lea_top_b.toml --record``, with the south
budget on the scan inputs::

  OPEN  slack        29 of 30 items passed, 297 s
        fail setup/func/SS: -0.037515 ns (at least 0), u_err_merge/g_branch[0].u_node/out_valid$_SDFF_PN0_/QN to u_err_merge/u_root/low_first$_DFF_P_/D; 1 of 23422 endpoints miss, by 0.03751 ns in all
  OPEN  clocks       14 of 16 items passed, 906 s
        fail slew/func/TT: 123.4 ps (at most 60), u_err_merge/u_root/u_low_queue/head_data[20]$_DFF_P_/CLK; 12 of 11234 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - TB8
     - TB10
   * - setup at SS
     - -45.0 ps, 1 endpoint
     - -37.5 ps, the same endpoint
   * - hold
     - -4.5 ps at SS on 2 scan paths
     - passes at SS and FF
   * - clock slew at TT
     - 123.0 ps on 12 pins
     - 123.4 ps on the same 12 pins
   * - delay buffers for hold
     - 1,894
     - 1,899

Trial C1: far leaves of the upper levels (clock stage only)
-----------------------------------------------------------

TB10's clock slew sits on the leaves of ``u_root/u_low_queue/head_gclk``.
CTS left a third-level buffer of that gate's tree, with its dummy load, at
x = 455 um, while its five registers stand at x = 360 um. The far-register
rule of the top's clock stage (``flow/lea_top/clock_tree.tcl``, far leaves)
only looks at buffers named ``clkbuf_leaf_*`` and skips a leaf whose
registers are all far, so it never saw that net. A check over TB10's clock
stage database found two such nets of that gate, 104 and 102 um from all of
their registers::

  clkbuf_3_7__f_u_err_merge\/u_root\/u_low_queue\/head_gclk   sinks  7 far  7 worst 104.3 um
  clkbuf_3_6__f_u_err_merge\/u_root\/u_low_queue\/head_gclk   sinks  5 far  5 worst 101.8 um

We extended the rule to every tree buffer that drives registers directly,
left the dummy loads out of the count, and moved a leaf with all of its
registers out of reach to the first group. The clock stage alone was run on
TB10's placed database (4 threads) and on the placed database of A's top as
``make`` builds it now (8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - B, rule as built
     - B, extended
     - A, rule as built
     - A, extended
   * - leaves moved, buffers added
     - 0, 52
     - 4, 71
     - 0, 36
     - 3, 57
   * - latest group before balancing (SS)
     - 631.7 ps
     - 611.1 ps
     - 613.8 ps
     - 604.9 ps
   * - groups after balancing (SS)
     - 632.7 to 650.9 ps
     - 612.4 to 629.7 ps
     - 617.6 to 636.6 ps
     - 570.4 to 621.5 ps
   * - delay buffers
     - 510
     - 422
     - 496
     - 295

On B every far leaf came within 30.2 um of its registers. On A the readout's
clock gates, the latest groups with no delay buffer, came 10 ps earlier in
the first pass once their neighbours had their buffers. The balance kept
aiming at their old arrival, one group that moved 30 ps a buffer set the
step for the later passes, and the second balance, which aims at the latest
group without delay buffers, took its target down to 590.4 ps and removed
buffers. With those two faults fixed the spread was still 573.9 to 636.8 ps,
so the extended rule was taken back, and B's clock slew stays open. The two
fixes stayed in: a pass with fewer than five groups moved by two buffers or
more keeps the step, and the second balance never aims below the first one's
target. On A's placed database the clock stage then printed the same lines
as before them. No run was routed.
