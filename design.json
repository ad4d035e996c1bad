{
  "top": "rxfp",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "rx_clk", "period_ns": 9.645, "target_ns": 9.645},
    {"port": "sys_clk", "period_ns": 9.645, "target_ns": 9.645},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sys_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/rxfp_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "payload_bytes_per_kcycle_per_member", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
