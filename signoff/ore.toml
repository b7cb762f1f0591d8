include = "signoff/ore.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ore/results/asap7/ore/base/1_2_yosys.v"
odb = "build/flow/ore/results/asap7/ore/base/6_final.odb"
gds = "build/flow/ore/results/asap7/ore/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "ore_lanes"
lef = "build/flow/ore_lanes/results/asap7/ore_lanes/base/ore_lanes.lef"
gds = "build/flow/ore_lanes/results/asap7/ore_lanes/base/6_final.gds"
lib = { slow = "build/flow/ore_lanes/results/asap7/ore_lanes/base/ore_lanes_slow.lib", fast = "build/flow/ore_lanes/results/asap7/ore_lanes/base/ore_lanes_fast.lib", typical = "build/flow/ore_lanes/results/asap7/ore_lanes/base/ore_lanes_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ore.func.sdc"]

[[mode]]
name = "func_iso"
sdc = ["constraints/ore.func_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ore.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "the regulator's power-good is asynchronous to clk_core"

[[timing.port]]
name = ["req_*", "upd_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["pd_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["obj_*", "prd_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["pwr_sw_en"]
output_ns = [0.0, 0.46875]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.09375, 0.09375]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# BUMPS
# Bumps stand on a 50 um grid, in columns at x = 27.02 + 50 k and rows at
# y = 20 + 50 j, ground and power alternating. The power bumps over the
# partition carry VDD_SW and the others VDD_AON. Each bump feeds its net at
# the nearest point of one of that net's M9 straps, at most 6.3 um away.
[power]
sources.VDD_AON = [["M9", 30.08, 70.0], ["M9", 30.08, 170.0], ["M9", 80.08, 20.0], ["M9", 80.08, 120.0]]
sources.VDD_SW = [["M9", 127.02, 70.0], ["M9", 127.02, 170.0], ["M9", 177.02, 20.0], ["M9", 177.02, 120.0],
  ["M9", 227.02, 70.0], ["M9", 227.02, 170.0]]
sources.VSS = [["M9", 33.28, 20.0], ["M9", 33.28, 120.0], ["M9", 83.28, 70.0], ["M9", 83.28, 170.0],
  ["M9", 130.22, 20.0], ["M9", 130.22, 120.0], ["M9", 180.22, 70.0], ["M9", 180.22, 170.0],
  ["M9", 230.22, 20.0], ["M9", 230.22, 120.0]]
