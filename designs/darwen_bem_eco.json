{
  "top": "darwen_bem",
  "files": [
    "build/eco/src/rtl/bem_pkg.sv",
    "build/eco/src/rtl/bem_reset_sync.sv",
    "build/eco/src/rtl/bem_clock_gate.sv",
    "build/eco/src/rtl/bem_sync.sv",
    "build/eco/src/rtl/bem_sram_512x32.sv",
    "build/eco/src/rtl/bem_sram_64x64.sv",
    "build/eco/src/rtl/bem_sram_256x64.sv",
    "build/eco/src/rtl/bem_wave_fetch.sv",
    "build/eco/src/rtl/bem_farrow.sv",
    "build/eco/src/rtl/bem_nco.sv",
    "build/eco/src/rtl/bem_mixer.sv",
    "build/eco/src/rtl/bem_lane.sv",
    "build/eco/src/rtl/bem_desc_queue.sv",
    "build/eco/src/rtl/bem_carrier.sv",
    "build/eco/src/rtl/bem_ahb_slave.sv",
    "build/eco/src/rtl/bem_reg_bridge.sv",
    "build/eco/src/rtl/bem_regs.sv",
    "build/eco/src/rtl/bem_timebase.sv",
    "build/eco/src/rtl/bem_terminal.sv",
    "build/eco/src/rtl/bem_scheduler.sv",
    "build/eco/src/rtl/bem_combiner.sv",
    "build/eco/src/rtl/darwen_bem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.843,
      "target_ns": 7.843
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
      "build/eco/src/model/bem_model_pkg.sv",
      "build/eco/src/tb/darwen_bem_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=fraction",
      "+test=corrections",
      "+test=backtoback",
      "+test=collisions",
      "+test=slip",
      "+test=ordering",
      "+test=plan256",
      "+test=dac_controls"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/bem_model_pkg.sv",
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
      "build/eco/src/doc/specification.rst",
      "build/eco/src/doc/interface.rst"
    ]
  }
}
