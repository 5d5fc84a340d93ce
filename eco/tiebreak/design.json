{
  "top": "moonrise_me",
  "files": [
    "build/eco/tiebreak/rtl/clock_gate.sv",
    "build/eco/tiebreak/rtl/reset_sync.sv",
    "build/eco/tiebreak/rtl/sync_2ff.sv",
    "build/eco/tiebreak/rtl/broadcast_reg.sv",
    "build/eco/tiebreak/rtl/sram_1p_256x32.sv",
    "build/eco/tiebreak/rtl/sram_1r1w_64x64.sv",
    "build/eco/tiebreak/rtl/cfg_regs.sv",
    "build/eco/tiebreak/rtl/mb_queue.sv",
    "build/eco/tiebreak/rtl/window_loader.sv",
    "build/eco/tiebreak/rtl/ref_window.sv",
    "build/eco/tiebreak/rtl/ref_reader.sv",
    "build/eco/tiebreak/rtl/sad_column.sv",
    "build/eco/tiebreak/rtl/sad_array.sv",
    "build/eco/tiebreak/rtl/best_tracker.sv",
    "build/eco/tiebreak/rtl/mv_predictor.sv",
    "build/eco/tiebreak/rtl/rate_ctrl.sv",
    "build/eco/tiebreak/rtl/search_ctrl.sv",
    "build/eco/tiebreak/rtl/mode_decision.sv",
    "build/eco/tiebreak/rtl/moonrise_me.sv"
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
      "build/eco/tiebreak/tb/moonrise_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tiebreak"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset+double_reset",
      "+test=cfg_reset",
      "+test=commit",
      "+test=status",
      "+test=widths",
      "+test=refresh+extremes",
      "+test=rate+coder_wait",
      "+test=chain +seed=2",
      "+test=restart+reset_storm",
      "+test=ties"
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
