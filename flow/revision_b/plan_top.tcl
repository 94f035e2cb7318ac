# TOP OF RECORD
set top_db [read_database $::env(TOP_DATABASE)]
set top [[$top_db getChip] getBlock]
set top_die [$top getDieArea]
set top_height_a [um [$top_die dy]]
set top_rows_a [expr {int(ceil(($south_margin + $lane_height_a + $strip_height) / $row_height))}]
if {abs($top_rows_a * $row_height - $top_height_a) > 0.001} {
  error "a strip of $strip_height um gives a die of [expr {$top_rows_a * $row_height}] um, not $top_height_a um"
}

# STRIP AND DIE
# Each level gives up the same fraction of the height it has in A. The
# partition's height is its die's. The strip's is the height between the
# partitions' north edge and the die's as built, not the strip setting, since
# A's die was rounded up to whole rows. B's die is rounded up the same way.
set lane_top_a [expr {$south_margin + $lane_height_a}]
set lane_top [expr {$south_margin + $lane_height}]
set strip_a [expr {$top_height_a - $lane_top_a}]
set strip_share [expr {$strip_a * $fraction}]
set strip_b [expr {$strip_a - $strip_share}]
set top_rows [expr {int(ceil(($lane_top + $strip_b) / $row_height))}]
set top_height [expr {$top_rows * $row_height}]
set strip_built [expr {$top_height - $lane_top}]
figure basis "each level gives up the same fraction of its height in A, the die rounded up to whole rows"
figure strip_height_setting_a_um [format %.3f $strip_height]
figure strip_height_a_um [format %.3f $strip_a]
figure strip_share_um [format %.3f $strip_share]
figure strip_height_target_um [format %.3f $strip_b]
figure strip_height_um [format %.3f $strip_built]
figure strip_fraction_given_up_pct [format %.3f [expr {100 * ($strip_a - $strip_built) / $strip_a}]]
figure die_rows_a $top_rows_a
figure die_height_a_um [format %.3f $top_height_a]
figure die_rows $top_rows
figure die_height_um [format %.3f $top_height]
figure die_fraction_given_up_pct [format %.3f [expr {100 * ($top_height_a - $top_height) / $top_height_a}]]
figure die_height_given_up_um [format %.3f [expr {$top_height_a - $top_height}]]
figure die_area_a_um2 [format %.3f [expr {[um [$top_die dx]] * $top_height_a}]]
figure die_area_um2 [format %.3f [expr {[um [$top_die dx]] * $top_height}]]
figure partition_north_edge_a_um [format %.3f $lane_top_a]
figure partition_north_edge_um [format %.3f $lane_top]

# TOP PINS
set m3_pitch [[$tech findLayer M3] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
set track_step [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch]}]
set origins {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne "lea_lane"} continue
  lassign [$inst getOrigin] x y
  if {$x % $track_step} { error "[$inst getName] stands off the $track_step DBU step" }
  lappend origins [list [$inst getName] [format %.3f [um $x]]]
}
foreach pair [lsort -dictionary -index 0 $origins] {
  figure [lindex $pair 0]_x_um [lindex $pair 1]
}

set sides [dict create N 0 S 0 E 0 W 0]
set side_top 0
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$top_die yMax]} {
        dict incr sides N
      } elseif {[$box yMin] == [$top_die yMin]} {
        dict incr sides S
      } else {
        dict incr sides [expr {[$box xMin] == [$top_die xMin] ? "W" : "E"}]
        set side_top [expr {max($side_top, [$box yMax])}]
      }
    }
  }
}
if {[um $side_top] >= $lane_top} {
  error "an east or west pin reaches [um $side_top] um, above the partitions' north edge at $lane_top um"
}
foreach side {N S E W} { figure die_pins_[string tolower $side] [dict get $sides $side] }
figure side_pins_top_um [format %.3f [um $side_top]]

# POWER
# Horizontal straps start from the core's south edge, so B keeps those below its core top.
set core_top_b [dbu [expr {$top_height - $row_height}]]
foreach layer {M6 M8} {
  set kept 0
  set layer_straps [strap_boxes $top $layer]
  foreach box $layer_straps {
    if {[lindex $box 4] <= $core_top_b} { incr kept }
  }
  figure [string tolower $layer]_straps_a [llength $layer_straps]
  figure [string tolower $layer]_straps $kept
}

# Bumps on a 50 um grid with 16 um pads, as the sign-off sources place them.
set m9_straps [strap_boxes $top M9]
foreach net {VDD VSS} x0 {11.0 36.0} y0 {15.3 40.3} {
  foreach {suffix height} [list _a $top_height_a {} $top_height] {
    set rows 0
    set points 0
    for {set y $y0} {$y + 8.0 <= $height} {set y [expr {$y + 50.0}]} {
      incr rows
      for {set x $x0} {$x + 8.0 <= [um [$top_die dx]]} {set x [expr {$x + 50.0}]} {
        foreach box $m9_straps {
          lassign $box strap_net low bottom high
          if {$strap_net eq $net && [um $low] >= $x - 8.0 && [um $high] <= $x + 8.0} { incr points 4 }
        }
      }
    }
    figure bump_rows_[string tolower $net]$suffix $rows
    figure feed_points_[string tolower $net]$suffix $points
  }
}

# TOP CELLS
# The top's database is the one from A's clock stage, which writes the netlist
# of record; its cells include the clock tree and placement's repair buffers.
set top_cells [netlist_area $top_db $::env(TOP_NETLIST)]
set final_cells 0.0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set final_cells [expr {$final_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set width [um [$top_die dx]]
set strip_area_a [expr {$width * ($top_height_a - $lane_top_a)}]
set strip_area [expr {$width * ($top_height - $lane_top)}]
figure top_cell_area_um2 [format %.1f $top_cells]
figure top_clock_stage_cell_area_um2 [format %.1f $final_cells]
figure strip_area_a_um2 [format %.1f $strip_area_a]
figure strip_area_um2 [format %.1f $strip_area]
figure strip_density_a_pct [format %.1f [expr {100 * $final_cells / $strip_area_a}]]
figure strip_density_pct [format %.1f [expr {100 * $final_cells / $strip_area}]]

# Horizontal tracks over the partitions (M6 alone) and in the strip (M2, M4, M6).
set m6_pitch [[$tech findLayer M6] getPitch]
figure m6_tracks_over_partitions_a [expr {[dbu $lane_height_a] / $m6_pitch}]
figure m6_tracks_over_partitions [expr {[dbu $lane_height] / $m6_pitch}]
foreach layer {M2 M4 M6} {
  set step [[$tech findLayer $layer] getPitch]
  figure [string tolower $layer]_tracks_in_strip_a [expr {[dbu [expr {$top_height_a - $lane_top_a}]] / $step}]
  figure [string tolower $layer]_tracks_in_strip [expr {[dbu [expr {$top_height - $lane_top}]] / $step}]
}
