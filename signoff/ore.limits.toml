kind = "block"
kit = "asap7"
cells = 44000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "func_iso"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "func_iso", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["req_*", "upd_*"]
modes = ["func", "func_iso"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["pd_*"]
modes = ["func", "func_iso"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["obj_*", "prd_*"]
modes = ["func", "func_iso"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "func_iso"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_min_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_min_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_min_objects_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_hit_to_read_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
min = 55000
max = 55090
