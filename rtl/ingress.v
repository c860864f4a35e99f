// Packet input port with a two-entry skid and a registered ready.
module ingress (
    input          clk,
    input          rst,
    input          test_enable,
    input  [511:0] s_axis_tdata,
    input  [63:0]  s_axis_tkeep,
    input          s_axis_tlast,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]  s_axis_tuser,
    /* verilator lint_on UNUSEDSIGNAL */
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          advance,
    input          insert_bubble,
    output         s1_valid,
    output [511:0] s1_data,
    output [63:0]  s1_keep,
    output         s1_last,
    output         s1_first,
    output [10:0]  s1_dest
);

    localparam WIDTH = 512 + 64 + 1 + 1 + 11;

    reg             ready;
    reg             head_valid;
    reg             spare_valid;
    reg             expect_first;      // next accepted beat starts a packet
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;

    wire push = s_axis_tvalid & ready;
    wire pop = advance & s1_valid;

    wire [WIDTH-1:0] incoming = {s_axis_tuser[10:0], expect_first, s_axis_tlast, s_axis_tkeep, s_axis_tdata};

    // LOCAL RESET
    // The ready flop sees rst one cycle before the skid, so no beat is taken into a skid in reset.
    reg logic_reset;

    always @(posedge clk) begin
        logic_reset <= rst;
    end

    // CONTROL
    wire head_valid_next = head_valid ? (~pop | spare_valid | push) : push;
    wire spare_valid_next = head_valid & (pop ? (spare_valid & push) : (spare_valid | push));

    always @(posedge clk) begin
        ready <= ~rst & ~spare_valid_next;

        if (logic_reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            expect_first <= 1'b1;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            if (push)
                expect_first <= s_axis_tlast;
        end
    end

    // ENTRIES
    wire head_clock;
    wire spare_clock;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (pop | (~head_valid & s_axis_tvalid)),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (pop | (head_valid & ~spare_valid & s_axis_tvalid)),
        .test_enable (test_enable),
        .gated_clk   (spare_clock)
    );

    always @(posedge head_clock)
        head <= spare_valid ? spare : incoming;

    always @(posedge spare_clock)
        spare <= incoming;

    // STAGE 1 BEAT
    assign s_axis_tready = ready;
    assign s1_valid = head_valid & ~insert_bubble;
    assign s1_data = head[511:0];
    assign s1_keep = head[575:512];
    assign s1_last = head[576];
    assign s1_first = head[577];
    assign s1_dest = head[588:578];

endmodule
