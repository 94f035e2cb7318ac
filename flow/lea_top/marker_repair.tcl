# MARKER REPAIR: after the ECO stage
# The ECO stage routes its nets with every other net held as special wiring
# (flow/route_nets.tcl), and the router does not report a corner spacing
# between a net that it routes and held wiring. The router also keeps its
# own copy of the design from one command to the next in a session: its
# checker, run after a route, still sees the held nets as special wiring,
# and a route run after the checker works on a copy in which no net is
# held. Each check and each route therefore runs in a session of its own,
# and this session only passes the database from one to the next.
source flow/common.tcl
source flow/lea_top/parasitics.tcl
source flow/lea_top/settings.tcl
set level_dir $::env(LEVEL_DIR)
set results $level_dir/results
set views $::env(VIEWS_DIR)
set openroad [list openroad -exit -no_init -threads [ord::thread_count]]

proc markers_of {file_name} {
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set eco_nets {}
  set markers {}
  set read 0
  foreach line $lines {
    if {[lindex $line 0] eq "eco_nets"} { set eco_nets [lindex $line 1]; set read 1 }
    if {[lindex $line 0] eq "marker"} { lappend markers [lrange $line 1 end] }
  }
  if {!$read} { error "repair: $file_name has no list of ECO nets" }
  return [list $eco_nets $markers]
}

# CHECK AND ROUTE
# Up to three rounds. A round routes the ECO nets of its markers again, with
# every marker found so far covered.
set database $results/8_eco
set seen {}
for {set round 0} {1} {incr round} {
  set ::env(REPAIR_DATABASE) $database.odb
  set ::env(REPAIR_MARKERS) $level_dir/reports/repair_markers_$round.txt
  exec {*}$openroad flow/lea_top/marker_check.tcl > $level_dir/logs/repair_check_$round.log 2>@1
  lassign [markers_of $::env(REPAIR_MARKERS)] eco_nets markers
  puts "Repair: round $round, [llength $eco_nets] ECO nets, [llength $markers] markers"
  if {![llength $markers]} break
  if {$round == 3} { error "repair: [llength $markers] markers left after three rounds" }

  set file [open $level_dir/reports/repair_route_$round.txt w]
  puts $file [list eco_nets $eco_nets]
  foreach marker $seen { puts $file [list marker old {*}$marker] }
  foreach marker $markers {
    puts $file [list marker new {*}$marker]
    puts "Repair: [lindex $marker 0] between [join [lindex $marker 1] { and }] at ([join [lrange $marker 3 4] {, }]) on [lindex $marker 2]"
  }
  close $file
  lappend seen {*}$markers
  set ::env(REPAIR_MARKERS) $level_dir/reports/repair_route_$round.txt
  set ::env(REPAIR_OUT) $results/9_repair_[expr {$round + 1}]
  exec {*}$openroad flow/lea_top/marker_route.tcl > $level_dir/logs/repair_route_$round.log 2>@1
  set database $::env(REPAIR_OUT)
}
puts "Repair: no marker on the ECO nets after $round rounds"

# RESULT
# A copy keeps its source's date, which make would take as out of date.
foreach suffix {odb def v} {
  file copy -force $database.$suffix $results/9_repair.$suffix
  file mtime $results/9_repair.$suffix [clock seconds]
}
set ::env(EXTRACT_DATABASE) $results/9_repair.odb
set ::env(EXTRACT_SPEF) $results/9_repair.spef
exec {*}$openroad flow/extract_spef.tcl > $level_dir/logs/repair_extract.log 2>@1

# REPORTS
load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_db $results/9_repair.odb
set ::clock_tree_built 1
read_spef $results/9_repair.spef
read_constraints constraints/lea_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $results/9_repair.spef
file mkdir $level_dir/reports/repair
report_placed_timing $level_dir/reports/repair
