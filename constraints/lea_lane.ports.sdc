# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The partition's timing model is written without the clock's driver, which it
# would count into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port is registered on both sides, and the partition keeps half of the
# core period inside. The budgets below are the top's share.

# SOUTH: SERDES LANE
# The lane inputs have 320 ps outside the top and 60 ps across its south
# margin, so the partition keeps the rest of the period.
set_input_delay {*}$core -max 380 [get_ports {ser_sym[*] ser_valid ser_lock}]
set_input_delay {*}$core -min 0 [get_ports {ser_sym[*] ser_valid ser_lock}]

# SOUTH: SCAN
# scan_en is also held constant in each mode, so its budget matters only to the flow.
set_input_delay {*}$core -max 444.4 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 444.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# NORTH: RESET, TIMESTAMP, TRIGGER AND REGISTER CHAIN
# A north input comes from a top register clocked with this partition's
# registers, whose clock-to-output takes 33 ps at FF. The top keeps its
# register no more than 18 ps ahead of the partition's mean arrival, so an
# input changes no earlier than 15 ps after it.
set north_hold 15
set north_inputs [get_ports {rst_n ts_low[*] ts_mark ts_clear trig rbus_req rbus_we rbus_addr[*] rbus_wdata[*]}]
set_input_delay {*}$core -max 444.4 $north_inputs
set_input_delay {*}$core -min $north_hold $north_inputs

set north_outputs [get_ports {evt rbus_ack rbus_rdata[*]}]
set_output_delay {*}$core -max 444.4 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# NORTH: ERROR STREAM
set_input_delay {*}$core -max 444.4 [get_ports err_credit]
set_input_delay {*}$core -min $north_hold [get_ports err_credit]
set error_outputs [get_ports {err_valid err_data[*] err_wm[*]}]
set_output_delay {*}$core -max 444.4 $error_outputs
set_output_delay {*}$core -min 0 $error_outputs

# NORTH: CAPTURE READOUT
set capture_inputs [get_ports {cap_grant cap_credit}]
set_input_delay {*}$core -max 444.4 $capture_inputs
set_input_delay {*}$core -min $north_hold $capture_inputs
set capture_outputs [get_ports {cap_pend cap_valid cap_data[*] cap_user[*] cap_last}]
set_output_delay {*}$core -max 444.4 $capture_outputs
set_output_delay {*}$core -min 0 $capture_outputs

# NORTH: LANE NUMBER
# lane_id is tied to the instance's lane number at the top, so it never
# switches. It keeps the north budget like any other input.
set_input_delay {*}$core -max 444.4 [get_ports {lane_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {lane_id[*]}]
