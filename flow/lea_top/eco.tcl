source flow/common.tcl
source flow/lea_top/parasitics.tcl
source flow/lea_top/settings.tcl
source flow/lea_top/clock_cells.tcl
source flow/route_nets.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/7_vt.odb
set ::clock_tree_built 1

# The extracted wires are read before the constraints as well, as sign-off
# reads them, since the port budgets count from the register whose clock
# arrival is nearest the mean when the constraints are read. The Vt stage
# swaps cells of one footprint, so the route stage's extraction stands.
read_spef $level_dir/results/6_route.spef
read_constraints constraints/lea_top.func.sdc
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3-M5 $middle_adjustment
set_global_routing_layer_adjustment M6-M7 $top_adjustment
read_spef $level_dir/results/6_route.spef
report_stage routed
set block [ord::get_db_block]

# CELLS BEFORE
# Fillers go first, so that new buffers find room.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# CLOCK GROUPS BEHIND INPUT PORTS
# The top alone times its input ports from its own registers' mean clock
# arrival. Flat timing counts the partitions' registers in that mean too,
# and they come later than the partition's views say, so the head registers
# behind cap_tready, +10.9 ps at SS on T25 alone, missed by 3.3 ps there (T25
# with L15). A gate whose registers are reached from an input port with less
# than input_setup_room of setup at SS gets delay buffers in front of its
# clock pin, one for each eco_delay_step short. The move is cut short where
# its registers would stand more than port_late after the mean.
set input_setup_room 20.0
set port_late 30.0
set hold_room 5.0
set setup_room 60.0
set mend_buffer BUFx2_ASAP7_75t_R
set inputs [get_ports {cap_tready err_tready xtrig_in[*]}]

lassign [::clock_arrival::measure clk_core] name pins means
set mean [sta::time_sta_ui [dict get $means slow]]
set groups {}
dict for {pin corners} $pins {
  set gate [clock_gate_of $pin]
  if {$gate eq ""} continue
  dict lappend groups [$gate getName] [list [$pin instance] [sta::time_sta_ui [dict get $corners slow]]]
}

set moves {}
set mends {}
dict for {gate members} $groups {
  set data [lmap member $members { [lindex $member 0] find_pin D }]
  set setup ""
  foreach path_end [find_timing_paths -from $inputs -to $data -path_delay max -corner slow -group_path_count 1] {
    set setup [sta::time_sta_ui [$path_end slack]]
  }
  if {$setup eq "" || $setup >= $input_setup_room} continue
  set arrival [mean [lmap member $members { lindex $member 1 }]]
  set count [expr {int(ceil(($input_setup_room - $setup) / $eco_delay_step))}]
  while {$count > 0 && $count * $eco_delay_step > $mean + $port_late - $arrival} { incr count -1 }
  if {$count == 0} continue

  # Hold is read into the data and scan inputs from registers of other
  # groups alone, since a path within the group moves at both ends. An input
  # that the move would take under hold_room gets delay buffers of its own
  # where its setup has setup_room, and the move is dropped where one has not.
  set own [lmap member $members { get_full_name [lindex $member 0] }]
  set pins [concat $data [lmap member $members { [lindex $member 0] find_pin SI }]]
  set shift [expr {$count * $eco_delay_step * $fast_delay_ratio}]
  set short [dict create]
  foreach path_end [find_timing_paths -to $pins -path_delay min -corner fast -slack_max [expr {$hold_room + $shift}] \
    -group_path_count 2000 -endpoint_path_count 4] {
    set start [lindex [data_pins [$path_end path]] 0]
    if {![$start is_top_level_port] && [get_full_name [$start instance]] in $own} continue
    set pin [$path_end pin]
    set hold [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $short $pin] || $hold < [dict get $short $pin]} { dict set short $pin $hold }
  }
  set refused 0
  set gate_mends {}
  dict for {pin hold} $short {
    set buffers [expr {int(ceil(($hold_room + $shift - $hold) / ($eco_delay_step * $fast_delay_ratio)))}]
    if {[get_property $pin slack_max] < $setup_room + $buffers * $eco_delay_step} { incr refused; continue }
    lappend gate_mends $pin $buffers
  }
  puts [format "Eco: gate %s at %.1f ps (mean %.1f), setup %.1f ps from an input port, %d delay buffers, %d inputs to mend for hold, %d refused" \
    $gate $arrival $mean $setup $count [expr {[llength $gate_mends] / 2}] $refused]
  if {$refused} continue
  lappend moves $gate $count
  lappend mends {*}$gate_mends
}

# HOLD MENDING
foreach {pin buffers} $mends {
  for {set index 0} {$index < $buffers} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell $mend_buffer -buffer_name eco_hold -net_name eco_hold_net
  }
}
puts "Eco: [expr {[llength $mends] / 2}] inputs mended for hold"

# PINS OVER THE SLEW TARGET
# Read on the route stage's extraction. A data pin that detailed routing
# left over the Vt stage's slew target, behind a driver that the Vt stage
# could not make faster (run T31: 327 ps at SS on u_reg_port/_1848_/A, 56 um
# from a scan flop's QN that was SLVT already), gets a buffer of its own
# halfway along the span, as in the partition's ECO stage. Only the worst
# load of each net is split off.
set slew_target 300.0
set split_buffer BUFx4f_ASAP7_75t_L
set worst [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[dict exists $worst $net] && [lindex [dict get $worst $net] 1] >= $slew} continue
  dict set worst $net [list $pin $slew]
}
set splits 0
set units [$block getDbUnitsPerMicron]
dict for {net load} $worst {
  lassign $load pin slew
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq ""} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - load_x load_y
  lassign [$driver getAvgXY] - driver_x driver_y
  set x [expr {($load_x + $driver_x) / 2.0 / $units}]
  set y [expr {($load_y + $driver_y) / 2.0 / $units}]
  incr splits
  insert_buffer -buffer_cell $split_buffer -net [$net getName] -load_pins [get_full_name $pin] \
    -location [list $x $y] -buffer_name eco_split$splits -net_name eco_split_net$splits
  puts [format "Eco: %s at %.0f ps, buffer eco_split%d at (%.1f, %.1f) um" [get_full_name $pin] $slew $splits $x $y]
}
puts "Eco: $splits loads over $slew_target ps at SS split off"

# The clock cells are held from the clock stage on, and are freed while
# their pins are reconnected.
foreach {gate count} $moves {
  set inst [$block findInst $gate]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_delay clk_eco_delay_[$inst getName] $count [$inst findITerm CLK]
  $inst setDoNotTouch $held
}
if {![llength $moves] && !$splits} {
  foreach {from to} {7_vt.odb 8_eco.odb 7_vt.def 8_eco.def 7_vt.v 8_eco.v 6_route.spef 8_eco.spef} {
    file copy -force $level_dir/results/$from $level_dir/results/$to
    # A copy keeps its source's date, which make would take as out of date.
    file mtime $level_dir/results/$to [clock seconds]
  }
  puts "Eco: no clock group moved and no load split, database copied"
  exit
}
report_stage clock_groups

# LEGALIZE
# Unchanged cells are locked while the new ones are legalized, so that the
# routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
# Every net on a new or moved cell loses its wires and is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list $master [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
puts "Eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion
report_stage eco_global_route

# DETAILED ROUTE
route_nets_alone [dict keys $changed] $level_dir/reports/eco_drc.rpt
write_db $level_dir/results/8_eco_unfilled.odb

# FILL
# The clock delay buffers are held once they have their supplies, since
# global_connect passes over held cells.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies legal
foreach inst [$block getInsts] {
  if {[string match clk_eco_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}

write_db $level_dir/results/8_eco.odb
write_def $level_dir/results/8_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/results/8_eco.v

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/results/8_eco.spef
read_spef $level_dir/results/8_eco.spef
report_placed_timing $level_dir/reports
