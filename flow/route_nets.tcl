# On a routed partition the router's first pass walks the whole die and
# meets pins without an access point on nets that were not touched
# (DRT-1231, run L17). Every other net is therefore held as special wiring,
# shape for shape, while the named nets are routed, and gets its own wires
# back afterwards. The router then sees only the named nets as work, and the
# held shapes as obstacles of their own nets. The held nets lose their global
# route guides, which the router would otherwise check against pins that a
# special net does not show it (DRT-0218).
# The router's patches of a wire, as layer and box. The path iterator
# passes over them.
proc wire_patches {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} { lappend rects $index }
  }
  set patches {}
  if {![llength $rects]} { return $patches }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op != $odb::dbWireDecoder_RECT} continue
    set rects [lassign $rects index]
    lassign [$decoder getPoint] x y
    lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x0 y0 x1 y1
    lappend patches [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  if {[llength $rects]} { error "route: [llength $rects] patches of net [[$wire getNet] getName] not decoded" }
  return $patches
}

proc route_nets_alone {names report} {
  set block [ord::get_db_block]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $names [$net getName]] >= 0} continue
    set wire [$net getWire]
    $net clearGuides
    $net setSpecial
    if {$wire eq "NULL"} {
      lappend held [list $net NULL NULL]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { error "route: block via on net [$net getName]" }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            odb::dbSBox_create $swire $layer [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}] NONE
          }
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    foreach patch [wire_patches $wire] {
      odb::dbSBox_create $swire {*}$patch NONE
    }
    $wire detach
    lappend held [list $net $wire $swire]
  }
  puts "Route: [llength $names] nets to route, [llength $held] held"

  # The Vt stage's swaps reset the swapped cells' pin access, and a database
  # with access points on some cells and none on others crashes the router
  # when it writes them back. Every cell and pin loses its access points, so
  # the router works them all out again.
  set masters [dict create]
  set top_index -1
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index > $top_index} { set top_index $index }
    dict set masters [$inst getMaster] 1
    $inst setPinAccessIdx -1
  }
  foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $top_index} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

  set_thread_count [ord::thread_count]
  detailed_route -output_drc $report -verbose 1

  foreach item $held {
    lassign $item net wire swire
    if {$swire ne "NULL"} { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
  }
}
