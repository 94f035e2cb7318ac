# SCAN ORDER ALONG THE CLOCK TREE
# Chains stitched by location cross from one clock branch to the next at
# almost every flop, and each such link needs hold buffers in shift. Once the
# tree is built, each chain keeps its flops and ports, and its flops are put in
# the order of their leaf nets, west to east, so that a link crosses branches
# only where one leaf ends. A synchronizer's stages stay together, in order,
# and never end a chain.

proc restitch_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

# The scan input reached from a net, through buffers.
proc restitch_next {net seen} {
  set nets [list $net]
  for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
    set buffers {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen $inst]} { return $inst }
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffers [[$inst findITerm Y] getNet] }
      }
    }
    set nets $buffers
  }
  return ""
}

# The flops of one chain in their present order.
proc restitch_chain {index} {
  set block [ord::get_db_block]
  set flops {}
  set seen [dict create]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set next [restitch_next $net $seen]] ne ""} {
    lappend flops $next
    dict set seen $next 1
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc restitch_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [restitch_driver $net]
  if {$driver eq ""} { error "[$flop getName] has an undriven clock" }
  lassign [$driver getLocation] x y
  return [list $x $y [$net getName]]
}

proc restitch_chains {chain_ports record_file} {
  set record [open $record_file w]
  puts $record "# port domain length first last"
  set block [ord::get_db_block]
  set links 0
  set crossings_before 0
  set crossings_after 0
  set chains {}
  dict for {domain indices} $chain_ports {
    foreach index $indices { lappend chains [list $domain $index] }
  }
  foreach chain $chains {
    lassign $chain domain index
    set flops [restitch_chain $index]
    if {![llength $flops]} { error "scan_in\[$index\] reaches no flop" }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set scan_in [$block findBTerm "scan_in\[$index\]"]

    # Units: a synchronizer's stages, or one flop.
    set units {}
    set synchronizers [dict create]
    foreach flop $flops {
      if {[regexp {^(.*)[./]stage([0-9]+)(\$|$)} [$flop getName] -> prefix stage]} {
        if {![dict exists $synchronizers $prefix]} { lappend units [list sync $prefix] }
        dict set synchronizers $prefix $stage $flop
      } else {
        lappend units [list flop $flop]
      }
    }
    set keyed {}
    foreach unit $units {
      lassign $unit kind name
      if {$kind eq "sync"} {
        set stages [dict get $synchronizers $name]
        set members [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
      } else {
        set members [list $name]
      }
      lassign [restitch_leaf [lindex $members 0]] leaf_x leaf_y leaf
      lassign [[lindex $members 0] getLocation] x y
      lappend keyed [list $leaf_x $leaf_y $leaf $x $members]
    }
    set sorted [lsort -integer -index 3 $keyed]
    set sorted [lsort -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    # The chain may not end on a synchronizer.
    set last [expr {[llength $sorted] - 1}]
    for {set i $last} {$i >= 0 && [llength [lindex $sorted $i 4]] > 1} {incr i -1} {}
    if {$i < 0} { error "chain $index holds only synchronizers" }
    if {$i != $last} { set sorted [concat [lreplace $sorted $i $i] [list [lindex $sorted $i]]] }
    set order [concat {*}[lmap entry $sorted { lindex $entry 4 }]]
    if {[llength $order] != [llength $flops]} { error "chain $index: [llength $order] flops after sorting, [llength $flops] before" }

    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
      if {[lindex [restitch_leaf $a] 2] ne [lindex [restitch_leaf $b] 2]} { incr crossings_before }
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      if {[lindex [restitch_leaf $a] 2] ne [lindex [restitch_leaf $b] 2]} { incr crossings_after }
    }

    # Connections
    set net [$scan_in getNet]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $scan_out disconnect
    $scan_out connect $net
    incr links [llength $order]
    puts $record "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }

  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
  }
  close $record
  if {$links != $total} { error "the chains hold $links flops of $total" }

  # Buffers that fed only scan inputs are left without loads.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "Scan restitch: $links flops in [llength $chains] chains, links across leaf nets $crossings_before before and $crossings_after after, $removed scan buffers removed"
}
