// Protection table in eight 256x32 banks, shared by the lookup and the register ring.
module protection_table (
    input         clk,
    input         rst,
    input         test_enable,
    input         dp_read,
    input  [10:0] dp_addr,
    output [31:0] dp_rdata,
    input         ring_req,
    input         ring_write,
    input  [10:0] ring_addr,
    input  [31:0] ring_wdata,
    output        ring_done,
    output [31:0] ring_rdata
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

    // BANKS
    wire [10:0]  access_addr;
    wire [7:0]   bank_enable;
    wire [255:0] bank_rdata;

    assign access_addr = dp_read ? dp_addr : ring_addr;
    assign bank_enable = {8{dp_read | ring_issue}} & (8'd1 << access_addr[10:8]);

    sram_256x32 u_prot_bank [7:0] (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (bank_enable),
        .we          (ring_issue & ring_write),
        .addr        (access_addr[7:0]),
        .wdata       (ring_wdata),
        .rdata       (bank_rdata)
    );

    // BANK SELECT
    reg  [2:0]  read_bank;
    wire [31:0] selected_rdata;

    always @(posedge clk) begin
        read_bank <= access_addr[10:8];
    end

    assign selected_rdata = bank_rdata[32 * read_bank +: 32];
    assign dp_rdata = selected_rdata;

    // RING READ CAPTURE
    wire       capture_clk;
    reg [31:0] ring_rdata_hold;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (ring_read_cycle),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        ring_rdata_hold <= selected_rdata;
    end

    assign ring_rdata = ring_rdata_hold;

endmodule
