rtl/sram_256x32.v
rtl/sram_256x64.v
rtl/sram_256x128.v
rtl/clock_gate.v
rtl/sync_cell.v
rtl/reset_sync.v
rtl/ingress.v
rtl/header_parser.v
rtl/beat_pipeline.v
rtl/lookup_pipeline.v
rtl/protection_table.v
rtl/liveness_vector.v
rtl/repair_table.v
rtl/adjacency_table.v
rtl/rewrite_control.v
rtl/byte_realigner.v
rtl/egress_buffer.v
rtl/table_access.v
rtl/counters.v
rtl/ring_node.v
rtl/molokai.v
