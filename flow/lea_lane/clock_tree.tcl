source flow/common.tcl
source flow/clock_sram.tcl
source flow/lea_lane/settings.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/4_detail_place.odb
read_constraints constraints/lea_lane.func.sdc
read_constraints constraints/lea_lane.repair.sdc
free_scan_enable
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The tree starts at the clock pin in the middle of the north edge.
set detached [detach_sram_clocks]
# The clock gates hang on a tree of their own. Clustered as tightly as the
# registers, the gated registers come within about 70 ps of the free ones.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_cluster_diameter
attach_sram_clocks $detached

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/lea_lane.func.sdc
read_constraints constraints/lea_lane.repair.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage clock_tree
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_min_period

# REPAIR
repair_clock_nets
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
detailed_placement
check_placement -verbose

global_connect
check_constrained
check_supplies legal

estimate_parasitics -placement
write_db $level_dir/results/5_clock_tree.odb
report_clock_skew -setup -corner slow > $level_dir/reports/clock_skew.txt
report_clock_skew -hold -corner fast >> $level_dir/reports/clock_skew.txt
report_placed_timing $level_dir/reports
