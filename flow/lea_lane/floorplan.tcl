source flow/common.tcl
source flow/lea_lane/settings.tcl
set level_dir $::env(LEVEL_DIR)

load_libraries
read_verilog $level_dir/results/1_synth.v
link_design lea_lane
read_constraints constraints/lea_lane.func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# SCAN SWAP
source flow/scan_swap.tcl

# SIZE
# The core takes the frozen outline's rows. Rows are whole sites, a little
# narrower than the die. The die has a spare row at the south and north
# edges, since pdngen drops the vias of a rail on the die's edge. The macros
# below keep their halo boxes apart, so the union of the boxes is their sum.
set block [ord::get_db_block]
set cell_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_width [expr {floor($die_width / $site_width) * $site_width}]
set rows $core_rows
set core_top [expr {($rows + 1) * $row_height}]
set die_height [expr {($rows + 2) * $row_height}]
puts [format "Floorplan: %.1f um2 of cells, %.1f um2 of halo boxes, %d rows, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $halo_area $rows $die_width $die_height \
  [expr {100 * $cell_area / ($core_width * $rows * $row_height - $halo_area)}]]

set record [open $level_dir/reports/floorplan.txt w]
puts $record "cell_area_um2 [format %.3f $cell_area]"
puts $record "halo_area_um2 [format %.3f $halo_area]"
puts $record "core_rows $rows"
puts $record "die_um [format {%.3f %.3f} $die_width $die_height]"
close $record

# DIE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $core_top] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Capture banks stand at the west and east edges with their pins toward the
# middle, bank 0 (the first by name) to the west. The error log and the
# sideband RAM stand back to back in the middle, so their pins face the banks'
# pins across the two logic columns.
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macro pins are on M4 at a multiple of its track pitch from the macro's origin.
proc below_edge {top height} {
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  return [ord::dbu_to_microns [expr {int(floor([ord::microns_to_dbu [expr {$top - $height}]] / double($pitch))) * $pitch}]]
}

lassign [macros_of fakeram_256x128 2] bank0 bank1
lassign [macros_of fakeram_256x64 1] error_log
lassign [macros_of fakeram7_256x32 1] sideband
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

lassign [master_size $bank0] bank_width bank_height
set bank_y [below_edge [expr {$core_north - $macro_inset}] $bank_height]
place_macro -macro_name $bank0 -location [list [expr {$core_west + $macro_inset}] $bank_y] -orientation MY
place_macro -macro_name $bank1 -location [list [expr {$core_east - $macro_inset - $bank_width}] $bank_y] -orientation R0

lassign [master_size $error_log] log_width log_height
lassign [master_size $sideband] side_width side_height
set pair_x [expr {($core_west + $core_east - $log_width - $ram_gap - $side_width) / 2}]
set pair_x [expr {round($pair_x * 1000) / 1000.0}]
# The RAM pair stands below the north edge by more than the inset, so that the
# north pins reach the logic over it.
set pair_top [expr {$core_north - $macro_inset - $ram_pair_drop}]
place_macro -macro_name $error_log -orientation R0 -location [list $pair_x [below_edge $pair_top $log_height]]
place_macro -macro_name $sideband -orientation MY -location [list [expr {$pair_x + $log_width + $ram_gap}] [below_edge $pair_top $side_height]]

foreach name [list $bank0 $bank1 $error_log $sideband] {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# PIN CHANNELS
# Every SRAM has all its pins on its middle-facing edge on M4, and about 200
# wires enter there horizontally. A soft blockage 3 um wide beyond the halo
# keeps logic out of that channel in global placement and leaves its tracks
# to the pin wires. Without it the first global route overflowed by the error
# log's and the sideband's pin edges (run L16).
set pin_channel 3.0
foreach name [list $bank0 $bank1 $error_log $sideband] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set low_y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
  set high_y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
  if {[$inst getOrient] eq "MY"} {
    set left_x [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    set right_x [expr {$left_x + $pin_channel}]
  } else {
    set right_x [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
    set left_x [expr {$right_x - $pin_channel}]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $left_x $low_y $right_x $high_y] { ord::microns_to_dbu $value }]]
  $blockage setSoft
}

# TAPS
# Rows are cut at the halo boxes. Every row piece gets a tap at both ends, and
# taps 25 um apart in between, alternating between rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins are M4 bars across their width, joined to the straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_supplies

# PINS
# South: the lane inputs in the middle on M3, and each scan chain's pair of
# pins over its own column of the partition on M5.
# The via stacks from the edge rows' rails up to the M5 straps have M3 pads
# under every strap, so M3 pins keep clear of the straps too.
set blocked [dict create M5 [strap_intervals M5] M3 [strap_intervals M5]]
set chains [lsort -integer [concat {*}[dict values $chain_ports]]]
set column [expr {$die_width / [llength $chains]}]
foreach chain $chains {
  set x [expr {($chain + 0.25) * $column}]
  place_edge_pin "scan_in\[$chain\]" M5 S [free_track M5 [ord::microns_to_dbu $x] [dict get $blocked M5]]
  set x [expr {($chain + 0.75) * $column}]
  place_edge_pin "scan_out\[$chain\]" M5 S [free_track M5 [ord::microns_to_dbu $x] [dict get $blocked M5]]
}
set lane_inputs [concat [bus ser_sym 0 19] ser_valid ser_lock]
set middle [expr {$die_width / 2}]
place_edge_pins $lane_inputs S [expr {$middle - 6}] [expr {$middle + 6}] M3 $blocked
place_edge_pins scan_en S [expr {$middle - 8}] [expr {$middle - 7}] M3 $blocked

# North: the clock at the middle, bank 0's readout and the error stream to the
# west, the register chain, timestamp, sideband and bank 1's readout to the east.
# The pins stay between the capture banks' halo boxes, and over the error log
# and sideband RAMs they are on M5 alone. Over a RAM only M5 passes, and the
# 2 um above it cannot take the jogs of a few hundred M3 pins.
place_edge_pin clk_core M5 N [free_track M5 [ord::microns_to_dbu $middle] [dict get $blocked M5]]
set north_from [expr {[ord::dbu_to_microns [[[$block findInst $bank0] getBBox] xMax]] + $macro_halo + 0.5}]
set north_to [expr {[ord::dbu_to_microns [[[$block findInst $bank1] getBBox] xMin]] - $macro_halo - 0.5}]
set west_pins [concat [bus cap_data 0 127] cap_valid cap_last cap_pend cap_grant cap_credit \
  err_credit err_valid [bus err_data 0 63] [bus err_wm 0 31]]
set east_pins [concat rst_n [bus lane_id 0 2] evt trig ts_mark ts_clear [bus ts_low 0 31] \
  rbus_req rbus_we [bus rbus_addr 0 11] [bus rbus_wdata 0 31] rbus_ack [bus rbus_rdata 0 31] \
  [bus cap_user 0 31] [bus cap_data 128 255]]
set ram_pair_from [expr {[ord::dbu_to_microns [[[$block findInst $error_log] getBBox] xMin]] - $macro_halo}]
set ram_pair_to [expr {[ord::dbu_to_microns [[[$block findInst $sideband] getBBox] xMax]] + $macro_halo}]
set over_rams [list [list $ram_pair_from $ram_pair_to M5]]
place_edge_pins $west_pins N $north_from [expr {$middle - 0.5}] $pin_layers $blocked $over_rams
place_edge_pins $east_pins N [expr {$middle + 0.5}] $north_to $pin_layers $blocked $over_rams

check_pins_placed

write_db $level_dir/results/2_floorplan.odb
