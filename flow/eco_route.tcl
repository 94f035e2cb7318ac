# DETAILED ROUTE OF AN ECO
# The router keeps the wires of the nets that the ECO did not touch. Where a
# new or moved cell stands among them it can stall on the same violations pass
# after pass (541 in run E1, 773 in run E3). It therefore runs a limited number
# of passes, and the signal nets named in the violations left lose their
# wires and are routed again, up to a number of rounds.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "net $name of $report is not in the design" }
      if {[$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  close $file
  return [dict values $nets]
}

proc eco_detailed_route {report {rounds 4} {passes 12}} {
  set block [ord::get_db_block]
  set_thread_count [ord::thread_count]
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $passes -verbose 1} message]
    set text [utl::teeStringEnd]
    set nets {}
    if {$failed} {
      # A changed cell or wire beside a routed pin can leave that pin without
      # an access point (DRT-1231), although its own net was not touched.
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {![llength $pins]} { error "detailed route: $message" }
      foreach {line pin} $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
        if {$inst eq "NULL"} { error "detailed route: no instance for pin $pin" }
        lappend nets [[$inst findITerm [file tail $pin]] getNet]
      }
    } else {
      set nets [violation_nets $report]
      if {![llength $nets]} {
        puts "Route: no violations after round $round"
        return
      }
    }
    if {$round == $rounds} {
      puts "Route: violations on [llength $nets] nets remain after $rounds rounds"
      return
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "Route: round $round, wires of [llength $nets] nets destroyed"
  }
}
