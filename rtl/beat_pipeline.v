// Beat delay line from stage 1 to stage 9, in step with the lookup.
module beat_pipeline (
    input          clk,
    input          rst,
    input          test_enable,
    input          advance,
    input          s1_valid,
    input          s1_first,
    input          s1_last,
    input  [63:0]  s1_keep,
    input  [511:0] s1_data,
    output         s9_valid,
    output         s9_first,
    output         s9_last,
    output [63:0]  s9_keep,
    output [511:0] s9_data
);

    localparam STAGES = 8;
    localparam WIDTH = 512 + 64 + 2;

    // Stage s of the chain is the register loaded at the end of stage s + 1
    wire [STAGES:0]         valid_chain;
    wire [WIDTH*(STAGES+1)-1:0] beat_chain;

    assign valid_chain[0] = s1_valid;
    assign beat_chain[WIDTH-1:0] = {s1_first, s1_last, s1_keep, s1_data};

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : section
            reg             valid;
            reg [WIDTH-1:0] beat;
            wire            stage_clock;

            always @(posedge clk) begin
                if (rst)
                    valid <= 1'b0;
                else if (advance)
                    valid <= valid_chain[stage];
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (advance),
                .test_enable (test_enable),
                .gated_clk   (stage_clock)
            );

            always @(posedge stage_clock)
                beat <= beat_chain[WIDTH*stage +: WIDTH];

            assign valid_chain[stage+1] = valid;
            assign beat_chain[WIDTH*(stage+1) +: WIDTH] = beat;
        end
    endgenerate

    assign s9_valid = valid_chain[STAGES];
    assign {s9_first, s9_last, s9_keep, s9_data} = beat_chain[WIDTH*STAGES +: WIDTH];

endmodule
