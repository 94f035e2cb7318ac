source flow/common.tcl
source flow/lea_top/settings.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/4_detail_place.odb
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M7

# CLOCK TREE
# clk_core enters in the middle of the north edge. The partitions' clock pins
# sit in the middle of their north edges, under the strip, so the tree runs
# along the strip to them and to the top's own registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage clock_tree

# REPAIR
repair_clock_nets
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

global_connect
check_constrained
check_supplies legal

estimate_parasitics -placement
write_db $level_dir/results/5_clock_tree.odb
report_clock_skew -setup -corner slow > $level_dir/reports/clock_skew.txt
report_clock_skew -hold -corner fast >> $level_dir/reports/clock_skew.txt
report_placed_timing $level_dir/reports
