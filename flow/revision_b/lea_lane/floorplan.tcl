source flow/common.tcl
source flow/lea_lane/settings.tcl
source flow/revision_b/outline.tcl
set level_dir $::env(LEVEL_DIR)
set plan [read_plan $::env(PLAN)]
set record [read_record $::env(RECORD)]

load_libraries
read_verilog $::env(NETLIST)
link_design lea_lane
read_constraints constraints/lea_lane.func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SIZE
# The core takes the plan's rows. The die keeps a spare row at the south and
# north edges, as in A.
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
set rows [plan_figure $plan lane_core_rows]
set core_top [expr {($rows + 1) * $row_height}]
set die_height [expr {($rows + 2) * $row_height}]
if {abs($die_height - [plan_figure $plan lane_die_height_um]) > 0.001} {
  error "$rows rows give a die $die_height um high, not the plan's [plan_figure $plan lane_die_height_um] um"
}
set utilization [expr {$cell_area / ($core_width * $rows * $row_height - $halo_area)}]
puts [format "Floorplan: %.1f um2 of cells, %.1f um2 of halo boxes, %d rows, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $halo_area $rows $die_width $die_height [expr {100 * $utilization}]]

set report [open $level_dir/reports/floorplan.txt w]
puts $report "cell_area_um2 [format %.3f $cell_area]"
puts $report "halo_area_um2 [format %.3f $halo_area]"
puts $report "core_rows $rows"
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
close $report

# DIE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $core_top] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The macros stand by A's rules. Capture bank 0 (MY) is at the west edge and
# bank 1 (R0) at the east edge, 2 um inside the core, and the error log (R0)
# and sideband RAM (MY) stand back to back in the middle, 22 um below the
# north edge. The x positions depend on
# the core's width alone and must come out as in the record. Read back from
# the flat netlist of record, the names escape their hierarchy dividers.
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
set pair_top [expr {$core_north - $macro_inset - $ram_pair_drop}]
set pair_y [below_edge $pair_top $log_height]
place_macro -macro_name $error_log -orientation R0 -location [list $pair_x $pair_y]
place_macro -macro_name $sideband -orientation MY -location [list [expr {$pair_x + $log_width + $ram_gap}] [below_edge $pair_top $side_height]]

foreach name [list $bank0 $bank1 $error_log $sideband] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set record_inst [$record findInst [string map {\\ {}} $name]]
  if {$record_inst eq "NULL" || [lindex [$record_inst getOrigin] 0] != [lindex [$inst getOrigin] 0]} {
    error "$name does not stand at the record's x"
  }
}
foreach {name value} [list bank_y_um $bank_y pair_y_um $pair_y] {
  if {abs($value - [plan_figure $plan $name]) > 0.0005} { error "$name is $value um, not the plan's [plan_figure $plan $name] um" }
}
check_macros
puts [format "Floorplan: capture banks at y = %.3f um, error log and sideband RAMs at y = %.3f um" $bank_y $pair_y]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# The grid of A's floorplan. That script runs from the synthesized netlist to
# the database in one piece, with nothing to source on its own, so its grid
# commands are repeated here.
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

define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_supplies

# PINS
copy_pins $record
check_pins_placed

write_db $level_dir/results/2_floorplan.odb
