{
  "top": "molokai",
  "files": [
    "build/bubble/src/rtl/sram_256x32.v",
    "build/bubble/src/rtl/sram_256x64.v",
    "build/bubble/src/rtl/sram_256x128.v",
    "build/bubble/src/rtl/clock_gate.v",
    "build/bubble/src/rtl/sync_cell.v",
    "build/bubble/src/rtl/reset_sync.v",
    "build/bubble/src/rtl/ingress.v",
    "build/bubble/src/rtl/header_parser.v",
    "build/bubble/src/rtl/beat_pipeline.v",
    "build/bubble/src/rtl/lookup_pipeline.v",
    "build/bubble/src/rtl/protection_table.v",
    "build/bubble/src/rtl/liveness_vector.v",
    "build/bubble/src/rtl/repair_table.v",
    "build/bubble/src/rtl/adjacency_table.v",
    "build/bubble/src/rtl/rewrite_control.v",
    "build/bubble/src/rtl/byte_realigner.v",
    "build/bubble/src/rtl/egress_buffer.v",
    "build/bubble/src/rtl/table_access.v",
    "build/bubble/src/rtl/counters.v",
    "build/bubble/src/rtl/ring_node.v",
    "build/bubble/src/rtl/molokai.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "molokai_tb",
    "files": [
      "model/molokai_model_pkg.sv",
      "tb/molokai_tb_pkg.sv",
      "tb/molokai_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=outcomes",
      "+test=backpressure",
      "+test=stalls",
      "+test=tables",
      "+test=events",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=crossing",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/molokai_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/molokai.sdc"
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
