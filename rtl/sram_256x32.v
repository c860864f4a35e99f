// Protection-table bank: one 256x32 macro, clocked through its own gate.
module sram_256x32 (
    input          clk,
    input          test_enable,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [31:0]  wdata,
    output [31:0]  rdata
);

    // CLOCK GATE
    // The macro's clock pin draws its energy on every edge, enabled or not, so its clock runs only in the
    // cycles in which the macro is enabled, and in every cycle of scan shift. With the gate closed the
    // macro keeps its last read word on rd_out; no register captures rd_out outside the cycle after a read.
    wire macro_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    // MACRO
    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
