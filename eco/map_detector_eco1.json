{
  "top": "map_detector",
  "files": [
    "build/eco1/tree/rtl/map_pkg.sv",
    "build/eco1/tree/rtl/clock_gate.sv",
    "build/eco1/tree/rtl/sync_cell.sv",
    "build/eco1/tree/rtl/reset_sync.sv",
    "build/eco1/tree/rtl/window_sram.sv",
    "build/eco1/tree/rtl/trellis_step.sv",
    "build/eco1/tree/rtl/forward_engine.sv",
    "build/eco1/tree/rtl/backward_engine.sv",
    "build/eco1/tree/rtl/diff_decoder.sv",
    "build/eco1/tree/rtl/lane_group.sv",
    "build/eco1/tree/rtl/segment_ctrl.sv",
    "build/eco1/tree/rtl/settings_sync.sv",
    "build/eco1/tree/rtl/apb_regs.sv",
    "build/eco1/tree/rtl/map_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "map_detector_tb",
    "files": [
      "build/eco1/tree/tb/map_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half_rate",
      "+test=gaps +seed=3",
      "+test=model_cases",
      "+test=settings +seed=5",
      "+test=lane_enable +seed=7",
      "+test=framing +seed=11",
      "+test=saturation +seed=13",
      "+test=reset_core +seed=17",
      "+test=reset_apb +seed=19",
      "+test=reset_both +seed=23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/tree/model/map_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_useful_symbols_per_cycle",
    "claimed": 28.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PipeRTL: Timing-Aware Pipeline Optimization at IR-Level for RTL Generation"
    ]
  }
}
