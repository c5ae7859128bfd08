{
  "top": "eq_top",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_rom_pkg.sv",
    "rtl/acs_unit.sv",
    "rtl/axi_front.sv",
    "rtl/axi_regs.sv",
    "rtl/branch_gmsk.sv",
    "rtl/branch_psk.sv",
    "rtl/buf_arb.sv",
    "rtl/burst_engine.sv",
    "rtl/channel_estimator.sv",
    "rtl/classifier.sv",
    "rtl/clk_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/correlator.sv",
    "rtl/derotator.sv",
    "rtl/engine_front.sv",
    "rtl/eq_part.sv",
    "rtl/eq_top.sv",
    "rtl/log_scale.sv",
    "rtl/matched_filter.sv",
    "rtl/mode_ctrl.sv",
    "rtl/multiplier_bank.sv",
    "rtl/out_arb.sv",
    "rtl/output_drain.sv",
    "rtl/part_out.sv",
    "rtl/reset_sync.sv",
    "rtl/rotate_eighth.sv",
    "rtl/sample_reader.sv",
    "rtl/sample_window.sv",
    "rtl/sample_wr.sv",
    "rtl/seq_est.sv",
    "rtl/slot_sched.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_steer.sv",
    "rtl/soft_pack.sv",
    "rtl/soft_value.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_scale.sv",
    "rtl/symbol_feed.sv",
    "rtl/sync_2ff.sv",
    "rtl/traceback.sv",
    "rtl/trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk_h",
      "period_ns": 8.0129,
      "target_ns": 8.0129
    },
    {
      "port": "core_clk_n",
      "period_ns": 9.6154,
      "target_ns": 9.6154
    },
    {
      "port": "smp_clk_h",
      "period_ns": 10.6838,
      "target_ns": 10.6838
    },
    {
      "port": "smp_clk_n",
      "period_ns": 12.8206,
      "target_ns": 12.8206
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_tb",
    "files": [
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "eq_part",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eq_top/config.mk",
    "sdc": [
      "constraints/eq_top.sdc"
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
