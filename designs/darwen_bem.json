{
  "top": "darwen_bem",
  "files": [
    "rtl/bem_pkg.sv",
    "rtl/bem_reset_sync.sv",
    "rtl/bem_clock_gate.sv",
    "rtl/bem_sync.sv",
    "rtl/bem_sram_512x32.sv",
    "rtl/bem_sram_64x64.sv",
    "rtl/bem_sram_256x64.sv",
    "rtl/bem_wave_fetch.sv",
    "rtl/bem_farrow.sv",
    "rtl/bem_nco.sv",
    "rtl/bem_mixer.sv",
    "rtl/bem_lane.sv",
    "rtl/bem_desc_queue.sv",
    "rtl/bem_carrier.sv",
    "rtl/bem_ahb_slave.sv",
    "rtl/bem_reg_bridge.sv",
    "rtl/bem_regs.sv",
    "rtl/bem_timebase.sv",
    "rtl/bem_terminal.sv",
    "rtl/bem_scheduler.sv",
    "rtl/bem_combiner.sv",
    "rtl/darwen_bem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_fabric",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "darwen_bem_tb",
    "files": [
      "model/bem_model_pkg.sv",
      "tb/darwen_bem_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=fraction",
      "+test=corrections,correction_cutoff",
      "+test=backtoback",
      "+test=collisions",
      "+test=slip",
      "+test=ordering",
      "+test=plan256,walk_rate",
      "+test=dac_controls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bem_model_pkg.sv",
  "macros": [
    "bem_carrier",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/darwen_bem.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
