# PLAN
# The figures that flow/revision_b.tcl prints, by name.
proc read_plan {file} {
  set figures [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Revision B: (\S+) (.*)$} $line -> name value]} { dict set figures $name $value }
  }
  close $channel
  if {![dict size $figures]} { error "$file holds no figures of revision B" }
  return $figures
}

proc plan_figure {plan name} {
  if {![dict exists $plan $name]} { error "the plan gives no $name" }
  return [dict get $plan $name]
}

# RECORD
# Revision A's final database, read beside the design in a database of its own.
proc read_record {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc record_edge {die box} {
  if {[$box yMax] == [$die yMax]} { return N }
  if {[$box yMin] == [$die yMin]} { return S }
  if {[$box xMin] == [$die xMin]} { return W }
  if {[$box xMax] == [$die xMax]} { return E }
  return ""
}

# PINS
# Every signal pin takes the record's shapes on the same layers. A pin on the
# record's north edge moves down with the edge, and the others stay in place.
proc copy_pins {record} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set record_die [$record getDieArea]
  set drop [expr {[$record_die yMax] - [[$block getDieArea] yMax]}]
  set counts [dict create N 0 S 0 E 0 W 0]
  foreach record_bterm [$record getBTerms] {
    if {[$record_bterm getSigType] in {POWER GROUND}} continue
    set name [$record_bterm getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of the record is not in the netlist" }
    foreach record_pin [$record_bterm getBPins] {
      set pin [odb::dbBPin_create $bterm]
      foreach box [$record_pin getBoxes] {
        set edge [record_edge $record_die $box]
        if {$edge eq ""} { error "pin $name of the record is on no edge" }
        set shift [expr {$edge eq "N" ? $drop : 0}]
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbBox_create $pin $layer [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]
        dict incr counts $edge
      }
      $pin setPlacementStatus PLACED
    }
  }
  puts [format "Floorplan: pins copied from the record, %d north moved down %.3f um, %d south, %d east, %d west" \
    [dict get $counts N] [ord::dbu_to_microns $drop] [dict get $counts S] [dict get $counts E] [dict get $counts W]]
}
