source flow/common.tcl
source flow/lea_top/settings.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/2_floorplan.odb
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set_estimate_rc
check_constrained open

# GLOBAL PLACEMENT
# Cells that global placement leaves over a partition are moved to the nearest row.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
detailed_placement -max_displacement $legal_displacement

# SCAN STITCH
source flow/scan_stitch.tcl
global_connect
check_constrained
check_supplies global
write_verilog -remove_cells {TAPCELL*} $level_dir/results/3_scan.v
write_db $level_dir/results/3_global_place.odb

