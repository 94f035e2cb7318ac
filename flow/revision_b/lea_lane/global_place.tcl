source flow/common.tcl
source flow/lea_lane/settings.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/2_floorplan.odb
read_constraints constraints/lea_lane.func.sdc
free_scan_enable
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

# GLOBAL PLACEMENT
# The chains of the netlist of record stay as they are.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
global_connect
check_constrained
check_macros
check_supplies global

estimate_parasitics -placement
report_stage global_place

write_db $level_dir/results/3_global_place.odb
