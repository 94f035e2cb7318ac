source flow/common.tcl
source flow/scan_restitch.tcl
source flow/lea_top/settings.tcl
source flow/lea_top/clock_cells.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
foreach corner {ss ff tt} {
  source $views/lea_lane_clock_$corner.tcl
}
read_db $level_dir/results/4_detail_place.odb
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M7
set block [ord::get_db_block]

# PARTITION CLOCK PINS
# The tree builder would give the partitions a macro tree that knows nothing
# of their inner latency, so their clock pins leave the clock net here and
# hang on the trunk below.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lea_lane"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} { expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]} }}} $partitions]
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
foreach inst $partitions {
  set iterm [$inst findITerm clk_core]
  if {[$iterm getNet] ne $port_net} {
    error "[$inst getName]/clk_core is on [[$iterm getNet] getName], not on the clock port's net"
  }
  $iterm disconnect
}

# REGISTER TREE
# The tree builder gives the clock gates a tree of their own, as it does
# macros, and clusters them as registers are clustered here.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $clock_cluster_diameter

# CLOCK GATES
# The gates' own tree reaches them far apart, so each gate gets delay buffers
# in front of its clock pin until its registers are clocked with the latest
# gated group at the slow corner. The free registers then follow that group.
# Mean slow-corner arrival (ps) of the registers behind each clock gate, and
# of the free ones under the key "free".
proc group_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk_core] name pins means
  set times {}
  dict for {pin corners} $pins {
    set gate [clock_gate_of $pin]
    if {$gate eq ""} {
      set gate free
      set ::free_register $pin
    }
    dict lappend times $gate [sta::time_sta_ui [dict get $corners slow]]
  }
  return [dict map {group values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

set_propagated_clock [all_clocks]
set groups [group_arrivals]
set target [tcl::mathfunc::max {*}[dict values [dict remove $groups free]]]
puts [format "Clock: %d clock gates, their registers from %.1f to %.1f ps, free registers %.1f ps at the slow corner" \
  [expr {[dict size $groups] - 1}] [tcl::mathfunc::min {*}[dict values [dict remove $groups free]]] $target [dict get $groups free]]
set gates [lsort -dictionary [dict keys [dict remove $groups free]]]
set step $delay_step
set added 0
# The first pass stops short of the target, since a buffer's delay is only
# known once some are in. The second rounds to the nearest buffer.
foreach pass {1 2} share {0.8 1.0} {
  set index 0
  foreach gate $gates {
    set count [expr {int(round($share * ($target - [dict get $groups $gate]) / $step))}]
    if {$count > 0} {
      lassign [$gate getLocation] x y
      set clock_pin [$gate findITerm CLK]
      delay_chain clk_gate_delay${pass}_${index}_ $count [list $clock_pin] [$clock_pin getNet] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      incr added $count
    }
    incr index
  }
  set before $groups
  set groups [group_arrivals]
  set moved {}
  foreach gate $gates {
    set count [expr {int(round($share * ($target - [dict get $before $gate]) / $step))}]
    if {$count > 0} { lappend moved [expr {([dict get $groups $gate] - [dict get $before $gate]) / $count}] }
  }
  if {[llength $moved]} { set step [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}] }
}
set spread [lmap gate $gates { dict get $groups $gate }]
puts [format "Clock: %d delay buffers at the clock gates, gated registers now from %.1f to %.1f ps, %.1f ps a buffer" \
  $added [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $step]

# The free registers' tree starts behind the tree builder's own delay
# buffers. Some are taken out where the free registers come late, and more
# delay goes in front where they come early.
set offset [expr {[dict get $groups free] - $target}]
set removed 0
while {$offset > $step / 2} {
  set first [lindex [buffers_above $::free_register] 0]
  set fanout [llength [[[$first findITerm Y] getNet] getITerms]]
  if {![string match delaybuf* [$first getName]] || $fanout != 2} break
  remove_buffer $first
  incr removed
  set groups [group_arrivals]
  set next [expr {[dict get $groups free] - $target}]
  if {$next < -$offset} break
  set offset $next
}
if {$offset < -$step / 2} {
  set first [lindex [buffers_above $::free_register] 0]
  set count [expr {int(round(-$offset / $step))}]
  delay_chain clk_free_delay $count [list [$first findITerm A]] $port_net \
    {*}[lmap value [$first getLocation] { ord::dbu_to_microns $value }]
  set groups [group_arrivals]
  set offset [expr {[dict get $groups free] - $target}]
  puts "Clock: $count delay buffers added in front of the free registers' tree"
}
puts [format "Clock: free registers %+.1f ps from the gated ones, %d of the tree builder's delay buffers taken out" $offset $removed]
set register_roots [$port_net getITerms]

# PARTITION TRUNK
# A binary tree along the strip: the centre of the die, the quarter points
# midway between the pair centres, a pair centre between each two partitions,
# and a tap above each partition's clock pin. Every branch has the same
# lengths and buffers. The 226 um runs from the centre get a repeater halfway.
set pins_x {}
foreach inst $partitions {
  lassign [$inst getOrigin] origin_x origin_y
  set box [[[$inst findITerm clk_core] getMTerm] getBBox]
  lappend pins_x [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {$origin_y + [$box yMax]}]]
}
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set trunk_y [expr {($pin_y + $die_height) / 2}]
set tap_y [expr {$pin_y + $row_height}]
set pairs_x [lmap {west east} $pins_x { expr {($west + $east) / 2} }]
set quarters_x [lmap {west east} $pairs_x { expr {($west + $east) / 2} }]
set centre_x [expr {([lindex $quarters_x 0] + [lindex $quarters_x 1]) / 2}]

set trunk_root [add_buffer clk_trunk $trunk_buffer $centre_x $trunk_y $port_net]
foreach quarter_x $quarters_x side {west east} half {0 1} {
  set middle [add_buffer clk_trunk_${side}_middle $trunk_buffer [expr {($centre_x + $quarter_x) / 2}] $trunk_y $trunk_root]
  set quarter [add_buffer clk_trunk_$side $trunk_buffer $quarter_x $trunk_y $middle]
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set pair_net [add_buffer clk_trunk_pair$pair $trunk_buffer [lindex $pairs_x $pair] $trunk_y $quarter]
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set tap [add_buffer clk_trunk_tap$lane $tap_buffer [lindex $pins_x $lane] $tap_y $pair_net]
      [[lindex $partitions $lane] findITerm clk_core] connect $tap
    }
  }
}
detailed_placement -max_displacement $legal_displacement

# ARRIVALS
# Clock arrivals (ps) at the top's registers and at the partitions' clock
# pins, as lists by corner. The partitions' own latency comes on top of the second.
set corner_keys {slow ss fast ff}
set_propagated_clock [all_clocks]

proc top_arrivals {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set result {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend result $corner [sta::time_sta_ui $time] }
  }
  return $result
}

proc pin_arrivals {} {
  global partitions
  set result {}
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk_core]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $times clk_core] { dict lappend result $corner [sta::time_sta_ui $time] }
  }
  return $result
}

# Top register arrival less partition register arrival (ps) at one corner.
proc clock_offset {corner} {
  global partition_clock_latency corner_keys
  estimate_parasitics -placement
  set top [mean [dict get [top_arrivals] $corner]]
  set lanes [mean [dict get [pin_arrivals] $corner]]
  return [expr {$top - $lanes - [dict get $partition_clock_latency [dict get $corner_keys $corner]]}]
}

# BALANCE
# The branch that is early at the slow corner gets delay buffers at the centre,
# one at a time while each brings the two sides closer.
set offset [clock_offset slow]
puts [format "Clock: top registers %+.1f ps from the partitions' registers at the slow corner before balancing" $offset]
if {$offset < 0} {
  set early register
  set loads $register_roots
} else {
  set early partition
  set loads [list [[$block findInst clk_trunk] findITerm A]]
}
set feed $port_net
set added 0
while {$added < $max_delay_buffers} {
  set name clk_balance$added
  set net [add_buffer $name $delay_buffer [expr {$centre_x + ($added + 1) * 8 * $site_width}] $trunk_y $feed]
  move_loads $loads $net
  set next [clock_offset slow]
  if {abs($next) >= abs($offset)} {
    move_loads $loads $feed
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    break
  }
  set feed $net
  set offset $next
  incr added
}
detailed_placement -max_displacement $legal_displacement
puts [format "Clock: %d delay buffers on the %s side, offset %+.1f ps at the slow corner and %+.1f ps at the fast corner" \
  $added $early [clock_offset slow] [clock_offset fast]]

# SCAN ORDER
# This netlist, with the chains in the order of the tree's leaves, is the
# top's scan-inserted netlist of record.
restitch_chains $chain_ports $level_dir/reports/scan_chains_clock.txt
write_verilog -remove_cells {TAPCELL*} $level_dir/results/5_scan.v

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage clock_tree

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_design
detailed_placement -max_displacement $legal_displacement

# CLOCK CELLS
# In run T8, setup repair resized cells of the balanced clock network, which
# took the top's registers from 16.6 to 44.2 ps ahead of the partitions' at the
# slow corner, and legalizing the hold buffers moved clock cells under the
# hold fixes. The clock buffers and gates are kept from repair, and held in
# place while repair buffers are legalized. Their supplies are connected
# first, since global_connect passes over cells that are not to be touched.
global_connect
estimate_parasitics -placement
set clock_cells {}
foreach inst [$block getInsts] {
  set clock [string match ICG* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} {
    $inst setDoNotTouch 1
    lappend clock_cells $inst
  }
}

# TIMING REPAIR
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
detailed_placement -max_displacement $legal_displacement
foreach inst $clock_cells { $inst setPlacementStatus PLACED }
puts "Clock: [llength $clock_cells] clock buffers and gates held in place while repair buffers were legalized"
check_placement -verbose

global_connect
check_constrained
check_supplies legal

estimate_parasitics -placement
write_db $level_dir/results/5_clock_tree.odb

# CLOCK REPORT
# Each partition's clock pin with the partition's own latency added, against
# the top's registers, at each corner.
set report [open $level_dir/reports/clock_skew.txt w]
set top [top_arrivals]
set lanes [pin_arrivals]
foreach {corner key} $corner_keys {
  set latency [dict get $partition_clock_latency $key]
  set times [dict get $top $corner]
  puts $report [format "%s: top registers %d, arrival mean %.1f ps, from %.1f to %.1f; partition latency %.1f ps" \
    $corner [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latency]
  puts $report [format "  %-10s %8s %10s %12s" partition pin_ps registers_ps offset_ps]
  foreach inst $partitions pin [dict get $lanes $corner] {
    puts $report [format "  %-10s %8.1f %10.1f %+12.1f" [$inst getName] $pin [expr {$pin + $latency}] \
      [expr {[mean $times] - $pin - $latency}]]
  }
  puts "Clock: $corner, top registers [format %+.1f [expr {[mean $times] - [mean [dict get $lanes $corner]] - $latency}]] ps from the partitions' registers"
}
close $report
report_clock_skew -setup -corner slow >> $level_dir/reports/clock_skew.txt
report_clock_skew -hold -corner fast >> $level_dir/reports/clock_skew.txt
report_placed_timing $level_dir/reports
