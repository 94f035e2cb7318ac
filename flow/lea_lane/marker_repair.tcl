# MARKER REPAIR: revision B's partition, after the ECO stage
# The ECO stage routes its nets with every other net held as special wiring
# (flow/route_nets.tcl). On run LB4 the router's checker, run afresh on the
# ECO database, found a corner spacing marker on M3 between the via of a
# split net and the via of a held net, which the router had not reported
# against the held wiring. This stage runs the router's checker over the area
# of each net on an ECO buffer, and routes again the nets of every marker
# that touches one of them, with the rest held, until none is left. The ECO
# database of A's partition had no marker (run L18's sign-off), and A's flow
# does not run this stage.
source flow/common.tcl
source flow/lea_lane/settings.tcl
source flow/route_nets.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_db $level_dir/results/8_eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The nets that the ECO stage routed: those on its split buffers, the only
# cells that it added or moved.
set eco_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match eco_split* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set eco_nets [$net getName] $net }
  }
}
puts "Repair: [dict size $eco_nets] nets on ECO buffers"
if {![dict size $eco_nets]} { error "repair: no net on an ECO buffer" }

# The box of a net's routed shapes, 2 um wider on each side.
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "repair: net [$net getName] has no wires" }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  set box {}
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set rect [[$path_shape cget -shape] getBox]
      set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {![llength $box]} { set box $corners; continue }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
        [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
    }
  }
  set margin [expr {2 * $::units}]
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# The markers of the router's checker in each ECO net's box that name that
# net, as lists of type, nets and place. A marker that names no ECO net lies
# outside this stage's work and is left to sign-off.
proc eco_markers {report} {
  set markers {}
  dict for {name net} $::eco_nets {
    drt::check_drc -output_file $report -box [wire_box $net]
    set file [open $report]
    set text [read $file]
    close $file
    foreach {- type sources place} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source - other]} { lappend nets $other }
      }
      if {[lsearch -exact $nets $name] < 0} continue
      set marker [list $type [lsort -unique $nets] $place]
      if {[lsearch -exact $markers $marker] < 0} { lappend markers $marker }
    }
  }
  return $markers
}

# Each ECO net of a marker loses its wires and is routed again on the guides
# of the ECO stage, with every other net held as before. The router does not
# see the marker against the held wiring, so while it routes, an obstruction
# on the marker's layer covers the marker's box grown by the keep-out on
# every side, and it is taken out afterwards. A held net keeps its wires.
# Routing the held net of LB4's marker again with its wires and no guides,
# or with guides from a global route of the whole partition, made the
# router's passes take minutes for each tenth of the die with hundreds of
# violations, and both trials were stopped.
set keep_out 0.05

# On this database the router's passes count hundreds of violations away
# from the net that it routes (on LB4: 397 after the first pass and 350
# after the second, all Metal Spacing at held clock nets), which it cannot
# mend on held wiring; the ECO stage's route of the Vt database had none.
# The route therefore ends after the router's second pass (iteration 1), and
# the router's checker then judges the ECO nets' boxes as before. The rest
# is left to sign-off.
rename detailed_route detailed_route_all_passes
proc detailed_route {args} { detailed_route_all_passes {*}$args -droute_end_iter 1 }
set round 0
set markers [eco_markers $level_dir/reports/repair_drc_0.rpt]
while {[llength $markers]} {
  incr round
  if {$round > 3} { error "repair: [llength $markers] markers left after three rounds" }
  set names {}
  set obstructions {}
  foreach marker $markers {
    lassign $marker type nets place
    puts "Repair: round $round, $type between [join $nets { and }] at $place"
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $place - x0 y0 x1 y1 layer_name]} {
      error "repair: marker place '$place' not read"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "repair: no layer $layer_name" }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {round(($x0 - $keep_out) * $units)}] [expr {round(($y0 - $keep_out) * $units)}] \
      [expr {round(($x1 + $keep_out) * $units)}] [expr {round(($y1 + $keep_out) * $units)}]]
    foreach name $nets {
      if {[dict exists $eco_nets $name]} { lappend names $name }
    }
  }
  set names [lsort -unique $names]
  # The fill comes out for the route and goes back after it, as in the ECO
  # stage.
  remove_fillers
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} { error "repair: net $name has no guides" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  route_nets_alone $names $level_dir/reports/repair_route_$round.rpt
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supplies legal
  set markers [eco_markers $level_dir/reports/repair_drc_$round.rpt]
}
puts "Repair: no marker on the ECO nets after $round rounds"

# The database and the DEF are written before the extraction, in a session
# of its own, as in the ECO stage.
write_db $level_dir/results/9_repair.odb
write_def $level_dir/results/9_repair.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/results/9_repair.v
set ::env(EXTRACT_DATABASE) $level_dir/results/9_repair.odb
set ::env(EXTRACT_SPEF) $level_dir/results/9_repair.spef
exec openroad -exit -no_init -threads [ord::thread_count] flow/extract_spef.tcl > $level_dir/logs/repair_extract.log 2>@1

set ::clock_tree_built 1
read_constraints constraints/lea_lane.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
read_spef $level_dir/results/9_repair.spef
puts [format "Repair: worst setup %.1f ps, worst hold %.1f ps" \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
