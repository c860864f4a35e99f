{
  "top": "molokai",
  "files": [
    "build/fast/bubble/src/rtl/sram_256x32.v",
    "build/fast/bubble/src/rtl/sram_256x64.v",
    "build/fast/bubble/src/rtl/sram_256x128.v",
    "build/fast/bubble/src/rtl/clock_gate.v",
    "build/fast/bubble/src/rtl/sync_cell.v",
    "build/fast/bubble/src/rtl/reset_sync.v",
    "build/fast/bubble/src/rtl/ingress.v",
    "build/fast/bubble/src/rtl/header_parser.v",
    "build/fast/bubble/src/rtl/beat_pipeline.v",
    "build/fast/bubble/src/rtl/lookup_pipeline.v",
    "build/fast/bubble/src/rtl/protection_table.v",
    "build/fast/bubble/src/rtl/liveness_vector.v",
    "build/fast/bubble/src/rtl/repair_table.v",
    "build/fast/bubble/src/rtl/adjacency_table.v",
    "build/fast/bubble/src/rtl/rewrite_control.v",
    "build/fast/bubble/src/rtl/byte_realigner.v",
    "build/fast/bubble/src/rtl/egress_buffer.v",
    "build/fast/bubble/src/rtl/table_access.v",
    "build/fast/bubble/src/rtl/counters.v",
    "build/fast/bubble/src/rtl/ring_node.v",
    "build/fast/bubble/src/rtl/molokai.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/fast/bubble/src/model/molokai_model_pkg.sv",
      "build/fast/bubble/src/tb/molokai_tb_pkg.sv",
      "build/fast/bubble/src/tb/molokai_tb.sv"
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
      "+test=back_to_back",
      "+test=punt",
      "+test=no_repair"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fast/bubble/src/model/molokai_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/fast/src/flow/settings.tcl",
    "sdc": [
      "build/fast/src/constraints/molokai.sdc"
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
