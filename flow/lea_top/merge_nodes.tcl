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
# After global placement each combinational gate of a merge node (leaves,
# branches and root, their queues included) that lies more than the reach
# from the median x of the pins it connects to is moved to that median, at
# its own y, and the detailed placer that follows makes the placement legal.
# Registers and clock gates stay where global placement put them, and clock
# nets, scan_en and nets of more than max_pins pins are not counted. The
# medians are taken before any gate moves.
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

proc place_merge_gates {reach max_pins} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set nodes {}
  set moves {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set node [merge_node_of $name]
    if {$node eq ""} continue
    lappend nodes $node
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isSequential] || [string match ICG* [$master getName]]} continue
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
    if {[llength $xs] == 0} continue
    set xs [lsort -integer $xs]
    set median [lindex $xs [expr {[llength $xs] / 2}]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($x - $median) > $reach_dbu} {
      lappend moves [list $inst $name $node $x $median]
    }
  }
  set nodes [lsort -unique $nodes]
  if {[llength $nodes] != 7} {
    error "merge nodes: found [llength $nodes] nodes ($nodes), expected 7"
  }
  set counts [dict create]
  foreach move $moves {
    lassign $move inst name node x median
    set box [$inst getBBox]
    $inst setLocation [expr {$median - ([$box xMax] - [$box xMin]) / 2}] [$box yMin]
    dict incr counts $node
    puts [format "Place: merge gate %s moved from x = %.1f to %.1f um" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $median]]
  }
  foreach node $nodes {
    set count [expr {[dict exists $counts $node] ? [dict get $counts $node] : 0}]
    puts "Place: merge node $node, $count gates moved to their connections"
  }
  puts "Place: [llength $moves] merge node gates more than $reach um from their connections moved"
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
