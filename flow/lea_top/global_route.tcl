source flow/common.tcl
source flow/lea_top/settings.tcl
source flow/lea_top/clock_cells.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $level_dir/results/5_clock_tree.odb
set ::clock_tree_built 1
read_constraints constraints/lea_top.func.sdc
read_constraints constraints/lea_top.repair.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform gives M8 and M9 no resistance, and the grid's analysis stops
# without it. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# HOLD BUFFERS OUT
# remove_buffers strips every buffer of the design when its argument matches
# nothing, so it is given the cells one by one, only when there are some, and
# the count is checked after it. It keeps a few (48 of 1,662 on run T17's
# clock stage). The repairer names its hold buffers hold and a number. A looser
# match also took the clock buffers below the register port's gate
# (clkbuf_0_u_reg_port/hold_gclk and its leaves), so that in run TB4 the gate
# drove its 49 registers alone, at 269 ps of clock slew.
set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend hold_buffers [string map {\\ {}} [$inst getName]]
  }
}
set cells_before [llength [$block getInsts]]
if {[llength $hold_buffers] > 0} {
  estimate_parasitics -placement
  remove_buffers {*}[get_cells $hold_buffers]
}
set removed [expr {$cells_before - [llength [$block getInsts]]}]
if {$removed > [llength $hold_buffers]} { error "remove_buffers took out $removed cells for [llength $hold_buffers] hold buffers" }
puts "Route: $removed of [llength $hold_buffers] hold buffers of the clock stage taken out"

# GLOBAL ROUTE
# The tree's non-default rules are taken off. With overflow left, the router
# drops them one clock net at a time and runs its extra iterations again for
# each, which took over an hour in run T14.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Route: non-default rules taken off $ndr_nets clock nets"

# Over the partitions M6 is the only horizontal layer, and the grid's straps
# take a sixth of it. With the partition's 0.3 reserve on M6 and M7 as well,
# global routing did not converge (runs T7 and T8). M6 and M7 have no cells
# under them there, so they keep almost no reserve.
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3-M5 $middle_adjustment
set_global_routing_layer_adjustment M6-M7 $top_adjustment
# After two extra iterations run T13 had 1,545 gcell overflows left, one
# track each, scattered along the strip. The router stops after five and
# leaves the rest to detailed routing. Twenty took the overflow to 10, but the
# estimated setup slack fell to -1,201 ps, against -147 ps after five (run T14).
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $level_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route
write_db $level_dir/results/6_0_unbalanced.odb

# CLOCK BALANCE ON GLOBAL ROUTES
# The clock stage balanced the groups on the placement estimate. They are
# measured again on the global routes, and delay buffers go in at the same
# points where a group is early. Only the changed nets are routed again. The
# clock cells are free while buffers go in, with their supplies connected
# first, since global_connect passes over cells that are not to be touched.
foreach corner {ss ff tt} {
  source $views/lea_lane_clock_$corner.tcl
}
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lea_lane"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} { expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]} }}} $partitions]
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

proc routed_groups {} {
  global legal_displacement
  legalize_delay_buffers $legal_displacement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set groups [clock_groups slow]
  global_route -start_incremental
  return $groups
}

proc spread {groups} {
  set values [dict values $groups]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

lassign [clock_points] points regions
estimate_parasitics -global_routing
set ::partition_bias [partition_bias $fast_delay_ratio]
global_route -start_incremental
set groups [routed_groups]
puts [format "Clock: %d groups from %s at the slow corner on the global routes, partitions counted %.1f ps later" \
  [dict size $groups] [spread $groups] $::partition_bias]
lassign [balance_clock_groups routed_groups $points $regions clk_route_delay $delay_step] added step groups
legalize_delay_buffers $legal_displacement
global_route -end_incremental -allow_congestion
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
foreach inst [$block getInsts] {
  if {[string match clk_route_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -global_routing
puts [format "Clock: %d delay buffers on the global routes, groups from %s at the slow corner and %s at the fast corner" \
  $added [spread $groups] [spread [clock_groups fast]]]
report_stage clock_balance
write_db $level_dir/results/6_0_global_route.odb
