# MERGE NODE GATES BY THEIR CONNECTIONS
# A merge node compares the times at the heads of its two input queues, and
# the link from the node that feeds it reaches that compare in one cycle:
# valid into the queue's fill logic, the fill-time multiplexers and their
# select, then the 32-bit compares into low_first. Global placement may leave
# a gate of that cone far from every gate it connects to. On run TB17 the
# root's low queue and its fill-time multiplexers lay by the lower branch,
# while the inverter that selects them lay by the rest of the root, about
# 200 um east, so the link crossed that distance three times in its cycle.
#
# After global placement the gates of each node are given a side: a gate
# whose inputs come from one input queue's cells and from outside the node,
# and from no other cell of the node, belongs to that input, and so does a
# gate whose inputs all come from outside the node and that drives only one
# input's cells. The fill logic, the fill-time multiplexers, their select
# and the watermark inverters of an input so come with its queue, and only
# the compares, which take both inputs, stay with the node's registers. A
# gate of a side farther than the reach from the median x of its queue is
# brought to that reach, at its own y. Then a gate of the tree that lies
# outside the span of the pins it connects to, by more than the reach, goes
# to their median, pass after pass until none moves. The link then crosses
# its distance once, on the fill times into the compare. Registers and clock
# gates stay where global placement put them, and clock nets, scan_en and
# nets of more than max_pins pins are not counted. The detailed placer that
# follows makes the placement legal.
#
# Bringing the whole low queue to the root instead put it into the readout
# buffer's crowded centre of the strip: the first global route of A's top
# ended with 8,712 overflows against 941 (see the run records).
set merge_reach 50.0
set merge_max_pins 100

proc merge_node_of {name} {
  if {[regexp {^u_err_merge/(u_root|g_branch\[[0-9]+\]\.u_node|g_leaf\[[0-9]+\]\.u_node)/} $name -> node]} {
    return $node
  }
  return ""
}

proc merge_gate_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} continue
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [$other getInst] ne $inst} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

proc merge_gate_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [$other getInst] ne $inst} {
        lappend loads [$other getInst]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads port
    }
  }
  return $loads
}

proc place_merge_gates {reach max_pins {passes 10}} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  # node and part of every cell of the merge tree: low or high for the
  # cells of an input queue, core for the node's registers and clock gates,
  # open for the node's other gates until they are given a side
  set node_of [dict create]
  set part_of [dict create]
  set queue_x [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set node [merge_node_of $name]
    if {$node eq ""} continue
    set rest [string range $name [string length "u_err_merge/$node/"] end]
    set master [$inst getMaster]
    if {[string match u_low_queue/* $rest]} {
      set part low
    } elseif {[string match u_high_queue/* $rest]} {
      set part high
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
      set part core
    } else {
      set part open
    }
    dict set node_of $inst $node
    dict set part_of $inst $part
    if {$part eq "low" || $part eq "high"} {
      set box [$inst getBBox]
      dict lappend queue_x "$node $part" [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set nodes [lsort -unique [dict values $node_of]]
  if {[llength $nodes] != 7} {
    error "merge nodes: found [llength $nodes] nodes ($nodes), expected 7"
  }
  # A gate joins an input's side when its inputs come from that side's cells
  # and from outside the node, and from nothing else of the node, or when
  # its inputs all come from outside the node and it drives only that side.
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst part} $part_of {
      if {$part ne "open"} continue
      set node [dict get $node_of $inst]
      set sides {}
      set other 0
      set outside 0
      foreach driver [merge_gate_drivers $inst] {
        if {![dict exists $node_of $driver] || [dict get $node_of $driver] ne $node} {
          incr outside
          continue
        }
        set driver_part [dict get $part_of $driver]
        if {$driver_part eq "low" || $driver_part eq "high"} {
          lappend sides $driver_part
        } else {
          incr other
        }
      }
      set sides [lsort -unique $sides]
      set side ""
      if {$other == 0 && [llength $sides] == 1} {
        set side [lindex $sides 0]
      } elseif {$other == 0 && [llength $sides] == 0 && $outside > 0} {
        set load_sides {}
        foreach load [merge_gate_loads $inst] {
          if {$load eq "port" || ![dict exists $part_of $load] || [dict get $node_of $load] ne $node} {
            lappend load_sides none
          } else {
            lappend load_sides [dict get $part_of $load]
          }
        }
        set load_sides [lsort -unique $load_sides]
        if {[llength $load_sides] == 1 && [lindex $load_sides 0] in {low high}} {
          set side [lindex $load_sides 0]
        }
      }
      if {$side ne ""} {
        dict set part_of $inst $side
        set changed 1
      }
    }
  }
  # Each side's gates come within the reach of the median x of their queue.
  set counts [dict create]
  set moved 0
  dict for {inst part} $part_of {
    if {$part ne "low" && $part ne "high"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *_queue/* $name]} continue
    set node [dict get $node_of $inst]
    set xs [lsort -integer [dict get $queue_x "$node $part"]]
    set centre [lindex $xs [expr {[llength $xs] / 2}]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict incr counts "$node $part" 0
    if {abs($x - $centre) <= $reach_dbu} continue
    set target [expr {$x < $centre ? $centre - $reach_dbu : $centre + $reach_dbu}]
    $inst setLocation [expr {$target - ([$box xMax] - [$box xMin]) / 2}] [$box yMin]
    dict incr counts "$node $part"
    incr moved
  }
  foreach key [lsort [dict keys $counts]] {
    lassign $key node part
    puts "Place: merge node $node, $part side: [dict get $counts $key] gates brought to their queue"
  }
  # A gate of the tree left outside the span of the pins that it connects
  # to, by more than the reach, goes to their median. Passes repeat, so that
  # a chain of such gates follows.
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moves {}
    dict for {inst part} $part_of {
      if {$part eq "core"} continue
      set xs [merge_gate_pins_x $inst $max_pins]
      if {[llength $xs] == 0} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < [lindex $xs 0] - $reach_dbu || $x > [lindex $xs end] + $reach_dbu} {
        lappend moves [list $inst [lindex $xs [expr {[llength $xs] / 2}]]]
      }
    }
    foreach move $moves {
      lassign $move inst target
      set box [$inst getBBox]
      $inst setLocation [expr {$target - ([$box xMax] - [$box xMin]) / 2}] [$box yMin]
    }
    puts "Place: pass $pass, [llength $moves] merge node gates outside their connections moved to them"
    incr moved [llength $moves]
    if {[llength $moves] == 0} break
  }
  if {$pass > $passes} {
    error "merge nodes: gates still moving after $passes passes"
  }
  puts "Place: $moved merge node gate moves"
}

# The x of the pins that a gate connects to, sorted, clock nets, scan_en and
# nets of more than max_pins pins left out.
proc merge_gate_pins_x {inst max_pins} {
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} continue
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set pins [$net getITerms]
    if {[llength $pins] > $max_pins} continue
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer $xs]
}

# The spread of each merge node after legalization: the median x of its own
# logic and of each input queue, and the farthest cell from that logic.
proc report_merge_nodes {} {
  set block [ord::get_db_block]
  set xs [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set node [merge_node_of $name]
    if {$node eq ""} continue
    set rest [string range $name [string length "u_err_merge/$node/"] end]
    set part logic
    if {[string match u_low_queue/* $rest]} {
      set part low_queue
    } elseif {[string match u_high_queue/* $rest]} {
      set part high_queue
    }
    set box [$inst getBBox]
    dict lappend xs $node $part [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  foreach node [lsort [dict keys $xs]] {
    set parts [dict create]
    foreach {part x} [dict get $xs $node] {
      dict lappend parts $part $x
    }
    set line "Place: merge node $node"
    set logic_x [lsort -real [dict get $parts logic]]
    set centre [lindex $logic_x [expr {[llength $logic_x] / 2}]]
    set farthest 0.0
    foreach part {logic low_queue high_queue} {
      set sorted [lsort -real [dict get $parts $part]]
      append line [format ", %s at x = %.1f um" [string map {_ " "} $part] [lindex $sorted [expr {[llength $sorted] / 2}]]]
      foreach x $sorted {
        set farthest [expr {max($farthest, abs($x - $centre))}]
      }
    }
    append line [format ", farthest cell %.1f um from its logic" $farthest]
    puts $line
  }
}
