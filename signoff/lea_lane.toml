include = "signoff/lea_lane.limits.toml"
design = "designs/lea_lane.json"
patience = 3

[files]
synth = "build/lea_lane/results/1_synth.v"
odb = "build/lea_lane/final.odb"
gds = "build/lea_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lea_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lea_lane.shift.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides. The south inputs leave
# 380 ps outside, and every other port leaves half the period to the top.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ts_*"
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rbus_*"
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_credit"
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cap_*"
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trig"
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_id"
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
