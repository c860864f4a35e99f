// Reset synchronizer: active-low pin in, active-high synchronous reset out.
module reset_sync (
    input  clk,
    input  rst_n_async,
    output rst
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_async;
        stage2 <= stage1;
    end

    assign rst = ~stage2;

endmodule
