{
  "top": "dse",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/buffer_ctrl.sv",
    "rtl/cf_estimator.sv",
    "rtl/cf_estimator_angle.sv",
    "rtl/cf_estimator_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/decimator.sv",
    "rtl/dse.sv",
    "rtl/nco_mixer.sv",
    "rtl/nco_mixer_table.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_front.sv",
    "rtl/seed_store.sv",
    "rtl/sram_256x32.sv",
    "rtl/strain_fitter.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker.sv",
    "rtl/tracker_angle.sv",
    "rtl/tracker_bit_length.sv",
    "rtl/tracker_correlator.sv",
    "rtl/tracker_lane.sv",
    "rtl/tracker_quality.sv",
    "rtl/tracker_window_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "hclk",
      "period_ns": 14.99,
      "target_ns": 14.99
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dse_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/bench_control.sv",
      "tb/rf_driver.sv",
      "tb/reference_driver.sv",
      "tb/output_checker.sv",
      "tb/dse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lines",
      "+test=pairing",
      "+test=clipping",
      "+test=reference",
      "+test=apply",
      "+test=settings",
      "+test=resets",
      "+test=ahb",
      "+test=phases",
      "+test=review",
      "+test=disabled"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dse_func.sdc"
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
