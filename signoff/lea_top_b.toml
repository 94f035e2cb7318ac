include = "signoff/lea_top.limits.toml"
design = "designs/lea_top.json"
patience = 4

# Revision B runs no synthesis, so its netlist descends from revision A's.
[files]
synth = "build/lea_top/results/1_synth.v"
odb = "build/lea_top_b/final.odb"
gds = "build/lea_top_b/final.gds"

# NETLIST OF RECORD
# Revision B lays out revision A's scan-inserted netlist, with its chains in
# the order of A's clock tree. It takes out every buffer, builds its own clock
# tree and repairs on its own.
[frozen]
start = "build/lea_top/results/5_scan.v"
keep = ["logic"]
reason = "revision B takes revision A's netlist of record and adds only its own buffers, clock tree and repair"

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
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.4444]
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

# POWER
# Feed points under the bumps. Each rail's bumps are taken on a 50 um grid over
# the die, VDD from (11, 15.3) um and VSS from (36, 40.3) um, each under a 16 um
# pad. Every M9 strap of the rail that lies under a pad gets four points on the
# pad's centre line, 4 um apart. The lists are written by
# flow/lea_top/power_sources.tcl from the floorplan's grid (make top-power-sources).
# Revision B's die is lower but still takes every row of A's bumps, and its M9
# straps keep their x, so the lists are A's.
[power]
sources.VDD = [
  ["M9", 8.100, 9.300], ["M9", 8.100, 13.300], ["M9", 8.100, 17.300], ["M9", 8.100, 21.300],
  ["M9", 62.100, 9.300], ["M9", 62.100, 13.300], ["M9", 62.100, 17.300], ["M9", 62.100, 21.300],
  ["M9", 105.300, 9.300], ["M9", 105.300, 13.300], ["M9", 105.300, 17.300], ["M9", 105.300, 21.300], ["M9", 116.100, 9.300], ["M9", 116.100, 13.300], ["M9", 116.100, 17.300], ["M9", 116.100, 21.300],
  ["M9", 159.300, 9.300], ["M9", 159.300, 13.300], ["M9", 159.300, 17.300], ["M9", 159.300, 21.300],
  ["M9", 213.300, 9.300], ["M9", 213.300, 13.300], ["M9", 213.300, 17.300], ["M9", 213.300, 21.300],
  ["M9", 256.500, 9.300], ["M9", 256.500, 13.300], ["M9", 256.500, 17.300], ["M9", 256.500, 21.300], ["M9", 267.300, 9.300], ["M9", 267.300, 13.300], ["M9", 267.300, 17.300], ["M9", 267.300, 21.300],
  ["M9", 310.500, 9.300], ["M9", 310.500, 13.300], ["M9", 310.500, 17.300], ["M9", 310.500, 21.300],
  ["M9", 364.500, 9.300], ["M9", 364.500, 13.300], ["M9", 364.500, 17.300], ["M9", 364.500, 21.300],
  ["M9", 407.700, 9.300], ["M9", 407.700, 13.300], ["M9", 407.700, 17.300], ["M9", 407.700, 21.300],
  ["M9", 461.700, 9.300], ["M9", 461.700, 13.300], ["M9", 461.700, 17.300], ["M9", 461.700, 21.300],
  ["M9", 504.900, 9.300], ["M9", 504.900, 13.300], ["M9", 504.900, 17.300], ["M9", 504.900, 21.300], ["M9", 515.700, 9.300], ["M9", 515.700, 13.300], ["M9", 515.700, 17.300], ["M9", 515.700, 21.300],
  ["M9", 558.900, 9.300], ["M9", 558.900, 13.300], ["M9", 558.900, 17.300], ["M9", 558.900, 21.300],
  ["M9", 612.900, 9.300], ["M9", 612.900, 13.300], ["M9", 612.900, 17.300], ["M9", 612.900, 21.300],
  ["M9", 656.100, 9.300], ["M9", 656.100, 13.300], ["M9", 656.100, 17.300], ["M9", 656.100, 21.300], ["M9", 666.900, 9.300], ["M9", 666.900, 13.300], ["M9", 666.900, 17.300], ["M9", 666.900, 21.300],
  ["M9", 710.100, 9.300], ["M9", 710.100, 13.300], ["M9", 710.100, 17.300], ["M9", 710.100, 21.300],
  ["M9", 764.100, 9.300], ["M9", 764.100, 13.300], ["M9", 764.100, 17.300], ["M9", 764.100, 21.300],
  ["M9", 807.300, 9.300], ["M9", 807.300, 13.300], ["M9", 807.300, 17.300], ["M9", 807.300, 21.300], ["M9", 818.100, 9.300], ["M9", 818.100, 13.300], ["M9", 818.100, 17.300], ["M9", 818.100, 21.300],
  ["M9", 861.300, 9.300], ["M9", 861.300, 13.300], ["M9", 861.300, 17.300], ["M9", 861.300, 21.300],
  ["M9", 904.500, 9.300], ["M9", 904.500, 13.300], ["M9", 904.500, 17.300], ["M9", 904.500, 21.300], ["M9", 915.300, 9.300], ["M9", 915.300, 13.300], ["M9", 915.300, 17.300], ["M9", 915.300, 21.300],
  ["M9", 8.100, 59.300], ["M9", 8.100, 63.300], ["M9", 8.100, 67.300], ["M9", 8.100, 71.300],
  ["M9", 62.100, 59.300], ["M9", 62.100, 63.300], ["M9", 62.100, 67.300], ["M9", 62.100, 71.300],
  ["M9", 105.300, 59.300], ["M9", 105.300, 63.300], ["M9", 105.300, 67.300], ["M9", 105.300, 71.300], ["M9", 116.100, 59.300], ["M9", 116.100, 63.300], ["M9", 116.100, 67.300], ["M9", 116.100, 71.300],
  ["M9", 159.300, 59.300], ["M9", 159.300, 63.300], ["M9", 159.300, 67.300], ["M9", 159.300, 71.300],
  ["M9", 213.300, 59.300], ["M9", 213.300, 63.300], ["M9", 213.300, 67.300], ["M9", 213.300, 71.300],
  ["M9", 256.500, 59.300], ["M9", 256.500, 63.300], ["M9", 256.500, 67.300], ["M9", 256.500, 71.300], ["M9", 267.300, 59.300], ["M9", 267.300, 63.300], ["M9", 267.300, 67.300], ["M9", 267.300, 71.300],
  ["M9", 310.500, 59.300], ["M9", 310.500, 63.300], ["M9", 310.500, 67.300], ["M9", 310.500, 71.300],
  ["M9", 364.500, 59.300], ["M9", 364.500, 63.300], ["M9", 364.500, 67.300], ["M9", 364.500, 71.300],
  ["M9", 407.700, 59.300], ["M9", 407.700, 63.300], ["M9", 407.700, 67.300], ["M9", 407.700, 71.300],
  ["M9", 461.700, 59.300], ["M9", 461.700, 63.300], ["M9", 461.700, 67.300], ["M9", 461.700, 71.300],
  ["M9", 504.900, 59.300], ["M9", 504.900, 63.300], ["M9", 504.900, 67.300], ["M9", 504.900, 71.300], ["M9", 515.700, 59.300], ["M9", 515.700, 63.300], ["M9", 515.700, 67.300], ["M9", 515.700, 71.300],
  ["M9", 558.900, 59.300], ["M9", 558.900, 63.300], ["M9", 558.900, 67.300], ["M9", 558.900, 71.300],
  ["M9", 612.900, 59.300], ["M9", 612.900, 63.300], ["M9", 612.900, 67.300], ["M9", 612.900, 71.300],
  ["M9", 656.100, 59.300], ["M9", 656.100, 63.300], ["M9", 656.100, 67.300], ["M9", 656.100, 71.300], ["M9", 666.900, 59.300], ["M9", 666.900, 63.300], ["M9", 666.900, 67.300], ["M9", 666.900, 71.300],
  ["M9", 710.100, 59.300], ["M9", 710.100, 63.300], ["M9", 710.100, 67.300], ["M9", 710.100, 71.300],
  ["M9", 764.100, 59.300], ["M9", 764.100, 63.300], ["M9", 764.100, 67.300], ["M9", 764.100, 71.300],
  ["M9", 807.300, 59.300], ["M9", 807.300, 63.300], ["M9", 807.300, 67.300], ["M9", 807.300, 71.300], ["M9", 818.100, 59.300], ["M9", 818.100, 63.300], ["M9", 818.100, 67.300], ["M9", 818.100, 71.300],
  ["M9", 861.300, 59.300], ["M9", 861.300, 63.300], ["M9", 861.300, 67.300], ["M9", 861.300, 71.300],
  ["M9", 904.500, 59.300], ["M9", 904.500, 63.300], ["M9", 904.500, 67.300], ["M9", 904.500, 71.300], ["M9", 915.300, 59.300], ["M9", 915.300, 63.300], ["M9", 915.300, 67.300], ["M9", 915.300, 71.300],
  ["M9", 8.100, 109.300], ["M9", 8.100, 113.300], ["M9", 8.100, 117.300], ["M9", 8.100, 121.300],
  ["M9", 62.100, 109.300], ["M9", 62.100, 113.300], ["M9", 62.100, 117.300], ["M9", 62.100, 121.300],
  ["M9", 105.300, 109.300], ["M9", 105.300, 113.300], ["M9", 105.300, 117.300], ["M9", 105.300, 121.300], ["M9", 116.100, 109.300], ["M9", 116.100, 113.300], ["M9", 116.100, 117.300], ["M9", 116.100, 121.300],
  ["M9", 159.300, 109.300], ["M9", 159.300, 113.300], ["M9", 159.300, 117.300], ["M9", 159.300, 121.300],
  ["M9", 213.300, 109.300], ["M9", 213.300, 113.300], ["M9", 213.300, 117.300], ["M9", 213.300, 121.300],
  ["M9", 256.500, 109.300], ["M9", 256.500, 113.300], ["M9", 256.500, 117.300], ["M9", 256.500, 121.300], ["M9", 267.300, 109.300], ["M9", 267.300, 113.300], ["M9", 267.300, 117.300], ["M9", 267.300, 121.300],
  ["M9", 310.500, 109.300], ["M9", 310.500, 113.300], ["M9", 310.500, 117.300], ["M9", 310.500, 121.300],
  ["M9", 364.500, 109.300], ["M9", 364.500, 113.300], ["M9", 364.500, 117.300], ["M9", 364.500, 121.300],
  ["M9", 407.700, 109.300], ["M9", 407.700, 113.300], ["M9", 407.700, 117.300], ["M9", 407.700, 121.300],
  ["M9", 461.700, 109.300], ["M9", 461.700, 113.300], ["M9", 461.700, 117.300], ["M9", 461.700, 121.300],
  ["M9", 504.900, 109.300], ["M9", 504.900, 113.300], ["M9", 504.900, 117.300], ["M9", 504.900, 121.300], ["M9", 515.700, 109.300], ["M9", 515.700, 113.300], ["M9", 515.700, 117.300], ["M9", 515.700, 121.300],
  ["M9", 558.900, 109.300], ["M9", 558.900, 113.300], ["M9", 558.900, 117.300], ["M9", 558.900, 121.300],
  ["M9", 612.900, 109.300], ["M9", 612.900, 113.300], ["M9", 612.900, 117.300], ["M9", 612.900, 121.300],
  ["M9", 656.100, 109.300], ["M9", 656.100, 113.300], ["M9", 656.100, 117.300], ["M9", 656.100, 121.300], ["M9", 666.900, 109.300], ["M9", 666.900, 113.300], ["M9", 666.900, 117.300], ["M9", 666.900, 121.300],
  ["M9", 710.100, 109.300], ["M9", 710.100, 113.300], ["M9", 710.100, 117.300], ["M9", 710.100, 121.300],
  ["M9", 764.100, 109.300], ["M9", 764.100, 113.300], ["M9", 764.100, 117.300], ["M9", 764.100, 121.300],
  ["M9", 807.300, 109.300], ["M9", 807.300, 113.300], ["M9", 807.300, 117.300], ["M9", 807.300, 121.300], ["M9", 818.100, 109.300], ["M9", 818.100, 113.300], ["M9", 818.100, 117.300], ["M9", 818.100, 121.300],
  ["M9", 861.300, 109.300], ["M9", 861.300, 113.300], ["M9", 861.300, 117.300], ["M9", 861.300, 121.300],
  ["M9", 904.500, 109.300], ["M9", 904.500, 113.300], ["M9", 904.500, 117.300], ["M9", 904.500, 121.300], ["M9", 915.300, 109.300], ["M9", 915.300, 113.300], ["M9", 915.300, 117.300], ["M9", 915.300, 121.300],
]
sources.VSS = [
  ["M9", 35.100, 34.300], ["M9", 35.100, 38.300], ["M9", 35.100, 42.300], ["M9", 35.100, 46.300],
  ["M9", 89.100, 34.300], ["M9", 89.100, 38.300], ["M9", 89.100, 42.300], ["M9", 89.100, 46.300],
  ["M9", 132.300, 34.300], ["M9", 132.300, 38.300], ["M9", 132.300, 42.300], ["M9", 132.300, 46.300], ["M9", 143.100, 34.300], ["M9", 143.100, 38.300], ["M9", 143.100, 42.300], ["M9", 143.100, 46.300],
  ["M9", 186.300, 34.300], ["M9", 186.300, 38.300], ["M9", 186.300, 42.300], ["M9", 186.300, 46.300],
  ["M9", 229.500, 34.300], ["M9", 229.500, 38.300], ["M9", 229.500, 42.300], ["M9", 229.500, 46.300], ["M9", 240.300, 34.300], ["M9", 240.300, 38.300], ["M9", 240.300, 42.300], ["M9", 240.300, 46.300],
  ["M9", 283.500, 34.300], ["M9", 283.500, 38.300], ["M9", 283.500, 42.300], ["M9", 283.500, 46.300],
  ["M9", 337.500, 34.300], ["M9", 337.500, 38.300], ["M9", 337.500, 42.300], ["M9", 337.500, 46.300],
  ["M9", 380.700, 34.300], ["M9", 380.700, 38.300], ["M9", 380.700, 42.300], ["M9", 380.700, 46.300], ["M9", 391.500, 34.300], ["M9", 391.500, 38.300], ["M9", 391.500, 42.300], ["M9", 391.500, 46.300],
  ["M9", 434.700, 34.300], ["M9", 434.700, 38.300], ["M9", 434.700, 42.300], ["M9", 434.700, 46.300],
  ["M9", 488.700, 34.300], ["M9", 488.700, 38.300], ["M9", 488.700, 42.300], ["M9", 488.700, 46.300],
  ["M9", 531.900, 34.300], ["M9", 531.900, 38.300], ["M9", 531.900, 42.300], ["M9", 531.900, 46.300], ["M9", 542.700, 34.300], ["M9", 542.700, 38.300], ["M9", 542.700, 42.300], ["M9", 542.700, 46.300],
  ["M9", 585.900, 34.300], ["M9", 585.900, 38.300], ["M9", 585.900, 42.300], ["M9", 585.900, 46.300],
  ["M9", 629.100, 34.300], ["M9", 629.100, 38.300], ["M9", 629.100, 42.300], ["M9", 629.100, 46.300], ["M9", 639.900, 34.300], ["M9", 639.900, 38.300], ["M9", 639.900, 42.300], ["M9", 639.900, 46.300],
  ["M9", 683.100, 34.300], ["M9", 683.100, 38.300], ["M9", 683.100, 42.300], ["M9", 683.100, 46.300],
  ["M9", 737.100, 34.300], ["M9", 737.100, 38.300], ["M9", 737.100, 42.300], ["M9", 737.100, 46.300],
  ["M9", 780.300, 34.300], ["M9", 780.300, 38.300], ["M9", 780.300, 42.300], ["M9", 780.300, 46.300], ["M9", 791.100, 34.300], ["M9", 791.100, 38.300], ["M9", 791.100, 42.300], ["M9", 791.100, 46.300],
  ["M9", 834.300, 34.300], ["M9", 834.300, 38.300], ["M9", 834.300, 42.300], ["M9", 834.300, 46.300],
  ["M9", 888.300, 34.300], ["M9", 888.300, 38.300], ["M9", 888.300, 42.300], ["M9", 888.300, 46.300],
  ["M9", 35.100, 84.300], ["M9", 35.100, 88.300], ["M9", 35.100, 92.300], ["M9", 35.100, 96.300],
  ["M9", 89.100, 84.300], ["M9", 89.100, 88.300], ["M9", 89.100, 92.300], ["M9", 89.100, 96.300],
  ["M9", 132.300, 84.300], ["M9", 132.300, 88.300], ["M9", 132.300, 92.300], ["M9", 132.300, 96.300], ["M9", 143.100, 84.300], ["M9", 143.100, 88.300], ["M9", 143.100, 92.300], ["M9", 143.100, 96.300],
  ["M9", 186.300, 84.300], ["M9", 186.300, 88.300], ["M9", 186.300, 92.300], ["M9", 186.300, 96.300],
  ["M9", 229.500, 84.300], ["M9", 229.500, 88.300], ["M9", 229.500, 92.300], ["M9", 229.500, 96.300], ["M9", 240.300, 84.300], ["M9", 240.300, 88.300], ["M9", 240.300, 92.300], ["M9", 240.300, 96.300],
  ["M9", 283.500, 84.300], ["M9", 283.500, 88.300], ["M9", 283.500, 92.300], ["M9", 283.500, 96.300],
  ["M9", 337.500, 84.300], ["M9", 337.500, 88.300], ["M9", 337.500, 92.300], ["M9", 337.500, 96.300],
  ["M9", 380.700, 84.300], ["M9", 380.700, 88.300], ["M9", 380.700, 92.300], ["M9", 380.700, 96.300], ["M9", 391.500, 84.300], ["M9", 391.500, 88.300], ["M9", 391.500, 92.300], ["M9", 391.500, 96.300],
  ["M9", 434.700, 84.300], ["M9", 434.700, 88.300], ["M9", 434.700, 92.300], ["M9", 434.700, 96.300],
  ["M9", 488.700, 84.300], ["M9", 488.700, 88.300], ["M9", 488.700, 92.300], ["M9", 488.700, 96.300],
  ["M9", 531.900, 84.300], ["M9", 531.900, 88.300], ["M9", 531.900, 92.300], ["M9", 531.900, 96.300], ["M9", 542.700, 84.300], ["M9", 542.700, 88.300], ["M9", 542.700, 92.300], ["M9", 542.700, 96.300],
  ["M9", 585.900, 84.300], ["M9", 585.900, 88.300], ["M9", 585.900, 92.300], ["M9", 585.900, 96.300],
  ["M9", 629.100, 84.300], ["M9", 629.100, 88.300], ["M9", 629.100, 92.300], ["M9", 629.100, 96.300], ["M9", 639.900, 84.300], ["M9", 639.900, 88.300], ["M9", 639.900, 92.300], ["M9", 639.900, 96.300],
  ["M9", 683.100, 84.300], ["M9", 683.100, 88.300], ["M9", 683.100, 92.300], ["M9", 683.100, 96.300],
  ["M9", 737.100, 84.300], ["M9", 737.100, 88.300], ["M9", 737.100, 92.300], ["M9", 737.100, 96.300],
  ["M9", 780.300, 84.300], ["M9", 780.300, 88.300], ["M9", 780.300, 92.300], ["M9", 780.300, 96.300], ["M9", 791.100, 84.300], ["M9", 791.100, 88.300], ["M9", 791.100, 92.300], ["M9", 791.100, 96.300],
  ["M9", 834.300, 84.300], ["M9", 834.300, 88.300], ["M9", 834.300, 92.300], ["M9", 834.300, 96.300],
  ["M9", 888.300, 84.300], ["M9", 888.300, 88.300], ["M9", 888.300, 92.300], ["M9", 888.300, 96.300],
]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lea_lane"
lef = "build/lea_lane_b/views/lea_lane.lef"
gds = "build/lea_lane_b/final.gds"
lib = { slow = "build/lea_lane_b/views/lea_lane_ss.lib", fast = "build/lea_lane_b/views/lea_lane_ff.lib", typical = "build/lea_lane_b/views/lea_lane_tt.lib" }
report = "build/signoff/lea_lane_b/report.json"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done", "u_reg_port.requesting"]
reason = "request and acknowledge of the register port's four-phase handshake, each into three flip-flops of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold"]
to = ["u_reg_port.g_forward[*].prev_request"]
reason = "address and write data held in clk_reg from the request until the acknowledge, and taken in clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held in clk_core from the end of the access until the request falls, and taken in clk_reg only on the synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, so their two low bits are ignored"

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

# REVISION B OUTLINE
# 922 x 135.81 um, the figure die_area_um2 of flow/revision_b.tcl (125,216.82 um2)
[[goal]]
figure = "die_area_um2"
max = 125217
