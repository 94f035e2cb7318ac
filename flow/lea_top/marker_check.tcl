source flow/common.tcl

# The router's checker sees a corner spacing against held wiring only in a
# session that has not run the router, so this session reads the database
# and checks it, and nothing else.
read_db $::env(REPAIR_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ECO NETS
# The nets on the cells that the ECO stage added. Every other cell stayed
# locked in place there, so these are the only nets that it routed again.
set eco_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(eco_split|eco_hold|clk_eco_delay)} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set eco_nets [$net getName] $net }
  }
}
puts "Repair: [dict size $eco_nets] nets on ECO cells"

# MARKERS
# Each net's routed shapes are checked in their box, 2 um wider on each side.
# A marker counts when it names an ECO net.
set report $::env(LEVEL_DIR)/reports/repair_check.rpt
set markers {}
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "repair: ECO net $name has no wires" }
  set box {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  $walk begin $wire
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
  lassign $box x0 y0 x1 y1
  set margin [expr {2 * $units}]
  drt::check_drc -output_file $report -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

  set file [open $report]
  set text [read $file]
  close $file
  foreach {- type sources place} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source - other]} { lappend nets $other }
    }
    if {[lsearch -exact $nets $name] < 0} continue
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $place - bx0 by0 bx1 by1 layer]} {
      error "repair: marker place '$place' not read"
    }
    set marker [list $type [lsort -unique $nets] $layer $bx0 $by0 $bx1 $by1]
    if {[lsearch -exact $markers $marker] < 0} { lappend markers $marker }
  }
}

set file [open $::env(REPAIR_MARKERS) w]
puts $file [list eco_nets [dict keys $eco_nets]]
foreach marker $markers {
  puts $file [list marker {*}$marker]
  puts "Repair: [lindex $marker 0] between [join [lindex $marker 1] { and }] at ([join [lrange $marker 3 4] {, }]) on [lindex $marker 2]"
}
close $file
puts "Repair: [llength $markers] markers on ECO nets"
