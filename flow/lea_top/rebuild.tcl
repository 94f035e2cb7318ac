source flow/common.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)
set database $level_dir/results/6_0_global_route.odb
set def $level_dir/results/6_0_global_route.def
set held_list $level_dir/results/6_0_global_route.held

# The database of the global route stage is written to DEF and read back into
# a new database before the route stage. Once the clock balance of that stage
# has taken delay buffers in and out of the flat netlist, a database that
# gets more cells is written in a form that cannot be read back (an odb
# assertion on an MTerm index in the block's stream, B's run TB3), or the
# route stage stops on a segmentation fault when the resizer creates its
# first repeater (TB3, and A's run T29). A database rebuilt from its DEF takes
# new cells and reads back cleanly; a plain write and read of the odb file
# does not clear the fault.
if {$::env(REBUILD_STEP) eq "write"} {
  read_db $database
  write_def $def
  set file [open $held_list w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { puts $file [$inst getName] }
  }
  close $file
  exit
}

# DEF carries neither the supply connection rules nor the cells that are not
# to be touched, so both are set again.
load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_def $def
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set file [open $held_list]
set held 0
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "rebuild: $name is not in the DEF" }
  $inst setDoNotTouch 1
  incr held
}
close $file

# NAMES
# Names that the clock tree builder made from hierarchical net names hold
# escaped slashes, unlike every other name of the flat database. They are
# given plain slashes, so that SPEF written from this database reads back
# (see flow/lea_top/parasitics.tcl).
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] < 0} continue
  if {![$object rename [string map {"\\/" /} $name]]} { error "rebuild: $name can't be renamed" }
  incr renamed
}

check_placement -verbose
write_db $database
puts "Route: database rebuilt from DEF, [llength [$block getInsts]] cells, $held held, $renamed names with plain slashes"
