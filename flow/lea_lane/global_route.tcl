source flow/common.tcl
source flow/lea_lane/settings.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/5_clock_tree.odb
set ::clock_tree_built 1
read_constraints constraints/lea_lane.func.sdc
read_constraints constraints/lea_lane.repair.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The partition routes on M5 and below, and the top owns M6 and up. Above M2
# a quarter of the tracks is kept for the repair below. With 0.3 the first
# route overflowed 20 gcells over the RAM pair's north corners by up to 4
# tracks in 10 (run L16).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M5 0.25
global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR AFTER GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# Hold repair may not cost setup here, since a buffer in the wrong place is
# hard to undo once the wires are laid.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
# The incremental route stopped on congestion (GRT-0232), so every net is
# routed again, which takes half a minute here. The repair buffers fill the
# north pin field by one or two tracks more than the 0.3 reserve leaves (97
# gcells, run L9), so the reserve above M2 is lowered for the reroutes.
set_global_routing_layer_adjustment M3-M5 0.2
global_route -congestion_report_file $level_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage repair
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $level_dir/reports/checks_global_route.txt

# SECOND ROUND
# The first round's hold buffers and moves leave some long write-data nets to
# the capture banks on weak drivers, so slews are repaired again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $level_dir/reports/congestion_repair2.rpt
estimate_parasitics -global_routing
report_stage repair2
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $level_dir/reports/checks_global_route2.txt

# FINAL REPAIR
# Each full reroute gives some long nets new layers. In run L10 the second
# reroute left 47 write-data paths to the capture banks up to 77 ps short, so
# timing is repaired once more on the final routes, and the route is finished
# incrementally. Slew repair and a setup margin on hold repair in this round
# (run L11) cut the pins over the slew limit from 40 to 5, but setup, hold
# and port skew then missed at sign-off, so the round repairs timing only.
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_stage repair3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $level_dir/reports/checks_global_route3.txt
report_checks -path_delay min -corner fast -digits 1 > $level_dir/reports/checks_global_route3_hold.txt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing today.
repair_antennas
check_antennas

write_db $level_dir/results/6_1_global_route.odb
