{
  "top": "ore_lanes",
  "files": [
    "rtl/ore_pkg.sv",
    "rtl/ore_reset_sync.sv",
    "rtl/ore_clock_gate.sv",
    "rtl/ore_sram_64x256.sv",
    "rtl/ore_lane.sv",
    "rtl/ore_arbiter.sv",
    "rtl/ore_lanes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "sw_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ore_tb",
    "instance": "dut.u_lanes",
    "files": [
      "rtl/ore_sync.sv",
      "rtl/ore_iso_clamp.sv",
      "rtl/ore_sram_256x128.sv",
      "rtl/ore_hash.sv",
      "rtl/ore_intake.sv",
      "rtl/ore_index.sv",
      "rtl/ore_merge.sv",
      "rtl/ore_reader.sv",
      "rtl/ore_dispatch.sv",
      "rtl/ore_csr.sv",
      "rtl/ore_apb.sv",
      "rtl/ore_power.sv",
      "rtl/ore.sv",
      "models/fakeram_256x128.v",
      "model/ore_model.sv",
      "tb/ore_fabric.sv",
      "tb/ore_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookups",
      "+test=objects,interleave,full_lane,spent_lane,behind_space,held_rate,held_chains",
      "+test=latency",
      "+test=duplicates",
      "+test=pressure",
      "+test=index",
      "+test=relocation",
      "+test=power",
      "+test=resets",
      "+test=errors",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ore_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ore_lanes/config.mk",
    "sdc": [
      "constraints/ore_lanes.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_objects_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
