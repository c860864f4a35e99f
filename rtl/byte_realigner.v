// Stages 10 and 11 byte lane selection: growth shift, block insertion and carry merge.
module byte_realigner (
    input              clk,
    input              rst,
    input              test_enable,
    input              advance,
    input              beat_valid,
    input              beat_last,
    input      [63:0]  beat_keep,
    input      [511:0] beat_data,
    input      [6:0]   before_limit,
    input      [6:0]   insert_limit,
    input      [6:0]   extra_limit,
    input              insert_beyond,
    input              packet_rewrite,
    input      [6:0]   packet_shift,
    input      [7:0]   packet_low_groups,
    input      [511:0] packet_block,
    input      [8:0]   packet_next_hop,
    output reg         out_valid,
    output reg         out_last,
    output reg [63:0]  out_keep,
    output reg [511:0] out_data,
    output reg [8:0]   out_next_hop,
    output reg         extra_valid,
    output reg [63:0]  extra_keep,
    output reg [511:0] extra_data,
    output reg         count_truncated
);

    // SHIFT BY THE GROWTH
    // Lane j of the shifted beat holds lane (j - G) mod 64. Its upper lanes continue
    // the output beat of the same index and its lower lanes open the next one.
    wire [1023:0] data_twice = {beat_data, beat_data};
    wire [127:0]  keep_twice = {beat_keep, beat_keep};

    reg [511:0] shifted_data;
    reg [63:0]  shifted_keep;
    integer     step;

    always @* begin
        shifted_data = 512'd0;
        shifted_keep = 64'd0;
        for (step = 0; step < 7; step = step + 1) begin
            shifted_data = shifted_data | ({512{packet_shift[step]}} & data_twice[8*(48-8*step) +: 512]);
            shifted_keep = shifted_keep | ({64{packet_shift[step]}} & keep_twice[48-8*step +: 64]);
        end
    end

    // LANE MASKS
    wire [63:0] before_lanes;
    wire [63:0] insert_lanes;
    wire [63:0] extra_lanes;
    wire [63:0] low_lanes;

    genvar lane;
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : masks
            localparam [6:0] INDEX = lane;
            assign before_lanes[lane] = before_limit > INDEX;
            assign insert_lanes[lane] = insert_limit > INDEX;
            assign extra_lanes[lane] = extra_limit > INDEX;
            assign low_lanes[lane] = packet_low_groups[lane/8];
        end
    endgenerate

    // LAST BEAT
    // A rewritten packet that ends before its insertion point keeps its length. The
    // last lane ahead of the insertion point is tested alone, as keep is a prefix.
    wire short_beat = before_limit != 7'd0 && !beat_keep[before_limit[5:0] - 6'd1];
    wire truncated = beat_last & packet_rewrite & (insert_beyond | short_beat);
    wire grown = beat_last & packet_rewrite & ~truncated;
    wire extra = beat_valid & grown & shifted_keep[0];

    // STAGE 10 SELECTION
    reg [511:0] ahead;
    reg [511:0] extra_beat;
    integer     octet;

    always @* begin
        for (octet = 0; octet < 64; octet = octet + 1) begin
            ahead[8*octet +: 8] = before_lanes[octet] ? beat_data[8*octet +: 8] : packet_block[8*octet +: 8];
            extra_beat[8*octet +: 8] = extra_lanes[octet] ? packet_block[8*octet +: 8] : shifted_data[8*octet +: 8];
        end
    end

    // STAGE 11 REGISTERS
    reg         middle_valid;
    reg         middle_extra;
    reg         middle_last;
    reg [63:0]  middle_keep;
    reg [63:0]  middle_extra_keep;
    reg [63:0]  take_ahead;
    reg [63:0]  take_carry;
    reg [511:0] middle_ahead;
    reg [511:0] middle_shifted;
    reg [511:0] middle_extra_data;
    reg [8:0]   middle_next_hop;
    wire        middle_clock;

    clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (middle_clock)
    );

    always @(posedge middle_clock) begin
        middle_last <= beat_last & ~extra;
        middle_keep <= grown ? (low_lanes | shifted_keep) : beat_keep;
        middle_extra_keep <= low_lanes & shifted_keep;
        take_ahead <= insert_lanes;
        take_carry <= ~insert_lanes & low_lanes;
        middle_ahead <= ahead;
        middle_shifted <= shifted_data;
        middle_extra_data <= extra_beat;
        middle_next_hop <= packet_next_hop;
    end

    always @(posedge clk) begin
        if (rst) begin
            middle_valid <= 1'b0;
            middle_extra <= 1'b0;
            count_truncated <= 1'b0;
        end else begin
            if (advance) begin
                middle_valid <= beat_valid;
                middle_extra <= extra;
            end
            count_truncated <= advance & beat_valid & truncated;
        end
    end

    // CARRY
    // Shifted copy of the previous beat of the packet, loaded by valid beats only
    reg  [511:0] carry;
    wire         carry_clock;

    clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (advance & middle_valid),
        .test_enable (test_enable),
        .gated_clk   (carry_clock)
    );

    always @(posedge carry_clock)
        carry <= middle_shifted;

    // STAGE 11 MERGE
    reg [511:0] merged;
    integer     position;

    always @* begin
        for (position = 0; position < 64; position = position + 1) begin
            if (take_ahead[position])
                merged[8*position +: 8] = middle_ahead[8*position +: 8];
            else if (take_carry[position])
                merged[8*position +: 8] = carry[8*position +: 8];
            else
                merged[8*position +: 8] = middle_shifted[8*position +: 8];
        end
    end

    // STAGE 12 REGISTERS
    wire out_clock;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (out_clock)
    );

    always @(posedge out_clock) begin
        out_last <= middle_last;
        out_keep <= middle_keep;
        out_data <= merged;
        out_next_hop <= middle_next_hop;
        extra_keep <= middle_extra_keep;
        extra_data <= middle_extra_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            extra_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= middle_valid;
            extra_valid <= middle_extra;
        end
    end

endmodule
