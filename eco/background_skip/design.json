{
  "top": "moonrise_me",
  "files": [
    "build/eco/eco/rtl/clock_gate.sv",
    "build/eco/eco/rtl/reset_sync.sv",
    "build/eco/eco/rtl/sync_2ff.sv",
    "build/eco/eco/rtl/broadcast_reg.sv",
    "build/eco/eco/rtl/sram_1p_256x32.sv",
    "build/eco/eco/rtl/sram_1r1w_64x64.sv",
    "build/eco/eco/rtl/cfg_regs.sv",
    "build/eco/eco/rtl/mb_queue.sv",
    "build/eco/eco/rtl/window_loader.sv",
    "build/eco/eco/rtl/ref_window.sv",
    "build/eco/eco/rtl/ref_reader.sv",
    "build/eco/eco/rtl/sad_column.sv",
    "build/eco/eco/rtl/sad_array.sv",
    "build/eco/eco/rtl/best_tracker.sv",
    "build/eco/eco/rtl/mv_predictor.sv",
    "build/eco/eco/rtl/rate_ctrl.sv",
    "build/eco/eco/rtl/search_ctrl.sv",
    "build/eco/eco/rtl/mode_decision.sv",
    "build/eco/eco/rtl/moonrise_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moonrise_me_tb",
    "files": [
      "build/eco/eco/tb/moonrise_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset+double_reset",
      "+test=status+cfg_reset",
      "+test=commit",
      "+test=widths",
      "+test=refresh+extremes",
      "+test=rate+coder_wait",
      "+test=chain +seed=2",
      "+test=restart+reset_storm",
      "+test=ties",
      "+test=bg_skip"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/moonrise_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
