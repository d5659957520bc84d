{
  "top": "lbp_tracker",
  "files": [
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sram_1p.sv",
    "rtl/trk_sram_2p.sv",
    "rtl/trk_uniform_map.sv",
    "rtl/trk_pe.sv",
    "rtl/trk_pe_array.sv",
    "rtl/trk_code_bus.sv",
    "rtl/trk_capture.sv",
    "rtl/trk_patch.sv",
    "rtl/trk_match.sv",
    "rtl/trk_sequencer.sv",
    "rtl/trk_regfile.sv",
    "rtl/trk_through.sv",
    "rtl/lbp_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lbp_tracker_tb",
    "files": [
      "tb/lbp_tracker_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flat",
      "+test=edges",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=frames",
      "+test=config",
      "+test=backpressure",
      "+test=registers",
      "+test=saturate",
      "+test=status_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lbp_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Local binary pattern-based tracking algorithm and heterogeneous vision chip architecture (letter)",
      "A Digital Vision Chip Specialized for High-Speed Target Tracking",
      "A 69mW 140-meter/60fps and 60-meter/300fps Intelligent Vision SoC for Versatile Automotive Applications"
    ]
  }
}
