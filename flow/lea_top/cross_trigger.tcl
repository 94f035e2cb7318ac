# CROSS-TRIGGER HOPS
# The worst setup path at the slow corner from each outer partition's event,
# register by register, to xtrig_out. A hop's repeated wire runs from the input
# of its first repeater to the output of its last, and is measured over the
# distance between those pins where three repeaters or more span 100 um or more.
proc pin_centre {pin} {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {pin} {
  return [[sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max] arrival]
}

proc distance {from to} {
  lassign [pin_centre $from] x0 y0
  lassign [pin_centre $to] x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

proc repeater {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [string match BUF* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]
}

set stages {u_xtrig/event_q* u_xtrig/out_pulse* u_xtrig/xtrig_out* xtrig_out*}
set report [open $level_dir/reports/cross_trigger.txt w]
puts $report [format "%-8s %3s %8s %8s %9s %10s %11s  %s" source hop slack span_um repeaters wire_um ps_per_100um "start -> end"]
set wire_delay 0.0
set wire_length 0.0
foreach lane {u_lane0 u_lane7} {
  set from [get_pins $lane/evt]
  set hop 0
  foreach stage $stages {
    incr hop
    set to [expr {[string match xtrig_out* $stage] ? [get_ports $stage] : [get_pins $stage/D]}]
    set path_end [lindex [find_timing_paths -from $from -to $to -path_delay max -corner slow] 0]
    set pins [data_pins [$path_end path]]
    set launch [lindex $pins 0]
    set end [lindex $pins end]

    set buffered [lmap pin $pins { expr {[repeater $pin] ? $pin : [continue]} }]
    set count [expr {[llength $buffered] / 2}]
    set length 0.0
    set rate "-"
    if {$count >= 3} {
      set first [lindex $buffered 0]
      set last [lindex $buffered end]
      set length [distance $first $last]
      if {$length >= 100} {
        set delay [sta::time_sta_ui [expr {[pin_arrival $last] - [pin_arrival $first]}]]
        set rate [format %.1f [expr {$delay / $length * 100}]]
        set wire_delay [expr {$wire_delay + $delay}]
        set wire_length [expr {$wire_length + $length}]
      }
    }
    puts $report [format "%-8s %3d %8s %8.1f %9d %10.1f %11s  %s -> %s" $lane $hop [sta::format_time [$path_end slack] 1] \
      [distance $launch $end] $count $length $rate [pin_label $launch] [sta::get_full_name $end]]
    report_checks -from $from -to $to -path_delay max -corner slow -fields {fanout cap slew} -digits 1 \
      >> $level_dir/reports/cross_trigger_paths.txt
    if {[$end is_top_level_port]} break
    set from [$end instance]
  }
}
if {$wire_length > 0} {
  puts $report [format "repeated M6/M7 wire: %.1f ps per 100 um over %.0f um" [expr {$wire_delay / $wire_length * 100}] $wire_length]
}
close $report
puts "Timing: cross-trigger hops in reports/cross_trigger.txt"
