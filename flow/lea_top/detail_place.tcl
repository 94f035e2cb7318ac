source flow/common.tcl
source flow/lea_top/settings.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/3_global_place.odb
read_constraints constraints/lea_top.func.sdc
read_constraints constraints/lea_top.repair.sdc
free_scan_enable
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set_estimate_rc
check_constrained

# TIE CELLS
# Synthesis leaves one tie cell for each constant of a module. In run T17 one
# of them drove loads across the whole strip, 2.18 ns of slew at the far end,
# so every load gets a tie cell beside it.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port gets a buffer beside its pin. Those of the south pins under the
# partitions stand in the south margin's rows.
estimate_parasitics -placement
buffer_ports

# The south pins' buffers are held where they stand. Left free, the repair
# took the buffers of the top's own chain pins off their long wires or moved
# them up to 78 um along them, 27 of 34 on run T19.
set south_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match ser_* [$bterm getName]] && ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 1
    lappend south_buffers $inst
  }
}
puts "Place: [llength $south_buffers] south port buffers held"
repair_design
# Repeaters on nets that cross a partition land over it, up to half its height from a row.
detailed_placement -max_displacement $legal_displacement
foreach inst $south_buffers { $inst setPlacementStatus FIRM }
estimate_parasitics -placement
report_stage repair_design

# SETUP REPAIR
# Hold waits for the clock tree, since the clocks are still ideal here.
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

global_connect
check_constrained
check_supplies legal

estimate_parasitics -placement
write_db $level_dir/results/4_detail_place.odb
report_placed_timing $level_dir/reports
source flow/lea_top/cross_trigger.tcl
