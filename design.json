{
  "top": "mfta",
  "files": [
    "rtl/mfta_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/mfta_hist_engine.sv",
    "rtl/mfta_issue.sv",
    "rtl/mfta_rate_conv.sv",
    "rtl/mfta_loop.sv",
    "rtl/mfta_bin.sv",
    "rtl/mfta_lane.sv",
    "rtl/mfta_event_gen.sv",
    "rtl/mfta_intake.sv",
    "rtl/mfta_reg_port.sv",
    "rtl/mfta_reg_core.sv",
    "rtl/mfta.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "reg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mfta_tb",
    "files": ["model/mfta_model_pkg.sv", "tb/mfta_tb_pkg.sv", "tb/mfta_tb.sv"],
    "inc": [],
    "data": ["tests/cases/signatures.txt"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=features",
      "+test=random +seed=1",
      "+test=sameflow",
      "+test=races",
      "+test=events",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min",
      "+test=product",
      "+test=random +seed=2",
      "+test=alarm_off"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mfta_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": ["constraints/mfta_func.sdc"]
  },
  "goal": {"figure": "bench_mrecords_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
