source flow/common.tcl
source flow/lea_lane/settings.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/lea_lane.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
read_spef $level_dir/results/6_route.spef
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage routed
report_placed_timing $level_dir/reports
file copy -force $level_dir/reports/timing.txt $level_dir/reports/timing_routed.txt

# CELLS BEFORE
# Fillers go first, so that new buffers find room.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SLEW REPAIR
# The routed partition meets setup and hold (run L12), so the ECO mends only
# the pins over the slew limit. One fanout branch of 72 um had 22 fF on its
# global route and 47 fF once extracted, and no estimate before routing saw it.
global_route -start_incremental
report_check_types -max_slew -corner slow -violators > $level_dir/reports/eco_slew_before.txt
set slew_margin 10
repair_design -slew_margin $slew_margin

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
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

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
puts "Eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
report_stage eco_global_route

# DETAILED ROUTE
# A routed partition read back from its database does not route again clean
# around its old wires: with nothing changed, L12's database started detailed
# routing with 156 violations and a pin without access point (run E7). So
# every signal net loses its wires and is routed again on the guides of its
# global routes, while the clock nets keep theirs, and with them the tree's
# delays that hold was closed on.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_thread_count [ord::thread_count]
detailed_route -output_drc $level_dir/reports/eco_drc.rpt -verbose 1
write_db $level_dir/results/6_eco_unfilled.odb

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies legal

write_db $level_dir/results/6_eco.odb
write_def $level_dir/results/6_eco.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/results/6_eco.spef
read_spef $level_dir/results/6_eco.spef
report_placed_timing $level_dir/reports
report_check_types -max_slew -corner slow -violators > $level_dir/reports/eco_slew_after.txt
proc violator_count {file} {
  set channel [open $file]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}
puts "Eco: pins over the slew limit at SS, [violator_count $level_dir/reports/eco_slew_before.txt] before and [violator_count $level_dir/reports/eco_slew_after.txt] after"
