# FLOORPLAN
set die_width 922.0
set side_margin 12.0
set south_margin 2.0
set channel 6.0
set strip_height 24.0
set lanes 8

# PLACEMENT
set place_density 0.60
set legal_displacement {40 80}

# PINS
set vertical_pin_layers {M5 M3}
set horizontal_pin_layers {M4 M6}
set north_pin_span 70.0
set side_pin_window {60.0 105.0}

# POWER GRID
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5
set upper_strap_width 0.544
set m6_strap_width 0.288
set upper_strap_spacing 0.096
set upper_strap_pitch 10.8
set v6_cut_pitch 0.078
set bump_strap_width 1.6
set bump_strap_pitch 10.8
set bump_strap_offset 2.7

# ROUTING
set signal_layers M2-M7
# Routed on M2 to M7, the clock nets' global routes put 100 to 300 ps on the
# tree's latency against the placement estimate, and hold failed on 4,427
# endpoints (run T14).
set clock_layers M4-M7
set m2_adjustment 0.5
set middle_adjustment 0.2
set top_adjustment 0.05

# SCAN
# The register port's few clk_reg flops fill one chain of their own.
set chain_ports [dict create clk_reg {128} clk_core {129 130 131 132 133 134 135 136 137 138 139 140 141 142 143 144}]
set max_chain_length 700

# CROSS-TRIGGER
set matrix_x 480.0

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set trunk_buffer BUFx12f_ASAP7_75t_L
set split_buffer BUFx16f_ASAP7_75t_L
set trunk_step 57.0
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 18.0
# A BUFx2 in a chain takes about 0.55 of its SS delay at FF.
set fast_delay_ratio 0.55

# TIMING REPAIR
set hold_margin 10

# ECO
# A BUFx2 with its short wire delays a clock by about 18 ps at SS.
set eco_delay_step 18.0

# FILL
# Each Vt flavour has its own implant, so every flavour's fillers are listed.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# WIRE ESTIMATE
# Per micron of Steiner length (kohm, fF). Estimated on M6 and M7, the top's
# stage delays came 28 to 36% short of the extracted ones on nets over 50 um,
# and its clock 164 ps early at the registers (run T15). These values are the
# median resistance and capacitance per micron of pin span of T15's extracted
# two-pin nets over 50 um, detours and lower layers included.
proc set_estimate_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -resistance 0.022 -capacitance 0.25
  set_wire_rc -clock -resistance 0.025 -capacitance 0.25
}
