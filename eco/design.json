{
  "top": "dse",
  "files": [
    "build/revb/src/rtl/ahb_regs.sv",
    "build/revb/src/rtl/buffer_ctrl.sv",
    "build/revb/src/rtl/cf_estimator.sv",
    "build/revb/src/rtl/cf_estimator_angle.sv",
    "build/revb/src/rtl/cf_estimator_divider.sv",
    "build/revb/src/rtl/clock_gate.sv",
    "build/revb/src/rtl/config_sync.sv",
    "build/revb/src/rtl/decimator.sv",
    "build/revb/src/rtl/dse.sv",
    "build/revb/src/rtl/nco_mixer.sv",
    "build/revb/src/rtl/nco_mixer_table.sv",
    "build/revb/src/rtl/reset_sync.sv",
    "build/revb/src/rtl/rf_front.sv",
    "build/revb/src/rtl/seed_store.sv",
    "build/revb/src/rtl/sram_256x32.sv",
    "build/revb/src/rtl/strain_fitter.sv",
    "build/revb/src/rtl/sync_2ff.sv",
    "build/revb/src/rtl/tracker.sv",
    "build/revb/src/rtl/tracker_angle.sv",
    "build/revb/src/rtl/tracker_bit_length.sv",
    "build/revb/src/rtl/tracker_correlator.sv",
    "build/revb/src/rtl/tracker_lane.sv",
    "build/revb/src/rtl/tracker_quality.sv",
    "build/revb/src/rtl/tracker_window_queue.sv"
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
      "build/revb/src/tb/ahb_master.sv",
      "build/revb/src/tb/bench_control.sv",
      "build/revb/src/tb/rf_driver.sv",
      "build/revb/src/tb/reference_driver.sv",
      "build/revb/src/tb/output_checker.sv",
      "build/revb/src/tb/dse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/src/tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=realign +cases=build/revb/src/tests/cases",
      "+test=subsample +cases=build/revb/src/tests/cases",
      "+test=clamp +cases=build/revb/src/tests/cases",
      "+test=alias +cases=build/revb/src/tests/cases",
      "+test=adjacent +cases=build/revb/src/tests/cases",
      "+test=boundary +cases=build/revb/src/tests/cases",
      "+test=workload +cases=build/revb/src/tests/cases",
      "+test=clipping +cases=build/revb/src/tests/cases",
      "+test=settings +cases=build/revb/src/tests/cases",
      "+test=resets +cases=build/revb/src/tests/cases",
      "+test=reference +cases=build/revb/src/tests/cases",
      "+test=ahb +cases=build/revb/src/tests/cases"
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
