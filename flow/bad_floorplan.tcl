source flow/common.tcl

load_libraries {typical TT}
read_db $::env(LEVEL_DIR)/results/3_global_place.odb

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getName] }
}
set bank0 [[ord::get_db_block] findInst [lindex [lsort -dictionary $banks] 0]]
$bank0 setPlacementStatus PLACED
$bank0 setOrient R0
$bank0 setPlacementStatus FIRM
write_db $::env(LEVEL_DIR)/bad/rotated.odb
