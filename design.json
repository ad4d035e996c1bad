{
  "top": "rxfp",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/sync_gray.sv",
    "rtl/sync_reset.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_ptr.sv",
    "rtl/sram_dsk.sv",
    "rtl/apb_bank_rx.sv",
    "rtl/apb_bank_sys.sv",
    "rtl/apb_regs.sv",
    "rtl/dsk_align.sv",
    "rtl/dsk_read.sv",
    "rtl/dsk_read_columns.sv",
    "rtl/dsk_read_fetch.sv",
    "rtl/dsk_read_output.sv",
    "rtl/dsk_read_port.sv",
    "rtl/dsk_write.sv",
    "rtl/frm_b1.sv",
    "rtl/frm_b2.sv",
    "rtl/frm_descramble.sv",
    "rtl/frm_hunt.sv",
    "rtl/frm_input.sv",
    "rtl/frm_rotate.sv",
    "rtl/frm_sync.sv",
    "rtl/lb_transport.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_engine.sv",
    "rtl/mbist_march.sv",
    "rtl/ptr_lane.sv",
    "rtl/ptr_state.sv",
    "rtl/spe_extract.sv",
    "rtl/rxfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "sys_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfp_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/oc192_source.sv",
      "tb/east_checker.sv",
      "tb/rxfp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 600,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=framing",
      "+test=pointers",
      "+test=errors",
      "+test=dr1 +pointer=557",
      "+test=dr1 +pointer=331",
      "+test=dr2 +groups=aug",
      "+test=dr2 +groups=split",
      "+test=dr3",
      "+test=dr6",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxfp_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "payload_bytes_per_kcycle_per_member",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}