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
read_constraints constraints/lea_top.repair.sdc
free_scan_enable
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_estimate_rc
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

# TRUNK
# A binary tree along the strip: the centre of the die, the quarter points
# midway between the pair centres, a pair centre between each two partitions,
# and a tap above each partition's clock pin. Every branch has the same
# lengths and buffers, with a repeater at least every trunk_step um.
set pins_x {}
foreach inst $partitions {
  lassign [$inst getOrigin] origin_x origin_y
  set box [[[$inst findITerm clk_core] getMTerm] getBBox]
  lappend pins_x [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {$origin_y + [$box yMax]}]]
}
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set trunk_y [expr {($pin_y + $die_height) / 2}]
set pairs_x [lmap {west east} $pins_x { expr {($west + $east) / 2} }]
set quarters_x [lmap {west east} $pairs_x { expr {($west + $east) / 2} }]
set centre_x [expr {([lindex $quarters_x 0] + [lindex $quarters_x 1]) / 2}]

# Repeaters evenly along a run, the last one at its end. A buffer where the
# trunk splits drives two runs, so it is the larger one.
proc trunk_run {name from_x to_x input end_buffer} {
  global trunk_buffer trunk_step trunk_y
  set count [expr {max(1, int(ceil(abs($to_x - $from_x) / $trunk_step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
    set master [expr {$index == $count ? $end_buffer : $trunk_buffer}]
    set input [add_buffer ${name}_$index $master $x $trunk_y $input]
  }
  return $input
}

set trunk_root [add_buffer clk_trunk $split_buffer $centre_x $trunk_y $port_net]
set taps {}
foreach quarter_x $quarters_x side {west east} half {0 1} {
  set quarter [trunk_run clk_trunk_$side $centre_x $quarter_x $trunk_root $split_buffer]
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set pair_net [trunk_run clk_trunk_pair$pair $quarter_x [lindex $pairs_x $pair] $quarter $split_buffer]
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lappend taps [trunk_run clk_trunk_tap$lane [lindex $pairs_x $pair] [lindex $pins_x $lane] $pair_net $trunk_buffer]
    }
  }
}

# REGIONS
# Each tap drives its partition's clock pin and a region branch, which splits
# into a tree over the region's free registers and one over its clock gates.
# A cell belongs to the region of the nearest partition clock pin, so the
# boundaries lie in the middle of the channels and the margins join the end
# regions. Two registers on either side of the die's centre share only the
# root, and the derates on the rest of their clocks take more than a
# register's clock-to-output at FF, so the north port cluster at the centre
# belongs wholly to the region west of it.
proc region_of {inst} {
  global pins_x centre_x north_pin_span
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  if {abs($x - $centre_x) < $north_pin_span / 2 + 10.0} { set x [expr {min($x, $centre_x - 1.0)}] }
  set best 0
  for {set lane 1} {$lane < [llength $pins_x]} {incr lane} {
    if {abs($x - [lindex $pins_x $lane]) < abs($x - [lindex $pins_x $best])} { set best $lane }
  }
  return $best
}

set sinks [$port_net getITerms]
set points {}
set regions {}
set region_of_register {}
set free_loads [lrepeat [llength $partitions] {}]
set gate_loads [lrepeat [llength $partitions] {}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk"} continue
  set lane [region_of $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lset gate_loads $lane [concat [lindex $gate_loads $lane] [list $iterm]]
    dict set points gate:[$inst getName] $iterm
    dict set regions gate:[$inst getName] region$lane
  } else {
    lset free_loads $lane [concat [lindex $free_loads $lane] [list $iterm]]
    dict set region_of_register [$inst getName] $lane
  }
}

set tree_nets {}
set lane 0
foreach inst $partitions tap $taps pin_x $pins_x {
  set iterm [$inst findITerm clk_core]
  $iterm connect $tap
  dict set points lane$lane $iterm
  set region [add_buffer clk_region$lane $trunk_buffer $pin_x $trunk_y $tap]
  dict set points region$lane [[$block findInst clk_region$lane] findITerm A]
  if {[llength [lindex $free_loads $lane]]} {
    set free [add_buffer clk_free$lane $trunk_buffer $pin_x $trunk_y $region]
    move_loads [lindex $free_loads $lane] $free
    lappend tree_nets [$free getName]
    dict set points free$lane [[$block findInst clk_free$lane] findITerm A]
    dict set regions free$lane region$lane
  }
  if {[llength [lindex $gate_loads $lane]]} {
    set gates [add_buffer clk_gates$lane $trunk_buffer $pin_x $trunk_y $region]
    move_loads [lindex $gate_loads $lane] $gates
    lappend tree_nets [$gates getName]
  }
  incr lane
}
puts [format "Clock: trunk of %d buffers, %d free registers and %d clock gates in %d regions" \
  [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clk_trunk*]] \
  [dict size $region_of_register] [llength [dict keys $points gate:*]] [llength $partitions]]

# LOCAL TREES
# The tree builder gets the region nets, every clock gate's output and the
# register port's clock, and no net of the trunk.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
  }
}
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [join $tree_nets " "]

# FAR LEAVES
# The builder's clusters do not keep to their diameter where a gated group is
# spread along the strip. In run T17 one leaf buffer reached registers 55 um
# away, 76 ps of clock slew at TT. Registers that far from their leaf buffer
# get a buffer of the same cell at their centre, on the leaf's input net, so
# that they stay at the same depth of the tree. Far registers can stand on
# both sides of their leaf: in run T19 one such buffer reached 57 um each way
# (82.6 ps at TT), so they are grouped in boxes no wider and no taller than
# the reach, since the register port's registers stand in a column in the west
# margin, and a group holds at most a cluster's count of registers.
set leaf_reach 30.0

# Items sorted on one coordinate, cut wherever the span from a run's first
# item would pass the reach. Each item is {x y iterm}; the runs hold iterms.
proc split_span {items index reach} {
  set runs {}
  set run {}
  foreach item $items {
    set value [lindex $item $index]
    if {[llength $run] && $value - $start > $reach} {
      lappend runs $run
      set run {}
    }
    if {![llength $run]} { set start $value }
    lappend run [lindex $item 2]
  }
  if {[llength $run]} { lappend runs $run }
  return $runs
}

set reach [ord::microns_to_dbu $leaf_reach]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  set far {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} { lappend far [list $sink_x $sink_y $iterm] }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $sinks]} continue

  set groups {}
  foreach column [split_span [lsort -integer -index 0 $far] 0 $reach] {
    set column [lmap iterm $column { list {*}[[$iterm getInst] getLocation] $iterm }]
    foreach group [split_span [lsort -integer -index 1 $column] 1 $reach] {
      for {set first 0} {$first < [llength $group]} {incr first $clock_cluster_size} {
        lappend groups [lrange $group $first [expr {$first + $clock_cluster_size - 1}]]
      }
    }
  }

  set leaf [$driver getInst]
  set input_net [[$leaf findITerm A] getNet]
  foreach group $groups {
    # A netlist of record that went through this stage already holds such names.
    set name "clk_far_[incr split_leaves]"
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name "${name}_b"
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "Clock: $split_leaves leaf buffers added for registers over $leaf_reach um from their leaf buffer"

# The trunk and the trees are legalized once, so that every later
# legalization can hold them where they stand.
detailed_placement -max_displacement $legal_displacement

# BALANCE
# Every group reaches the latest group at the slow corner: each partition's
# registers (clock pin and the partition's own latency), each region's free
# registers and the registers behind each clock gate.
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

# The delay buffers go in stacked at their pin, so the groups are measured
# once the buffers stand on legal sites with their wires.
proc placed_groups {} {
  global legal_displacement
  legalize_delay_buffers $legal_displacement
  estimate_parasitics -placement
  return [clock_groups slow]
}

proc spread {groups} {
  set values [dict values $groups]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

lassign [clock_points] points regions
set groups [placed_groups]
puts "Clock: [dict size $groups] groups from [spread $groups] at the slow corner before balancing"
lassign [balance_clock_groups placed_groups $points $regions clk_delay $delay_step] added step groups target

# The delay buffers scale less between corners than the partitions' trees,
# so a top balanced at SS runs early at FF, and the partitions' north inputs
# lose hold. The top's groups are balanced once more to a target later than
# the partitions' registers at SS by what brings them level at FF. A group
# with no delay buffer can end the first balance earlier than it started, once
# its neighbours have their buffers (10 ps for the readout's gates in one
# trial), so the second balance never aims below the first one's target.
estimate_parasitics -placement
set ::partition_bias [partition_bias $fast_delay_ratio]
if {$::partition_bias > 0} {
  lassign [balance_clock_groups placed_groups $points $regions clk_delay_fast $step $target] more step groups
  incr added $more
}
set groups [placed_groups]
puts [format "Clock: %d delay buffers, %.1f ps a buffer, partitions counted %.1f ps later at SS, groups from %s at the slow corner" \
  $added $step $::partition_bias [spread $groups]]
estimate_parasitics -placement
puts "Clock: groups from [spread [clock_groups fast]] at the fast corner"

# SCAN ORDER
# This netlist, with the chains in the order of the tree's leaves, is the
# top's scan-inserted netlist of record.
# A revision that starts from this netlist keeps its chain order.
if {![info exists ::env(KEEP_SCAN_ORDER)]} {
  restitch_chains $chain_ports $level_dir/reports/scan_chains_clock.txt
  write_verilog -remove_cells {TAPCELL*} $level_dir/results/5_scan.v
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints constraints/lea_top.func.sdc
read_constraints constraints/lea_top.repair.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage clock_tree

# ELECTRICAL REPAIR
# legalize_delay_buffers holds every cell that drives a clock net. In run
# TB13, repair_design put a buffer (fanout21964) on a clone of a gated clock
# net, which was then held where the repair had put it, off the row's sites,
# and the stage stopped on the placement check. A buffer that the repair puts
# on a clock net is legalized on its own, with every other cell held.
proc clock_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict set drivers $inst 1
        break
      }
    }
  }
  return $drivers
}
set tree_drivers [clock_drivers]
estimate_parasitics -placement
repair_clock_nets
repair_design
legalize_delay_buffers $legal_displacement 1
set repair_drivers {}
foreach inst [dict keys [clock_drivers]] {
  if {![dict exists $tree_drivers $inst] && [$inst getPlacementStatus] eq "PLACED"} { lappend repair_drivers $inst }
}
if {[llength $repair_drivers]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $repair_drivers $inst] >= 0} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement -max_displacement $legal_displacement
  foreach inst $held { $inst setPlacementStatus PLACED }
  puts "Clock: [llength $repair_drivers] repair buffers on clock nets legalized: [join [lmap inst $repair_drivers { $inst getName }] {, }]"
}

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
