{
  "top": "mbf_top",
  "files": [
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_tile_cosine.sv",
    "rtl/mbf_tile_phase.sv",
    "rtl/mbf_tile_rotator.sv",
    "rtl/mbf_tile.sv",
    "rtl/mbf_advance_copy.sv",
    "rtl/mbf_axi_slave.sv",
    "rtl/mbf_bank.sv",
    "rtl/mbf_capture.sv",
    "rtl/mbf_collector.sv",
    "rtl/mbf_feed_repeater.sv",
    "rtl/mbf_feeder.sv",
    "rtl/mbf_registers.sv",
    "rtl/mbf_reset_sync.sv",
    "rtl/mbf_sram.sv",
    "rtl/mbf_sum_return.sv",
    "rtl/mbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "aclk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbf_tb",
    "files": [
      "tb/mbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=datapath",
      "+test=gate",
      "+test=hold",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=registers",
      "+test=refusal",
      "+test=reads"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mbf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "sums_per_frame_over_4_per_beam",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SKA Central Beamformer Concept Description"
    ]
  }
}
