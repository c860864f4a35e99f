{
  "top": "molokai",
  "files": [
    "build/metal_eco/src/rtl/sram_256x32.v",
    "build/metal_eco/src/rtl/sram_256x64.v",
    "build/metal_eco/src/rtl/sram_256x128.v",
    "build/metal_eco/src/rtl/clock_gate.v",
    "build/metal_eco/src/rtl/sync_cell.v",
    "build/metal_eco/src/rtl/reset_sync.v",
    "build/metal_eco/src/rtl/ingress.v",
    "build/metal_eco/src/rtl/header_parser.v",
    "build/metal_eco/src/rtl/beat_pipeline.v",
    "build/metal_eco/src/rtl/lookup_pipeline.v",
    "build/metal_eco/src/rtl/protection_table.v",
    "build/metal_eco/src/rtl/liveness_vector.v",
    "build/metal_eco/src/rtl/repair_table.v",
    "build/metal_eco/src/rtl/adjacency_table.v",
    "build/metal_eco/src/rtl/rewrite_control.v",
    "build/metal_eco/src/rtl/byte_realigner.v",
    "build/metal_eco/src/rtl/egress_buffer.v",
    "build/metal_eco/src/rtl/table_access.v",
    "build/metal_eco/src/rtl/counters.v",
    "build/metal_eco/src/rtl/ring_node.v",
    "build/metal_eco/src/rtl/molokai.v"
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
      "build/metal_eco/src/model/molokai_model_pkg.sv",
      "build/metal_eco/src/tb/molokai_tb_pkg.sv",
      "build/metal_eco/src/tb/molokai_tb.sv"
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
  "model": "build/metal_eco/src/model/molokai_model_pkg.sv",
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
