source flow/common.tcl
source flow/lea_top/parasitics.tcl
source flow/lea_top/settings.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

# The detailed route runs in a session of its own. At the end of the long
# session of the repairs, detailed_route refused its own -verbose 1 as not a
# positive integer (STA-0574, run T23), and on the saved database in a new
# session it started.
load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/6_1_global_route.odb
set ::clock_tree_built 1
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# DETAILED ROUTE
set_thread_count [ord::thread_count]
detailed_route -output_drc $level_dir/reports/route_drc.rpt -save_guide_updates -verbose 1
write_db $level_dir/results/6_route_unfilled.odb

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies legal

write_db $level_dir/results/6_route.odb
write_def $level_dir/results/6_route.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/results/6_route.v

# REPORTS
# The parasitics are those of the kit's extraction rules on the routed wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/results/6_route.spef
read_spef $level_dir/results/6_route.spef
report_placed_timing $level_dir/reports
