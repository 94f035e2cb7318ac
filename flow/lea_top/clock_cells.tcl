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
  for {set level 0} {$level < 32} {incr level} {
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
