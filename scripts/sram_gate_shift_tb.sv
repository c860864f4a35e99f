`timescale 1ns / 1ps

// Runs the RTL idle in func, then in scan shift, so that the bound gate checks see both modes.
module sram_gate_shift_tb;

    localparam real PERIOD = 10.0;
    localparam int  RESET_CYCLES = 24;
    localparam int  FUNC_CYCLES = 16;
    localparam int  SHIFT_CYCLES = 64;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;

    molokai dut (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_n),
        .ring_rst_n    (ring_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (),
        .s_axis_tdata  ('0),
        .s_axis_tkeep  ('0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  ('0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tkeep  (),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b1),
        .fail_valid    (1'b0),
        .fail_index    ('0),
        .fail_up       (1'b0),
        .fail_ready    (),
        .ring_in_valid (1'b0),
        .ring_in_first (1'b0),
        .ring_in_data  ('0),
        .ring_out_valid(),
        .ring_out_first(),
        .ring_out_data ()
    );

    // Both clocks run at the shift period, as in the shift mode's constraints.
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    // Inputs change a little after the falling edge, as in the locked testbench.
    task automatic cycles(int count);
        repeat (count) begin
            @(negedge clk);
            #(PERIOD / 10);
            scan_in = scan_en ? $urandom : '0;
        end
    endtask

    initial begin
        cycles(RESET_CYCLES);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        cycles(FUNC_CYCLES);

        scan_en = 1'b1;
        cycles(SHIFT_CYCLES);

        scan_en = 1'b0;
        cycles(FUNC_CYCLES);
        $display("SHIFT RUN %0d reset, %0d func and %0d shift cycles", RESET_CYCLES, 2 * FUNC_CYCLES, SHIFT_CYCLES);
        $finish;
    end

endmodule
