include = "signoff/lea_lane.limits.toml"
design = "designs/lea_lane.json"
patience = 3

# Revision B runs no synthesis, so its netlist descends from revision A's.
[files]
synth = "build/lea_lane/results/1_synth.v"
odb = "build/lea_lane_b/final.odb"
gds = "build/lea_lane_b/final.gds"

# NETLIST OF RECORD
# Revision B lays out revision A's scan-inserted netlist without synthesis,
# scan swap or stitching.
[frozen]
start = "build/lea_lane/results/3_scan.v"
keep = ["logic"]
reason = "revision B takes revision A's netlist of record and adds only its own clock tree and repair"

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
# Inputs from the top's registers change no earlier than 15 ps after the
# mean clock arrival.
[[timing.port]]
name = "*"
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ser_*"
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.015, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ts_*"
input_ns = [0.015, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rbus_*"
input_ns = [0.015, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_credit"
input_ns = [0.015, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cap_*"
input_ns = [0.015, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trig"
input_ns = [0.015, 0.4444]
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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rbus_addr[0]", "rbus_addr[1]", "rbus_wdata[16]", "rbus_wdata[17]", "rbus_wdata[18]", "rbus_wdata[19]",
  "rbus_wdata[20]", "rbus_wdata[21]", "rbus_wdata[22]", "rbus_wdata[23]", "rbus_wdata[24]", "rbus_wdata[25]",
  "rbus_wdata[26]", "rbus_wdata[27]", "rbus_wdata[28]", "rbus_wdata[29]", "rbus_wdata[30]", "rbus_wdata[31]"]
reason = "register addresses are byte addresses whose two low bits are ignored, and no writable lane register is wider than 16 bits"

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
files = ["rtl/cap_read.sv", "rtl/cap_stage.sv", "rtl/err_merge.sv", "rtl/err_node.sv", "rtl/event_counter.sv", "rtl/item_queue.sv", "rtl/lea_sync.sv", "rtl/lea_top.sv", "rtl/reg_port.sv", "rtl/rst_sync.sv", "rtl/ts_gen.sv", "rtl/xtrig.sv", "tb/lea_tb_pkg.sv", "tb/lea_tb.sv"]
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

# REVISION B OUTLINE
# 107 x 110.70 um, the figure lane_die_area_um2 of flow/revision_b.tcl (11,844.90 um2)
[[goal]]
figure = "die_area_um2"
max = 11845
