source flow/common.tcl
set level_dir $::env(LEVEL_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $level_dir/views

# Each corner's view is written in a session of its own. With several corners
# loaded, every view would get the slow corner's clock-to-output delays.
load_libraries [list $corner [string toupper $corner]]
read_db $level_dir/results/4_detail_place.odb
set timing_model 1
read_constraints constraints/lea_lane.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK TREE ESTIMATE
# The placed partition has no clock tree yet, and an unbuffered clock net would
# put nanoseconds of latency into the model. A tree built here, and not saved,
# stands in for it.
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list BUFx4_ASAP7_75t_R -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name lea_lane_$corner -cell_name lea_lane $level_dir/views/lea_lane_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/lea_lane.lef
}
puts "Views: lea_lane_$corner.lib"
