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
repair_design
# Repeaters on nets that cross a partition land over it, up to half its height from a row.
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
report_stage repair_design

# SETUP REPAIR
# Hold waits for the clock tree, since the clocks are still ideal here.
# Gates are not cloned: on run TB13 the repair cloned a clock gate of the
# root's low queue, and the clock stage of TB14 found the clone's registers
# unclocked and stopped on its constraint check.
repair_timing -setup -setup_margin 0 -skip_gate_cloning

# SOUTH PORT BUFFERS
# The repair takes some port buffers off their pins or moves them along long
# wires (27 of the top's own 34 chain pins on run T19). A south pin that no
# longer meets a buffer beside it in the margin gets a new one at the pin.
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
puts "Place: $restored south pins given a new buffer at the pin"
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

global_connect
check_constrained
check_supplies legal

estimate_parasitics -placement
write_db $level_dir/results/4_detail_place.odb
report_placed_timing $level_dir/reports
source flow/lea_top/cross_trigger.tcl
