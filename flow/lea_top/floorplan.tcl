source flow/common.tcl
source flow/lea_top/settings.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_verilog $level_dir/results/1_synth.v
link_design lea_top
read_constraints constraints/lea_top.func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SCAN SWAP
source flow/scan_swap.tcl

# DIE AND ROWS
# The partitions stand in one row over the south margin, with the strip above
# them. The south margin has rows under the partitions for the buffers of the
# south pins, so that each stands under its pin. The die has a spare row at the
# north edge, as the partition has, so that the edge rail keeps its vias. The
# core starts two rows above the south edge, so that the strip's rows keep the
# orientation that they have with the core starting above the south margin.
set lane_master [[ord::get_db] findMaster lea_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set width [expr {2 * $side_margin + $lanes * $lane_width + ($lanes - 1) * $channel}]
if {abs($width - $die_width) > 0.001} {
  error "partitions, channels and margins take $width um, not $die_width"
}
set rows [expr {int(ceil(($south_margin + $lane_height + $strip_height) / $row_height))}]
set die_height [expr {$rows * $row_height}]
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]
set core_bottom [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# The partitions reach down into the south margin, outside the core, where
# place_macro refuses them, so they are placed through the database.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lea_lane"} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $lanes} { error "found [llength $partitions] partitions, not $lanes" }
# Each partition stands on the top's M3 and M5 tracks, so that its pins on
# those layers are on track too. Off track, detailed routing found no access
# point for one M3 pin in seven of the eight partitions (DRT-0073, run T14).
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
set m3_pitch [[[ord::get_db_tech] findLayer M3] getPitch]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set track_step [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch]}]
set index 0
foreach name $partitions {
  set x [ord::microns_to_dbu [expr {$side_margin + $index * ($lane_width + $channel)}]]
  set x [expr {round(double($x) / $track_step) * $track_step}]
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x [ord::microns_to_dbu $south_margin]
  $inst setPlacementStatus FIRM
  incr index
}
check_macros

# TAPS AND BLOCKAGES
# Rows are cut half a channel beside each partition, so that no row is left in
# a channel. The margins below the side pins and the south margin keep their
# rows for buffers, but soft blockages keep the placer's logic in the strip.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2}] -halo_width_y $row_height
lassign $side_pin_window low high
foreach box [list [list 0 0 $side_margin $low] [list [expr {$die_width - $side_margin}] 0 $die_width $low] \
  [list $side_margin 0 [expr {$die_width - $side_margin}] $south_margin]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { ord::microns_to_dbu $value }]]
  $blockage setSoft
}

# POWER GRID
# M1 and M2 rails and M5 straps feed the strip's cells. M6 and M7 straps cross
# the whole die, and M6 lands on the partitions' M5 straps. Wide M8 and M9
# straps spread the bumps' current, and the bumps land on M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
# M6 is the only horizontal routing layer over the partitions, so its straps
# are half as wide as M7's (run T10).
# The horizontal straps (M6 and M8) count from the first row above the south
# margin, so that the margin's rows move neither them nor the pins between them.
set strip_rows [expr {ceil($south_margin / $row_height) * $row_height - $core_bottom}]
foreach layer {M6 M7} width [list $m6_strap_width $upper_strap_width] shift [list $strip_rows 0] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2 + $shift}] -extend_to_boundary
}
foreach layer {M8 M9} shift [list $strip_rows 0] {
  add_pdn_stripe -grid core -layer $layer -width $bump_strap_width -spacing [expr {$bump_strap_pitch / 2 - $bump_strap_width}] \
    -pitch $bump_strap_pitch -offset [expr {$bump_strap_offset + $shift}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays above M6 break the cut spacing of the layout rules,
# so these connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells lea_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen

# Under the partitions the south margin keeps only its M1 and M2 rails, which
# the straps in the channels feed. pdngen's straps and via stacks there would
# stand in the way of the south pins' wires up to the partitions' own pins. Its
# M6 pieces under the partitions' grids go too, with their vias in the channels.
set margin_top [ord::microns_to_dbu $south_margin]
set spans [lmap name $partitions { set box [[$block findInst $name] getBBox]; list [$box xMin] [$box xMax] }]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] > $margin_top} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [[$via getBottomLayer] getName]
        if {$layer eq "M1"} continue
        set upper [expr {$layer ni {M2 M3 M4}}]
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 M2}} continue
        set upper [expr {$layer ni {M3 M4 M5}}]
      }
      set under 0
      foreach span $spans {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} { set under 1 }
      }
      if {$under || $upper} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Floorplan: $removed grid shapes taken out of the south margin under the partitions"
check_supplies

# PINS
# South: each lane's and each partition chain's pin stands right under the
# partition's own pin, on its layer.
foreach name $partitions {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
    set bterm [lindex [$net getBTerms] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} continue
        set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
        place_edge_pin [$bterm getName] [[$box getTechLayer] getName] S $x
      }
    }
  }
}

# South: the top's own chains, the clk_reg chain in the west margin and the
# clk_core chains in the channels and the east margin, so that each chain's
# pins stand near its column of the strip.
set gaps [list [list 0.5 [expr {$side_margin - 0.5}]]]
for {set index 1} {$index < $lanes} {incr index} {
  set x [expr {$side_margin + $index * ($lane_width + $channel) - $channel}]
  lappend gaps [list [expr {$x + 0.5}] [expr {$x + $channel - 0.5}]]
}
lappend gaps [list [expr {$die_width - $side_margin + 0.5}] [expr {$die_width - 0.5}]]
set chains [concat [dict get $chain_ports clk_reg] [dict get $chain_ports clk_core]]
set per_gap [expr {int(ceil(double([llength $chains] - 1) / ([llength $gaps] - 1)))}]
place_edge_pins [list "scan_in\[[lindex $chains 0]\]" "scan_out\[[lindex $chains 0]\]"] S {*}[lindex $gaps 0] $vertical_pin_layers
set chains [lrange $chains 1 end]
foreach gap [lrange $gaps 1 end] {
  set pins {}
  foreach chain [lrange $chains 0 [expr {$per_gap - 1}]] {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set chains [lrange $chains $per_gap end]
  if {[llength $pins]} { place_edge_pins $pins S {*}$gap $vertical_pin_layers }
}

# North: the upload and error streams, with the core clock at the middle and
# its reset beside it. An M3 pin over an M5 strap shorts to the via stack from
# the edge row's rail (run T11), so M3 pins keep off the M5 straps too.
set blocked [dict create M5 [strap_intervals M5] M3 [strap_intervals M5] M6 [strap_intervals M6]]
set middle [expr {$die_width / 2}]
place_edge_pin clk_core M5 N [free_track M5 [ord::microns_to_dbu $middle] [dict get $blocked M5]]
set west_pins [bus cap_tdata 0 179]
set east_pins [concat rst_core_n [bus cap_tdata 180 255] [bus cap_tuser 0 31] [bus cap_tid 0 2] \
  cap_tlast cap_tvalid cap_tready [bus err_tdata 0 63] err_tvalid err_tready]
place_edge_pins $west_pins N [expr {$middle - $north_pin_span / 2}] [expr {$middle - 0.5}] $vertical_pin_layers $blocked
place_edge_pins $east_pins N [expr {$middle + 0.5}] [expr {$middle + $north_pin_span / 2}] $vertical_pin_layers $blocked

# West: the register port, its clock and reset, ts_sync and scan_en, below the strip.
lassign $side_pin_window low high
set west_pins [concat scan_en ts_sync rst_reg_n reg_req reg_we [bus reg_addr 0 15] [bus reg_wdata 0 15] clk_reg \
  [bus reg_wdata 16 31] [bus reg_rdata 0 31] reg_ack]
place_edge_pins $west_pins W $low $high $horizontal_pin_layers $blocked

# East: the cross-trigger.
place_edge_pins [concat [bus xtrig_in 0 7] [bus xtrig_out 0 7]] E $low $high $horizontal_pin_layers $blocked

# CROSS-TRIGGER REGISTERS
# The cross-trigger takes two hops along the strip. Each lane's event register
# stands above its partition's evt pin, the matrix registers at the middle of
# the die, and the output and input registers in the east margin by their pins.
# The inputs from the east edge take a third hop, midway to the matrix.
# They are placed here and fixed, since the placer would pull them together.
proc cells_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found [list $name $inst]; break }
    }
  }
  if {![llength $found]} { error "no cell matches $patterns" }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Fixes cells on free sites of the rows nearest to a point (um), in order.
proc place_near {insts x y} {
  set block [ord::get_db_block]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [expr {abs([[$row getBBox] yMin] - $target_y)}] $row
  }]]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach pair $rows {
      set row [lindex $pair 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set taken {}
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE"} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
      }
      set start [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
      for {set step 0} {$step < 400 && !$placed} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
          set free 1
          foreach interval $taken {
            if {$left < [lindex $interval 1] && $left + $width > [lindex $interval 0]} { set free 0; break }
          }
          if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            set placed 1
            break
          }
        }
      }
      if {$placed} break
    }
    if {!$placed} { error "no free site near $x $y for [$inst getName]" }
  }
}

set strip_middle [expr {($south_margin + $lane_height + $die_height) / 2}]
set index 0
foreach name $partitions {
  set inst [$block findInst $name]
  set pin [[[$inst findITerm evt] getMTerm] getBBox]
  set x [expr {[ord::dbu_to_microns [lindex [$inst getOrigin] 0]] + [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]}]
  place_near [cells_named [list "u_xtrig/event_q\\\[$index\\\]*"]] $x $strip_middle
  incr index
}
place_near [cells_named {u_xtrig/out_last* u_xtrig/out_pulse* u_xtrig/trig_last* u_xtrig/trig_pulse*}] $matrix_x $strip_middle
set east_x [expr {$die_width - $side_margin / 2}]
place_near [cells_named {u_xtrig/in_q*}] $east_x [expr {($low + $high) / 2 - 4}]
place_near [cells_named {u_xtrig/in_hop_q*}] [expr {($east_x + $matrix_x) / 2}] $strip_middle
place_near [cells_named {u_xtrig/xtrig_out*}] $east_x [expr {($low + $high) / 2 + 4}]

check_pins_placed

write_db $level_dir/results/2_floorplan.odb
