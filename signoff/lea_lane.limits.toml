kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.8888

# FUNCTIONAL CLOCK
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# share of the 3% drop
[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5, fakeram7_256x32 = 1.5 }

# REVISION A OUTLINE
# 107 x 116.64 um at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 12481
