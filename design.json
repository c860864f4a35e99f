{
  "top": "molokai",
  "files": [
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v",
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/ingress.v",
    "rtl/header_parser.v",
    "rtl/beat_pipeline.v",
    "rtl/lookup_pipeline.v",
    "rtl/protection_table.v",
    "rtl/liveness_vector.v",
    "rtl/repair_table.v",
    "rtl/adjacency_table.v",
    "rtl/rewrite_control.v",
    "rtl/byte_realigner.v",
    "rtl/egress_buffer.v",
    "rtl/table_access.v",
    "rtl/counters.v",
    "rtl/ring_node.v",
    "rtl/molokai.v"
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
