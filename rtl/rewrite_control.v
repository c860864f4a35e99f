// Stage 9 rewrite controls: header field patches, the inserted block and lane limits.
module rewrite_control (
    input              clk,
    input              rst,
    input              test_enable,
    input              advance,
    input              beat_valid,
    input              beat_first,
    input              beat_last,
    input      [63:0]  beat_keep,
    input      [511:0] beat_data,
    input              d_valid,
    input      [1:0]   d_outcome,
    input              d_egress_down,
    input      [8:0]   d_next_hop,
    input      [1:0]   d_sid_count,
    input      [383:0] d_sids,
    input      [1:0]   d_class,
    input              d_vlan,
    input      [2:0]   d_sl,
    input      [2:0]   d_le,
    input      [7:0]   d_ins_offset,
    output reg         patched_valid,
    output reg         patched_last,
    output reg [63:0]  patched_keep,
    output reg [511:0] patched_data,
    output reg [6:0]   before_limit,       // lanes ahead of the insertion point
    output reg [6:0]   insert_limit,       // lanes ahead of the end of the block
    output reg [6:0]   extra_limit,        // same, for the beat after this one
    output reg         insert_beyond,      // insertion point past the end of this beat
    output reg         packet_rewrite,
    output reg [6:0]   packet_shift,       // one-hot growth, 16 to 64 bytes
    output reg [7:0]   packet_low_groups,  // 8-lane groups below the growth
    output reg [511:0] packet_block,
    output reg [8:0]   packet_next_hop,
    output reg         count_packet,
    output reg         count_primary,
    output reg         count_repaired,
    output reg         count_unsupported,
    output reg         count_egress_down
);

    localparam [1:0] OUTCOME_PRIMARY     = 2'd0;
    localparam [1:0] OUTCOME_REPAIRED    = 2'd1;
    localparam [1:0] OUTCOME_UNSUPPORTED = 2'd2;
    localparam [1:0] CLASS_REDUCED       = 2'd2;
    localparam [1:0] CLASS_NEW           = 2'd3;

    // Lanes of a beat that lie ahead of a packet byte position
    function [6:0] lane_limit;
        input [7:0] position;
        input [2:0] beat;
        begin
            if ({1'b0, position[7:6]} > beat)
                lane_limit = 7'd64;
            else if ({1'b0, position[7:6]} == beat)
                lane_limit = {1'b0, position[5:0]};
            else
                lane_limit = 7'd0;
        end
    endfunction

    // 128-bit SID, first wire byte in the top bits, to lane order
    function [127:0] lane_order;
        input [127:0] word;
        integer index;
        begin
            for (index = 0; index < 16; index = index + 1)
                lane_order[8*index +: 8] = word[127-8*index -: 8];
        end
    endfunction

    // Source of word slot index of the block: one-hot header, address, SID 1, SID 2, SID 3
    function [4:0] word_source;
        input [1:0] index;
        input [1:0] class_code;
        input [1:0] count;
        reg   [2:0] leading;
        reg   [2:0] sid_number;
        begin
            if (class_code == CLASS_NEW)
                leading = 3'd2;
            else if (class_code == CLASS_REDUCED)
                leading = 3'd1;
            else
                leading = 3'd0;
            sid_number = {1'b0, count} + leading - {1'b0, index};
            if (class_code == CLASS_NEW && index == 2'd0)
                word_source = 5'b00001;
            else if ((class_code == CLASS_NEW && index == 2'd1) || (class_code == CLASS_REDUCED && index == 2'd0))
                word_source = 5'b00010;
            else if (sid_number == 3'd1)
                word_source = 5'b00100;
            else if (sid_number == 3'd2)
                word_source = 5'b01000;
            else if (sid_number == 3'd3)
                word_source = 5'b10000;
            else
                word_source = 5'b00000;
        end
    endfunction

    wire repaired = d_outcome == OUTCOME_REPAIRED;
    wire class_new = d_class == CLASS_NEW;
    wire class_reduced = d_class == CLASS_REDUCED;

    // GROWTH
    wire [3:0] growth_units = {1'b0, d_sid_count, 1'b0} + {2'd0, class_reduced, class_new};   // 8-byte units, 2 to 8
    wire [7:0] insert_end = {d_ins_offset[7:3] + {1'b0, growth_units}, d_ins_offset[2:0]};

    wire [6:0] shift_select;
    wire [7:0] low_groups;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : growth
            localparam [3:0] UNITS = group;
            assign low_groups[group] = growth_units > UNITS;
            if (group < 7) begin : shift
                assign shift_select[group] = growth_units == UNITS + 4'd2;
            end
        end
    endgenerate

    // FIELD PATCHES
    wire [127:0] sid1 = lane_order(d_sids[127:0]);
    wire [127:0] sid2 = lane_order(d_sids[255:128]);
    wire [127:0] sid3 = lane_order(d_sids[383:256]);

    wire [15:0] payload_length = d_vlan ? {beat_data[8*22 +: 8], beat_data[8*23 +: 8]} : {beat_data[8*18 +: 8], beat_data[8*19 +: 8]};
    wire [7:0]  ext_length = d_vlan ? beat_data[8*59 +: 8] : beat_data[8*55 +: 8];
    wire [7:0]  next_header = d_vlan ? beat_data[8*24 +: 8] : beat_data[8*20 +: 8];

    wire [15:0] payload_length_new = payload_length + {9'd0, growth_units, 3'd0};
    wire [7:0]  ext_length_new = ext_length + {4'd0, growth_units};
    wire [7:0]  segments_left_new = {5'd0, d_sl} + {6'd0, d_sid_count};
    wire [7:0]  last_entry_new = {5'd0, d_le} + {5'd0, growth_units[3:1]};

    reg [511:0] patched;

    always @* begin
        patched = beat_data;
        if (beat_first && repaired) begin
            if (d_vlan) begin
                patched[8*22 +: 8] = payload_length_new[15:8];
                patched[8*23 +: 8] = payload_length_new[7:0];
                patched[8*42 +: 128] = sid1;
                if (class_new) begin
                    patched[8*24 +: 8] = 8'd43;
                end else begin
                    patched[8*59 +: 8] = ext_length_new;
                    patched[8*61 +: 8] = segments_left_new;
                    patched[8*62 +: 8] = last_entry_new;
                end
            end else begin
                patched[8*18 +: 8] = payload_length_new[15:8];
                patched[8*19 +: 8] = payload_length_new[7:0];
                patched[8*38 +: 128] = sid1;
                if (class_new) begin
                    patched[8*20 +: 8] = 8'd43;
                end else begin
                    patched[8*55 +: 8] = ext_length_new;
                    patched[8*57 +: 8] = segments_left_new;
                    patched[8*58 +: 8] = last_entry_new;
                end
            end
        end
    end

    // INSERTED BLOCK
    // The block is built in 16-byte word slots and rotated to the lanes it takes in
    // the output. A new SRH starts 8 bytes into its first word, so its rotation is
    // taken from I - 8. Insertion offsets are always 2 mod 4 (an even L2 header plus
    // 8- and 16-byte steps), so the byte rotation has only four positions.
    wire [127:0] address = d_vlan ? beat_data[8*42 +: 128] : beat_data[8*38 +: 128];
    wire [7:0]   segment_count = {6'd0, d_sid_count};
    wire [127:0] srh_word = {24'd0, segment_count - 8'd1, segment_count, 8'd4, segment_count[6:0], 1'b0, next_header, 64'd0};

    wire [3:0] rotation = d_ins_offset[5:2] - {2'd0, class_new, 1'b0};   // 4-byte units, mod 64 bytes
    wire [1:0] word_rotation = rotation[3:2];
    wire [1:0] byte_rotation = rotation[1:0];

    reg [511:0] slots;
    reg [4:0]   source;
    integer     slot;

    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            source = word_source(slot[1:0] - word_rotation, d_class, d_sid_count);
            slots[128*slot +: 128] = ({128{source[0]}} & srh_word)
                                   | ({128{source[1]}} & address)
                                   | ({128{source[2]}} & sid1)
                                   | ({128{source[3]}} & sid2)
                                   | ({128{source[4]}} & sid3);
        end
    end

    reg [511:0] block;

    always @* begin
        case (byte_rotation)
            2'd0:    block = {slots[8*62-1:0], slots[511:8*62]};
            2'd1:    block = {slots[8*58-1:0], slots[511:8*58]};
            2'd2:    block = {slots[8*54-1:0], slots[511:8*54]};
            default: block = {slots[8*50-1:0], slots[511:8*50]};
        endcase
    end

    // PACKET CONTEXT
    reg [7:0] packet_offset;
    reg [7:0] packet_end;
    wire      packet_clock;

    clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (advance & d_valid),
        .test_enable (test_enable),
        .gated_clk   (packet_clock)
    );

    always @(posedge packet_clock) begin
        packet_offset <= d_ins_offset;
        packet_end <= insert_end;
        packet_shift <= shift_select;
        packet_low_groups <= low_groups;
        packet_block <= block;
        packet_next_hop <= d_next_hop;
    end

    // LANE LIMITS
    reg [2:0] beat_count;

    wire [2:0] beat_index = beat_first ? 3'd0 : beat_count;
    wire       rewrite_now = beat_first ? repaired : packet_rewrite;
    wire [7:0] offset_now = beat_first ? d_ins_offset : packet_offset;
    wire [7:0] end_now = beat_first ? insert_end : packet_end;

    always @(posedge clk) begin
        if (rst) begin
            beat_count <= 3'd0;
            packet_rewrite <= 1'b0;
        end else if (advance) begin
            if (beat_valid)
                beat_count <= beat_last ? 3'd0 : (beat_index == 3'd4 ? 3'd4 : beat_index + 3'd1);
            if (d_valid)
                packet_rewrite <= repaired;
        end
    end

    // STAGE 10 BEAT
    wire beat_clock;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (beat_clock)
    );

    always @(posedge beat_clock) begin
        patched_last <= beat_last;
        patched_keep <= beat_keep;
        patched_data <= patched;
        before_limit <= rewrite_now ? lane_limit(offset_now, beat_index) : 7'd64;
        insert_limit <= rewrite_now ? lane_limit(end_now, beat_index) : 7'd64;
        extra_limit <= lane_limit(end_now, beat_index + 3'd1);
        insert_beyond <= lane_limit(offset_now, beat_index + 3'd1) != 7'd0;
    end

    // VALID AND COUNTER PULSES
    always @(posedge clk) begin
        if (rst) begin
            patched_valid <= 1'b0;
            count_packet <= 1'b0;
            count_primary <= 1'b0;
            count_repaired <= 1'b0;
            count_unsupported <= 1'b0;
            count_egress_down <= 1'b0;
        end else begin
            if (advance)
                patched_valid <= beat_valid;
            count_packet <= advance & d_valid;
            count_primary <= advance & d_valid & (d_outcome == OUTCOME_PRIMARY);
            count_repaired <= advance & d_valid & repaired;
            count_unsupported <= advance & d_valid & (d_outcome == OUTCOME_UNSUPPORTED);
            count_egress_down <= advance & d_valid & repaired & d_egress_down;
        end
    end

endmodule
