{
  "top": "pam",
  "files": [
    "rtl/pam_sync.sv",
    "rtl/pam_reset_sync.sv",
    "rtl/pam_clock_gate.sv",
    "rtl/pam_sram_256x64.sv",
    "rtl/pam_sram_64x64.sv",
    "rtl/pam_sram_256x32.sv",
    "rtl/pam_ahb.sv",
    "rtl/pam_regs.sv",
    "rtl/pam_ingest.sv",
    "rtl/pam_pyramid.sv",
    "rtl/pam_tilebuf.sv",
    "rtl/pam_sequencer.sv",
    "rtl/pam_window.sv",
    "rtl/pam_lane.sv",
    "rtl/pam_normalizer.sv",
    "rtl/pam_sorter.sv",
    "rtl/pam_refit.sv",
    "rtl/pam_result.sv",
    "rtl/pam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "pam_tb",
    "files": [
      "tb/pam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tiles.hex",
      "tests/cases/templates.hex",
      "tests/cases/records.hex",
      "tests/cases/accuracy_tiles.hex",
      "tests/cases/accuracy_templates.hex",
      "tests/cases/accuracy_truth.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=long_stall",
      "+test=clk_reset",
      "+test=hclk_reset",
      "+test=ahb_reset,clk_reset_sweep,clk_reset_long",
      "+test=registers",
      "+test=enable",
      "+test=corners",
      "+test=subpixel",
      "+test=refit_idle",
      "+test=refit_accuracy,refit_convex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pam_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
