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

# CROSSINGS
# Shift bypasses the reset synchronizers and is not searched, so the reset
# entries name the functional modes only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.released"]
modes = ["func", "func_iso"]
reason = "the core reset is asserted asynchronously and released through its own two-flop reset synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_sync.released"]
modes = ["func", "func_iso"]
reason = "the APB reset is asserted asynchronously and released through its own two-flop reset synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
to = ["u_power.u_good_sync.meta"]
reason = "the regulator's power-good is asynchronous to clk_core and is read by the power sequencer only after a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_csr.cfg_ack"]
to = ["u_csr.u_cfg_req_sync.meta", "u_apb.u_cfg_ack_sync.meta"]
reason = "four-phase request and acknowledge of the configuration, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.snap_req", "u_apb.snap_ack"]
to = ["u_apb.u_snap_req_sync.meta", "u_csr.u_snap_ack_sync.meta"]
reason = "four-phase request and acknowledge of the status snapshot, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_sync_only"]
to = ["u_csr.u_sync_only_sync.meta"]
reason = "a level that falls once per APB reset, at the acknowledge of the first configuration"

# configuration bundle, taken by the core on the synchronized cfg_req
[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_seed", "u_apb.cfg_clear_toggle"]
to = ["u_csr.seed", "u_csr.clear_wait", "u_csr.cfg_ready", "u_csr.clear_toggle_seen"]
reason = "the seed and clear toggle are loaded a pclk cycle before cfg_req rises and held until cfg_ack has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_reloc_page", "u_apb.cfg_start_toggle"]
to = ["u_csr.reloc_page", "u_csr.reloc_active", "u_csr.reloc_done", "u_csr.reloc_settle", "u_csr.start_toggle_seen"]
reason = "the relocation page and start toggle are loaded a pclk cycle before cfg_req rises and held until cfg_ack has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_power_on"]
to = ["u_csr.pwr_request"]
reason = "the power request is loaded a pclk cycle before cfg_req rises and held until cfg_ack has fallen"

# status snapshot, taken by the register file on the synchronized snap_req
[[crossing]]
scheme = "qualified"
from = ["u_csr.snap_counters"]
to = ["u_apb.counters"]
reason = "the counter snapshot is loaded with snap_req and held until snap_ack has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snap_seed", "u_csr.snap_ready", "u_csr.snap_clearing", "u_csr.snap_power_state"]
to = ["u_apb.seed_active", "u_apb.status_ready", "u_apb.status_clearing", "u_apb.status_power_state"]
reason = "the status snapshot is loaded with snap_req and held until snap_ack has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snap_configured", "u_csr.snap_reloc_done", "u_csr.snap_reloc_toggle"]
to = ["u_apb.send_pending", "u_apb.reloc_done", "u_apb.reloc_wait"]
reason = "the configured and relocation flags are loaded with snap_req and held until snap_ack has fallen"

# The partition's Liberty view has no arc to its scan outputs, so they are
# taken as asynchronous at the top.
[[crossing]]
scheme = "static"
from = ["u_lanes.scan_out"]
to = ["scan_out[4]", "scan_out[5]"]
modes = ["func"]
reason = "the partition ANDs each scan output with test_mode, which func holds low, so both are constant 0"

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
# partition carry VDD_SW and the others VDD_AON. Each bump's 16 um pad feeds
# every M9 strap of its net under it, at four points 4 um apart along the
# strap. The lists below are written by flow/scripts/bump_sources.tcl from
# the floorplan's grid (make -C flow bumps) and must be regenerated when the
# grid changes.
[power]
# Generated by flow/scripts/bump_sources.tcl from the floorplan's grid.
sources.VDD_AON = [
  ["M9", 33.080, 64.0], ["M9", 33.080, 68.0], ["M9", 33.080, 72.0], ["M9", 33.080, 76.0],
  ["M9", 28.080, 64.0], ["M9", 28.080, 68.0], ["M9", 28.080, 72.0], ["M9", 28.080, 76.0],
  ["M9", 23.080, 64.0], ["M9", 23.080, 68.0], ["M9", 23.080, 72.0], ["M9", 23.080, 76.0],
  ["M9", 33.080, 164.0], ["M9", 33.080, 168.0], ["M9", 33.080, 172.0], ["M9", 33.080, 176.0],
  ["M9", 28.080, 164.0], ["M9", 28.080, 168.0], ["M9", 28.080, 172.0], ["M9", 28.080, 176.0],
  ["M9", 23.080, 164.0], ["M9", 23.080, 168.0], ["M9", 23.080, 172.0], ["M9", 23.080, 176.0],
  ["M9", 83.080, 14.0], ["M9", 83.080, 18.0], ["M9", 83.080, 22.0], ["M9", 83.080, 26.0],
  ["M9", 78.080, 14.0], ["M9", 78.080, 18.0], ["M9", 78.080, 22.0], ["M9", 78.080, 26.0],
  ["M9", 73.080, 14.0], ["M9", 73.080, 18.0], ["M9", 73.080, 22.0], ["M9", 73.080, 26.0],
  ["M9", 83.080, 114.0], ["M9", 83.080, 118.0], ["M9", 83.080, 122.0], ["M9", 83.080, 126.0],
  ["M9", 78.080, 114.0], ["M9", 78.080, 118.0], ["M9", 78.080, 122.0], ["M9", 78.080, 126.0],
  ["M9", 73.080, 114.0], ["M9", 73.080, 118.0], ["M9", 73.080, 122.0], ["M9", 73.080, 126.0],
]
sources.VDD_SW = [
  ["M9", 133.080, 64.0], ["M9", 133.080, 68.0], ["M9", 133.080, 72.0], ["M9", 133.080, 76.0],
  ["M9", 128.080, 64.0], ["M9", 128.080, 68.0], ["M9", 128.080, 72.0], ["M9", 128.080, 76.0],
  ["M9", 133.080, 164.0], ["M9", 133.080, 168.0], ["M9", 133.080, 172.0], ["M9", 133.080, 176.0],
  ["M9", 128.080, 164.0], ["M9", 128.080, 168.0], ["M9", 128.080, 172.0], ["M9", 128.080, 176.0],
  ["M9", 183.080, 14.0], ["M9", 183.080, 18.0], ["M9", 183.080, 22.0], ["M9", 183.080, 26.0],
  ["M9", 178.080, 14.0], ["M9", 178.080, 18.0], ["M9", 178.080, 22.0], ["M9", 178.080, 26.0],
  ["M9", 173.080, 14.0], ["M9", 173.080, 18.0], ["M9", 173.080, 22.0], ["M9", 173.080, 26.0],
  ["M9", 183.080, 114.0], ["M9", 183.080, 118.0], ["M9", 183.080, 122.0], ["M9", 183.080, 126.0],
  ["M9", 178.080, 114.0], ["M9", 178.080, 118.0], ["M9", 178.080, 122.0], ["M9", 178.080, 126.0],
  ["M9", 173.080, 114.0], ["M9", 173.080, 118.0], ["M9", 173.080, 122.0], ["M9", 173.080, 126.0],
  ["M9", 233.080, 64.0], ["M9", 233.080, 68.0], ["M9", 233.080, 72.0], ["M9", 233.080, 76.0],
  ["M9", 228.080, 64.0], ["M9", 228.080, 68.0], ["M9", 228.080, 72.0], ["M9", 228.080, 76.0],
  ["M9", 223.080, 64.0], ["M9", 223.080, 68.0], ["M9", 223.080, 72.0], ["M9", 223.080, 76.0],
  ["M9", 233.080, 164.0], ["M9", 233.080, 168.0], ["M9", 233.080, 172.0], ["M9", 233.080, 176.0],
  ["M9", 228.080, 164.0], ["M9", 228.080, 168.0], ["M9", 228.080, 172.0], ["M9", 228.080, 176.0],
  ["M9", 223.080, 164.0], ["M9", 223.080, 168.0], ["M9", 223.080, 172.0], ["M9", 223.080, 176.0],
]
sources.VSS = [
  ["M9", 30.580, 14.0], ["M9", 30.580, 18.0], ["M9", 30.580, 22.0], ["M9", 30.580, 26.0],
  ["M9", 25.580, 14.0], ["M9", 25.580, 18.0], ["M9", 25.580, 22.0], ["M9", 25.580, 26.0],
  ["M9", 20.580, 14.0], ["M9", 20.580, 18.0], ["M9", 20.580, 22.0], ["M9", 20.580, 26.0],
  ["M9", 30.580, 114.0], ["M9", 30.580, 118.0], ["M9", 30.580, 122.0], ["M9", 30.580, 126.0],
  ["M9", 25.580, 114.0], ["M9", 25.580, 118.0], ["M9", 25.580, 122.0], ["M9", 25.580, 126.0],
  ["M9", 20.580, 114.0], ["M9", 20.580, 118.0], ["M9", 20.580, 122.0], ["M9", 20.580, 126.0],
  ["M9", 80.580, 64.0], ["M9", 80.580, 68.0], ["M9", 80.580, 72.0], ["M9", 80.580, 76.0],
  ["M9", 75.580, 64.0], ["M9", 75.580, 68.0], ["M9", 75.580, 72.0], ["M9", 75.580, 76.0],
  ["M9", 70.580, 64.0], ["M9", 70.580, 68.0], ["M9", 70.580, 72.0], ["M9", 70.580, 76.0],
  ["M9", 80.580, 164.0], ["M9", 80.580, 168.0], ["M9", 80.580, 172.0], ["M9", 80.580, 176.0],
  ["M9", 75.580, 164.0], ["M9", 75.580, 168.0], ["M9", 75.580, 172.0], ["M9", 75.580, 176.0],
  ["M9", 70.580, 164.0], ["M9", 70.580, 168.0], ["M9", 70.580, 172.0], ["M9", 70.580, 176.0],
  ["M9", 130.580, 18.0], ["M9", 130.580, 22.0], ["M9", 130.580, 26.0], ["M9", 125.580, 18.0],
  ["M9", 125.580, 22.0], ["M9", 125.580, 26.0], ["M9", 120.580, 14.0], ["M9", 120.580, 18.0],
  ["M9", 120.580, 22.0], ["M9", 120.580, 26.0], ["M9", 130.580, 114.0], ["M9", 130.580, 118.0],
  ["M9", 130.580, 122.0], ["M9", 130.580, 126.0], ["M9", 125.580, 114.0], ["M9", 125.580, 118.0],
  ["M9", 125.580, 122.0], ["M9", 125.580, 126.0], ["M9", 120.580, 114.0], ["M9", 120.580, 118.0],
  ["M9", 120.580, 122.0], ["M9", 120.580, 126.0], ["M9", 180.580, 64.0], ["M9", 180.580, 68.0],
  ["M9", 180.580, 72.0], ["M9", 180.580, 76.0], ["M9", 175.580, 64.0], ["M9", 175.580, 68.0],
  ["M9", 175.580, 72.0], ["M9", 175.580, 76.0], ["M9", 170.580, 64.0], ["M9", 170.580, 68.0],
  ["M9", 170.580, 72.0], ["M9", 170.580, 76.0], ["M9", 180.580, 164.0], ["M9", 180.580, 168.0],
  ["M9", 180.580, 172.0], ["M9", 180.580, 176.0], ["M9", 175.580, 164.0], ["M9", 175.580, 168.0],
  ["M9", 175.580, 172.0], ["M9", 175.580, 176.0], ["M9", 170.580, 164.0], ["M9", 170.580, 168.0],
  ["M9", 170.580, 172.0], ["M9", 170.580, 176.0], ["M9", 230.580, 18.0], ["M9", 230.580, 22.0],
  ["M9", 230.580, 26.0], ["M9", 225.580, 18.0], ["M9", 225.580, 22.0], ["M9", 225.580, 26.0],
  ["M9", 220.580, 18.0], ["M9", 220.580, 22.0], ["M9", 220.580, 26.0], ["M9", 230.580, 114.0],
  ["M9", 230.580, 118.0], ["M9", 230.580, 122.0], ["M9", 230.580, 126.0], ["M9", 225.580, 114.0],
  ["M9", 225.580, 118.0], ["M9", 225.580, 122.0], ["M9", 225.580, 126.0], ["M9", 220.580, 114.0],
  ["M9", 220.580, 118.0], ["M9", 220.580, 122.0], ["M9", 220.580, 126.0],
]

