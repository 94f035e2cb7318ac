include = "signoff/lea_top.limits.toml"
design = "designs/lea_top.json"
patience = 4

[files]
synth = "build/lea_top/results/1_synth.v"
odb = "build/lea_top/final.odb"
gds = "build/lea_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lea_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lea_top.shift.sdc"]

# PORT BUDGETS
# Scan ports in both modes, and the functional budgets again in shift, where
# the locked limits give only drivers and loads.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ser*"
modes = ["shift"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xtrig_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lea_lane"
lef = "build/lea_lane/views/lea_lane.lef"
gds = "build/lea_lane/final.gds"
lib = { slow = "build/lea_lane/views/lea_lane_ss.lib", fast = "build/lea_lane/views/lea_lane_ff.lib", typical = "build/lea_lane/views/lea_lane_tt.lib" }
report = "build/signoff/lea_lane/report.json"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside resets, each synchronized by three flip-flops in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["ts_sync"]
reason = "an outside pin with no clock; three flip-flops in clk_core"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# DEPTH 4
# The workload run again with the elastic buffer at its smallest depth.
[[extra_bench]]
top = "lea_tb"
files = ["tb/lea_tb_pkg.sv", "tb/lea_tb.sv"]
defines = ["LEA_EB_ENTRIES=4"]
plusargs = ["+test=workload +seed=1"]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "elastic_buf"
text = ["if (st_valid && !accept) begin"]
reason = "capture pops an entry in every cycle once half the entries are full, and an entry takes four cycles to fill, so no input fills every entry and no dword is lost"

[[coverage.exclude]]
module = "err_log"
text = ["end else if (pending_valid) begin"]
reason = "a marker waits in the pending register only while the write register holds an item, so the write register's branch above always comes first"
