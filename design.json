{
  "top": "ifp",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_ref", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_ref_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ifp_tb",
    "files": ["tb/ifp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ifp_full.sdc"]},
  "goal": {"figure": "bench_core_cycles_per_interferogram", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
