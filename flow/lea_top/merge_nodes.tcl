# MERGE NODES KEPT WHOLE
# A merge node compares the times at the heads of its two input queues, and
# the link from the node that feeds it reaches that compare in one cycle:
# valid into the queue's fill logic, then the fill-time multiplexers, then
# the 32-bit compares into low_first. Global placement pulls an input queue
# towards the node that feeds it, and a few of the node's own gates with it,
# while the rest of the node stays by its other input and its output. The
# link then crosses the distance three times in its cycle, queue to node,
# back to the multiplexers and to the compare again.
#
# After global placement every cell of a merge node that lies farther than
# the reach from the median x of the node's own logic (its queues left out)
# is brought to that reach on the side where it lay, at its own y, and the
# detailed placer that follows makes the placement legal. The link from the
# feeding node then crosses once, on the valid and data nets into the queue.
# Every node of the tree is treated the same way: leaves, branches and root.
# The reach is about the spread of a node's own logic (run TB17: the root's
# logic lay within 23 um of its median for 80% of its cells, a leaf's within
# 40 um), while the root's low queue lay 215 um from it.
set merge_reach 50.0

proc gather_merge_nodes {reach} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set members [dict create]
  set logic [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_err_merge/(u_root|g_branch\[[0-9]+\]\.u_node|g_leaf\[[0-9]+\]\.u_node)/(.+)$} $name -> node rest]} {
      continue
    }
    if {[$inst isFixed]} continue
    dict lappend members $node $inst
    if {![string match u_low_queue/* $rest] && ![string match u_high_queue/* $rest]} {
      set box [$inst getBBox]
      dict lappend logic $node [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[dict size $members] != 7} {
    error "merge nodes: found [dict size $members] nodes ([dict keys $members]), expected 7"
  }
  set total 0
  foreach node [lsort [dict keys $members]] {
    if {![dict exists $logic $node]} {
      error "merge nodes: $node has no cells outside its queues"
    }
    set xs [lsort -integer [dict get $logic $node]]
    set centre [lindex $xs [expr {[llength $xs] / 2}]]
    set moved 0
    foreach inst [dict get $members $node] {
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($x - $centre) <= $reach_dbu} continue
      set target [expr {$x < $centre ? $centre - $reach_dbu : $centre + $reach_dbu}]
      $inst setLocation [expr {$target - $width / 2}] [$box yMin]
      incr moved
    }
    puts [format "Place: merge node %s, logic at x = %.1f um, %d of %d cells brought within %.1f um" \
      $node [ord::dbu_to_microns $centre] $moved [llength [dict get $members $node]] $reach]
    incr total $moved
  }
  puts "Place: $total merge node cells brought within $reach um of their node's logic"
}

# The spread of each merge node after legalization: the median x of its own
# logic and of each input queue, and the farthest cell from that logic.
proc report_merge_nodes {} {
  set block [ord::get_db_block]
  set xs [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_err_merge/(u_root|g_branch\[[0-9]+\]\.u_node|g_leaf\[[0-9]+\]\.u_node)/(.+)$} $name -> node rest]} {
      continue
    }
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
