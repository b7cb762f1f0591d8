include = "signoff/ore_lanes.limits.toml"
design = "designs/ore_lanes.json"

[files]
synth = "build/flow/ore_lanes/results/asap7/ore_lanes/base/1_2_yosys.v"
odb = "build/flow/ore_lanes/results/asap7/ore_lanes/base/6_final.odb"
gds = "build/flow/ore_lanes/results/asap7/ore_lanes/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/ore_lanes.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ore_lanes.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["sw_rst_n"]
modes = ["func"]
reason = "the partition reset from the power sequencer is asserted while the clock may be stopped and released through a synchronizer"

[[timing.port]]
name = ["lane_*", "rsp_valid", "rsp_tag*", "rsp_status*"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["obj_tready"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["obj_tvalid", "obj_tdata*", "obj_tkeep*", "obj_tuser*", "obj_tlast"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["beat_credit*", "object_credit*", "rsp_credit"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.375, 0.375]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
