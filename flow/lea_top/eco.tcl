source flow/common.tcl
source flow/eco_route.tcl
source flow/lea_top/settings.tcl
source flow/lea_top/clock_cells.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/6_route.odb
set ::clock_tree_built 1

# The extracted wires are read before the constraints as well, as sign-off
# reads them, since the port budgets count from the register whose clock
# arrival is nearest the mean when the constraints are read.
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

# Unchanged nets keep their extracted wires, and nets that the ECO changes
# are estimated on incremental global routes.
global_route -start_incremental

# TIE CELLS
# One tie cell drove a constant across the whole strip in run T17, 2.18 ns of
# slew at its far loads, so every load gets a tie cell of its own.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# CLOCK GROUPS AT THE PORTS
# Detailed routing moves the clock groups that the route stage balanced on the
# global routes: in run T21 one output queue slot's gate came 64.5 ps before
# the mean clock arrival, over the port skew limit, and the head registers
# behind cap_tready captured 10 ps early, which their input path (SLVT
# throughout) could not spare. Delay buffers go in front of such a gate, at
# its clock pin, on the extracted wires: a group with port registers that is
# more than port_early before the mean is brought to the mean, and a group
# whose registers miss setup from an input port is moved later by what they
# miss and setup_room more. The move is cut short where the group's registers
# would stand more than port_late after the mean, or where the hold slack
# into them at the fast corner would fall under hold_room.
set port_early 30.0
set port_late 30.0
set setup_room 10.0
set hold_room 5.0
set inputs [get_ports {cap_tready err_tready xtrig_in[*]}]
set outputs [get_ports {cap_tdata[*] cap_tuser[*] cap_tid[*] cap_tlast cap_tvalid err_tdata[*] err_tvalid xtrig_out[*]}]

# The port registers as sign-off counts them, with the scan ports' chain ends
# among them (the slot register of run T21 is the first of a chain). The scan
# paths are timed for this only, with the enable free.
proc port_registers {} {
  global inputs outputs
  free_scan_enable
  set ports {}
  foreach path_end [find_timing_paths -from [concat $inputs [get_ports {scan_in[*]}]] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set ports [get_full_name [[$path_end pin] instance]] 1
  }
  foreach path_end [find_timing_paths -to [concat $outputs [get_ports {scan_out[*]}]] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set ports [get_full_name [[lindex [data_pins [$path_end path]] 0] instance]] 1
  }
  set_case_analysis 0 [get_ports scan_en]
  return $ports
}

# Each clock gate's registers as {instance arrival port}, with the mean
# arrival of all registers (ps at the slow corner).
proc gate_groups {ports} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set gate [clock_gate_of $pin]
    if {$gate eq ""} continue
    set register [$pin instance]
    dict lappend groups [$gate getName] [list $register [sta::time_sta_ui [dict get $corners slow]] [dict exists $ports [get_full_name $register]]]
  }
  return [list [sta::time_sta_ui [dict get $means slow]] $groups]
}

# The first pass brings early port groups to the mean, the second moves
# groups that miss setup from an input port. Timing is read for every group
# of a pass before its first buffer goes in.
set ports [port_registers]
puts "Eco: [dict size $ports] port registers"
foreach pass {early setup} {
  lassign [gate_groups $ports] mean groups
  set moves {}
  dict for {gate members} $groups {
    set arrival [mean [lmap member $members { lindex $member 1 }]]
    set has_ports [llength [lsearch -all -index 2 $members 1]]
    set data [lmap member $members { [lindex $member 0] find_pin D }]
    set want 0.0
    set setup_miss 0.0
    if {$pass eq "early"} {
      if {$has_ports && $arrival < $mean - $port_early} { set want [expr {$mean - $arrival}] }
    } else {
      foreach path_end [find_timing_paths -from $inputs -to $data -path_delay max -corner slow -group_path_count 1] {
        set setup_miss [expr {max(0.0, -[sta::time_sta_ui [$path_end slack]])}]
      }
      if {$setup_miss > 0} { set want [expr {($setup_miss + $setup_room) / 0.95}] }
    }
    if {$want == 0.0} continue
    set hold 1e9
    set from ""
    foreach path_end [find_timing_paths -to $data -path_delay min -corner fast -group_path_count 1] {
      set hold [sta::time_sta_ui [$path_end slack]]
      set from [get_full_name [lindex [data_pins [$path_end path]] 0]]
    }
    set limit [expr {min($mean + $port_late - $arrival, ($hold - $hold_room) / $fast_delay_ratio)}]
    set count [expr {int(round(min($want, $limit) / $eco_delay_step))}]
    if {$count * $eco_delay_step > $limit} { incr count -1 }
    set count [expr {max(0, $count)}]
    puts [format "Eco: %s pass, gate %s at %.1f ps (mean %.1f), setup miss %.1f ps, hold %.1f ps at the fast corner (from %s), %d delay buffers" \
      $pass $gate $arrival $mean $setup_miss $hold $from $count]
    if {$count > 0} { lappend moves $gate $count }
  }
  # The clock cells are held from the clock stage on, and are freed while
  # their pins are reconnected.
  foreach {gate count} $moves {
    set inst [$block findInst $gate]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_delay clk_eco_delay_${pass}_[$inst getName] $count [$inst findITerm CLK]
    $inst setDoNotTouch $held
  }
}
foreach inst [$block getInsts] {
  if {[string match clk_eco_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}
report_stage clock_groups

# REPAIR
# The clock cells keep their places and sizes. Slew is repaired to the
# library's limit on the extracted wires, then setup and hold, so that each
# is judged on the moved clocks.
repair_design
repair_timing -setup -setup_margin 0

# Setup is judged above with scan_en held low, as in functional operation.
# Hold repair sees the shift paths too, with the enable free.
free_scan_enable
repair_timing -hold -hold_margin 2

# LEGALIZE
# Unchanged cells are locked while the new and resized ones are legalized,
# so that the routed wires of the rest stay valid.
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
# Every net on a new, resized or moved cell loses its wires and is routed again.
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

# GLOBAL ROUTE
# In run E4 the incremental route of 9,910 changed nets had not ended after
# 25 minutes, and a full global route in its place gave every net new guides,
# so the detailed router routed the top again from the start. With a few
# hundred changed nets the incremental route takes seconds.
global_route -end_incremental -congestion_iterations 5 -allow_congestion
report_stage eco_global_route

# DETAILED ROUTE
eco_detailed_route $level_dir/reports/eco_drc.rpt
write_db $level_dir/results/6_eco_unfilled.odb

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies legal

write_db $level_dir/results/6_eco.odb
write_def $level_dir/results/6_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/results/6_eco.v

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/results/6_eco.spef
read_spef $level_dir/results/6_eco.spef
report_placed_timing $level_dir/reports
