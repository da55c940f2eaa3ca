{
  "top": "mbf_tile",
  "files": [
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_tile_cosine.sv",
    "rtl/mbf_tile_phase.sv",
    "rtl/mbf_tile_rotator.sv",
    "rtl/mbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mbf_tb",
    "files": [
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
      "rtl/mbf_top.sv",
      "tb/mbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.beam[0].u_tile",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/mbf_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SKA Central Beamformer Concept Description"
    ]
  }
}
