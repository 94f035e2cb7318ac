source flow/common.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set parasitics $::env(PARASITICS)
set out $::env(OUT)

if {$level eq "lea_top"} {
  set views $::env(VIEWS_DIR)
  load_libraries {slow SS} [list $views/lea_lane.lef] [dict create slow $views/lea_lane_ss.lib]
  set min_length 50.0
} else {
  load_libraries {slow SS}
  set min_length 20.0
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# WIRES
# Either the estimate that placement, clock tree and repair use, or the
# extracted wires that sign-off wrote.
if {$parasitics eq "spef"} {
  read_spef $::env(SPEF)
} else {
  set_estimate_rc
  estimate_parasitics -placement
}

# Rising arrival of a pin, empty where none is timed
proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e10} { return "" }
  return $arrival
}

# NETS
# Ports have no arrival property, so their nets are left out.
# Every clock net, and every signal net whose pins span at least min_length.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stream [open $out w]
puts $stream "net\tclass\tspan_um\tloads\tdriver_ps\twire_ps\tstage_ps\tslew_ps"
set nets 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} { continue }
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { continue }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} { set driver $pin } elseif {[$iterm isInputSignal]} { lappend loads $pin }
  }
  if {[llength [$net getBTerms]]} { continue }
  if {$driver eq "" || ![llength $loads]} { continue }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set class [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  if {$class eq "signal" && $span < $min_length} { continue }

  # Latest load, by rising arrival
  set driver_arrival [rise_arrival $driver]
  if {$driver_arrival eq ""} { continue }
  set latest ""
  foreach load $loads {
    set arrival [rise_arrival $load]
    if {$arrival eq ""} { continue }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set slew [get_property $load slew_max]
    }
  }
  if {$latest eq ""} { continue }

  # Stage delay from the driver cell's latest input
  set stage_start $driver_arrival
  # A register's stage starts at its clock pin.
  set stage_start ""
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
  set clocks [get_pins -quiet $inputs -filter "is_register_clock==1"]
  if {[llength $clocks]} { set inputs $clocks }
  foreach input $inputs {
    set arrival [rise_arrival $input]
    if {$arrival ne "" && ($stage_start eq "" || $arrival > $stage_start)} { set stage_start $arrival }
  }
  if {$stage_start eq ""} { set stage_start $driver_arrival }
  puts $stream [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [$net getName] $class $span [llength $loads] \
    $driver_arrival [expr {$latest - $driver_arrival}] [expr {$latest - $stage_start}] $slew]
  incr nets
}
close $stream
puts "Estimate: $nets nets written to $out ($parasitics)"
