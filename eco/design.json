{
  "top": "molokai",
  "files": [
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/ingress.v",
    "build/eco/src/rtl/header_parser.v",
    "build/eco/src/rtl/beat_pipeline.v",
    "build/eco/src/rtl/lookup_pipeline.v",
    "build/eco/src/rtl/protection_table.v",
    "build/eco/src/rtl/liveness_vector.v",
    "build/eco/src/rtl/repair_table.v",
    "build/eco/src/rtl/adjacency_table.v",
    "build/eco/src/rtl/rewrite_control.v",
    "build/eco/src/rtl/byte_realigner.v",
    "build/eco/src/rtl/egress_buffer.v",
    "build/eco/src/rtl/table_access.v",
    "build/eco/src/rtl/counters.v",
    "build/eco/src/rtl/ring_node.v",
    "build/eco/src/rtl/molokai.v"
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
      "build/eco/src/model/molokai_model_pkg.sv",
      "build/eco/src/tb/molokai_tb_pkg.sv",
      "build/eco/src/tb/molokai_tb.sv"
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
      "+test=punt"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/molokai_model_pkg.sv",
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
