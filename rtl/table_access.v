// Core side of the register ring: one table, epoch or counter access per ring request.
module table_access (
    input          clk,
    input          rst,
    input          test_enable,
    input          ring_req,
    input  [1:0]   ring_req_opcode,
    input  [15:0]  ring_req_address,
    input  [127:0] ring_req_data,
    output         ring_ack,
    output         ring_reply_failed,
    output [127:0] ring_reply_data,
    output         prot_req,
    output         prot_write,
    output [10:0]  prot_addr,
    output [31:0]  prot_wdata,
    input          prot_done,
    input  [31:0]  prot_rdata,
    output         adj_req,
    output         adj_write,
    output [7:0]   adj_addr,
    output [63:0]  adj_wdata,
    input          adj_done,
    input  [63:0]  adj_rdata,
    output         rep_req,
    output         rep_write,
    output [1:0]   rep_slot,
    output [7:0]   rep_list,
    output [127:0] rep_wdata,
    input          rep_done,
    input  [127:0] rep_rdata,
    output         epoch_write,
    output         epoch_value,
    input          active_epoch,
    output [2:0]   counter_index,
    input  [31:0]  counter_value,
    output         insert_bubble
);

    // REQUEST CODES
    localparam [1:0] OPCODE_READ  = 2'd1;
    localparam [1:0] OPCODE_WRITE = 2'd2;

    localparam [3:0] TABLE_PROTECTION = 4'd0;
    localparam [3:0] TABLE_ADJACENCY  = 4'd1;
    localparam [3:0] TABLE_REPAIR     = 4'd2;
    localparam [3:0] TABLE_CONTROL    = 4'd3;
    localparam [3:0] TABLE_COUNTERS   = 4'd4;

    // STATES
    localparam [2:0] STATE_ARM     = 3'd0;   // waiting to see req low
    localparam [2:0] STATE_IDLE    = 3'd1;
    localparam [2:0] STATE_DECODE  = 3'd2;
    localparam [2:0] STATE_TABLE   = 3'd3;
    localparam [2:0] STATE_EPOCH   = 3'd4;
    localparam [2:0] STATE_COLLECT = 3'd5;
    localparam [2:0] STATE_REPLY   = 3'd6;

    localparam [4:0] BUBBLE_WAIT = 5'd31;

    reg  [2:0]   state;
    reg          ack;
    reg          protection_request;
    reg          adjacency_request;
    reg          repair_request;
    reg          epoch_request;
    reg  [4:0]   wait_count;
    reg          bubble;
    reg  [1:0]   request_opcode;
    reg  [15:0]  request_address;
    reg  [127:0] request_data;
    reg          reply_failed;
    reg  [127:0] reply_data;
    reg  [127:0] reply_value;

    wire         req_seen;
    wire         capture;
    wire         payload_clock;
    wire         reply_clock;
    wire [3:0]   table_select;
    wire [11:0]  index;
    wire         read;
    wire         write;
    wire         target_protection;
    wire         target_adjacency;
    wire         target_repair;
    wire         target_epoch;
    wire         target_counter;
    wire         target_table;
    wire         table_done;
    wire         shared_request;

    // CROSSING
    sync_cell u_req_sync (
        .clk (clk),
        .d   (ring_req),
        .q   (req_seen)
    );

    // PAYLOAD CAPTURE
    // The payload is taken once, at the first cycle req is seen high after it was seen low.
    assign capture = (state == STATE_IDLE) & req_seen;

    clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (payload_clock)
    );

    always @(posedge payload_clock) begin
        request_opcode <= ring_req_opcode;
        request_address <= ring_req_address;
        request_data <= ring_req_data;
    end

    // ADDRESS DECODE
    assign table_select = request_address[15:12];
    assign index = request_address[11:0];
    assign read = request_opcode == OPCODE_READ;
    assign write = request_opcode == OPCODE_WRITE;

    assign target_protection = (read | write) & (table_select == TABLE_PROTECTION) & ~index[11];
    assign target_adjacency = (read | write) & (table_select == TABLE_ADJACENCY) & (index[11:8] == 4'd0);
    assign target_repair = (read | write) & (table_select == TABLE_REPAIR) & (index[11:10] == 2'd0) & (index[9:8] != 2'd3);
    assign target_epoch = (read | write) & (table_select == TABLE_CONTROL) & (index == 12'd0);
    assign target_counter = read & (table_select == TABLE_COUNTERS) & (index[11:3] == 9'd0) & (index[2:0] != 3'd7);
    assign target_table = target_protection | target_adjacency | target_repair;

    // SEQUENCE
    assign table_done = prot_done | adj_done | rep_done;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_ARM;
            ack <= 1'b0;
            protection_request <= 1'b0;
            adjacency_request <= 1'b0;
            repair_request <= 1'b0;
            epoch_request <= 1'b0;
        end
        else begin
            case (state)
                STATE_ARM: begin
                    if (!req_seen)
                        state <= STATE_IDLE;
                end
                STATE_IDLE: begin
                    if (req_seen)
                        state <= STATE_DECODE;
                end
                STATE_DECODE: begin
                    protection_request <= target_protection;
                    adjacency_request <= target_adjacency;
                    repair_request <= target_repair;
                    epoch_request <= target_epoch & write;
                    if (target_table)
                        state <= STATE_TABLE;
                    else if (target_epoch && write)
                        state <= STATE_EPOCH;
                    else
                        state <= STATE_COLLECT;
                end
                STATE_TABLE: begin
                    if (table_done) begin
                        protection_request <= 1'b0;
                        adjacency_request <= 1'b0;
                        repair_request <= 1'b0;
                        state <= STATE_COLLECT;
                    end
                end
                STATE_EPOCH: begin
                    epoch_request <= 1'b0;
                    state <= STATE_COLLECT;
                end
                STATE_COLLECT: begin
                    ack <= 1'b1;
                    state <= STATE_REPLY;
                end
                STATE_REPLY: begin
                    if (!req_seen) begin
                        ack <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_ARM;
                end
            endcase
        end
    end

    // REPLY
    // Table read data is taken one cycle after done, where it is held until the next request.
    // The epoch reply comes after the cycle that wrote the register, so it shows the new value.
    always @(*) begin
        if (target_protection)
            reply_value = {96'd0, prot_rdata};
        else if (target_adjacency)
            reply_value = {64'd0, adj_rdata};
        else if (target_repair)
            reply_value = rep_rdata;
        else if (target_epoch)
            reply_value = {127'd0, active_epoch};
        else if (target_counter)
            reply_value = {96'd0, counter_value};
        else
            reply_value = 128'd0;
    end

    clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (state == STATE_COLLECT),
        .test_enable (test_enable),
        .gated_clk   (reply_clock)
    );

    always @(posedge reply_clock) begin
        reply_failed <= ~(target_table | target_epoch | target_counter);
        reply_data <= reply_value;
    end

    // STARVATION BUBBLE
    // Protection and adjacency accesses need a cycle without a datapath read. Each 32 cycles
    // of waiting asks ingress for one empty slot.
    assign shared_request = protection_request | adjacency_request;

    always @(posedge clk) begin
        if (rst || !shared_request)
            wait_count <= 5'd0;
        else
            wait_count <= wait_count + 5'd1;
    end

    always @(posedge clk) begin
        if (rst)
            bubble <= 1'b0;
        else
            bubble <= shared_request & ~table_done & (wait_count == BUBBLE_WAIT);
    end

    // OUTPUTS
    assign ring_ack = ack;
    assign ring_reply_failed = reply_failed;
    assign ring_reply_data = reply_data;

    assign prot_req = protection_request;
    assign prot_write = write;
    assign prot_addr = request_address[10:0];
    assign prot_wdata = request_data[31:0];

    assign adj_req = adjacency_request;
    assign adj_write = write;
    assign adj_addr = request_address[7:0];
    assign adj_wdata = request_data[63:0];

    assign rep_req = repair_request;
    assign rep_write = write;
    assign rep_slot = request_address[9:8];
    assign rep_list = request_address[7:0];
    assign rep_wdata = request_data;

    assign epoch_write = epoch_request;
    assign epoch_value = request_data[0];

    assign counter_index = request_address[2:0];
    assign insert_bubble = bubble;

endmodule
