{
  "top": "rxeq_part",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_reset_sync.sv",
    "rtl/rxeq_clkgate.sv",
    "rtl/rxeq_sram_256x32.sv",
    "rtl/rxeq_sram_512x64.sv",
    "rtl/rxeq_mbist.sv",
    "rtl/rxeq_capture.sv",
    "rtl/rxeq_corr.sv",
    "rtl/rxeq_lsfit.sv",
    "rtl/rxeq_mfc.sv",
    "rtl/rxeq_acs.sv",
    "rtl/rxeq_tb.sv",
    "rtl/rxeq_soft.sv",
    "rtl/rxeq_mlse.sv",
    "rtl/rxeq_sb_pack.sv",
    "rtl/rxeq_seq.sv",
    "rtl/rxeq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxeq_bench",
    "files": [
      "rtl/rxeq_smp_in.sv",
      "rtl/rxeq_rrc.sv",
      "rtl/rxeq_est_store.sv",
      "rtl/rxeq_rr_arb.sv",
      "rtl/rxeq_merge.sv",
      "rtl/rxeq_cfg.sv",
      "rtl/rxeq_cfg_xfer.sv",
      "rtl/rxeq_regs.sv",
      "rtl/rxeq_mbist_top.sv",
      "rtl/rxeq_top.sv",
      "tb/rxeq_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=stolen",
      "+test=rst_alone",
      "+test=areset_alone",
      "+test=xfer_resets +seed=1",
      "+test=reset_random +seed=3",
      "+test=mbist_traffic",
      "+test=stall",
      "+test=est_seqlock",
      "+test=axi_map",
      "+test=shift4",
      "+test=paced,skew,stopped,resume_alone,capture_frame,capture_stop_frame,capture_split_start,capture_resume,capture_skipped_end,capture_alone_overrun,capture_reorder,capture_jitter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxeq_part.mk",
    "sdc": [
      "constraints/rxeq_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
