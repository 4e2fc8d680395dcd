{
  "top": "almach_dpd8",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_metal_revision.sv",
    "rtl/dpd_apb_regs.sv",
    "rtl/dpd_cdc.sv",
    "rtl/dpd_float.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_broadcast.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_lane_tile.sv",
    "rtl/dpd_reduce.sv",
    "rtl/dpd_scalar.sv",
    "rtl/dpd_vector_store.sv",
    "rtl/dpd_weight_store.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/almach_dpd.sv",
    "rtl/almach_dpd8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "almach_dpd_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "tb/dpd_tb_pkg.sv",
      "build/dpd8/bench/almach_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=framing",
      "+test=floor",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=framing +seed=3 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=core_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=both_resets +seed=4 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=weights +seed=5 +verilator+rand+reset+2 +verilator+seed+17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "dpd_lane_tile",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top8/config.mk",
    "sdc": [
      "constraints/dpd8_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
