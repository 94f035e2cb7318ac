read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc centre {low high} {
  return [microns [expr {($low + $high) / 2.0}]]
}

# The edge of an outline nearest to a pin's box.
proc edge_side {box outline} {
  set distances [list \
    N [expr {[$outline yMax] - [$box yMax]}] \
    S [expr {[$box yMin] - [$outline yMin]}] \
    E [expr {[$outline xMax] - [$box xMax]}] \
    W [expr {[$box xMin] - [$outline xMin]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set bterms [$bterm getName] $bterm
  }
  return [lmap name [lsort -dictionary [dict keys $bterms]] { dict get $bterms $name }]
}

# Pins with their layers and shapes, obstruction layers and the size, as the LEF gives them.
proc read_abstract {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set macro {}
  set size {}
  set pins {}
  set obstructions {}
  set section {}
  set layer {}
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      SIZE { set size [lrange $words 1 3] }
      PIN {
        set section pin
        set pin [lindex $words 1]
        dict set pins $pin {}
      }
      OBS { set section obstruction }
      LAYER {
        set layer [lindex $words 1]
        if {$section eq "obstruction"} { lappend obstructions $layer }
      }
      RECT {
        if {$section eq "pin"} {
          dict lappend pins $pin [list $layer {*}[lmap value [lrange $words 1 4] { format %.3f $value }]]
        }
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} { set section {} }
        if {$section eq "obstruction" && [llength $words] == 1} { set section {} }
      }
    }
  }
  return [list $macro $size $pins [lsort -unique $obstructions]]
}

# Every signal pin of the database must stand in the abstract with its shapes
# on their layers, and the obstructions must cover every routing layer up to
# the highest one that holds a pin or a supply strap.
proc check_abstract {path} {
  global block design die
  lassign [read_abstract $path] macro size pins obstructions
  set errors 0
  if {$macro ne $design} {
    puts "Error: the abstract is of '$macro', not $design"
    incr errors
  }
  lassign $size width by height
  set outline "[microns [$die dx]] by [microns [$die dy]]"
  if {![string is double -strict $width] || ![string is double -strict $height] || "[format %.3f $width] by [format %.3f $height]" ne $outline} {
    puts "Error: the abstract's size is [join $size { }], the die's $outline um"
    incr errors
  }

  set highest 0
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      puts "Error: pin $name is not in the abstract"
      incr errors
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
        set shape [list [$layer getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if {$shape ni [dict get $pins $name]} {
          puts "Error: pin $name has no shape on [$layer getName] at [lrange $shape 1 end] in the abstract"
          incr errors
        }
      }
    }
  }
  set listed [llength [dict keys $pins]]
  set expected 0
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} { incr expected }
  }
  if {$listed != $expected} {
    puts "Error: the abstract has $listed pins, the database $expected"
    incr errors
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }

  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level == 0 || $level > $highest} continue
    if {[$layer getName] ni $obstructions} {
      puts "Error: the abstract has no obstruction on [$layer getName]"
      incr errors
    }
  }
  if {$errors} { error "$path does not match $design ($errors errors)" }
  puts "Check abstract: [file tail $path], $listed pins, obstructions on [join $obstructions { }]"
}

# ABSTRACT
if {[info exists ::env(WRITE_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
check_abstract $::env(ABSTRACT)

# PINS
set table [open $::env(PINS) w]
puts $table "instance,pin,direction,side,layer,x_um,y_um"
set rows 0
foreach bterm [signal_bterms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [join [list {} [$bterm getName] [string tolower [$bterm getIoType]] [edge_side $box $die] \
        [[$box getTechLayer] getName] [centre [$box xMin] [$box xMax]] [centre [$box yMin] [$box yMax]]] ,]
      incr rows
    }
  }
}

# The partitions' pins where they lie in this level, their side taken on the partition's outline.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lea_lane"} { dict set partitions [$inst getName] $inst }
}
foreach instance [lsort -dictionary [dict keys $partitions]] {
  set inst [dict get $partitions $instance]
  set outline [$inst getBBox]
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set iterms [[$iterm getMTerm] getName] $iterm
  }
  foreach name [lsort -dictionary [dict keys $iterms]] {
    set iterm [dict get $iterms $name]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $table [join [list $instance $name [string tolower [$iterm getIoType]] [edge_side $box $outline] \
        [$layer getName] [centre [$box xMin] [$box xMax]] [centre [$box yMin] [$box yMax]]] ,]
      incr rows
    }
  }
}
close $table
puts "Views: $design, [llength [signal_bterms]] die pins and [dict size $partitions] partitions in [file tail $::env(PINS)] ($rows rows)"
