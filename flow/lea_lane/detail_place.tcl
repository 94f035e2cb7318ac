source flow/common.tcl
source flow/lea_lane/settings.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/3_global_place.odb
read_constraints constraints/lea_lane.func.sdc
read_constraints constraints/lea_lane.repair.sdc
free_scan_enable
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_stage repair_design

# SETUP REPAIR
# Hold waits for the clock tree, since the clocks are still ideal here.
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

global_connect
check_constrained
check_supplies legal

estimate_parasitics -placement
write_db $level_dir/results/4_detail_place.odb
report_placed_timing $level_dir/reports
