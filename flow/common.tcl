# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_tags {L R SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set site_width 0.054
set row_height 0.27

# Setup is judged at SS and hold at FF, and the views of a hardened block are
# written one corner a session. The SRAMs have one typical view, read into every corner.
proc load_libraries {{corners {slow SS fast FF}} {extra_lefs {}} {extra_libs {}}} {
  global platform_dir lib_dir vt_tags sram_masters

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }

  # The kit's FF and SS views of some XOR cells differ in their arcs, and the
  # SRAM views are read once for each corner.
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach tag $vt_tags {
      set vt [dict get {L LVT R RVT SL SLVT} $tag]
      foreach file {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
        set file [string map [list * ${vt}_${kit_corner}_nldm] $file]
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
      }
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] { read_liberty -corner $corner $lib }
    }
  }
}

# STRICT CONSTRAINTS
# OpenSTA only warns when a query matches nothing. While the SDC is read, each
# pattern of a query must match on its own, or the stage stops.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
  set found [::strict::$query {*}$args]
  if {[lsearch -exact $args -of_objects] >= 0 || [llength $args] == 0} {
    if {![llength $found]} { error "$query $args matches nothing" }
    return $found
  }
  set flags [lrange $args 0 end-1]
  foreach pattern [lindex $args end] {
    if {![llength [::strict::$query {*}$flags -quiet $pattern]]} {
      error "$query $pattern matches nothing"
    }
  }
  return $found
}

proc read_constraints {sdc} {
  global strict_queries
  namespace eval ::strict {}
  foreach query $strict_queries {
    rename ::$query ::strict::$query
    interp alias {} ::$query {} strict_query $query
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $strict_queries {
    interp alias {} ::$query {}
    rename ::strict::$query ::$query
  }
  if {$failed} { error "$sdc: $message" }
}

# CHECKS
# Before stitching, the open SI pins and scan outputs are the only endpoints
# allowed without a check.
proc open_scan_pin {name} {
  set block [ord::get_db_block]
  if {[string match scan_out* $name]} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm ne "NULL" && [$bterm getNet] eq "NULL"}]
  }
  if {![string match */SI $name]} { return 0 }
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 end-3]]]
  return [expr {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"}]
}

proc check_constrained {{chains stitched}} {
  set failed 0
  foreach problem [sta::check_timing_cmd 1 1 0 1 1 0 0] {
    set objects [lrange $problem 1 end]
    if {$chains eq "open"} {
      set objects [lmap object $objects { expr {[open_scan_pin $object] ? [continue] : $object} }]
    }
    if {![llength $objects]} continue
    puts "Error: [lindex $problem 0]"
    foreach object [lrange $objects 0 19] { puts "  $object" }
    incr failed
  }
  if {$failed} { error "the constraints leave part of the design untimed" }
}

# Every supply pin on a net, and once the cells sit in rows, on the grid too.
proc check_supplies {{placement legal}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr loose
      }
    }
  }
  if {$loose} { error "$loose supply pins are unconnected" }
  if {$placement eq "legal"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file [file join $::env(LEVEL_DIR) reports grid_$net.rpt]
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set bad 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      puts "Error: $name is not fixed"; incr bad
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "Error: $name lies outside the die"; incr bad
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "Error: $name is off the manufacturing grid"; incr bad
    }
    foreach other $macros {
      if {$other eq $macro} break
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "Error: $name overlaps [$other getName]"; incr bad
      }
    }
  }
  if {$bad} { error "$bad illegal macro placements" }
  return $macros
}

proc report_stage {stage} {
  puts "Stage $stage: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"
}

# PINS
# Supply straps on a layer, as {low high} intervals across its preferred direction.
proc strap_intervals {layer_name} {
  set block [ord::get_db_block]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          lappend intervals [list [$box xMin] [$box xMax]]
        } else {
          lappend intervals [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $intervals
}

# The first track of the layer at or past the coordinate (in DBU) that keeps a
# pin clear of every interval.
proc free_track {layer_name position blocked} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set index [expr {max(0, int(ceil(double($position - $origin) / $step)))}]
  for {} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    set free 1
    foreach interval $blocked {
      lassign $interval low high
      if {$track > $low - $clearance && $track < $high + $clearance} { set free 0; break }
    }
    if {$free} { return $track }
  }
  error "no free $layer_name track past [ord::dbu_to_microns $position] um"
}

# One pin on an edge (N, S, E or W), centred on a coordinate along it, in DBU.
proc place_edge_pin {pin layer_name side position} {
  set die [[ord::get_db_block] getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set depth 0.4
  set along [ord::dbu_to_microns $position]
  set half [expr {$depth / 2}]
  switch $side {
    N { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $half}]]; set size [list $width $depth] }
    S { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $half}]]; set size [list $width $depth] }
    E { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $half}] $along]; set size [list $depth $width] }
    W { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $half}] $along]; set size [list $depth $width] }
  }
  place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Pins in order along an edge, spread evenly from one coordinate to another (um)
# and alternated over the layers. A pin stays two tracks from the last one on its layer.
# Within a span of {from to layer} (um) every pin takes that span's layer.
proc place_edge_pins {pins side from to layers {blocked {}} {spans {}}} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set last {}
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    foreach span $spans {
      lassign $span low high span_layer
      if {$along >= $low && $along <= $high} { set layer $span_layer }
    }
    set target [ord::microns_to_dbu $along]
    if {[dict exists $last $layer]} {
      set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
      set target [expr {max($target, [dict get $last $layer] + 2 * $pitch)}]
    }
    set intervals [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
    set position [free_track $layer $target $intervals]
    place_edge_pin $pin $layer $side $position
    dict set last $layer $position
    incr index
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
  }
  if {[llength $unplaced]} { error "pins without a place: $unplaced" }
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Sign-off holds scan_en constant in each mode. The flow leaves it free, so
# that the shift paths and the SE pins get hold repair, and drops its setup
# check, which no mode has.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# REPORTS
# The data pins of a path, from the pin that launches it (a register's output,
# an input port or a block's output) to its end. A block's path starts at the
# clock source, and its first output on the path launches it.
proc data_pins {path} {
  set pins [lreverse [$path pins]]
  set index [expr {max(0, [lsearch -exact $pins [[$path start_path] pin]])}]
  if {[sta::is_clock_src [lindex $pins $index]]} {
    for {incr index} {$index < [llength $pins] - 1 && ![[lindex $pins $index] is_driver]} {incr index} {}
  }
  return [lrange $pins $index end]
}

proc pin_label {pin} {
  if {[$pin is_top_level_port]} { return [sta::get_full_name $pin] }
  return [sta::get_full_name [$pin instance]]
}

proc path_levels {pins} {
  set insts {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  set levels [llength $insts]
  if {![[lindex $pins 0] is_top_level_port]} { incr levels -1 }
  if {![[lindex $pins end] is_top_level_port]} { incr levels -1 }
  return $levels
}

# Setup at the slow corner and hold at the fast one, with the worst paths as a table.
proc report_placed_timing {dir {count 40}} {
  set summary [open $dir/timing.txt w]
  foreach {corner check name} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    set worst [sta::format_time [sta::worst_slack_scene $scene $check] 1]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]
    puts "Timing: $name at $corner, worst slack $worst ps, total negative slack $total ps"
    puts $summary "${name}_${corner}_wns_ps $worst"
    puts $summary "${name}_${corner}_tns_ps $total"

    set table [open $dir/paths_$name.txt w]
    puts $table [format "%9s %6s  %s" slack levels "start -> end"]
    foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set pins [data_pins [$path_end path]]
      puts $table [format "%9s %6d  %s -> %s" [sta::format_time [$path_end slack] 1] [path_levels $pins] \
        [pin_label [lindex $pins 0]] [sta::get_full_name [lindex $pins end]]]
    }
    close $table
    report_checks -path_delay $check -corner $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/checks_$name.txt
  }
  close $summary
}

# DETAILED ROUTING OF A ROUTED DATABASE
# A cell or wire changed beside a routed pin can leave that pin without an
# access point (DRT-1231), although its own net was not touched (runs E1 and
# E2). The wires of such a net are destroyed too, and the router starts again.
proc detailed_route_again {report} {
  set block [ord::get_db_block]
  set_thread_count [ord::thread_count]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 4 || ![llength $pins]} { error "detailed route: $message" }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { error "detailed route: no instance for pin $pin" }
      set net [[$inst findITerm [file tail $pin]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "Route: wires of [$net getName] destroyed for pin $pin"
    }
  }
}

