set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unscanned {}

# FLOPS
# Each DFFHQN becomes the SDFHx1 of its threshold voltage. The kit's scan flop
# has only QN, like the flop that it replaces, so D and QN keep their nets. SI
# stays open until the chains are stitched.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# SCAN OUTPUTS
# The RTL ties the scan outputs low. The constant and its buffers go, so that
# the cell area used to size the floorplan is that of the stitched netlist.
proc constant_driver {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[regexp {^TIE(LO|HI)} $master]} { return $cells }
    if {![regexp {^(BUF|HB)} $master]} { return {} }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set freed 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set cells [constant_driver $net]
  if {![llength $cells]} continue
  $bterm disconnect
  foreach inst $cells {
    set output [[$inst getFirstOutput] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  incr freed
}

puts "Scan swap: $swapped flops now SDFHx1, $freed scan outputs freed"
foreach flop $unscanned {
  puts "Warning: $flop has no scan flop"
}
