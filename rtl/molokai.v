// SRv6 TI-LFA repair-list imposer for one 400 Gb/s host port.
module molokai #(
    parameter SKID_DEPTH = 4
) (
    // CLOCKS AND RESETS
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,

    // PACKET IN
    input  [511:0] s_axis_tdata,
    input  [63:0]  s_axis_tkeep,
    input          s_axis_tlast,
    input  [31:0]  s_axis_tuser,
    input          s_axis_tvalid,
    output         s_axis_tready,

    // PACKET OUT
    output [511:0] m_axis_tdata,
    output [63:0]  m_axis_tkeep,
    output         m_axis_tlast,
    output [31:0]  m_axis_tuser,
    output         m_axis_tvalid,
    input          m_axis_tready,

    // FAILURE EVENTS
    input          fail_valid,
    input  [8:0]   fail_index,
    input          fail_up,
    output         fail_ready,

    // REGISTER RING
    input          ring_in_valid,
    input          ring_in_first,
    input  [15:0]  ring_in_data,
    output         ring_out_valid,
    output         ring_out_first,
    output [15:0]  ring_out_data,

    // SCAN
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    localparam ADVANCE_COPIES = 5;

    // RESETS
    wire core_reset_sync;
    wire ring_reset_sync;

    reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst         (core_reset_sync)
    );

    reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .rst_n_async (ring_rst_n),
        .rst         (ring_reset_sync)
    );

    // One register per unit, so that no reset net spans the block. The units behind the
    // ready flops (ingress, liveness) take the synchronizer's output and register it themselves.
    reg rst_packet;
    reg rst_rewrite;
    reg rst_egress;
    reg rst_lookup;
    reg rst_tables;
    reg rst_control;
    reg core_in_reset;
    reg rst_ring;

    always @(posedge clk) begin
        rst_packet    <= core_reset_sync;
        rst_rewrite   <= core_reset_sync;
        rst_egress    <= core_reset_sync;
        rst_lookup    <= core_reset_sync;
        rst_tables    <= core_reset_sync;
        rst_control   <= core_reset_sync;
        core_in_reset <= core_reset_sync;
    end

    always @(posedge ring_clk) begin
        rst_ring <= ring_reset_sync;
    end

    // PIPELINE ADVANCE
    wire [ADVANCE_COPIES-1:0] advance;

    // INGRESS AND PARSING
    wire         insert_bubble;
    wire         s1_valid;
    wire [511:0] s1_data;
    wire [63:0]  s1_keep;
    wire         s1_last;
    wire         s1_first;
    wire [10:0]  s1_dest;
    wire [1:0]   s1_class;
    wire         s1_vlan;
    wire [2:0]   s1_sl;
    wire [2:0]   s1_le;
    wire [7:0]   s1_ins_offset;

    ingress u_ingress (
        .clk           (clk),
        .rst           (core_reset_sync),
        .test_enable   (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .advance       (advance[0]),
        .insert_bubble (insert_bubble),
        .s1_valid      (s1_valid),
        .s1_data       (s1_data),
        .s1_keep       (s1_keep),
        .s1_last       (s1_last),
        .s1_first      (s1_first),
        .s1_dest       (s1_dest)
    );

    header_parser u_header_parser (
        .data       (s1_data),
        .keep       (s1_keep),
        .last       (s1_last),
        .pkt_class  (s1_class),
        .vlan       (s1_vlan),
        .sl         (s1_sl),
        .le         (s1_le),
        .ins_offset (s1_ins_offset)
    );

    // BEAT PIPELINE
    wire         s9_valid;
    wire         s9_first;
    wire         s9_last;
    wire [63:0]  s9_keep;
    wire [511:0] s9_data;

    beat_pipeline u_beat_pipeline (
        .clk         (clk),
        .rst         (rst_packet),
        .test_enable (scan_en),
        .advance     (advance[1]),
        .s1_valid    (s1_valid),
        .s1_first    (s1_first),
        .s1_last     (s1_last),
        .s1_keep     (s1_keep),
        .s1_data     (s1_data),
        .s9_valid    (s9_valid),
        .s9_first    (s9_first),
        .s9_last     (s9_last),
        .s9_keep     (s9_keep),
        .s9_data     (s9_data)
    );

    // LOOKUP
    wire         prot_read;
    wire [10:0]  prot_addr;
    wire [31:0]  prot_rdata;
    wire [8:0]   primary_index;
    wire         primary_up;
    wire [8:0]   egress_index;
    wire         egress_up;
    wire         rep_read;
    wire [7:0]   rep_list;
    wire [383:0] rep_sids;
    wire         adj_read;
    wire [7:0]   adj_key;
    wire [63:0]  adj_rdata;
    wire         d_valid;
    wire [1:0]   d_outcome;
    wire         d_egress_down;
    wire [8:0]   d_next_hop;
    wire [1:0]   d_sid_count;
    wire [383:0] d_sids;
    wire [1:0]   d_class;
    wire         d_vlan;
    wire [2:0]   d_sl;
    wire [2:0]   d_le;
    wire [7:0]   d_ins_offset;

    lookup_pipeline u_lookup (
        .clk           (clk),
        .rst           (rst_lookup),
        .test_enable   (scan_en),
        .advance       (advance[2]),
        .s1_valid      (s1_valid),
        .s1_first      (s1_first),
        .s1_dest       (s1_dest),
        .s1_class      (s1_class),
        .s1_vlan       (s1_vlan),
        .s1_sl         (s1_sl),
        .s1_le         (s1_le),
        .s1_ins_offset (s1_ins_offset),
        .prot_read     (prot_read),
        .prot_addr     (prot_addr),
        .prot_rdata    (prot_rdata),
        .primary_index (primary_index),
        .primary_up    (primary_up),
        .egress_index  (egress_index),
        .egress_up     (egress_up),
        .rep_read      (rep_read),
        .rep_list      (rep_list),
        .rep_sids      (rep_sids),
        .adj_read      (adj_read),
        .adj_key       (adj_key),
        .adj_rdata     (adj_rdata),
        .d_valid       (d_valid),
        .d_outcome     (d_outcome),
        .d_egress_down (d_egress_down),
        .d_next_hop    (d_next_hop),
        .d_sid_count   (d_sid_count),
        .d_sids        (d_sids),
        .d_class       (d_class),
        .d_vlan        (d_vlan),
        .d_sl          (d_sl),
        .d_le          (d_le),
        .d_ins_offset  (d_ins_offset)
    );

    // TABLES
    wire         ring_prot_req;
    wire         ring_prot_write;
    wire [10:0]  ring_prot_addr;
    wire [31:0]  ring_prot_wdata;
    wire         ring_prot_done;
    wire [31:0]  ring_prot_rdata;
    wire         ring_adj_req;
    wire         ring_adj_write;
    wire [7:0]   ring_adj_addr;
    wire [63:0]  ring_adj_wdata;
    wire         ring_adj_done;
    wire [63:0]  ring_adj_rdata;
    wire         ring_rep_req;
    wire         ring_rep_write;
    wire [1:0]   ring_rep_slot;
    wire [7:0]   ring_rep_list;
    wire [127:0] ring_rep_wdata;
    wire         ring_rep_done;
    wire [127:0] ring_rep_rdata;
    wire         epoch_write;
    wire         epoch_value;
    wire         active_epoch;

    protection_table u_protection (
        .clk         (clk),
        .rst         (rst_tables),
        .test_enable (scan_en),
        .dp_read     (prot_read),
        .dp_addr     (prot_addr),
        .dp_rdata    (prot_rdata),
        .ring_req    (ring_prot_req),
        .ring_write  (ring_prot_write),
        .ring_addr   (ring_prot_addr),
        .ring_wdata  (ring_prot_wdata),
        .ring_done   (ring_prot_done),
        .ring_rdata  (ring_prot_rdata)
    );

    adjacency_table u_adjacency (
        .clk         (clk),
        .rst         (rst_tables),
        .test_enable (scan_en),
        .dp_read     (adj_read),
        .dp_addr     (adj_key),
        .dp_rdata    (adj_rdata),
        .ring_req    (ring_adj_req),
        .ring_write  (ring_adj_write),
        .ring_addr   (ring_adj_addr),
        .ring_wdata  (ring_adj_wdata),
        .ring_done   (ring_adj_done),
        .ring_rdata  (ring_adj_rdata)
    );

    repair_table u_repair (
        .clk          (clk),
        .rst          (rst_tables),
        .test_enable  (scan_en),
        .dp_read      (rep_read),
        .dp_list      (rep_list),
        .dp_sids      (rep_sids),
        .ring_req     (ring_rep_req),
        .ring_write   (ring_rep_write),
        .ring_slot    (ring_rep_slot),
        .ring_list    (ring_rep_list),
        .ring_wdata   (ring_rep_wdata),
        .ring_done    (ring_rep_done),
        .ring_rdata   (ring_rep_rdata),
        .epoch_write  (epoch_write),
        .epoch_value  (epoch_value),
        .active_epoch (active_epoch)
    );

    // LIVENESS AND FAILURE EVENTS
    wire count_event;

    liveness_vector u_liveness (
        .clk           (clk),
        .rst           (core_reset_sync),
        .test_enable   (scan_en),
        .fail_valid    (fail_valid),
        .fail_index    (fail_index),
        .fail_up       (fail_up),
        .fail_ready    (fail_ready),
        .primary_index (primary_index),
        .primary_up    (primary_up),
        .egress_index  (egress_index),
        .egress_up     (egress_up),
        .count_event   (count_event)
    );

    // REWRITE
    wire         patched_valid;
    wire         patched_last;
    wire [63:0]  patched_keep;
    wire [511:0] patched_data;
    wire [6:0]   before_limit;
    wire [6:0]   insert_limit;
    wire [6:0]   extra_limit;
    wire         insert_beyond;
    wire         packet_rewrite;
    wire [6:0]   packet_shift;
    wire [7:0]   packet_low_groups;
    wire [511:0] packet_block;
    wire [8:0]   packet_next_hop;
    wire         count_packet;
    wire         count_primary;
    wire         count_repaired;
    wire         count_unsupported;
    wire         count_egress_down;
    wire         count_truncated;

    rewrite_control u_rewrite_control (
        .clk               (clk),
        .rst               (rst_rewrite),
        .test_enable       (scan_en),
        .advance           (advance[3]),
        .beat_valid        (s9_valid),
        .beat_first        (s9_first),
        .beat_last         (s9_last),
        .beat_keep         (s9_keep),
        .beat_data         (s9_data),
        .d_valid           (d_valid),
        .d_outcome         (d_outcome),
        .d_egress_down     (d_egress_down),
        .d_next_hop        (d_next_hop),
        .d_sid_count       (d_sid_count),
        .d_sids            (d_sids),
        .d_class           (d_class),
        .d_vlan            (d_vlan),
        .d_sl              (d_sl),
        .d_le              (d_le),
        .d_ins_offset      (d_ins_offset),
        .patched_valid     (patched_valid),
        .patched_last      (patched_last),
        .patched_keep      (patched_keep),
        .patched_data      (patched_data),
        .before_limit      (before_limit),
        .insert_limit      (insert_limit),
        .extra_limit       (extra_limit),
        .insert_beyond     (insert_beyond),
        .packet_rewrite    (packet_rewrite),
        .packet_shift      (packet_shift),
        .packet_low_groups (packet_low_groups),
        .packet_block      (packet_block),
        .packet_next_hop   (packet_next_hop),
        .count_packet      (count_packet),
        .count_primary     (count_primary),
        .count_repaired    (count_repaired),
        .count_unsupported (count_unsupported),
        .count_egress_down (count_egress_down)
    );

    wire         out_valid;
    wire         out_last;
    wire [63:0]  out_keep;
    wire [511:0] out_data;
    wire [8:0]   out_next_hop;
    wire         extra_valid;
    wire [63:0]  extra_keep;
    wire [511:0] extra_data;

    byte_realigner u_byte_realigner (
        .clk               (clk),
        .rst               (rst_rewrite),
        .test_enable       (scan_en),
        .advance           (advance[4]),
        .beat_valid        (patched_valid),
        .beat_last         (patched_last),
        .beat_keep         (patched_keep),
        .beat_data         (patched_data),
        .before_limit      (before_limit),
        .insert_limit      (insert_limit),
        .extra_limit       (extra_limit),
        .insert_beyond     (insert_beyond),
        .packet_rewrite    (packet_rewrite),
        .packet_shift      (packet_shift),
        .packet_low_groups (packet_low_groups),
        .packet_block      (packet_block),
        .packet_next_hop   (packet_next_hop),
        .out_valid         (out_valid),
        .out_last          (out_last),
        .out_keep          (out_keep),
        .out_data          (out_data),
        .out_next_hop      (out_next_hop),
        .extra_valid       (extra_valid),
        .extra_keep        (extra_keep),
        .extra_data        (extra_data),
        .count_truncated   (count_truncated)
    );

    // OUTPUT SKID
    egress_buffer #(
        .SKID_DEPTH     (SKID_DEPTH),
        .ADVANCE_COPIES (ADVANCE_COPIES)
    ) u_egress (
        .clk            (clk),
        .rst            (rst_egress),
        .test_enable    (scan_en),
        .write_valid    (out_valid),
        .write_last     (out_last),
        .write_keep     (out_keep),
        .write_data     (out_data),
        .write_next_hop (out_next_hop),
        .extra_valid    (extra_valid),
        .extra_keep     (extra_keep),
        .extra_data     (extra_data),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .advance        (advance)
    );

    // CONTROL PLANE
    wire         core_req;
    wire [1:0]   core_req_opcode;
    wire [15:0]  core_req_address;
    wire [127:0] core_req_data;
    wire         core_ack;
    wire         core_reply_failed;
    wire [127:0] core_reply_data;
    wire [2:0]   counter_index;
    wire [31:0]  counter_value;

    ring_node u_ring_node (
        .ring_clk          (ring_clk),
        .ring_rst          (rst_ring),
        .test_enable       (scan_en),
        .ring_in_valid     (ring_in_valid),
        .ring_in_first     (ring_in_first),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_first    (ring_out_first),
        .ring_out_data     (ring_out_data),
        .core_req          (core_req),
        .core_req_opcode   (core_req_opcode),
        .core_req_address  (core_req_address),
        .core_req_data     (core_req_data),
        .core_ack          (core_ack),
        .core_reply_failed (core_reply_failed),
        .core_reply_data   (core_reply_data),
        .core_in_reset     (core_in_reset)
    );

    table_access u_table_access (
        .clk               (clk),
        .rst               (rst_control),
        .test_enable       (scan_en),
        .ring_req          (core_req),
        .ring_req_opcode   (core_req_opcode),
        .ring_req_address  (core_req_address),
        .ring_req_data     (core_req_data),
        .ring_ack          (core_ack),
        .ring_reply_failed (core_reply_failed),
        .ring_reply_data   (core_reply_data),
        .prot_req          (ring_prot_req),
        .prot_write        (ring_prot_write),
        .prot_addr         (ring_prot_addr),
        .prot_wdata        (ring_prot_wdata),
        .prot_done         (ring_prot_done),
        .prot_rdata        (ring_prot_rdata),
        .adj_req           (ring_adj_req),
        .adj_write         (ring_adj_write),
        .adj_addr          (ring_adj_addr),
        .adj_wdata         (ring_adj_wdata),
        .adj_done          (ring_adj_done),
        .adj_rdata         (ring_adj_rdata),
        .rep_req           (ring_rep_req),
        .rep_write         (ring_rep_write),
        .rep_slot          (ring_rep_slot),
        .rep_list          (ring_rep_list),
        .rep_wdata         (ring_rep_wdata),
        .rep_done          (ring_rep_done),
        .rep_rdata         (ring_rep_rdata),
        .epoch_write       (epoch_write),
        .epoch_value       (epoch_value),
        .active_epoch      (active_epoch),
        .counter_index     (counter_index),
        .counter_value     (counter_value),
        .insert_bubble     (insert_bubble)
    );

    counters u_counters (
        .clk               (clk),
        .rst               (rst_control),
        .test_enable       (scan_en),
        .count_packet      (count_packet),
        .count_primary     (count_primary),
        .count_repaired    (count_repaired),
        .count_unsupported (count_unsupported),
        .count_egress_down (count_egress_down),
        .count_truncated   (count_truncated),
        .count_event       (count_event),
        .read_index        (counter_index),
        .read_value        (counter_value)
    );

    // SCAN
    // Chains are stitched after placement; until then the outputs are held low.
    assign scan_out = 16'd0;

endmodule
