# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# far ahead of the registers that they talk to. Their clock pins are taken off
# the clock net before the tree is built and then driven by a buffer beside
# the nearest ungated leaf buffer, so they share the registers' insertion delay.

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match *fakeram* [$master getName]]} continue
    lappend pins [$inst findITerm clk]
  }
  return $pins
}

proc detach_sram_clocks {} {
  set detached {}
  foreach iterm [sram_clock_pins] {
    if {![llength [[$iterm getNet] getBTerms]]} {
      error "[[$iterm getInst] getName] is clocked by [[$iterm getNet] getName], not by a clock port"
    }
    lappend detached [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

# A leaf buffer is ungated when the buffers above it lead to a port.
proc ungated_leaf {inst} {
  set seen 0
  while {$seen < 32} {
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq {} || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
    incr seen
  }
  return 0
}

# The tree builder also names the buffers in front of the clock gates
# clkbuf_leaf_*, and those run well ahead of the registers. Only a leaf that
# clocks registers itself is taken.
proc register_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [string match {ICG*} [$master getName]] || [string match {BUF*} [$master getName]]} continue
      return 1
    }
  }
  return 0
}

proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    if {[ungated_leaf $inst] && [register_leaf $inst]} { lappend leaves $inst }
  }
  if {![llength $leaves]} { error "no ungated leaf buffer for the SRAM clocks" }

  # Each SRAM gets a buffer of its own beside the nearest register leaf, fed
  # from the same branch net. On the leaf net itself, the macro's pin and its
  # wire took a leaf of 21 registers over the clock slew limit at TT (run L8).
  set index 0
  foreach entry $detached {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isInputSignal]} { set branch [$leaf_iterm getNet] }
    }
    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $branch
      } else {
        [$buffer findITerm [$mterm getName]] connect $net
      }
    }
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    puts "Clock: [[$iterm getInst] getName]/clk on [$net getName] from [$branch getName],\
 [format %.1f [ord::dbu_to_microns $best_distance]] um from [$best getName]"
    incr index
  }
}
