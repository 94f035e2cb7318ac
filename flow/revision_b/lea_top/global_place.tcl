source flow/common.tcl
source flow/lea_top/settings.tcl
source flow/lea_top/merge_nodes.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/2_floorplan.odb
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set_estimate_rc
check_constrained

# GLOBAL PLACEMENT
# The chains of the netlist of record stay as they are. Cells that global
# placement leaves over a partition are moved to the nearest row.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
place_merge_gates $merge_reach $merge_max_pins
detailed_placement -max_displacement $legal_displacement
report_merge_nodes
global_connect
check_constrained
check_supplies global

estimate_parasitics -placement
report_stage global_place

write_db $level_dir/results/3_global_place.odb
