read_db $::env(DATABASE)
set block [ord::get_db_block]

# One north pin two tracks east of its place, still on the edge and its layer.
set bterm [$block findBTerm $::env(BAD_PIN)]
if {$bterm eq "NULL"} { error "no pin $::env(BAD_PIN)" }
foreach pin [$bterm getBPins] {
  set boxes {}
  foreach box [$pin getBoxes] {
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set step [expr {2 * [$layer getPitch]}]
    odb::dbBox_create $pin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
  }
  $pin setPlacementStatus PLACED
}
write_db $::env(BAD_DATABASE)
