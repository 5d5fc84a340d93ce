{
  "top": "moonrise_me",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/broadcast_reg.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/cfg_regs.sv",
    "rtl/mb_queue.sv",
    "rtl/window_loader.sv",
    "rtl/ref_window.sv",
    "rtl/ref_reader.sv",
    "rtl/sad_column.sv",
    "rtl/sad_array.sv",
    "rtl/best_tracker.sv",
    "rtl/mv_predictor.sv",
    "rtl/rate_ctrl.sv",
    "rtl/search_ctrl.sv",
    "rtl/mode_decision.sv",
    "rtl/moonrise_me.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "moonrise_me_tb",
    "files": ["tb/moonrise_me_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=refresh",
      "+test=extremes",
      "+test=rate+coder_wait",
      "+test=chain +seed=2",
      "+test=restart+reset_storm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/moonrise_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_mb_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
