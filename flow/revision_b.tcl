source flow/common.tcl
source flow/lea_lane/settings.tcl
set lane_utilization 0.55
source flow/lea_top/settings.tcl

# INPUTS
# Without the top's inputs only the partition's figures are written, so that
# B's partition can start before A's top has its clock stage.
set with_top [expr {[info exists ::env(TOP_NETLIST)] || [info exists ::env(TOP_DATABASE)]}]
set inputs {LANE_NETLIST LANE_DATABASE}
if {$with_top} { lappend inputs TOP_NETLIST TOP_DATABASE }
foreach variable $inputs {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable names no readable file"
  }
}

proc figure {name value} { puts "Revision B: $name $value" }

proc um {dbu} { expr {$dbu / 1000.0} }

proc dbu {um} { expr {round($um * 1000)} }

proc read_database {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

# Cell area of a netlist written by write_verilog, without macros, partitions and taps.
proc netlist_area {db file} {
  set area 0.0
  set cells 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(} $line -> master_name]} continue
    if {$master_name eq "module"} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "$file: $master_name is not a master of the database" }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
  close $channel
  if {!$cells} { error "$file holds no standard cells" }
  return $area
}

proc strap_boxes {block layer_name} {
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# PARTITION OF RECORD
set lane_db [read_database $::env(LANE_DATABASE)]
set lane [[$lane_db getChip] getBlock]
set tech [$lane_db getTech]
set lane_die [$lane getDieArea]
set lane_core [$lane getCoreArea]
set core_width [um [$lane_core dx]]
set lane_height_a [um [$lane_die dy]]
set core_rows_a [expr {round([um [$lane_core dy]] / $row_height)}]

set macros [dict create]
foreach inst [$lane getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict lappend macros [$master getName] $inst }
}
set names [lsort -dictionary [lmap inst [dict get $macros fakeram_256x128] { $inst getName }]]
set bank0 [$lane findInst [lindex $names 0]]
set bank1 [$lane findInst [lindex $names 1]]
set error_log [lindex [dict get $macros fakeram_256x64] 0]
set sideband [lindex [dict get $macros fakeram7_256x32] 0]
set halo_area 0.0
foreach inst [list $bank0 $bank1 $error_log $sideband] {
  set box [$inst getBBox]
  set halo_area [expr {$halo_area + ([um [$box getDX]] + 2 * $macro_halo) * ([um [$box getDY]] + 2 * $macro_halo)}]
}

set cell_area [netlist_area $lane_db $::env(LANE_NETLIST)]
figure lane_cell_area_um2 [format %.3f $cell_area]
figure lane_halo_area_um2 [format %.1f $halo_area]
figure lane_core_rows_a $core_rows_a
figure lane_die_height_a_um [format %.3f $lane_height_a]

# PARTITION SIZE
set core_rows [expr {int(ceil(($cell_area / $lane_utilization + $halo_area) / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_top [expr {($core_rows + 1) * $row_height}]
set lane_height [expr {($core_rows + 2) * $row_height}]
set lane_given_up [expr {$lane_height_a - $lane_height}]
set fraction [expr {$lane_given_up / $lane_height_a}]
figure lane_core_rows $core_rows
figure lane_core_height_um [format %.3f $core_height]
figure lane_die_height_um [format %.3f $lane_height]
figure lane_utilization_pct [format %.2f [expr {100 * $cell_area / ($core_width * $core_height - $halo_area)}]]
figure lane_height_given_up_um [format %.3f $lane_given_up]
figure lane_fraction_given_up_pct [format %.3f [expr {100 * $fraction}]]
figure lane_die_area_a_um2 [format %.3f [expr {[um [$lane_die dx]] * $lane_height_a}]]
figure lane_die_area_um2 [format %.3f [expr {[um [$lane_die dx]] * $lane_height}]]

# PARTITION MACROS
# The macros keep their x positions, which depend on the core width alone. Their
# y follows the floorplan's rule: below the moved edge, on the M4 pitch.
set m4_pitch [[$tech findLayer M4] getPitch]
proc below_edge {top height} {
  global m4_pitch
  return [expr {int(floor(double([dbu [expr {$top - $height}]]) / $m4_pitch)) * $m4_pitch}]
}
set bank_y [below_edge [expr {$core_top - $macro_inset}] [um [[$bank0 getBBox] getDY]]]
set pair_y [below_edge [expr {$core_top - $macro_inset - $ram_pair_drop}] [um [[$error_log getBBox] getDY]]]
set pair_top [expr {$pair_y + [[$error_log getBBox] getDY]}]
set band_a [expr {[um [expr {[$lane_core yMax] - [[$error_log getBBox] yMax]}]] - $macro_halo}]
set band [expr {$core_top - [um $pair_top] - $macro_halo}]
figure bank_y_um [format %.3f [um $bank_y]]
figure pair_y_um [format %.3f [um $pair_y]]
figure north_band_a_um [format %.3f $band_a]
figure north_band_um [format %.3f $band]
figure south_band_a_um [format %.3f [expr {[um [expr {[[$bank0 getBBox] yMin] - [$lane_core yMin]}]] - $macro_halo}]]
figure south_band_um [format %.3f [expr {[um $bank_y] - $row_height - $macro_halo}]]

# PARTITION NORTH PINS
# The pins keep their x and layer. Each stays between the banks' halo boxes,
# on M5 over the RAM pair's halo boxes, clear of the M5 straps (M3 pins too,
# because of the straps' via stacks), and two tracks from its neighbour on its layer.
set pins_from [expr {[[$bank0 getBBox] xMax] + [dbu $macro_halo]}]
set pins_to [expr {[[$bank1 getBBox] xMin] - [dbu $macro_halo]}]
set pair_from [expr {[[$error_log getBBox] xMin] - [dbu $macro_halo]}]
set pair_to [expr {[[$sideband getBBox] xMax] + [dbu $macro_halo]}]
set lane_straps [lmap box [strap_boxes $lane M5] { list [lindex $box 1] [lindex $box 3] }]

proc free_tracks {layer_name from to} {
  global lane tech lane_straps
  set layer [$tech findLayer $layer_name]
  lassign [[$lane findTrackGrid $layer] getGridPatternX 0] origin count step
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set tracks {}
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$track < $from || $track > $to} continue
    set free 1
    foreach strap $lane_straps {
      lassign $strap low high
      if {$track > $low - $clearance && $track < $high + $clearance} { set free 0; break }
    }
    if {$free} { lappend tracks $track }
  }
  return $tracks
}

# Pins that a list of free tracks takes with two tracks between pins.
proc capacity {layer_name tracks} {
  global tech
  set pitch [[$tech findLayer $layer_name] getPitch]
  set count 0
  set last {}
  foreach track $tracks {
    if {$last ne "" && $track - $last < 2 * $pitch} continue
    incr count
    set last $track
  }
  return $count
}

set north [dict create M3 {} M5 {}]
set south 0
set problems {}
foreach bterm [$lane getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$lane_die yMin]} { incr south }
      if {[$box yMax] != [$lane_die yMax]} continue
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![dict exists $north $layer]} { lappend problems "[$bterm getName] is on $layer" ; continue }
      dict lappend north $layer [list $x [$bterm getName]]
      if {$x < $pins_from || $x > $pins_to} { lappend problems "[$bterm getName] leaves the gap between the banks" }
      if {$layer ne "M5" && $x >= $pair_from && $x <= $pair_to} { lappend problems "[$bterm getName] is on $layer over the RAM pair" }
      set tracks [free_tracks $layer [$box xMin] [$box xMax]]
      if {$x ni $tracks} { lappend problems "[$bterm getName] is on no free $layer track" }
    }
  }
}
foreach layer {M3 M5} {
  set pitch [[$tech findLayer $layer] getPitch]
  set previous {}
  foreach pin [lsort -integer -index 0 [dict get $north $layer]] {
    lassign $pin x name
    if {$previous ne "" && $x - $previous < 2 * $pitch} { lappend problems "$name is within two $layer tracks of its neighbour" }
    set previous $x
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] { puts "Error: $problem" }
  error "the north pins do not fit between the banks ([llength $problems] problems)"
}
set over_pair 0
foreach pin [dict get $north M5] {
  if {[lindex $pin 0] >= $pair_from && [lindex $pin 0] <= $pair_to} { incr over_pair }
}
set m5_tracks [free_tracks M5 $pins_from $pins_to]
set m3_tracks [concat [free_tracks M3 $pins_from [expr {$pair_from - 1}]] [free_tracks M3 [expr {$pair_to + 1}] $pins_to]]
set pair_tracks [free_tracks M5 $pair_from $pair_to]
figure lane_south_pins $south
figure lane_north_pins [expr {[llength [dict get $north M3]] + [llength [dict get $north M5]]}]
figure lane_north_pins_m5 [llength [dict get $north M5]]
figure lane_north_pins_m3 [llength [dict get $north M3]]
figure lane_north_pins_over_pair $over_pair
figure north_gap_from_um [format %.3f [um $pins_from]]
figure north_gap_to_um [format %.3f [um $pins_to]]
figure m5_free_tracks [llength $m5_tracks]
figure m3_free_tracks [llength $m3_tracks]
figure m5_free_tracks_over_pair [llength $pair_tracks]
figure m5_pin_capacity [capacity M5 $m5_tracks]
figure m3_pin_capacity [capacity M3 $m3_tracks]
figure m5_pin_capacity_over_pair [capacity M5 $pair_tracks]

if {$with_top} { source flow/revision_b/plan_top.tcl }
