source flow/common.tcl
source flow/eco_route.tcl
source flow/lea_top/settings.tcl
source flow/lea_top/clock_cells.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
foreach corner {ss ff} {
  source $views/lea_lane_clock_$corner.tcl
}
read_db $level_dir/results/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/lea_top.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3-M5 $middle_adjustment
set_global_routing_layer_adjustment M6-M7 $top_adjustment
read_spef $level_dir/results/6_route.spef
report_stage routed
set block [ord::get_db_block]

# CELLS BEFORE
# Fillers go first, so that new buffers find room.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Unchanged nets keep their extracted wires, and nets that the ECO changes
# are estimated on incremental global routes.
global_route -start_incremental

# CLOCK ARRIVALS
# On the routed wires the tree's latency at SS rose from the placement
# estimate's 480 to 505 ps to 594 to 694 ps at the gated registers, 616 ps at
# the free ones, and the partitions' clock pins spread over 44 ps (run T15).
# The groups are balanced again here on the extracted wires, with delay
# buffers in front of the early ones and fewer in front of the late gates.
proc gate_delay_buffers {gate} {
  set buffers {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clk_gate_delay* [$inst getName]]} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# Mean arrival (ps) of each register group at one corner: the free registers,
# the registers behind each clock gate, and each partition's registers, which
# are its clock pin's arrival plus the partition's own latency.
proc group_arrivals {corner} {
  global partitions partition_clock_latency
  lassign [::clock_arrival::measure clk_core] name pins means
  set times {}
  dict for {pin corners} $pins {
    set gate [clock_gate_of $pin]
    if {$gate eq ""} {
      set gate free
      set ::free_register $pin
    }
    dict lappend times $gate [sta::time_sta_ui [dict get $corners $corner]]
  }
  set groups [dict map {group values} $times { mean $values }]
  foreach inst $partitions {
    set vertex [lindex [[get_pins [$inst getName]/clk_core] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core $corner]]
    dict set groups $inst [expr {$arrival + [dict get $partition_clock_latency [dict get {slow ss fast ff} $corner]]}]
  }
  return $groups
}

proc report_groups {label groups} {
  global partitions
  set gated [dict values [dict remove $groups free {*}$partitions]]
  set lanes [lmap inst $partitions { dict get $groups $inst }]
  puts [format "Clock: %s, free registers %.1f ps, gated from %.1f to %.1f ps, partitions' registers from %.1f to %.1f ps" \
    $label [dict get $groups free] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] \
    [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes]]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lea_lane"} { lappend partitions $inst }
}
set groups [group_arrivals slow]
report_groups "routed, slow" $groups
report_groups "routed, fast" [group_arrivals fast]

# TARGET
# A late gate can lose the delay buffers in front of it, so the target is the
# latest arrival that some group cannot leave.
set step $eco_delay_step
set gates [lsort -dictionary [dict keys [dict remove $groups free {*}$partitions]]]
set floors [list [dict get $groups free]]
foreach inst $partitions { lappend floors [dict get $groups $inst] }
foreach gate $gates {
  lappend floors [expr {[dict get $groups $gate] - $step * [llength [gate_delay_buffers $gate]]}]
}
set target [tcl::mathfunc::max {*}$floors]
puts [format "Clock: target %.1f ps at the slow corner, %.1f ps a delay buffer" $target $step]

# BALANCE
# The clock stage keeps its cells from repair. They are released while delay
# buffers go in and out, and the buffers are kept again with the new ones
# afterwards. The gates stay free, since repair could not buffer a net into a
# kept gate's enable (RSZ-3009, run E4), and no other gate cell may be used.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

# A net that only lost a buffer keeps all its cells, so it is listed here to
# be routed again.
set added 0
set removed 0
set shortened {}
foreach gate $gates index [lsearch -all $gates *] {
  set count [expr {int(round(($target - [dict get $groups $gate]) / $step))}]
  set clock_pin [$gate findITerm CLK]
  if {$count < 0} {
    foreach inst [lrange [gate_delay_buffers $gate] 0 [expr {-$count - 1}]] {
      set kept [lsearch -all -inline -not -exact $kept $inst]
      remove_buffer $inst
      incr removed
    }
    lappend shortened [$clock_pin getNet]
  } elseif {$count > 0} {
    lassign [$gate getLocation] x y
    delay_chain clk_eco_gate${index}_ $count [list $clock_pin] [$clock_pin getNet] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    incr added $count
  }
}
foreach inst $partitions {
  set count [expr {int(round(($target - [dict get $groups $inst]) / $step))}]
  if {$count <= 0} continue
  set pin [$inst findITerm clk_core]
  set tap [[[$pin getNet] getFirstOutput] getInst]
  delay_chain clk_eco_[$inst getName]_ $count [list $pin] [$pin getNet] \
    {*}[lmap value [$tap getLocation] { ord::dbu_to_microns $value }]
  incr added $count
}
set count [expr {int(round(($target - [dict get $groups free]) / $step))}]
if {$count > 0} {
  set first [lindex [buffers_above $::free_register] 0]
  delay_chain clk_eco_free_ $count [list [$first findITerm A]] [[$first findITerm A] getNet] \
    {*}[lmap value [$first getLocation] { ord::dbu_to_microns $value }]
  incr added $count
}
# global_connect passes over cells that are not to be touched, so the new
# buffers get their supplies first.
global_connect
foreach inst $kept {
  if {![string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[string match clk_eco_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "Clock: $added delay buffers added, $removed taken out"

# REPAIR
# Hold repair may not cost setup. Slew is not repaired here: in run E4 that
# took 1,639 buffers on 1,351 nets, and the ECO became too large to route
# incrementally.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
report_groups "after repair, slow" [group_arrivals slow]
report_groups "after repair, fast" [group_arrivals fast]

# LEGALIZE
# Unchanged cells are locked while the new and resized ones are legalized,
# so that the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list $master [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
foreach net $shortened { dict set changed [$net getName] $net }
puts "Eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# GLOBAL ROUTE
# In run E4 the incremental route of 9,910 changed nets had not ended after
# 25 minutes, and a full global route in its place gave every net new guides,
# so the detailed router routed the top again from the start. With a few
# hundred changed nets the incremental route takes seconds.
global_route -end_incremental -congestion_iterations 5 -allow_congestion
report_stage eco_global_route

# DETAILED ROUTE
eco_detailed_route $level_dir/reports/eco_drc.rpt
write_db $level_dir/results/6_eco_unfilled.odb

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies legal

write_db $level_dir/results/6_eco.odb
write_def $level_dir/results/6_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/results/6_eco.v

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/results/6_eco.spef
read_spef $level_dir/results/6_eco.spef
report_groups "after the ECO, slow" [group_arrivals slow]
report_groups "after the ECO, fast" [group_arrivals fast]
report_placed_timing $level_dir/reports
