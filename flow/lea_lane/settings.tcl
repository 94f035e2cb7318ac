# FLOORPLAN
# Revision A's outline was frozen with the RTL at 107 x 116.64 um, 430 core
# rows and a spare row at the south and north edges.
set die_width 107.0
set core_rows 430
set utilization 0.50
set macro_halo 2.0
set macro_inset 2.0
set ram_gap 4.0
set ram_pair_drop 20.0

# PLACEMENT
set place_density 0.65

# PINS
set pin_layers {M5 M3}

# POWER GRID
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# ROUTING
set signal_layers M2-M5
# The clock tree is estimated on M5. Routed on M2 and M3, a branch of the
# gates' tree came 151 ps late at FF (run L9), so clock nets route on M4 and M5.
set clock_layers M4-M5

# SCAN
set chain_ports [dict create clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
set max_chain_length 700

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_gate_cluster_size 10

# TIMING REPAIR
# Hold inside a partition reads a few picoseconds worse in flat timing than
# alone, so hold is repaired with a margin (ps).
set hold_margin 10

# FILL
# Each Vt flavour has its own implant, so every flavour's fillers are listed.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# WIRE ESTIMATE
# The platform estimates clock wires at M2's resistance. The tree is routed
# on M4 and M5, so it is estimated on M5. On run L10 the estimate's stage
# delays came within 3% of the extracted ones on nets up to 100 um long.
proc set_estimate_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
