source flow/common.tcl
source flow/lea_top/settings.tcl
source flow/revision_b/outline.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)
set plan [read_plan $::env(PLAN)]
set record [read_record $::env(RECORD)]

load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
  [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
read_verilog $::env(NETLIST)
link_design lea_top
read_constraints constraints/lea_top.func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# BUFFERS
# The netlist of record was written in A's clock stage and holds A's clock
# tree, delay buffers, port buffers and repair. B's stages build their own
# from placement on, and the clock stage needs every partition's clock pin on
# the clock port's net. So every buffer comes out, and with it the tree's
# dummy loads, whose outputs drive nothing.
set before [llength [$block getInsts]]
remove_buffers
set dummies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driving 1 }
  }
  if {!$driving} {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
set clock_net [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lea_lane"} continue
  if {[[$inst findITerm clk_core] getNet] ne $clock_net} { error "[$inst getName]/clk_core is not on the clock port's net" }
}
puts [format "Floorplan: %d buffers and %d dummy loads taken out of the netlist of record, %d cells left" \
  [expr {$before - [llength [$block getInsts]] - $dummies}] $dummies [llength [$block getInsts]]]

# DIE AND ROWS
# The die takes the plan's rows, and the partitions are B's.
set lane_master [[ord::get_db] findMaster lea_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
if {abs($lane_height - [plan_figure $plan lane_die_height_um]) > 0.001} {
  error "the partition's abstract is $lane_height um high, not the plan's [plan_figure $plan lane_die_height_um] um"
}
set width [expr {2 * $side_margin + $lanes * $lane_width + ($lanes - 1) * $channel}]
if {abs($width - $die_width) > 0.001} {
  error "partitions, channels and margins take $width um, not $die_width"
}
set rows [plan_figure $plan die_rows]
set die_height [expr {$rows * $row_height}]
puts [format "Floorplan: die %.3f x %.3f um (%d rows), partitions %.3f x %.3f um" $die_width $die_height $rows $lane_width $lane_height]
# The core starts two rows above the south edge, with rows under the
# partitions for the south pins' buffers, as in A.
set core_bottom [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# The partitions stand by A's rule, in one row over the south margin, each on
# the step of the M3 and M5 pitches, placed through the database. They must
# come out at the record's origins.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lea_lane"} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $lanes} { error "found [llength $partitions] partitions, not $lanes" }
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
  set record_inst [$record findInst $name]
  if {$record_inst eq "NULL" || [$record_inst getOrigin] ne [$inst getOrigin]} {
    error "$name does not stand at the record's origin"
  }
  incr index
}
check_macros

# TAPS AND BLOCKAGES
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2}] -halo_width_y $row_height
lassign $side_pin_window low high
foreach box [list [list 0 0 $side_margin $low] [list [expr {$die_width - $side_margin}] 0 $die_width $low] \
  [list $side_margin 0 [expr {$die_width - $side_margin}] $south_margin]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { ord::microns_to_dbu $value }]]
  $blockage setSoft
}

# POWER GRID
# The grid of A's floorplan. That script runs from the synthesized netlist to
# the database in one piece, with nothing to source on its own, so its grid
# commands are repeated here. The horizontal straps keep their pitch from the
# first row above the south margin, so the shorter core drops the northmost ones.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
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

set straps [dict create]
foreach layer {M6 M8} {
  dict set straps $layer [llength [strap_intervals $layer]]
}
puts [format "Floorplan: %d M6 and %d M8 straps" [dict get $straps M6] [dict get $straps M8]]

# PINS
copy_pins $record

# CROSS-TRIGGER REGISTERS
# The registers stand by A's rule, each lane's event register above its
# partition's evt pin, the matrix registers at the die's middle and the port
# registers in the east margin by their pins, fixed. The strip's middle is
# B's, 6.75 um lower than A's.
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
