# CLOCK
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROL
# scan_en is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lea_lane.ports.sdc]
