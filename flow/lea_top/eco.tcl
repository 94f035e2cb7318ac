source flow/common.tcl
source flow/eco_route.tcl
source flow/lea_top/settings.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/lea_top.func.sdc
free_scan_enable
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

# REPAIR
# The clock cells keep their places and sizes. Slew is repaired to the
# library's limit on the extracted wires, and hold may not cost setup. The
# clock groups were balanced on the global routes in the route stage, and
# they are not balanced again here: in run E5 a balance on the extracted
# wires moved the clocks of paths that setup repair had judged on estimates.
repair_design
repair_timing -hold -hold_margin 0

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
