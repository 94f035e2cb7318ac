# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# TEST CONTROL
# scan_en is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lea_top.ports.sdc]
