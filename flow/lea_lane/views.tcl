source flow/common.tcl
set level_dir $::env(LEVEL_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $level_dir/views

# Each corner's view is written in a session of its own. With several corners
# loaded, every view would get the slow corner's clock-to-output delays.
load_libraries [list $corner [string toupper $corner]]
read_db $level_dir/results/$::env(VIEW_DATABASE)
set timing_model 1
set ::clock_tree_built 1
read_constraints constraints/lea_lane.func.sdc
set_propagated_clock [all_clocks]
read_spef $level_dir/results/$::env(VIEW_PARASITICS)

write_timing_model -library_name lea_lane_$corner -cell_name lea_lane $level_dir/views/lea_lane_$corner.lib
# CLOCK LATENCY
# The top clocks its own registers with the partition's, so the mean clock
# arrival at the registers in here is written beside the views.
set latency [mean_clock_arrival clk_core]
set file [open $level_dir/views/lea_lane_clock_$corner.tcl w]
puts $file "# Written by flow/lea_lane/views.tcl: mean register clock arrival (ps) after the clock pin."
puts $file "dict set partition_clock_latency $corner [format %.1f $latency]"
close $file

if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/lea_lane.lef
}
puts "Views: lea_lane_$corner.lib, mean clock arrival [format %.1f $latency] ps"
