// Packet and event counters, read by index over the register ring.
module counters (
    input         clk,
    input         rst,
    input         test_enable,
    input         count_packet,
    input         count_primary,
    input         count_repaired,
    input         count_unsupported,
    input         count_egress_down,
    input         count_truncated,
    input         count_event,
    input  [2:0]  read_index,
    output [31:0] read_value
);

    localparam COUNTERS = 7;

    wire [COUNTERS-1:0] increment;
    wire [255:0]        counts;   // index 7 reads 0

    assign increment = {count_event, count_truncated, count_egress_down, count_unsupported, count_repaired, count_primary, count_packet};
    assign counts[255:32*COUNTERS] = {(256-32*COUNTERS){1'b0}};

    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
            reg  [31:0] value;
            wire        counter_clock;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (increment[i] | rst),
                .test_enable (test_enable),
                .gated_clk   (counter_clock)
            );

            always @(posedge counter_clock) begin
                if (rst)
                    value <= 32'd0;
                else
                    value <= value + 32'd1;
            end

            assign counts[32*i +: 32] = value;
        end
    endgenerate

    assign read_value = counts[{read_index, 5'b00000} +: 32];

endmodule
