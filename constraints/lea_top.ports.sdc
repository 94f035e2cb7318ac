# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set host [at_mean_arrival clk_reg]

# SOUTH: SERDES LANES
set lane_inputs [get_ports {ser_sym[*] ser_valid[*] ser_lock[*]}]
set_input_delay {*}$core -max 320 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

# SOUTH: SCAN
# scan_en is also held constant in each mode, so its budget matters only to the flow.
set_input_delay {*}$core -max 444.4 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Chain 128 holds the register port's clk_reg flops, every other chain clk_core flops.
# The scan inputs are south pins under their partitions and take the south
# budget. With half the period outside, a partition chain's input left
# nothing of the period for the top's wire and hold buffers beside the
# partition's own half (flat timing of L15 with T25).
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain == 128} continue
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 320 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 444.4 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$host -max 320 [get_ports {scan_in[128]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[128]}]
set_output_delay {*}$host -max 444.4 [get_ports {scan_out[128]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[128]}]

# NORTH: CAPTURE UPLOAD AND ERROR RECORDS
set north_inputs [get_ports {cap_tready err_tready}]
set_input_delay {*}$core -max 400 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set north_outputs [get_ports {cap_tdata[*] cap_tuser[*] cap_tid[*] cap_tlast cap_tvalid err_tdata[*] err_tvalid}]
set_output_delay {*}$core -max 400 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# EAST: CROSS-TRIGGER
set_input_delay {*}$core -max 480 [get_ports {xtrig_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {xtrig_in[*]}]
set_output_delay {*}$core -max 480 [get_ports {xtrig_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {xtrig_out[*]}]

# WEST: REGISTER PORT
set host_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$host -max 2000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set host_outputs [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$host -max 2000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# CROSSINGS
# A request reaches clk_core through a synchronizer, so its wires get one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# An acknowledge reaches clk_reg through a synchronizer, so its wires get one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so no hold relation exists from clk_reg to clk_core.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists from clk_core to clk_reg.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ASYNCHRONOUS INPUTS
# Each is timed from the clock that samples it, with no outside delay, so that
# the bound below has an arrival to start from.
set_input_delay -clock clk_core 0 [get_ports {rst_core_n ts_sync}]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set async_inputs [get_ports {rst_core_n rst_reg_n ts_sync}]
# The resets and ts_sync enter three-stage synchronizers, so their wires get one core period.
set_max_delay 888.8 -ignore_clock_latency -from $async_inputs
# These inputs have no clock, so no hold relation exists for them.
set_false_path -hold -from $async_inputs
