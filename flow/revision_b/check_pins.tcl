source flow/revision_b/outline.tcl

set design [read_record $::env(DATABASE)]
set record [read_record $::env(RECORD)]
set problems {}
set counts [dict create die 0 partition 0 moved 0]

proc um {dbu} { format %.3f [expr {$dbu / 1000.0}] }

proc shape {layer box} {
  return "$layer ([um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]])"
}

# A pin's shapes as {layer xMin yMin xMax yMax}, offset by an origin.
proc pin_shapes {boxes {origin {0 0}}} {
  lassign $origin dx dy
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return [lsort $shapes]
}

# South, east and west shapes stay as they are. A north shape keeps its layer,
# x and height, and ends on the new north edge.
proc compare_pin {name edge record_shapes shapes north_edge} {
  global problems counts
  if {[llength $shapes] != [llength $record_shapes]} {
    lappend problems "pin $name has [llength $shapes] shapes, not [llength $record_shapes] as in A"
    return
  }
  foreach record_shape $record_shapes current $shapes {
    lassign $record_shape record_layer x0 y0 x1 y1
    lassign $current layer cx0 cy0 cx1 cy1
    if {$edge eq "N"} {
      set good [expr {$layer eq $record_layer && $cx0 == $x0 && $cx1 == $x1 && $cy1 == $north_edge && $cy1 - $cy0 == $y1 - $y0}]
    } else {
      set good [expr {$current eq $record_shape}]
    }
    if {!$good} {
      lappend problems "pin $name on $edge is [shape $layer [lrange $current 1 end]], in A [shape $record_layer [lrange $record_shape 1 end]]"
    }
  }
  if {$edge eq "N"} { dict incr counts moved }
}

# North pins keep their order along the edge on each layer.
proc compare_order {label record_north north} {
  global problems
  foreach which {record current} list [list $record_north $north] {
    set ordered($which) {}
    foreach entry [lsort -integer -index 1 $list] { dict lappend ordered($which) [lindex $entry 2] [lindex $entry 0] }
  }
  dict for {layer names} $ordered(record) {
    set current [expr {[dict exists $ordered(current) $layer] ? [dict get $ordered(current) $layer] : {}}]
    if {$names ne $current} {
      foreach name $names other $current {
        if {$name ne $other} { lappend problems "$label north pins on $layer out of A's order from pin $name"; break }
      }
    }
  }
}

# DIE PINS
set record_die [$record getDieArea]
set die [$design getDieArea]
set record_north {}
set north {}
foreach record_bterm [$record getBTerms] {
  if {[$record_bterm getSigType] in {POWER GROUND}} continue
  set name [$record_bterm getName]
  set bterm [$design findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend problems "pin $name is missing"
    continue
  }
  set record_boxes {}
  foreach pin [$record_bterm getBPins] { lappend record_boxes {*}[$pin getBoxes] }
  set boxes {}
  foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {![llength $record_boxes]} {
    lappend problems "pin $name has no shape in A"
    continue
  }
  set edge [record_edge $record_die [lindex $record_boxes 0]]
  set record_shapes [pin_shapes $record_boxes]
  set shapes [pin_shapes $boxes]
  compare_pin $name $edge $record_shapes $shapes [$die yMax]
  if {$edge eq "N" && [llength $shapes]} {
    lappend record_north [list $name [lindex $record_shapes 0 1] [lindex $record_shapes 0 0]]
    lappend north [list $name [lindex $shapes 0 1] [lindex $shapes 0 0]]
  }
  dict incr counts die
}
compare_order die $record_north $north
foreach bterm [$design getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$record findBTerm [$bterm getName]] eq "NULL"} {
    lappend problems "pin [$bterm getName] is not in A"
  }
}

# PARTITION PINS
# Each partition's pins where the top sees them, as the abstract's shapes at
# the partition's origin.
foreach record_inst [$record getInsts] {
  set master [$record_inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set name [$record_inst getName]
  set inst [$design findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "partition $name is missing"
    continue
  }
  foreach label {A B} each [list $record_inst $inst] {
    if {[$each getOrient] ne "R0"} { lappend problems "partition $name stands [$each getOrient] in $label, not R0" }
  }
  set record_origin [$record_inst getOrigin]
  set origin [$inst getOrigin]
  set record_height [$master getHeight]
  set north_edge [[$inst getBBox] yMax]
  set record_north {}
  set north {}
  foreach record_mterm [$master getMTerms] {
    if {[$record_mterm getSigType] in {POWER GROUND}} continue
    set pin_name "$name/[$record_mterm getName]"
    set mterm [[$inst getMaster] findMTerm [$record_mterm getName]]
    if {$mterm eq "NULL"} {
      lappend problems "pin $pin_name is missing"
      continue
    }
    set record_boxes {}
    foreach mpin [$record_mterm getMPins] { lappend record_boxes {*}[$mpin getGeometry] }
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    set first [lindex $record_boxes 0]
    set edge [expr {[$first yMax] == $record_height ? "N" : [$first yMin] == 0 ? "S" : [$first xMin] == 0 ? "W" : "E"}]
    set record_shapes [pin_shapes $record_boxes $record_origin]
    set shapes [pin_shapes $boxes $origin]
    compare_pin $pin_name $edge $record_shapes $shapes $north_edge
    if {$edge eq "N" && [llength $shapes]} {
      lappend record_north [list $pin_name [lindex $record_shapes 0 1] [lindex $record_shapes 0 0]]
      lappend north [list $pin_name [lindex $shapes 0 1] [lindex $shapes 0 0]]
    }
    dict incr counts partition
  }
  compare_order "partition $name" $record_north $north
}

# VERDICT
puts [format "Check pins: %d die pins and %d partition pins against A, %d north pins on the moved edges, die edge %s um lower" \
  [dict get $counts die] [dict get $counts partition] [dict get $counts moved] [um [expr {[$record_die yMax] - [$die yMax]}]]]
foreach problem [lrange $problems 0 49] { puts "Error: $problem" }
if {[llength $problems]} {
  puts "Check pins: FAIL ([llength $problems] [expr {[llength $problems] == 1 ? "error" : "errors"}])"
  exit 1
}
puts "Check pins: pass"
