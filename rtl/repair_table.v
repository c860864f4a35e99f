// Repair-list table in two epochs of three 256x128 SID macros, with the active-epoch register.
module repair_table (
    input          clk,
    input          rst,
    input          test_enable,
    input          dp_read,
    input  [7:0]   dp_list,
    output [383:0] dp_sids,
    input          ring_req,
    input          ring_write,
    input  [1:0]   ring_slot,
    input  [7:0]   ring_list,
    input  [127:0] ring_wdata,
    output         ring_done,
    output [127:0] ring_rdata,
    input          epoch_write,
    input          epoch_value,
    output         active_epoch
);

    // ACTIVE EPOCH
    reg epoch;    // no reset, so a core reset never changes the lists in service

    always @(posedge clk) begin
        if (epoch_write)
            epoch <= epoch_value;
    end

    assign active_epoch = epoch;

    // RING ACCESS CONTROL
    reg ring_read_cycle;    // data cycle of a ring read
    reg ring_write_cycle;   // cycle after a ring write
    reg ring_done_pulse;

    wire ring_issue;

    // The ring reaches only the shadow epoch, so it never waits for the lookup.
    assign ring_issue = ring_req & ~ring_read_cycle & ~ring_write_cycle & ~ring_done_pulse;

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

    // MACRO ENABLES
    wire [2:0] ring_slot_enable;
    wire [2:0] epoch0_enable;
    wire [2:0] epoch1_enable;
    wire       ring_write_issue;

    assign ring_slot_enable = {3{ring_issue}} & (3'd1 << ring_slot);
    assign epoch0_enable = epoch ? ring_slot_enable : {3{dp_read}};
    assign epoch1_enable = epoch ? {3{dp_read}} : ring_slot_enable;
    assign ring_write_issue = ring_issue & ring_write;

    // EPOCH 0 MACROS
    wire [383:0] epoch0_rdata;

    sram_256x128 u_repair_epoch0 [2:0] (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (epoch0_enable),
        .we          (ring_write_issue & epoch),
        .addr        (epoch ? ring_list : dp_list),
        .wdata       (ring_wdata),
        .rdata       (epoch0_rdata)
    );

    // EPOCH 1 MACROS
    wire [383:0] epoch1_rdata;

    sram_256x128 u_repair_epoch1 [2:0] (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (epoch1_enable),
        .we          (ring_write_issue & ~epoch),
        .addr        (epoch ? dp_list : ring_list),
        .wdata       (ring_wdata),
        .rdata       (epoch1_rdata)
    );

    // EPOCH SELECT
    reg          read_epoch;    // epoch in force in the issue cycle
    reg  [1:0]   read_slot;
    wire [383:0] shadow_rdata;

    always @(posedge clk) begin
        read_epoch <= epoch;
        read_slot <= ring_slot;
    end

    assign dp_sids = read_epoch ? epoch1_rdata : epoch0_rdata;
    assign shadow_rdata = read_epoch ? epoch0_rdata : epoch1_rdata;

    // RING READ CAPTURE
    wire        capture_clk;
    reg [127:0] ring_rdata_hold;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (ring_read_cycle),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        ring_rdata_hold <= read_slot[1] ? shadow_rdata[383:256] : read_slot[0] ? shadow_rdata[255:128] : shadow_rdata[127:0];
    end

    assign ring_rdata = ring_rdata_hold;

endmodule
