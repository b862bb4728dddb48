{
  "top": "quezon_hdec",
  "files": [
    "rtl/hdec_pkg.sv",
    "rtl/hdec_sync.sv",
    "rtl/hdec_clock_gate.sv",
    "rtl/hdec_sram_256x64.sv",
    "rtl/hdec_sram_256x128.sv",
    "rtl/hdec_lane_config.sv",
    "rtl/hdec_lane_decode.sv",
    "rtl/hdec_lane_table.sv",
    "rtl/hdec_lane_remap.sv",
    "rtl/hdec_lane_check.sv",
    "rtl/hdec_lane_bist.sv",
    "rtl/hdec_lane_queue.sv",
    "rtl/hdec_lane.sv",
    "rtl/hdec_xbar_queue.sv",
    "rtl/hdec_xbar_port.sv",
    "rtl/hdec_xbar.sv",
    "rtl/hdec_ahb_regs.sv",
    "rtl/hdec_reg_bridge.sv",
    "rtl/hdec_extent_engine.sv",
    "rtl/hdec_top_bist.sv",
    "rtl/hdec_core_regs.sv",
    "rtl/quezon_hdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "quezon_hdec_tb",
    "files": [
      "tb/hdec_memory_fault.sv",
      "tb/hdec_ref_model.sv",
      "tb/hdec_release_monitor.sv",
      "tb/quezon_hdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decode_vectors.txt"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=decode",
      "+test=extent",
      "+test=ecc",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=bist",
      "+test=commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hdec_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "hdec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quezon_hdec/config.mk",
    "sdc": [
      "flow/quezon_hdec/flow.sdc"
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
