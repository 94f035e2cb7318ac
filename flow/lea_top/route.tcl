source flow/common.tcl
source flow/lea_top/parasitics.tcl
source flow/lea_top/settings.tcl
source flow/lea_top/clock_cells.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

proc is_partition_pin {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [expr {[get_property [$pin instance] ref_name] eq "lea_lane"}]
}

# A pin named in a report. Revision B's database, rebuilt from DEF, keeps
# each instance's hierarchical name as one escaped name.
proc reported_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} { return $pin }
  set cut [string last / $name]
  set instance [string map {/ \\/ [ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
  return [sta::find_pin $instance[string range $name $cut end]]
}

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/6_0_global_route.odb
set ::clock_tree_built 1
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform gives M8 and M9 no resistance, and the grid's analysis stops
# without it. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# REPAIR ON GLOBAL ROUTES
# The estimate's wire RC now follows the extracted wires (class 1 of the
# estimate record), so repair on the global routes is repair on the wires that
# will be built.
# The global route stage's balance moves the clock groups by up to 100 ps
# after the clock stage has repaired hold. That left 237 hold misses at FF
# and, on the stem of cap_tready, 105 ps of hold buffers that the head
# registers behind it did not need (run T17). The clock stage's hold buffers are taken out before
# global routing, and hold is repaired here on the balanced clocks, so that
# each buffer serves only loads that miss.
#
# The repair runs in a session of its own. In the session of the balance,
# whose delay buffers go in and out of the netlist, the resizer stopped on
# EST-0104 (inconsistent parasitics state) twice in run T18, and in a fresh
# session on the balanced database it started. The router keeps no routes in
# the database, so every net is routed again first.
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3-M5 $middle_adjustment
set_global_routing_layer_adjustment M6-M7 $top_adjustment
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $level_dir/reports/congestion_repair_start.rpt

# The global routes' parasitics are read back as SPEF, with the placement
# estimate under them for the nets that the repair changes, so that no
# incremental route runs inside the repair. With the router's incremental
# mode open, repair made no progress in run T18: repair_design had not passed
# the first of 50,773 nets after 25 minutes, on the live estimate and on the
# SPEF alike, and setup repair had not moved its 2 endpoints after 5. The
# changed nets are then routed with all the others.
estimate_parasitics -global_routing -spef_file $level_dir/results/6_0_repair.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/results/6_0_repair_$corner.spef
}

# The constraints are read once the global routes' parasitics are in, as
# sign-off reads them after the extracted ones. The port budgets count from
# the register whose clock arrival is nearest the mean when they are read,
# and with the placement estimate under the clocks the flow chose another
# register than sign-off. In run T22 the flow saw scan_in[134] into a readout
# stage's scan input 40 ps inside its hold margin, and sign-off found it
# 1.6 ps short.
read_constraints constraints/lea_top.func.sdc
read_constraints constraints/lea_top.repair.sdc
free_scan_enable
set_propagated_clock [all_clocks]
report_stage global_route_again

# PORT GROUPS
# Sign-off holds every port register within 44.4 ps of the mean clock
# arrival. In runs T21 to T23 one output queue slot's gate group, whose first
# register starts a scan chain, came 47 to 63 ps early once routed, and an ECO
# that delayed it on the routed top did not route (run E9). A gate whose port
# registers stand more than port_early before the mean gets delay buffers in
# front of its clock pin here, before the repairs, up to the mean and short
# of putting any of its port registers more than port_late after it. The
# scan ports count, with the enable free. In run T24 the output queue's head
# gate, within 30 ps here, came 30.7 ps early at sign-off, and the head
# registers behind cap_tready missed setup by 3.2 ps, so a gate moves from
# 15 ps early on.
set port_early 15.0
set port_late 30.0
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [lindex [data_pins [$path_end path]] 0]
  if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
lassign [::clock_arrival::measure clk_core] name pins means
set mean [sta::time_sta_ui [dict get $means slow]]
set gates {}
dict for {pin corners} $pins {
  set register [get_full_name [$pin instance]]
  if {![dict exists $port_registers $register]} continue
  set gate [clock_gate_of $pin]
  if {$gate eq ""} continue
  dict lappend gates [$gate getName] [sta::time_sta_ui [dict get $corners slow]]
}
set moved_gates 0
dict for {name arrivals} $gates {
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {$earliest >= $mean - $port_early} continue
  set want [expr {min($mean - $earliest, $mean + $port_late - $latest)}]
  set count [expr {int(floor($want / $delay_step))}]
  puts [format "Route: gate %s with port registers from %.1f to %.1f ps (mean %.1f), %d delay buffers" $name $earliest $latest $mean [expr {max($count, 0)}]]
  if {$count <= 0} continue
  set gate [$block findInst $name]
  $gate setDoNotTouch 0
  insert_delay clk_port_delay_$name $count [$gate findITerm CLK]
  $gate setDoNotTouch 1
  incr moved_gates
}
puts "Route: $moved_gates gates of port registers clocked later"

# The new clock nets have no parasitics yet, and the resizer refuses to work
# on them (EST-0104, run T24), so the estimate is laid under the global
# routes' parasitics again.
if {$moved_gates > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/results/6_0_repair_$corner.spef
  }
}

# Long nets get repeaters. In run T22 two nets of about 120 and 140 um, each
# driven from one end by a small buffer, read 42 to 44 fF of wire once
# extracted, and their far loads 364 ps of slew at SS. The slew limit is
# repaired to a fifth under the repair limit, since in run T23 a flop's
# output read 27 fF on a 65 um net once extracted, and 341 ps of slew.
#
# In this mode the resizer stops where it would buffer in front of a held
# cell (RSZ-3006 on a clock gate's enable and on the scan enable into the
# gates' test pins, runs TB6 and TB7), so nets into held cells are held
# while it runs, and are repaired afterwards as before.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
      break
    }
  }
}
if {[catch {repair_design -max_wire_length 100 -slew_margin 20} message]} {
  puts "Route: repair with the wire length limit stopped ($message)"
}
foreach net $held_nets { $net setDoNotTouch 0 }
puts "Route: [llength $held_nets] nets into held cells repaired on their own"
# With B's merge root gathered into its fence, the resizer refused the scan
# enable into the root's head gate here too (RSZ-3006, run TB9). The held
# loads are then freed for the repair. The resizer skips clock nets, so the
# gates that they drive keep their size.
if {[catch {repair_design} message]} {
  set held {}
  foreach net $held_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch] && $inst ni $held} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
  }
  repair_design
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "Route: repair refused ($message), repaired again with [llength $held] held loads freed"
}

# Setup is repaired to a margin, since hold repair and the global route
# after it took the worst setup slack from +6.0 to -45.5 ps in run T22, on
# the head registers behind cap_tready.
set setup_margin 30.0
repair_timing -setup -setup_margin $setup_margin

# USEFUL SKEW
# A register that still misses setup after the repair gets its clock later,
# by delay buffers in front of its clock pin, as far as setup from it allows.
# In run TB6 the merge link into revision B's root missed by 70.5 ps on two
# endpoints, whose capture clock came 104 ps before the launch clock.
# Registers behind input ports are left alone, since their clocks are held to
# the mean. Hold is repaired after this. The setup room of the paths from the
# register is read on its output pins: find_timing_paths from a register of
# B's database stopped the session (signal 11, run TB7).
set skew_floor -10.0
set skew_room 10.0
set most_buffers 5
set moves {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $skew_floor -group_path_count 200 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port] || [is_partition_pin $pin]} continue
  if {[get_property $pin lib_pin_name] ne "D"} continue
  if {[[lindex [data_pins [$path_end path]] 0] is_top_level_port]} continue
  set register [$pin instance]
  set setup [sta::time_sta_ui [$path_end slack]]
  set launch_room 1e9
  foreach output [get_pins -of_objects $register -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "" && $slack < $launch_room} { set launch_room $slack }
  }
  set want [expr {min($skew_room - $setup, $launch_room - $skew_room)}]
  set count [expr {min($most_buffers, int(ceil($want / $delay_step)))}]
  puts [format "Route: %s misses setup by %.1f ps, %.1f ps of setup from it, %d clock delay buffers" \
    [get_full_name $register] [expr {-$setup}] $launch_room [expr {max($count, 0)}]]
  if {$count > 0} { lappend moves [sta::sta_to_db_inst $register] $count }
}
# Timing is read for every register before the first buffer goes in, since
# the new clock nets have no parasitics until the estimate is laid again.
foreach {inst count} $moves {
  insert_delay clk_skew_[$inst getName] $count [$inst findITerm CLK]
}
if {[llength $moves]} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/results/6_0_repair_$corner.spef
  }
}
puts "Route: [expr {[llength $moves] / 2}] registers clocked later"
repair_timing -hold -hold_margin $hold_margin

# SOUTH PORT BUFFERS
# The placement stage leaves every south pin with its buffer, and in run T19
# the later repairs took 27 of the top's own 34 chain pins' buffers off their
# pins. A south pin that no longer meets a buffer beside it in the margin
# gets a new one at the pin.
set port_buffer BUFx2_ASAP7_75t_L
set margin_top [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu $south_margin]}]
set reach [ord::microns_to_dbu 5.0]
set row_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMin]] + 0.54}]
set restored 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ser_* $name] && ![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  set inst_box [$inst getBBox]
  set centre [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  if {[llength $iterms] == 1 && [string match BUF* [[$inst getMaster] getName]] \
    && [$inst_box yMax] <= $margin_top && abs($centre - $x) <= $reach} continue
  set location [list [ord::dbu_to_microns $x] $row_y]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] -location $location \
      -buffer_name south_buffer -net_name south_buffer_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -location $location \
      -buffer_name south_buffer -net_name south_buffer_net
  }
  incr restored
}
puts "Route: $restored south pins given a new buffer at the pin"

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
detailed_placement -max_displacement $legal_displacement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

# The clock delay buffers of this stage are held once they are legal and
# have their supplies, since global_connect passes over held cells (run T24
# stopped on their unconnected supply pins after detailed routing).
global_connect
foreach inst [$block getInsts] {
  if {[string match clk_port_delay* [$inst getName]] || [string match clk_skew* [$inst getName]]} { $inst setDoNotTouch 1 }
}
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $level_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage repair

# SETUP AGAIN
# The hold buffers and the new global routes cost setup, so setup is repaired
# once more on the new routes' parasitics, with the hold buffers kept, and
# the top is routed globally again.
estimate_parasitics -global_routing -spef_file $level_dir/results/6_0_setup.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/results/6_0_setup_$corner.spef
}
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
detailed_placement -max_displacement $legal_displacement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $level_dir/reports/congestion_setup.rpt
estimate_parasitics -global_routing
report_stage setup_again
write_db $level_dir/results/6_0_repair.odb

# SLEW MENDING
# The full global routes of the stage reroute every net, and a net can then
# take a longer way on lower layers than the one that it was repaired on. In
# run T24 a repeater's net into seven fanout buffers read 21 fF and 3.7 kohm
# on the routes that the slew repair saw, 40 fF and 11 kohm on the last
# global routes, and 37 fF once extracted, with 430 ps of slew at SS. Each
# net with a pin over the repair limit on the last global routes is repaired
# again on its own, and only the changed nets are routed again.
set slew_margin 20
set slew_mended 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing -spef_file $level_dir/results/6_0_slew.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/results/6_0_slew_$corner.spef
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [reported_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "Timing: slew mending found no pin [lindex $line 0]"
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    dict set nets [$db_net getName] $net
  }
  # The resizer refuses to buffer in front of a held cell (RSZ-3006 on the
  # scan enable into a readout stage's clock gate, run TB8), so such a net is
  # repaired again with its held loads freed for the repair.
  global_route -start_incremental
  dict for {name net} $nets {
    if {![catch {rsz::repair_net_cmd $net 0 $slew_margin 0}]} continue
    set held {}
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    rsz::repair_net_cmd $net 0 $slew_margin 0
    foreach inst $held { $inst setDoNotTouch 1 }
    puts "Timing: slew mending freed [llength $held] held loads of $name"
  }
  puts "Timing: slew mending round $round, [dict size $nets] nets with a pin over the repair limit"
  incr slew_mended [dict size $nets]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  detailed_placement -max_displacement $legal_displacement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  if {![dict size $nets]} break
}
estimate_parasitics -global_routing
report_stage slew_mending
puts "Timing: $slew_mended nets repaired again for slew, [sta::max_slew_violation_count] pins over the repair limit"

# HOLD MENDING
# Routing every net again moves wires and clock branches. In run T18 it took
# hold at FF from within the repair's margin to -27.0 ps, mostly on paths from
# scan input ports, and detailed routing left -36.8 ps. Each endpoint short of
# the mending margin gets a delay buffer in front of its pin where setup has
# room for it, and only the changed nets are routed again, for a few rounds.
# The buffers go in on the global routes' SPEF, under the placement estimate:
# with the global routes as the live estimate, every buffer routed its nets at
# once, minutes for a few of them. A full reroute in each round moved the
# clock branches again and left more endpoints short than it mended (run T19).
# Detailed routing then moved hold on paths from scan input pins into the
# top's own chain flops in the channels by up to 31 ps (run T19), so paths
# from input pins with a wide setup room are mended to a wider margin, which
# costs them nothing. A scan input pin's setup is timed only in shift mode, at
# 10 ns, although the flow, with scan_en free, times it in the functional
# period, so such paths into a flop's SI pin take the wide margin whatever
# their setup slack here.
#
# Paths that cross a partition's edge are mended to a boundary margin. Flat
# timing of runs L14 and T22 found them 4 to 9 ps worse than the top alone
# (partition 5's capture registers into the readout stage above it, and scan
# inputs into the partitions' chain inputs). A partition's scan input is timed
# for setup only in shift mode, like a flop's SI pin.
#
# In run TB7 hold at FF came out 6.3 ps under this stage's figure at
# sign-off (+5.4 here, -0.9 ps there), so the mending margin is 10 ps.
#
# The partition's timing views hold at its inputs 17.6 ps short of its
# netlist at FF (lane 3's south inputs in flat timing of T23 with L14):
# write_timing_model leaves the partition's 5% derates out of the check
# values (12.7 ps), and characterizes at no slew on the clock pin, where the
# top brings about 40 ps (5.5 ps). Paths into a partition input are mended
# to the boundary margin plus that gap.

set mend_margin 10.0
set boundary_margin 15.0
set partition_input_gap 18.0
set setup_room 60.0
set wide_margin 40.0
set wide_setup_room 300.0
set mend_buffer BUFx2_ASAP7_75t_R
set mended 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing -spef_file $level_dir/results/6_0_mend.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/results/6_0_mend_$corner.spef
  }
  global_route -start_incremental
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $wide_margin -group_path_count 20000 -endpoint_path_count 1] {
    set first [lindex [data_pins [$path_end path]] 0]
    set from_port [$first is_top_level_port]
    set endpoint [$path_end pin]
    set crossing [expr {[is_partition_pin $first] || [is_partition_pin $endpoint]}]
    lappend pins $endpoint [sta::time_sta_ui [$path_end slack]] $from_port $crossing
  }
  # Hold at SS can be the shorter where a gated branch's insertion grows more
  # at SS than its neighbour's (run TB8: -4.5 ps at SS, FF met, on two scan
  # paths into the readout's output queue). Endpoints short of their margin
  # at SS are mended too, but never to the wide margin.
  foreach path_end [find_timing_paths -path_delay min -corner slow -slack_max $boundary_margin -group_path_count 2000 -endpoint_path_count 1] {
    set first [lindex [data_pins [$path_end path]] 0]
    set endpoint [$path_end pin]
    set crossing [expr {[is_partition_pin $first] || [is_partition_pin $endpoint]}]
    set hold [sta::time_sta_ui [$path_end slack]]
    set margin [expr {$crossing ? $boundary_margin : $mend_margin}]
    if {$hold < $margin} { lappend pins $endpoint $hold 0 $crossing }
  }
  # Setup is read for all of them before the first buffer goes in, so that
  # timing is updated once a round.
  set chosen {}
  set short 0
  set wide 0
  foreach {pin hold from_port crossing} $pins {
    set margin [expr {$crossing ? $boundary_margin : $mend_margin}]
    if {[is_partition_pin $pin]} { set margin [expr {$boundary_margin + $partition_input_gap}] }
    if {$hold < $margin} { incr short } elseif {$from_port} { incr wide } else continue
    if {[$pin is_top_level_port]} continue
    set setup [get_property $pin slack_max]
    set pin_name [get_property $pin lib_pin_name]
    set scan_input [expr {$from_port && ($pin_name eq "SI" || ([is_partition_pin $pin] && [string match scan_in* $pin_name]))}]
    if {($hold < $margin && $setup >= $setup_room) || ($from_port && $setup >= $wide_setup_room) || $scan_input} { lappend chosen $pin }
  }
  set chosen [lsort -unique $chosen]
  set count 0
  set refused 0
  foreach pin $chosen {
    if {[catch {insert_buffer -load_pins $pin -buffer_cell $mend_buffer -buffer_name hold_mend -net_name hold_mend_net}]} {
      incr refused
      continue
    }
    incr count
  }
  puts "Timing: hold mending round $round, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, $short endpoints under their margin, $wide more from input pins under $wide_margin ps, $count delay buffers, $refused refused"
  incr mended $count

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  detailed_placement -max_displacement $legal_displacement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  if {!$count} break
}
estimate_parasitics -global_routing
report_stage hold_mending
puts "Timing: $mended delay buffers for hold, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"

report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $level_dir/reports/checks_global_route.txt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $level_dir/reports/checks_global_route_hold.txt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing today.
repair_antennas
check_antennas
write_db $level_dir/results/6_1_global_route.odb
