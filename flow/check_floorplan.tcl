source flow/common.tcl
source flow/lea_lane/settings.tcl

# TARGETS
set target_width 107.0
set target_rows 430                    ;# revision A's frozen outline
set target_utilization 0.50
set target_halo 2.0
set target_inset 2.0
set pair_inset 22.0                    ;# error log and sideband RAMs, below the north edge
set target_gap 4.0
set target_chain_length 700
set target_top_layer M5
set target_pin_layers {M3 M5}
set south_pins {ser_* scan_*}
set tolerance 0.1

load_libraries {typical TT}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc um {dbu} { ord::dbu_to_microns $dbu }

proc verdict {name problems} {
  global failures
  foreach problem $problems { puts "Error: $name: $problem" }
  if {[llength $problems]} {
    puts "Check $name: FAIL"
    incr failures
  } else {
    puts "Check $name: pass"
  }
}

proc box_of {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# SETTINGS
# The settings are revision A's. Revision B's partition takes its rows from
# its plan, and its size is held to its own utilization below.
set problems {}
foreach {name value target} [list die_width $die_width $target_width core_rows $core_rows $target_rows \
    utilization $utilization $target_utilization \
    macro_halo $macro_halo $target_halo macro_inset $macro_inset $target_inset ram_gap $ram_gap $target_gap] {
  if {$value != $target} { lappend problems "$name is $value, not $target" }
}
if {$max_chain_length > $target_chain_length} { lappend problems "max_chain_length is $max_chain_length" }
if {[info exists ::env(TARGET_UTILIZATION)]} { set target_utilization $::env(TARGET_UTILIZATION) }
foreach layers [list $signal_layers $clock_layers] {
  set top [lindex [split $layers -] end]
  if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
    lappend problems "routing reaches $top"
  }
}
foreach layer $pin_layers {
  if {$layer ni $target_pin_layers} { lappend problems "pins on $layer" }
}
verdict settings $problems

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halos {}
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $target_halo}] [expr {$y0 - $target_halo}] [expr {$x1 + $target_halo}] [expr {$y1 + $target_halo}]]
}

proc named {master} {
  global macros
  set found {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $master} { lappend found [list [$macro getName] $macro] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set problems {}
lassign [named fakeram_256x128] bank0 bank1
lassign [named fakeram_256x64] error_log
lassign [named fakeram7_256x32] sideband
if {[llength $macros] != 4 || $bank1 eq "" || $error_log eq "" || $sideband eq ""} {
  lappend problems "expected two fakeram_256x128, one fakeram_256x64 and one fakeram7_256x32, found [llength $macros] macros"
} else {
  foreach {macro orientation} [list $bank0 MY $bank1 R0 $error_log R0 $sideband MY] {
    if {[$macro getOrient] ne $orientation} {
      lappend problems "[$macro getName] has orientation [$macro getOrient], not $orientation"
    }
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set north [expr {$core_y1 - $y1}]
    set inset [expr {$macro in [list $error_log $sideband] ? $pair_inset : $target_inset}]
    if {$north < $inset || $north >= $inset + $tolerance} {
      lappend problems "[$macro getName] stands [format %.3f $north] um below the north edge"
    }
  }
  set west [expr {[um [[$bank0 getBBox] xMin]] - $core_x0}]
  set east [expr {$core_x1 - [um [[$bank1 getBBox] xMax]]}]
  foreach {side inset} [list west $west east $east] {
    if {$inset < $target_inset || $inset >= $target_inset + $tolerance} {
      lappend problems "a capture bank stands [format %.3f $inset] um inside the $side edge"
    }
  }
  set gap [expr {[um [[$sideband getBBox] xMin]] - [um [[$error_log getBBox] xMax]]}]
  if {abs($gap - $target_gap) > 0.001} {
    lappend problems "the error log and sideband RAMs are [format %.3f $gap] um apart"
  }
  if {[um [[$error_log getBBox] xMin]] <= [um [[$bank0 getBBox] xMax]] || [um [[$sideband getBBox] xMax]] >= [um [[$bank1 getBBox] xMin]]} {
    lappend problems "the error log and sideband RAMs are not between the banks"
  }
}
foreach halo $halos {
  lassign $halo x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    lappend problems "a halo box leaves the core"
  }
}
set sum 0.0
foreach halo $halos {
  lassign $halo x0 y0 x1 y1
  set sum [expr {$sum + ($x1 - $x0) * ($y1 - $y0)}]
}
set halo_area [union_area $halos]
if {$sum - $halo_area > 0.001} { lappend problems "halo boxes overlap by [format %.3f [expr {$sum - $halo_area}]] um2" }
foreach row [$block getRows] {
  set row_box [box_of [$row getBBox]]
  lassign $row_box rx0 ry0 rx1 ry1
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {$rx0 < $x1 - 0.001 && $x0 < $rx1 - 0.001 && $ry0 < $y1 - 0.001 && $y0 < $ry1 - 0.001} {
      lappend problems "row [$row getName] enters a halo box"
      break
    }
  }
}
verdict macros $problems

# SIZE
# Cells of the netlist of record, without taps, against the core less the halo boxes.
set problems {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placeable [expr {$core_area - $halo_area}]
set measured [expr {$cell_area / $placeable}]
set rows [expr {($core_y1 - $core_y0) / $row_height}]
# Revision A keeps its frozen rows. Revision B's rows are the fewest that hold
# its utilization.
set needed $target_rows
if {[info exists ::env(TARGET_UTILIZATION)]} {
  set needed [expr {int(ceil(($cell_area / $target_utilization + $halo_area) / ($core_x1 - $core_x0) / $row_height))}]
}
puts [format "Check size: die %.3f x %.3f um, %d core rows, %.1f um2 of cells over %.1f um2, utilization %.2f%%" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {round($rows)}] $cell_area $placeable [expr {100 * $measured}]]
if {abs(($die_x1 - $die_x0) - $target_width) > 0.001} { lappend problems "die width [expr {$die_x1 - $die_x0}] um" }
foreach {name height} [list core [expr {$core_y1 - $core_y0}] die [expr {$die_y1 - $die_y0}]] {
  set count [expr {$height / $row_height}]
  if {abs($count - round($count)) > 0.001} { lappend problems "$name height $height um is not whole rows" }
}
if {round($rows) != $needed} { lappend problems "[expr {round($rows)}] core rows where the target needs $needed" }
# The target is stated in whole percent.
if {abs($measured - $target_utilization) >= 0.005} {
  lappend problems "utilization [format %.2f%% [expr {100 * $measured}]] is not [expr {round(100 * $target_utilization)}]%"
}
verdict size $problems

# PINS
set problems {}
set north_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side none
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $target_pin_layers} { lappend problems "$name is on $layer" }
      lassign [box_of $box] x0 y0 x1 y1
      if {abs($y0 - $die_y0) < 0.001} {
        set side S
      } elseif {abs($y1 - $die_y1) < 0.001} {
        set side N
      } else {
        set side other
      }
    }
  }
  set south 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} { set south 1 }
  }
  set wanted [expr {$south ? "S" : "N"}]
  if {$side ne $wanted} { lappend problems "$name is on side $side, not $wanted" }
  if {$side eq "N"} { incr north_count }
  if {$name eq "clk_core" && abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2) > 0.5} {
    lappend problems "clk_core is [format %.3f [expr {($x0 + $x1) / 2}]] um along the north edge"
  }
}
puts "Check pins: $north_count on the north edge"
verdict pins $problems

# SUPPLY LAYERS
set problems {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
        lappend problems "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
verdict supply_layers [lsort -unique $problems]

# SCAN CHAINS
# Each chain is traced from its input port through SI and QN to its output port.
set problems {}
set stitched [dict create]
set lengths {}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set pin [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    if {[$source findITerm $pin] eq "NULL"} break
    set net [[$source findITerm $pin] getNet]
  }
  return ""
}
foreach chain [concat {*}[dict values $chain_ports]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set domains {}
  set reached 0
  while {$net ne "NULL" && [llength $flops] <= $target_chain_length + 1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst]; break }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { set reached 1 }
    }
    if {$next eq "NULL"} break
    lappend flops $next
    dict set stitched [$next getName] $chain
    lappend domains [clock_port $next]
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths [llength $flops]
  if {!$reached} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
  if {[llength $flops] > $target_chain_length} { lappend problems "chain $chain has [llength $flops] flops" }
  if {[llength [lsort -unique $domains]] > 1} { lappend problems "chain $chain mixes [lsort -unique $domains]" }
  if {[llength $flops] && [regexp {[./]stage1(\$|$)} [[lindex $flops end] getName]]} {
    lappend problems "chain $chain ends on a synchronizer's first stage"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL)} $master]} { lappend problems "[$inst getName] is no scan flop ($master)" }
  if {[string match SDFH* $master] && ![dict exists $stitched [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
}
puts "Check scan: [llength $lengths] chains of [join $lengths { }] flops"
verdict scan [lrange $problems 0 49]

if {$failures} {
  puts "Check floorplan: $failures failed"
  exit 1
}
puts "Check floorplan: all passed"
