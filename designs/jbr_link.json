{
  "top": "jbr_link",
  "files": [
    "rtl/jbr_pkg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/rxc_lane.sv",
    "rtl/deskew_buffer.sv",
    "rtl/release_ctrl.sv",
    "rtl/remap_xbar.sv",
    "rtl/txb_lane.sv",
    "rtl/txb_link_fsm.sv",
    "rtl/jbr_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "coiba_jbr_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/apb_regfile.sv",
      "rtl/param_commit.sv",
      "rtl/sysref_capture.sv",
      "rtl/lemc_lmfc_gen.sv",
      "rtl/sync_ctrl.sv",
      "rtl/err_counters.sv",
      "rtl/coiba_jbr.sv",
      "tb/coiba_jbr_tb_pkg.sv",
      "tb/coiba_jbr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=commit",
      "+test=link_reset",
      "+test=apb_reset",
      "+test=sync",
      "+test=errors",
      "+test=skew",
      "+test=sysref",
      "+test=frames",
      "+test=align",
      "+test=lane_loss",
      "+test=phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/link.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jbr_link/config.mk",
    "sdc": [
      "constraints/jbr_link/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
