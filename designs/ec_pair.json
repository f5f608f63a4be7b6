{
  "top": "ec_pair",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_table_ram.sv",
    "rtl/ec_table_test.sv",
    "rtl/ec_table_refresh.sv",
    "rtl/ec_table_read.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_coef_word.sv",
    "rtl/ec_table_coeffs.sv",
    "rtl/ec_tail.sv",
    "rtl/ec_lms_error.sv",
    "rtl/ec_estimate.sv",
    "rtl/ec_coeff_access.sv",
    "rtl/ec_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "rtl/ec_sync.sv",
      "rtl/ec_clock_mux.sv",
      "rtl/ec_clock_ctrl.sv",
      "rtl/ec_sample_align.sv",
      "rtl/ec_symbol_dist.sv",
      "rtl/ec_error_dist.sv",
      "rtl/ec_cancel.sv",
      "rtl/ec_cfg_packet.sv",
      "rtl/ec_cfg_regs.sv",
      "rtl/greengage_ec.sv",
      "model/ec_model.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lpi",
      "+test=reset_sweep",
      "+test=reset_traffic",
      "+test=quiet_reset",
      "+test=hazards",
      "+test=bypass_illegal",
      "+test=fullscale",
      "+test=memtest_inject",
      "+test=memtest_modes"
    ],
    "instance": "dut.u_pair0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ec_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_64x32_c2"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ec_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
