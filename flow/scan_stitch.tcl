set block [ord::get_db_block]

# The port that clocks a register, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY DOMAIN
# Each chain stays in one clock domain, so it needs no lock-up latch. A unit is
# one flop, or the stages of one synchronizer in order. A synchronizer's stages
# stay together and never end a chain, so each stage but the last feeds only
# the next one.
set domains [dict create]
set synchronizers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} { error "[$inst getName] has no clock from a port" }
  if {[regexp {^(.*)[./]stage([0-9]+)(\$|$)} [$inst getName] -> prefix stage]} {
    dict set synchronizers $domain $prefix $stage $inst
  } else {
    dict lappend domains $domain [list $inst]
  }
}
dict for {domain groups} $synchronizers {
  dict for {prefix stages} $groups {
    set unit {}
    foreach stage [lsort -integer [dict keys $stages]] { lappend unit [dict get $stages $stage] }
    dict lappend domains $domain $unit
  }
}

# CHAINS FOR EACH DOMAIN
# The level's settings give each clock its chain ports, taken from west to
# east. A domain's flops are cut into columns of equal count, one a chain. A
# chain climbs the west half of a tall column and comes back down the east
# half, so that it starts and ends near the south edge. In a column wider than
# tall, as in the top's strip, it runs east along the south half and back west
# along the north half.
set flop_counts {}
dict for {domain units} $domains {
  if {![dict exists $chain_ports $domain]} { error "no chain ports for the flops of $domain" }
  set count 0
  foreach unit $units { incr count [llength $unit] }
  dict set flop_counts $domain $count
}

proc ports_by_x {indices} {
  set block [ord::get_db_block]
  set keyed [lmap index $indices { list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin] }]
  return [lmap pair [lsort -integer -index 1 $keyed] { lindex $pair 0 }]
}

proc by_coordinate {units axis {direction -increasing}} {
  set keyed [lmap unit $units { list [lindex [centre_of [lindex $unit 0]] $axis] $unit }]
  return [lmap pair [lsort -integer $direction -index 0 $keyed] { lindex $pair 1 }]
}

set chains {}
foreach domain [dict keys $domains] {
  set units [by_coordinate [dict get $domains $domain] 0]
  set ports [ports_by_x [dict get $chain_ports $domain]]
  set count [llength $ports]
  set flops [dict get $flop_counts $domain]
  if {ceil(double($flops) / $count) > $max_chain_length} {
    error "$domain needs chains over $max_chain_length flops with $count ports"
  }

  # Columns of equal flop count, west to east.
  set columns {}
  set column {}
  set filled 0
  foreach unit $units {
    lappend column $unit
    incr filled [llength $unit]
    if {$filled >= ([llength $columns] + 1) * double($flops) / $count} {
      lappend columns $column
      set column {}
    }
  }
  if {[llength $column]} { lappend columns $column }

  set index 0
  foreach column $columns {
    set xs [lmap unit $column { lindex [centre_of [lindex $unit 0]] 0 }]
    set ys [lmap unit $column { lindex [centre_of [lindex $unit 0]] 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set half [expr {[llength $column] / 2}]
    if {$wide} {
      set column [by_coordinate $column 1]
      set path [concat [by_coordinate [lrange $column 0 [expr {$half - 1}]] 0] \
        [by_coordinate [lrange $column $half end] 0 -decreasing]]
    } else {
      set path [concat [by_coordinate [lrange $column 0 [expr {$half - 1}]] 1] \
        [by_coordinate [lrange $column $half end] 1 -decreasing]]
    }

    # A synchronizer may not end a chain: the last single flop moves behind it.
    set last [expr {[llength $path] - 1}]
    for {set i $last} {$i >= 0 && [llength [lindex $path $i]] > 1} {incr i -1} {}
    if {$i < 0} { error "a chain in $domain holds only synchronizers" }
    if {$i != $last} {
      set path [concat [lreplace $path $i $i] [list [lindex $path $i]]]
    }

    lappend chains [list [lindex $ports $index] $domain [concat {*}$path]]
    incr index
  }
}

# CONNECTIONS
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set record [open $::env(LEVEL_DIR)/reports/scan_chains.txt w]
puts $record "# port domain length first last"
foreach chain $chains {
  lassign $chain index domain flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  $scan_out connect $net
  puts $record "$index $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $record
puts "Scan stitch: [llength $chains] chains, [join [lmap chain $chains { llength [lindex $chain 2] }] { }] flops"
