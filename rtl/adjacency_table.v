// Adjacency table in one 256x64 macro, shared by the lookup and the register ring.
module adjacency_table (
    input         clk,
    input         rst,
    input         test_enable,
    input         dp_read,
    input  [7:0]  dp_addr,
    output [63:0] dp_rdata,
    input         ring_req,
    input         ring_write,
    input  [7:0]  ring_addr,
    input  [63:0] ring_wdata,
    output        ring_done,
    output [63:0] ring_rdata
);

    // RING ACCESS CONTROL
    reg ring_read_cycle;    // data cycle of a ring read
    reg ring_write_cycle;   // cycle after a ring write
    reg ring_done_pulse;

    wire ring_issue;

    // The ring only takes a cycle in which the lookup issues no read.
    assign ring_issue = ring_req & ~ring_read_cycle & ~ring_write_cycle & ~ring_done_pulse & ~dp_read;

    always @(posedge clk) begin
        if (rst) begin
            ring_read_cycle <= 1'b0;
            ring_write_cycle <= 1'b0;
            ring_done_pulse <= 1'b0;
        end
        else begin
            ring_read_cycle <= ring_issue & ~ring_write;
            ring_write_cycle <= ring_issue & ring_write;
            ring_done_pulse <= ring_read_cycle | ring_write_cycle;
        end
    end

    assign ring_done = ring_done_pulse;

    // MACRO
    wire [63:0] macro_rdata;

    sram_256x64 u_adjacency (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (dp_read | ring_issue),
        .we          (ring_issue & ring_write),
        .addr        (dp_read ? dp_addr : ring_addr),
        .wdata       (ring_wdata),
        .rdata       (macro_rdata)
    );

    assign dp_rdata = macro_rdata;

    // RING READ CAPTURE
    wire       capture_clk;
    reg [63:0] ring_rdata_hold;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (ring_read_cycle),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        ring_rdata_hold <= macro_rdata;
    end

    assign ring_rdata = ring_rdata_hold;

endmodule
