{
  "top": "dubhe_cpe",
  "files": [
    "rtl/dubhe_sync.sv",
    "rtl/dubhe_reset_sync.sv",
    "rtl/dubhe_clock_gate.sv",
    "rtl/dubhe_scan_mux.sv",
    "rtl/dubhe_sram_1024x64.sv",
    "rtl/dubhe_sram_256x32.sv",
    "rtl/dubhe_sram_256x16.sv",
    "rtl/dubhe_regif.sv",
    "rtl/dubhe_input_stage.sv",
    "rtl/dubhe_core_ctrl.sv",
    "rtl/dubhe_pilot_classifier.sv",
    "rtl/dubhe_derotator.sv",
    "rtl/dubhe_cpe_estimator.sv",
    "rtl/dubhe_cordic.sv",
    "rtl/dubhe_sincos_table.sv",
    "rtl/dubhe_sincos.sv",
    "rtl/dubhe_phase_tracker.sv",
    "rtl/dubhe_kernel_estimator.sv",
    "rtl/dubhe_kernel_test.sv",
    "rtl/dubhe_kernel_solver.sv",
    "rtl/dubhe_coef_rotator.sv",
    "rtl/dubhe_symbol_buffer.sv",
    "rtl/dubhe_deconv_filter.sv",
    "rtl/dubhe_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.954,
      "target_ns": 7.954
    },
    {
      "port": "axi_aclk",
      "period_ns": 15.908,
      "target_ns": 15.908
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dubhe_cpe_tb",
    "files": [
      "tb/dubhe_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=startup",
      "+test=resets",
      "+test=shorten",
      "+test=table",
      "+test=quality",
      "+test=latency",
      "+test=ramp",
      "+test=review",
      "+test=rounding +then=threshold",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dubhe_cpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
