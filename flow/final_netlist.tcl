read_db $::env(DATABASE)
set block [ord::get_db_block]

# Cells without a signal pin (taps, fill, decaps) stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm} }]
  if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "Netlist: [$block getName] from [file tail $::env(DATABASE)], [llength [$block getInsts]] instances, without [join [lsort $physical] { }]"
