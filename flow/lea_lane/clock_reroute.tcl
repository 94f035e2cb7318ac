source flow/common.tcl
source flow/lea_lane/settings.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/lea_lane.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
read_spef $level_dir/results/6_route.spef
report_stage routed

# CLOCK BRANCHES
# The tree's estimates take clock wire on M5, but the router laid a branch net
# of the gates' tree mostly on M2 and M3, 40 um by 45 um, and its leaves came
# 151 ps late at FF (run L9). Every net between the root and the leaf buffers
# loses its wires and is routed again on M4 and M5. The leaf nets stay.
set block [ord::get_db_block]
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[string match {clkbuf_*} [[$iterm getInst] getName]] || [string match {delaybuf_*} [[$iterm getInst] getName]] \
        || [string match {*/delaybuf_*} [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$loads == 0 || $buffers != $loads} continue
  lappend branches $net
}
puts "Clock: [llength $branches] branch nets routed again on $clock_layers"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach net $branches {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_clock.rpt

# DETAILED ROUTE
detailed_route_again $level_dir/reports/clock_drc.rpt

check_placement -verbose
global_connect
check_supplies legal

write_db $level_dir/results/6_clock.odb
write_def $level_dir/results/6_clock.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/results/6_clock.spef
read_spef $level_dir/results/6_clock.spef
report_placed_timing $level_dir/reports
