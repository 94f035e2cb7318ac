source flow/common.tcl
source flow/lea_top/parasitics.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# The partitions are timed by their own views of this corner.
load_libraries [list $corner [string toupper $corner]] [list $views/lea_lane.lef] \
  [dict create $corner $views/lea_lane_$corner.lib]
read_db $::env(DATABASE)
set ::clock_tree_built 1

# The constraints are read without their driving cells. write_timing_model
# would count a driver into every arc, and the integrator's driver adds its own.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name lea_top_$corner -cell_name lea_top $::env(LIBRARY)
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
puts "Views: [file tail $::env(LIBRARY)], worst slack $setup ps setup and $hold ps hold"
