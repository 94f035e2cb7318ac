kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 0.8888

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SOUTH: SERDES LANES
[[timing.port]]
name = "ser*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# NORTH: TRACE-MEMORY CONTROLLER
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# EAST: SIBLING ANALYZER
[[timing.port]]
name = "xtrig_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# WEST: REGISTER PORT
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

# share of the 3% drop
[limits]
ir_drop_pct = 2.0

# SUSTAINED WORKLOAD
[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_max_xtrig_latency_cycles"
max = 8

# REVISION A OUTLINE
# 922 x 142.83 um
[[goal]]
figure = "die_area_um2"
max = 131690
