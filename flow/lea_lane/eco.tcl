source flow/common.tcl
source flow/lea_lane/settings.tcl
source flow/route_nets.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/7_vt.odb
set ::clock_tree_built 1
read_constraints constraints/lea_lane.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
read_spef $level_dir/results/6_route.spef
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS OVER THE SLEW TARGET
# Read on the extracted wires, since the estimate before routing missed them.
# On run L14 one pin stayed at 641 ps at SS: its branch was detoured around
# the west capture bank in detailed routing, 10.7 kohm and 47 fF of wire for
# a 72 um span, and no driver size brings it under 500 ps. Each such load gets
# a buffer of its own halfway along the span, so that both halves are routed
# again on short guides. The target is the Vt stage's, under the
# specification's 320 ps limit at SS.
set slew_target 300.0
set split_buffer BUFx4f_ASAP7_75t_L
set block [ord::get_db_block]

# Only the worst load of each net is split off. The net's other loads then
# see its driver without the long branch.
set worst [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[dict exists $worst $net] && [lindex [dict get $worst $net] 1] >= $slew} continue
  dict set worst $net [list $pin $slew]
}
set loads [dict values $worst]
puts "Eco: [dict size $worst] nets with pins over $slew_target ps at SS"
if {![llength $loads]} {
  foreach {from to} {7_vt.odb 8_eco.odb 7_vt.def 8_eco.def 7_vt.v 8_eco.v 6_route.spef 8_eco.spef} {
    file copy -force $level_dir/results/$from $level_dir/results/$to
    # A copy keeps its source's date, which make would take as out of date.
    file mtime $level_dir/results/$to [clock seconds]
  }
  exit
}

# CELLS BEFORE
# Fillers go first, so that a new buffer finds room near its place.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SPLIT BUFFERS
global_route -start_incremental
set count 0
foreach load $loads {
  lassign $load pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq ""} { error "eco: no driver on [$net getName]" }
  lassign [$iterm getAvgXY] - load_x load_y
  lassign [$driver getAvgXY] - driver_x driver_y
  set units [$block getDbUnitsPerMicron]
  set x [expr {($load_x + $driver_x) / 2.0 / $units}]
  set y [expr {($load_y + $driver_y) / 2.0 / $units}]
  incr count
  insert_buffer -buffer_cell $split_buffer -net [$net getName] -load_pins [get_full_name $pin] \
    -location [list $x $y] -buffer_name eco_split$count -net_name eco_split_net$count
  puts [format "Eco: %s at %.0f ps, buffer eco_split%d at (%.1f, %.1f) um" [get_full_name $pin] $slew $count $x $y]
}

# Unchanged cells are locked while the new ones are legalized, so that
# the routed wires of the rest stay valid.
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
puts "Eco: [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
report_stage eco_global_route

# DETAILED ROUTE
route_nets_alone [dict keys $changed] $level_dir/reports/eco_drc.rpt
write_db $level_dir/results/8_eco_unfilled.odb

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies legal

# EXTRACTION
# The extractor rewrites every net's wires in the database as ordered paths,
# and KLayout streams some of those paths short of their ends (run L17: 6 nm
# of M2 missing from the GDS where a path ended on a 3 nm stub). The filled
# database is therefore extracted in a session of its own, and this one keeps
# the router's wires for the hold step and the files written after it.
write_db $level_dir/results/8_eco_filled.odb
set ::env(EXTRACT_DATABASE) $level_dir/results/8_eco_filled.odb
set ::env(EXTRACT_SPEF) $level_dir/results/8_eco.spef
exec openroad -exit -no_init -threads [ord::thread_count] flow/extract_spef.tcl > $level_dir/logs/eco_extract.log 2>@1
read_spef $level_dir/results/8_eco.spef

# HOLD BY VT
# A split takes the long branch off its driver, so the loads left on that
# driver see an earlier edge (run L17: -2.5 ps at the other capture bank's
# data pin at FF). Cells on paths short of hold at FF go one flavour slower
# where they have setup room, as in the Vt stage. A swap keeps the footprint,
# so the wires and their extraction stand.
set hold_margin 5.0
set setup_room 60.0

proc output_slack {inst check} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_$check]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set chosen [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [data_pins [$path_end path]] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $chosen $inst]} continue
      set name [$master getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] && ![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} continue
      if {[output_slack $inst max] < $setup_room} continue
      dict set chosen $inst $slower
    }
  }
  if {![dict size $chosen]} break
  dict for {inst slower} $chosen { $inst swapMaster [[ord::get_db] findMaster $slower] }

  # The timer is read again from the extraction after every swap, since
  # the Vt stage's own reading after its swaps was found to disagree with a
  # fresh session's.
  read_spef $level_dir/results/8_eco.spef
  puts [format "Eco: hold pass %d, %d cells one flavour slower, worst hold %.1f ps at FF" \
    $pass [dict size $chosen] [sta::format_time [sta::worst_slack_cmd min] 3]]
}

write_db $level_dir/results/8_eco.odb
write_def $level_dir/results/8_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/results/8_eco.v

# REPORTS
report_placed_timing $level_dir/reports
set over 0
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} continue
  incr over
}
puts [format "Eco: %d pins over %.0f ps at SS after routing, worst setup %.1f ps" \
  $over $slew_target [sta::format_time [sta::worst_slack_cmd max] 3]]
