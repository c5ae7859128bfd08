{
  "top": "eq_part",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_rom_pkg.sv",
    "rtl/acs_unit.sv",
    "rtl/branch_gmsk.sv",
    "rtl/branch_psk.sv",
    "rtl/buf_arb.sv",
    "rtl/burst_engine.sv",
    "rtl/channel_estimator.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator.sv",
    "rtl/derotator.sv",
    "rtl/engine_front.sv",
    "rtl/eq_part.sv",
    "rtl/log_scale.sv",
    "rtl/matched_filter.sv",
    "rtl/multiplier_bank.sv",
    "rtl/output_drain.sv",
    "rtl/part_out.sv",
    "rtl/rotate_eighth.sv",
    "rtl/sample_reader.sv",
    "rtl/sample_window.sv",
    "rtl/sample_wr.sv",
    "rtl/seq_est.sv",
    "rtl/soft_pack.sv",
    "rtl/soft_value.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_scale.sv",
    "rtl/symbol_feed.sv",
    "rtl/traceback.sv",
    "rtl/trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0129,
      "target_ns": 8.0129
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eq_tb",
    "files": [
      "rtl/axi_front.sv",
      "rtl/axi_regs.sv",
      "rtl/clk_ctrl.sv",
      "rtl/clock_mux.sv",
      "rtl/eq_top.sv",
      "rtl/mode_ctrl.sv",
      "rtl/out_arb.sv",
      "rtl/reset_sync.sv",
      "rtl/slot_sched.sv",
      "rtl/smp_fifo.sv",
      "rtl/smp_steer.sv",
      "rtl/sram_256x64.sv",
      "rtl/sync_2ff.sv",
      "tb/eq_tb_pkg.sv",
      "tb/clock_monitor.sv",
      "tb/east_checker.sv",
      "tb/axi_master.sv",
      "tb/channelizer.sv",
      "tb/eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load_n",
      "+test=n_mixed",
      "+test=h_mixed",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=registers",
      "+test=scan"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eq_part/config.mk",
    "sdc": [
      "constraints/eq_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
