source flow/common.tcl
source flow/lea_top/settings.tcl
source flow/route_nets.tcl

read_db $::env(REPAIR_DATABASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# OBSTRUCTIONS
# The router does not see a corner spacing against held wiring, so every
# marker found so far, in this round or an earlier one, gets an obstruction
# on its layer over its box grown by keep_out on every side, while the ECO
# nets of this round's markers are routed again. Earlier markers stay
# covered, so that a net does not go back to a place that it has left.
set keep_out 0.05
set obstructions {}
set names {}
set eco_nets {}
set file [open $::env(REPAIR_MARKERS)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "eco_nets"} { set eco_nets [lindex $line 1] }
  if {[lindex $line 0] ne "marker"} continue
  lassign $line - kind type nets layer_name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "repair: no layer $layer_name" }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {round(($x0 - $keep_out) * $units)}] [expr {round(($y0 - $keep_out) * $units)}] \
    [expr {round(($x1 + $keep_out) * $units)}] [expr {round(($y1 + $keep_out) * $units)}]]
  if {$kind ne "new"} continue
  foreach name $nets {
    if {$name in $eco_nets} { lappend names $name }
  }
}
close $file
set names [lsort -unique $names]
if {![llength $names]} { error "repair: no ECO net to route" }
puts "Repair: [llength $obstructions] obstructions, [llength $names] nets to route again"

# ROUTE
# The fill comes out for the route and goes back after it, as in the ECO
# stage. The nets keep the ECO stage's guides.
remove_fillers
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "repair: no net $name" }
  if {[llength [$net getGuides]] == 0} { error "repair: net $name has no guides" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
route_nets_alone $names $::env(LEVEL_DIR)/reports/repair_route.rpt
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies legal

write_db $::env(REPAIR_OUT).odb
write_def $::env(REPAIR_OUT).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(REPAIR_OUT).v
