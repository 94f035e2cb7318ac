source flow/common.tcl
source flow/lea_top/parasitics.tcl

# TARGETS
set slvt_limit 0.25
set channel_limit 12.0
set side_margin 12.0
set south_margin 2.0
set side_pin_window {60.0 105.0}
set lanes 8
set tolerance 0.001
set track_step 0.144

proc fail {message} {
  puts "Error: $message"
  exit 2
}

foreach name {DATABASE LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(LEVEL)
if {$level ni {lea_lane lea_top}} { fail "level $level is neither lea_lane nor lea_top" }
if {![file readable $::env(DATABASE)]} { fail "$::env(DATABASE) can't be read" }

set extra_libs {}
if {$level eq "lea_top"} {
  if {![info exists ::env(VIEWS_DIR)]} { fail "VIEWS_DIR is not set" }
  set extra_libs [dict create slow $::env(VIEWS_DIR)/lea_lane_ss.lib fast $::env(VIEWS_DIR)/lea_lane_ff.lib]
  foreach lib [dict values $extra_libs] {
    if {![file readable $lib]} { fail "$lib can't be read" }
  }
}
load_libraries {slow SS fast FF} {} $extra_libs
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$::env(DATABASE) holds [$block getName], not $level" }
set failures 0

proc um {dbu} { ord::dbu_to_microns $dbu }

proc target {name figure pass} {
  global failures
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} { incr failures }
  puts "Target $name: $figure $verdict"
}

# Lines of a check_floorplan.tcl log, which holds the macro placement and the
# utilization of the netlist of record.
proc floorplan_line {variable pattern} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} { fail "$variable names no readable check_floorplan log" }
  set file [open $::env($variable)]
  set text [read $file]
  close $file
  if {![regexp -line -- $pattern $text line]} { fail "$::env($variable) has no line matching $pattern" }
  return $line
}

# SLVT SHARE
# Taps, fill, decaps, macros and partitions are left out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {[string match *_SL* [$master getName]]} { incr slvt }
}
if {!$cells} { fail "no standard cells in $::env(DATABASE)" }
set share [expr {double($slvt) / $cells}]
target slvt_share [format "%.2f%% (%d of %d cells, limit %.0f%%)" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]] \
  [expr {$share <= $slvt_limit}]

# PARTITION FLOORPLAN
if {$level eq "lea_lane"} {
  set line [floorplan_line RECORD_FLOORPLAN {^Check size: .*}]
  regexp {utilization ([0-9.]+)%} $line -> utilization
  set line [floorplan_line RECORD_FLOORPLAN {^Check size: (pass|FAIL)$}]
  set wanted 50
  if {[info exists ::env(TARGET_UTILIZATION)]} { set wanted [expr {round(100 * $::env(TARGET_UTILIZATION))}] }
  target utilization "$utilization% (netlist of record, target $wanted%)" [string match *pass $line]

  set line [floorplan_line FINAL_FLOORPLAN {^Check macros: (pass|FAIL)$}]
  target macro_placement "[lindex $line end] (orientation, insets and halos on the final database)" [string match *pass $line]
}

# TOP FLOORPLAN
if {$level eq "lea_top"} {
  set die [$block getDieArea]
  set partitions {}
  for {set index 0} {$index < $lanes} {incr index} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lea_lane"} { fail "u_lane$index is not a placed lea_lane" }
    lappend partitions [list [um [[$inst getBBox] xMin]] $inst]
  }
  set partitions [lmap pair [lsort -real -index 0 $partitions] { lindex $pair 1 }]

  set rows [lsort -unique -real [lmap inst $partitions { um [[$inst getBBox] yMin] }]]
  target partition_row "[llength $rows] row at y = [join $rows {, }] um" [expr {[llength $rows] == 1}]

  set channels {}
  for {set index 1} {$index < $lanes} {incr index} {
    set left [[lindex $partitions $index-1] getBBox]
    set right [[lindex $partitions $index] getBBox]
    lappend channels [expr {[um [$right xMin]] - [um [$left xMax]]}]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  target channels [format "%.3f to %.3f um (limit %.1f um)" $narrowest $widest $channel_limit] \
    [expr {$narrowest > 0 && $widest <= $channel_limit + $tolerance}]

  set west [expr {[um [[[lindex $partitions 0] getBBox] xMin]] - [um [$die xMin]]}]
  set east [expr {[um [$die xMax]] - [um [[[lindex $partitions end] getBBox] xMax]]}]
  set south [expr {[lindex $rows 0] - [um [$die yMin]]}]
  # The floorplan puts each partition on the nearest multiple of the M3 and
  # M5 track pitch, so a side margin can differ from the plan by half of it.
  foreach {name value wanted allowed} [list west_margin $west $side_margin [expr {$track_step / 2}] \
    east_margin $east $side_margin [expr {$track_step / 2}] south_margin $south $south_margin $tolerance] {
    target $name [format "%.3f um (plan %.1f um, within %.3f um)" $value $wanted $allowed] \
      [expr {abs($value - $wanted) <= $allowed + $tolerance}]
  }

  # PINS
  # A die pin's side is the die edge that its shape touches.
  set sides {
    scan_en W clk_reg W rst_reg_n W ts_sync W reg_* W
    ser_* S scan_in* S scan_out* S
    cap_* N err_* N clk_core N rst_core_n N
    xtrig_* E
  }
  lassign $side_pin_window low high
  set wrong {}
  set outside {}
  set counts {N 0 S 0 E 0 W 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted none
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} { set wanted $side; break }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side none
    if {[$box yMin] == [$die yMin]} { set side S }
    if {[$box yMax] == [$die yMax]} { set side N }
    if {[$box xMin] == [$die xMin]} { set side W }
    if {[$box xMax] == [$die xMax]} { set side E }
    if {$side ne $wanted} { lappend wrong "$name on $side, not $wanted" }
    if {[dict exists $counts $side]} { dict incr counts $side }
    if {$side in {E W}} {
      set bottom [expr {[um [$box yMin]] - [um [$die yMin]]}]
      set top [expr {[um [$box yMax]] - [um [$die yMin]]}]
      if {$bottom < $low - $tolerance || $top > $high + $tolerance} {
        lappend outside [format "%s at %.3f to %.3f um" $name $bottom $top]
      }
    }
  }
  foreach problem [lrange $wrong 0 19] { puts "Error: pin $problem" }
  foreach problem [lrange $outside 0 19] { puts "Error: pin $problem from the south edge" }
  target pin_sides "[llength $wrong] pins off their side (north [dict get $counts N], south [dict get $counts S], east [dict get $counts E], west [dict get $counts W])" \
    [expr {![llength $wrong]}]
  target side_pin_window "[llength $outside] east and west pins outside $low to $high um from the south edge" \
    [expr {![llength $outside]}]

  # SOUTH MARGIN
  # Every south pin meets one buffer, in the margin's rows and within a few
  # microns of the pin, and no grid shape above M2 stands in the margin under
  # a partition.
  set margin_top [expr {[$die yMin] + [ord::microns_to_dbu $south_margin]}]
  set reach [ord::microns_to_dbu 5.0]
  set unbuffered {}
  set south_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ser_* $name] && ![string match scan_in* $name] && ![string match scan_out* $name]} continue
    incr south_pins
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set iterms [[$bterm getNet] getITerms]
    set inst [[lindex $iterms 0] getInst]
    set inst_box [$inst getBBox]
    set centre [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]] \
      || [$inst_box yMax] > $margin_top || abs($centre - $x) > $reach} {
      lappend unbuffered "$name ([llength $iterms] loads, [[$inst getMaster] getName] at [format "%.2f %.2f" [um [$inst_box xMin]] [um [$inst_box yMin]]])"
    }
  }
  foreach problem [lrange $unbuffered 0 9] { puts "Error: south pin $problem" }
  target south_buffers "[llength $unbuffered] of $south_pins south pins without a buffer under them in the margin" \
    [expr {$south_pins > 0 && ![llength $unbuffered]}]

  set spans [lmap inst $partitions { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] > $margin_top} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in {M1 M2}} continue
        foreach span $spans {
          if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} { incr shapes; break }
        }
      }
    }
  }
  target south_margin_grid "$shapes grid shapes above M2 in the south margin under the partitions" [expr {$shapes == 0}]
}

# CLOCK ARRIVAL
# The arrival at every register clock pin, midway between early and late, as
# the port budgets take it, with macros and partitions left out. These figures
# are a record only. Without extracted parasitics the wires are estimated from
# the placement.
read_constraints constraints/$level.func.sdc
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
  foreach {corner kit_corner} {slow SS fast FF} {
    set spef $::env(PARASITICS_DIR)/$kit_corner.spef
    if {![file readable $spef]} { fail "$spef can't be read" }
    read_spef -corner $corner $spef
  }
  set wires "extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}
set_propagated_clock [all_clocks]
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend arrivals [list $clock $corner] $time }
  }
}
if {![dict size $arrivals]} { fail "no register clock pin has an arrival" }
dict for {key times} $arrivals {
  lassign $key clock corner
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Record clock %s at %s: %d register clock pins, arrival %s to %s ps, mean %s ps, skew %s ps (%s)" \
    $clock [string map {slow SS fast FF} $corner] [llength $times] [sta::format_time $earliest 1] \
    [sta::format_time $latest 1] [sta::format_time $mean 1] [sta::format_time [expr {$latest - $earliest}] 1] $wires]
}

if {$failures} {
  puts "Check targets: $failures failed"
  exit 1
}
puts "Check targets: all passed"
