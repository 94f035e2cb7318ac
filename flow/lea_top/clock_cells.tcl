# A buffer at a point (um), on an input net, driving a new net named after it.
# The net's name must differ from the cell's, or the written netlist declares
# one name twice.
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The clock gate above a register clock pin, through clock buffers, or "".
proc clock_gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Delay buffers in a row at one point, between a feed net and its loads.
proc delay_chain {prefix count loads feed x y} {
  global delay_buffer
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer $prefix$index $delay_buffer $x $y $feed]
    move_loads $loads $net
    set feed $net
  }
  return $feed
}

# The buffers from the clock port down to a register clock pin.
proc buffers_above {pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {![llength [$net getBTerms]]} {
    set inst [[$net getFirstOutput] getInst]
    set buffers [linsert $buffers 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# A buffer taken out, its loads moved to its input net.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
  odb::dbInst_destroy $inst
  move_loads $loads $input
  odb::dbNet_destroy $output
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# CLOCK GROUPS
# Delay buffers go in front of each group's point (a clock gate, a region's
# free tree, a partition's clock pin) until the group reaches the target at
# the slow corner: the latest group at the start that has no delay buffers
# in front of it, so that a group that came out late on new wires loses
# buffers rather than lifting every other group. The groups of one region
# first share buffers in front of the region's root. A group that comes out
# late loses buffers of its own again. measure returns the groups' mean
# arrivals (ps), points maps each group and region to the input pin that
# delay goes in front of, and regions maps each group to its region. The
# first pass stops short of the target, since a buffer's delay is only known
# once some are in.
proc balance_clock_groups {measure points regions prefix step {floor 0}} {
  set added 0
  set groups [{*}$measure]
  set natural {}
  dict for {key arrival} $groups {
    set buffers [delay_in_front [dict get $points $key]]
    if {[dict exists $regions $key]} { incr buffers [delay_in_front [dict get $points [dict get $regions $key]]] }
    if {$buffers == 0} { lappend natural $arrival }
  }
  if {![llength $natural]} { set natural [dict values $groups] }
  set target [tcl::mathfunc::max $floor {*}$natural]
  foreach pass {1 2 3 4} share {0.8 1.0 1.0 1.0} {
    set members {}
    dict for {key region} $regions {
      if {[dict exists $groups $key]} { dict lappend members $region $key }
    }
    set moved_by {}
    dict for {region keys} $members {
      set latest [tcl::mathfunc::max {*}[lmap key $keys { dict get $groups $key }]]
      set count [expr {int(floor($share * ($target - $latest) / $step))}]
      if {$count > 0} {
        insert_delay ${prefix}${pass}_$region $count [dict get $points $region]
        dict set moved_by $region $count
        incr added $count
      }
    }
    set planned {}
    dict for {key arrival} $groups {
      set region [expr {[dict exists $regions $key] ? [dict get $regions $key] : ""}]
      set before [expr {[dict exists $moved_by $region] ? [dict get $moved_by $region] : 0}]
      set count [expr {int(round(($share * ($target - $arrival) - $before * $step) / $step))}]
      set point [dict get $points $key]
      if {$count > 0} {
        insert_delay ${prefix}${pass}_$key $count $point
        incr added $count
      } elseif {$count < 0} {
        set count [expr {-min(-$count, [delay_in_front $point])}]
        for {set index 0} {$index < -$count} {incr index} {
          remove_buffer [[[$point getNet] getFirstOutput] getInst]
        }
        incr added $count
      }
      dict set planned $key [expr {$before + $count}]
    }
    set after [{*}$measure]
    set moved {}
    dict for {key count} $planned {
      if {$count >= 2} { lappend moved [expr {([dict get $after $key] - [dict get $groups $key]) / $count}] }
    }
    # The median, since a buffer that legalization put far from its pin
    # moves its own group by more. A late pass moves few groups by two
    # buffers or more, and one such group, 30 ps a buffer, once set the
    # step for every later pass, so fewer than five keep the step as it is.
    if {[llength $moved] >= 5} {
      set step [lindex [lsort -real $moved] [expr {[llength $moved] / 2}]]
    }
    set values [dict values $after]
    puts [format "Clock: pass %d, target %.1f ps, %d delay buffers in all, groups from %.1f to %.1f ps, %.1f ps a buffer" \
      $pass $target $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $step]
    set groups $after
  }
  return [list $added $step $groups $target]
}

# The delay buffers in a row in front of an input pin.
proc delay_in_front {iterm} {
  set count 0
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clk_(route_)?delay} [[$driver getInst] getName]]} { return $count }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Delay buffers in front of one input pin, at the pin.
proc insert_delay {prefix count iterm} {
  set prefix [regsub -all {[^A-Za-z0-9_]} $prefix _]
  lassign [$iterm getAvgXY] found x y
  delay_chain ${prefix}_ $count [list $iterm] [$iterm getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Clock arrivals (ps) at the partitions' clock pins, as lists by corner.
proc pin_arrivals {} {
  global partitions
  set result {}
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk_core]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $times clk_core] { dict lappend result $corner [sta::time_sta_ui $time] }
  }
  return $result
}

# The region of a clock pin: the number of the region buffer above it.
proc region_above {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set name [[$driver getInst] getName]
    if {[regexp {^clk_(?:free|gates|region)([0-9]+)$} $name match lane]} { return $lane }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  error "no region buffer above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean arrival (ps) of each clock group at one corner, on the current
# parasitics: each partition's registers (clock pin and the partition's own
# latency), each region's free registers and the registers behind each gate.
proc clock_groups {corner} {
  global partition_clock_latency
  lassign [::clock_arrival::measure clk_core] name pins means
  set times {}
  dict for {pin corners} $pins {
    set gate [clock_gate_of $pin]
    if {$gate ne ""} {
      set key gate:[$gate getName]
    } else {
      set key free[region_above [sta::sta_to_db_pin $pin]]
    }
    dict lappend times $key [sta::time_sta_ui [dict get $corners $corner]]
  }
  set latency [dict get $partition_clock_latency [dict get {slow ss fast ff} $corner]]
  if {$corner eq "slow"} { set latency [expr {$latency + $::partition_bias}] }
  set lane 0
  foreach time [dict get [pin_arrivals] $corner] {
    dict set times lane$lane [expr {$time + $latency}]
    incr lane
  }
  return [dict map {key values} $times { mean $values }]
}

# How much later (ps at SS) the top's groups must be than the partitions'
# registers so that they are not early at FF: the present offset at SS and
# the top's shortfall at FF over the delay buffers' ratio of FF to SS delay.
proc partition_bias {ratio} {
  set saved $::partition_bias
  set ::partition_bias 0.0
  set slow [clock_groups slow]
  set fast [clock_groups fast]
  set ::partition_bias $saved
  set offset [expr {[mean [dict values [dict filter $slow key {[fg]*}]]] - [mean [dict values [dict filter $slow key lane*]]]}]
  set short [expr {[mean [dict values [dict filter $fast key lane*]]] - [mean [dict values [dict filter $fast key {[fg]*}]]]}]
  return [expr {max(0.0, $offset + $short / $ratio)}]
}
set ::partition_bias 0.0

# The points in front of which each group and region takes delay, and the
# region of each group, found by name in a database that has the regions.
proc clock_points {} {
  global partitions
  set block [ord::get_db_block]
  set points {}
  set regions {}
  set lane 0
  foreach inst $partitions {
    dict set points lane$lane [$inst findITerm clk_core]
    dict set points region$lane [[$block findInst clk_region$lane] findITerm A]
    set free [$block findInst clk_free$lane]
    if {$free ne "NULL"} {
      dict set points free$lane [$free findITerm A]
      dict set regions free$lane region$lane
    }
    incr lane
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[catch {region_above $clock} lane]} continue
    dict set points gate:[$inst getName] $clock
    dict set regions gate:[$inst getName] region$lane
  }
  return [list $points $regions]
}

# Legalizes new delay buffers with the rest of the clock network held, so
# that a measurement sees the buffers on legal sites and the tree unmoved.
# With all set, the delay buffers are held too.
proc legalize_delay_buffers {displacement {all 0}} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {(!$all && [regexp {^clk_(route_)?delay} [$inst getName]]) || [$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        break
      }
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
