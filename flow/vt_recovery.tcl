# Threshold-voltage recovery on the routed database. An SLVT cell and its LVT
# twin share one footprint and pin layout, so a swap needs no new routing.
source flow/common.tcl
set level_dir $::env(LEVEL_DIR)
set design $::env(DESIGN)
set source $::env(SOURCE_STAGE)
set slvt_limit 0.25
set setup_floor 5.0

# The top times its partitions by their views.
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
  load_libraries {slow SS fast FF} [list $views/lea_lane.lef] \
    [dict create slow $views/lea_lane_ss.lib fast $views/lea_lane_ff.lib]
} else {
  load_libraries
}
read_db $level_dir/results/$source.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $level_dir/results/$source.spef

proc slvt_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name] && ![string match {TAPCELL*} $name] && ![string match {FILLER*} $name] && ![string match {DECAP*} $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc logic_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    incr count
  }
  return $count
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap {inst from to} {
  set name [string map [list $from $to] [[$inst getMaster] getName]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

# SWAP BY SLACK
# Cells with the most setup slack at SS go first. After each pass the swaps on
# paths under the floor are undone.
set total [logic_cell_count]
set start [llength [slvt_cells]]
puts "Vt: $start SLVT of $total cells before recovery"
foreach threshold {150 100 70 50 35} {
  # Slacks are read before any swap, so that timing is updated once a pass.
  set chosen {}
  foreach inst [slvt_cells] {
    if {[cell_slack $inst] > $threshold} { lappend chosen $inst }
  }
  set swapped {}
  foreach inst $chosen {
    if {[swap $inst _SL _L]} { lappend swapped $inst }
  }
  set undone 0
  set worst [sta::format_time [sta::worst_slack_cmd max] 3]
  while {$worst < $setup_floor && [llength $swapped]} {
    set late {}
    set kept {}
    foreach inst $swapped {
      if {[cell_slack $inst] < $setup_floor} { lappend late $inst } else { lappend kept $inst }
    }
    foreach inst $late {
      swap $inst _L _SL
      incr undone
    }
    if {[llength $kept] == [llength $swapped]} break
    set swapped $kept
    set worst [sta::format_time [sta::worst_slack_cmd max] 3]
  }
  set share [expr {double([llength [slvt_cells]]) / $total}]
  puts [format "Vt: threshold %d ps, %d swapped to LVT, %d undone, SLVT %.1f%%, worst setup %.1f ps" \
    $threshold [llength $swapped] $undone [expr {100 * $share}] $worst]
  if {$share <= $slvt_limit - 0.01} break
}

# SETUP AND SLEW BY VT
# The routed wires can leave a few paths short of setup and a few nets over
# the slew limit that the estimate had within it (runs T19 and L12). Cells on
# paths under the setup margin at SS, and the drivers of pins over the slew
# target, go to SLVT, which needs no new routing either. A swap that takes
# its cell's hold slack under the hold floor is undone.
set setup_margin 10.0
set slew_target 300.0
set hold_floor 10.0

proc fast_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return "" }
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} { return "" }
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

proc cell_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap_faster {insts} {
  global hold_floor
  set before {}
  foreach inst $insts {
    dict set before $inst [list [[$inst getMaster] getName] [cell_hold $inst]]
    $inst swapMaster [[ord::get_db] findMaster [fast_twin $inst]]
  }
  set undone 0
  dict for {inst record} $before {
    lassign $record name hold
    if {[cell_hold $inst] < min($hold, $hold_floor)} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      incr undone
    }
  }
  return [expr {[llength $insts] - $undone}]
}

for {set pass 1} {$pass <= 5} {incr pass} {
  set chosen {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    incr ends
    foreach pin [data_pins [$path_end path]] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[fast_twin $inst] ne "" && $inst ni $chosen} { lappend chosen $inst }
    }
  }
  if {!$ends || ![llength $chosen]} break
  set kept [swap_faster $chosen]
  puts [format "Vt: setup pass %d, %d endpoints under %.0f ps, %d of %d cells to SLVT, worst setup %.1f ps" \
    $pass $ends $setup_margin $kept [llength $chosen] [sta::format_time [sta::worst_slack_cmd max] 3]]
  if {!$kept} break
}

set drivers {}
set over 0
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} continue
  incr over
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [fast_twin [$driver getInst]] ne ""} { lappend drivers [$driver getInst] }
  }
}
set kept [swap_faster [lsort -unique $drivers]]
puts [format "Vt: %d pins over %.0f ps, %d of %d drivers to SLVT, worst setup %.1f ps, SLVT %.1f%%" \
  $over $slew_target $kept [llength [lsort -unique $drivers]] [sta::format_time [sta::worst_slack_cmd max] 3] \
  [expr {100.0 * [llength [slvt_cells]] / $total}]]

# HOLD BY VT
# Detailed routing moved some short paths by up to 31 ps from their global
# routes (run T19). Cells on paths short of hold at FF that have setup room
# go one flavour slower (SLVT to LVT, LVT to RVT), in up to three passes, and
# a swap that takes its cell's setup slack under the setup floor is undone.
set hold_margin 5.0
set setup_room 60.0

proc slow_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return "" }
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} name] && ![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} name]} { return "" }
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

for {set pass 1} {$pass <= 3} {incr pass} {
  # Setup is read only once every path is walked, since reading it updates
  # timing under the paths.
  set candidates {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
    incr ends
    foreach pin [data_pins [$path_end path]] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[slow_twin $inst] ne "" && $inst ni $candidates} { lappend candidates $inst }
    }
  }
  set chosen {}
  foreach inst $candidates {
    if {[cell_slack $inst] >= $setup_room} { lappend chosen $inst }
  }
  if {!$ends || ![llength $chosen]} break
  set before {}
  foreach inst $chosen {
    dict set before $inst [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [slow_twin $inst]]
  }
  set undone 0
  dict for {inst name} $before {
    if {[cell_slack $inst] < $setup_floor} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      incr undone
    }
  }
  puts [format "Vt: hold pass %d, %d endpoints under %.0f ps at FF, %d of %d cells slower, worst hold %.1f ps" \
    $pass $ends $hold_margin [expr {[llength $chosen] - $undone}] [llength $chosen] [sta::format_time [sta::worst_slack_cmd min] 3]]
}

write_db $level_dir/results/7_vt.odb
write_def $level_dir/results/7_vt.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/results/7_vt.v
report_placed_timing $level_dir/reports
