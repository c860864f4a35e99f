// Per-packet lookup from the protection read to the stage-9 decision record.
module lookup_pipeline (
    input          clk,
    input          rst,
    input          test_enable,
    input          advance,
    input          s1_valid,
    input          s1_first,
    input  [10:0]  s1_dest,
    input  [1:0]   s1_class,
    input          s1_vlan,
    input  [2:0]   s1_sl,
    input  [2:0]   s1_le,
    input  [7:0]   s1_ins_offset,
    output         prot_read,
    output [10:0]  prot_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  [31:0]  prot_rdata,    // bits above the valid flag are stored only
    // verilator lint_on UNUSEDSIGNAL
    output [8:0]   primary_index,
    input          primary_up,
    output [8:0]   egress_index,
    input          egress_up,
    output         rep_read,
    output [7:0]   rep_list,
    input  [383:0] rep_sids,
    output         adj_read,
    output [7:0]   adj_key,
    // verilator lint_off UNUSEDSIGNAL
    input  [63:0]  adj_rdata,     // bits above the valid flag are stored only
    // verilator lint_on UNUSEDSIGNAL
    output         d_valid,
    output [1:0]   d_outcome,
    output         d_egress_down,
    output [8:0]   d_next_hop,
    output [1:0]   d_sid_count,
    output [383:0] d_sids,
    output [1:0]   d_class,
    output         d_vlan,
    output [2:0]   d_sl,
    output [2:0]   d_le,
    output [7:0]   d_ins_offset
);

    localparam OUTCOME_PRIMARY     = 2'd0;
    localparam OUTCOME_REPAIRED    = 2'd1;
    localparam OUTCOME_UNSUPPORTED = 2'd2;
    localparam CLASS_UNSUPPORTED   = 2'd0;

    // STAGE CLOCKS
    wire [9:2] stage_clk;

    clock_gate u_stage_gate [9:2] (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    // RECORD VALID
    reg s2_valid;
    reg s3_valid;
    reg s4_valid;
    reg s5_valid;
    reg s6_valid;
    reg s7_valid;
    reg s8_valid;
    reg s9_valid;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            s8_valid <= 1'b0;
            s9_valid <= 1'b0;
        end
        else if (advance) begin
            s2_valid <= s1_valid & s1_first;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            s8_valid <= s7_valid;
            s9_valid <= s8_valid;
        end
    end

    // READ ISSUED FLAGS
    reg protection_issued;
    reg repair_issued;
    reg adjacency_issued;

    always @(posedge clk) begin
        if (rst) begin
            protection_issued <= 1'b0;
            repair_issued <= 1'b0;
            adjacency_issued <= 1'b0;
        end
        else begin
            protection_issued <= prot_read;
            repair_issued <= rep_read;
            adjacency_issued <= adj_read;
        end
    end

    // STAGE 1: PROTECTION READ
    wire [16:0] s1_parse;    // class, vlan, sl, le, insertion offset
    reg  [16:0] s2_parse;

    assign s1_parse = {s1_class, s1_vlan, s1_sl, s1_le, s1_ins_offset};
    assign prot_read = advance & s1_valid & s1_first;
    assign prot_addr = s1_dest;

    always @(posedge stage_clk[2]) begin
        s2_parse <= s1_parse;
    end

    // STAGE 2: PROTECTION CAPTURE
    wire        protection_hold_clk;
    reg  [17:0] protection_hold;
    reg  [16:0] s3_parse;
    reg  [17:0] s3_entry;    // valid, backup set, primary next hop

    clock_gate u_protection_hold_gate (
        .clk         (clk),
        .enable      (protection_issued),
        .test_enable (test_enable),
        .gated_clk   (protection_hold_clk)
    );

    // Macro data is valid only in the cycle after the read, so a stall in that cycle parks it here.
    always @(posedge protection_hold_clk) begin
        protection_hold <= prot_rdata[17:0];
    end

    always @(posedge stage_clk[3]) begin
        s3_parse <= s2_parse;
        s3_entry <= protection_issued ? prot_rdata[17:0] : protection_hold;
    end

    // STAGE 3: PRIMARY CHECK
    wire        repair_needed;
    reg  [16:0] s4_parse;
    reg         s4_primary;
    reg         s4_repair;
    reg  [8:0]  s4_next_hop;
    reg  [7:0]  s4_list;

    assign primary_index = s3_entry[8:0];
    assign repair_needed = s3_entry[17] & ~primary_up & (s3_parse[16:15] != CLASS_UNSUPPORTED);

    always @(posedge stage_clk[4]) begin
        s4_parse <= s3_parse;
        s4_primary <= s3_entry[17] & primary_up;
        s4_repair <= repair_needed;
        s4_next_hop <= s3_entry[8:0];
        s4_list <= s3_entry[16:9];
    end

    // STAGE 4: REPAIR READ
    reg [16:0] s5_parse;
    reg        s5_primary;
    reg        s5_repair;
    reg [8:0]  s5_next_hop;

    assign rep_read = advance & s4_valid & s4_repair;
    assign rep_list = s4_list;

    always @(posedge stage_clk[5]) begin
        s5_parse <= s4_parse;
        s5_primary <= s4_primary;
        s5_repair <= s4_repair;
        s5_next_hop <= s4_next_hop;
    end

    // STAGE 5: SID CAPTURE
    wire         repair_hold_clk;
    reg  [383:0] repair_hold;
    reg  [16:0]  s6_parse;
    reg          s6_primary;
    reg          s6_repair;
    reg  [8:0]   s6_next_hop;
    reg  [383:0] s6_sids;

    clock_gate u_repair_hold_gate (
        .clk         (clk),
        .enable      (repair_issued),
        .test_enable (test_enable),
        .gated_clk   (repair_hold_clk)
    );

    always @(posedge repair_hold_clk) begin
        repair_hold <= rep_sids;
    end

    always @(posedge stage_clk[6]) begin
        s6_parse <= s5_parse;
        s6_primary <= s5_primary;
        s6_repair <= s5_repair;
        s6_next_hop <= s5_next_hop;
        s6_sids <= repair_issued ? rep_sids : repair_hold;
    end

    // STAGE 6: LIST LENGTH AND ADJACENCY READ
    wire         sid1_zero;
    wire         sid2_zero;
    wire         sid3_zero;
    wire [1:0]   sid_count;
    wire         relookup;
    reg  [16:0]  s7_parse;
    reg          s7_primary;
    reg          s7_relookup;
    reg  [8:0]   s7_next_hop;
    reg  [1:0]   s7_sid_count;
    reg  [383:0] s7_sids;

    assign sid1_zero = ~|s6_sids[127:0];
    assign sid2_zero = ~|s6_sids[255:128];
    assign sid3_zero = ~|s6_sids[383:256];
    assign sid_count = sid1_zero ? 2'd0 : sid2_zero ? 2'd1 : sid3_zero ? 2'd2 : 2'd3;
    assign relookup = s6_repair & ~sid1_zero;
    assign adj_read = advance & s6_valid & relookup;
    assign adj_key = s6_sids[87:80];

    always @(posedge stage_clk[7]) begin
        s7_parse <= s6_parse;
        s7_primary <= s6_primary;
        s7_relookup <= relookup;
        s7_next_hop <= s6_next_hop;
        s7_sid_count <= s6_repair ? sid_count : 2'd0;
        s7_sids <= s6_sids;
    end

    // STAGE 7: ADJACENCY CAPTURE
    wire         adjacency_hold_clk;
    reg  [9:0]   adjacency_hold;
    reg  [16:0]  s8_parse;
    reg          s8_primary;
    reg          s8_relookup;
    reg  [8:0]   s8_next_hop;
    reg  [1:0]   s8_sid_count;
    reg  [383:0] s8_sids;
    reg  [9:0]   s8_adjacency;    // valid, egress next hop

    clock_gate u_adjacency_hold_gate (
        .clk         (clk),
        .enable      (adjacency_issued),
        .test_enable (test_enable),
        .gated_clk   (adjacency_hold_clk)
    );

    always @(posedge adjacency_hold_clk) begin
        adjacency_hold <= adj_rdata[9:0];
    end

    always @(posedge stage_clk[8]) begin
        s8_parse <= s7_parse;
        s8_primary <= s7_primary;
        s8_relookup <= s7_relookup;
        s8_next_hop <= s7_next_hop;
        s8_sid_count <= s7_sid_count;
        s8_sids <= s7_sids;
        s8_adjacency <= adjacency_issued ? adj_rdata[9:0] : adjacency_hold;
    end

    // STAGE 8: EGRESS RECHECK AND DECISION
    wire         repaired;
    wire [1:0]   kept_outcome;
    reg  [16:0]  s9_parse;
    reg  [1:0]   s9_outcome;
    reg          s9_egress_down;
    reg  [8:0]   s9_next_hop;
    reg  [1:0]   s9_sid_count;
    reg  [383:0] s9_sids;

    assign egress_index = s8_adjacency[8:0];
    assign repaired = s8_relookup & s8_adjacency[9];
    assign kept_outcome = s8_primary ? OUTCOME_PRIMARY : OUTCOME_UNSUPPORTED;

    always @(posedge stage_clk[9]) begin
        s9_parse <= s8_parse;
        s9_outcome <= repaired ? OUTCOME_REPAIRED : kept_outcome;
        s9_egress_down <= repaired & ~egress_up;
        s9_next_hop <= repaired ? s8_adjacency[8:0] : s8_next_hop;
        s9_sid_count <= s8_sid_count;
        s9_sids <= s8_sids;
    end

    // STAGE 9: DECISION RECORD
    assign d_valid = s9_valid;
    assign d_outcome = s9_outcome;
    assign d_egress_down = s9_egress_down;
    assign d_next_hop = s9_next_hop;
    assign d_sid_count = s9_sid_count;
    assign d_sids = s9_sids;
    assign d_class = s9_parse[16:15];
    assign d_vlan = s9_parse[14];
    assign d_sl = s9_parse[13:11];
    assign d_le = s9_parse[10:8];
    assign d_ins_offset = s9_parse[7:0];

endmodule
