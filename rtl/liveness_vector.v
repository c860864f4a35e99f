// Next-hop liveness vector with its failure-event port and two read ports.
module liveness_vector (
    input        clk,
    input        rst,
    input        test_enable,
    input        fail_valid,
    input  [8:0] fail_index,
    input        fail_up,
    output       fail_ready,
    input  [8:0] primary_index,
    output       primary_up,
    input  [8:0] egress_index,
    output       egress_up,
    output       count_event
);

    // LOCAL RESET
    // The ready flop sees rst one cycle before the logic behind it, so no event is taken into a unit in reset.
    reg logic_reset;

    always @(posedge clk) begin
        logic_reset <= rst;
    end

    // EVENT PORT AND TRANSPORT
    // An event reaches the vector two registers after the port, so reads see it from the third cycle on.
    reg       ready;
    reg       port_valid;
    reg [8:0] port_index;
    reg       port_up;
    reg       transport_valid;
    reg [8:0] transport_index;
    reg       transport_up;

    always @(posedge clk) begin
        ready <= ~rst;

        if (logic_reset) begin
            port_valid <= 1'b0;
            transport_valid <= 1'b0;
        end
        else begin
            port_valid <= fail_valid & ready;
            transport_valid <= port_valid;
        end
    end

    always @(posedge clk) begin
        port_index <= fail_index;
        port_up <= fail_up;
        transport_index <= port_index;
        transport_up <= port_up;
    end

    assign fail_ready = ready;
    assign count_event = port_valid;

    // VECTOR
    wire        vector_clk;
    reg [511:0] up;

    clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (transport_valid | logic_reset),
        .test_enable (test_enable),
        .gated_clk   (vector_clk)
    );

    always @(posedge vector_clk) begin
        if (logic_reset)
            up <= {512{1'b1}};
        else if (transport_valid)
            up[transport_index] <= transport_up;
    end

    // READ PORTS
    assign primary_up = up[primary_index];
    assign egress_up = up[egress_index];

endmodule
