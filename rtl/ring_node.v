// Register ring node: frame pass-through and the ring side of the table request handshake.
module ring_node (
    input          ring_clk,
    input          ring_rst,
    input          test_enable,
    input          ring_in_valid,
    input          ring_in_first,
    input  [15:0]  ring_in_data,
    output         ring_out_valid,
    output         ring_out_first,
    output [15:0]  ring_out_data,
    output         core_req,
    output [1:0]   core_req_opcode,
    output [15:0]  core_req_address,
    output [127:0] core_req_data,
    input          core_ack,
    input          core_reply_failed,
    input  [127:0] core_reply_data,
    input          core_in_reset
);

    // FRAME CODES
    localparam [3:0] OPCODE_READ   = 4'd1;
    localparam [3:0] OPCODE_WRITE  = 4'd2;
    localparam [3:0] OPCODE_RESULT = 4'd3;
    localparam [1:0] REQUEST_READ  = 2'd1;

    localparam [3:0] STATUS_NEW        = 4'd0;
    localparam [3:0] STATUS_ACCEPTED   = 4'd1;
    localparam [3:0] STATUS_BUSY       = 4'd2;
    localparam [3:0] STATUS_CORE_RESET = 4'd3;
    localparam [3:0] STATUS_PENDING    = 4'd4;
    localparam [3:0] STATUS_DONE       = 4'd5;
    localparam [3:0] STATUS_FAILED     = 4'd6;
    localparam [3:0] STATUS_NONE       = 4'd7;
    localparam [3:0] STATUS_BAD_OPCODE = 4'd8;

    localparam [3:0] WORD_ADDRESS = 4'd1;
    localparam [3:0] WORD_LAST    = 4'd9;
    localparam [3:0] WORD_OUTSIDE = 4'd10;   // after word 9, until the next first word

    // FRAME MODES
    localparam [1:0] MODE_PASS    = 2'd0;
    localparam [1:0] MODE_CAPTURE = 2'd1;
    localparam [1:0] MODE_RESULT  = 2'd2;

    // REQUEST STATES
    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_CAPTURE = 2'd1;
    localparam [1:0] STATE_WAIT    = 2'd2;
    localparam [1:0] STATE_REQUEST = 2'd3;

    // The core can still answer a request abandoned by a ring reset. The first request after
    // the reset therefore waits until ack has stayed low for 31 cycles (155 ns), far longer
    // than the core takes to serve one request, so that a late ack is never taken as its reply.
    localparam [4:0] QUIET_CYCLES = 5'd31;

    reg          in_valid;
    reg          in_first;
    reg  [15:0]  in_data;
    reg          out_valid;
    reg          out_first;
    reg  [15:0]  out_data;
    reg  [3:0]   next_index;
    reg  [1:0]   frame_mode;
    reg          show_address;
    reg          show_data;
    reg  [1:0]   state;
    reg  [3:0]   result_status;
    reg  [4:0]   quiet_count;
    reg          request;
    reg  [1:0]   request_opcode;
    reg  [15:0]  request_address;
    reg  [127:0] request_data;   // payload, then the reply

    wire         ack_seen;
    wire         core_reset_seen;
    wire [3:0]   word_index;
    wire         word_zero;
    wire         word_address;
    wire         word_data;
    wire         word_last;
    wire [2:0]   data_slot;
    wire [7:0]   hop_count;
    wire [3:0]   opcode;
    wire [3:0]   status;
    wire         claimed;
    wire         forwarded;
    wire         access_opcode;
    wire         busy;
    wire         cut_short;
    wire         accept;
    wire [3:0]   reported_status;
    reg  [3:0]   claim_status;
    reg  [15:0]  out_word;
    wire         settled;
    wire         take_reply;
    wire         capture_address;
    wire         capture_data;
    wire         address_clock;
    wire         data_clock;

    // CROSSING
    sync_cell u_ack_sync (
        .clk (ring_clk),
        .d   (core_ack),
        .q   (ack_seen)
    );

    sync_cell u_core_reset_sync (
        .clk (ring_clk),
        .d   (core_in_reset),
        .q   (core_reset_seen)
    );

    // INPUT STAGE
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
        end
        else begin
            in_valid <= ring_in_valid;
            in_first <= ring_in_first;
        end
    end

    always @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // WORD POSITION
    assign word_index = in_first ? 4'd0 : next_index;
    assign word_zero = in_valid & in_first;
    assign word_address = in_valid & (word_index == WORD_ADDRESS);
    assign word_data = in_valid & (word_index > WORD_ADDRESS) & (word_index <= WORD_LAST);
    assign word_last = in_valid & (word_index == WORD_LAST);
    assign data_slot = word_index[2:0] - 3'd2;

    always @(posedge ring_clk) begin
        if (ring_rst)
            next_index <= WORD_OUTSIDE;
        else if (in_valid && word_index != WORD_OUTSIDE)
            next_index <= word_index + 4'd1;
    end

    // HEADER DECODE
    assign hop_count = in_data[15:8];
    assign opcode = in_data[7:4];
    assign status = in_data[3:0];
    assign claimed = word_zero & (status == STATUS_NEW) & (hop_count == 8'd0);
    assign forwarded = word_zero & (status == STATUS_NEW) & (hop_count != 8'd0);
    assign access_opcode = (opcode == OPCODE_READ) | (opcode == OPCODE_WRITE);

    // A first word during capture means the accepted frame was cut short. Its request is
    // dropped as failed, and the new frame is judged as if the node were idle.
    assign busy = (state == STATE_WAIT) | (state == STATE_REQUEST);
    assign cut_short = word_zero & (state == STATE_CAPTURE);
    assign accept = claimed & access_opcode & ~core_reset_seen & ~busy;
    assign reported_status = busy ? STATUS_PENDING : (cut_short ? STATUS_FAILED : result_status);

    always @(*) begin
        case (opcode)
            OPCODE_READ,
            OPCODE_WRITE: begin
                if (core_reset_seen)
                    claim_status = STATUS_CORE_RESET;
                else if (busy)
                    claim_status = STATUS_BUSY;
                else
                    claim_status = STATUS_ACCEPTED;
            end
            OPCODE_RESULT: claim_status = reported_status;
            default:       claim_status = STATUS_BAD_OPCODE;
        endcase
    end

    // FRAME MODE
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            frame_mode <= MODE_PASS;
            show_address <= 1'b0;
            show_data <= 1'b0;
        end
        else if (word_zero) begin
            if (accept)
                frame_mode <= MODE_CAPTURE;
            else if (claimed && opcode == OPCODE_RESULT)
                frame_mode <= MODE_RESULT;
            else
                frame_mode <= MODE_PASS;
            show_address <= reported_status != STATUS_NONE;
            show_data <= (reported_status == STATUS_DONE) & (request_opcode == REQUEST_READ);
        end
    end

    // OUTPUT WORD
    always @(*) begin
        out_word = in_data;
        if (claimed)
            out_word = {hop_count, opcode, claim_status};
        else if (forwarded)
            out_word = {hop_count - 8'd1, opcode, status};
        else if (frame_mode == MODE_RESULT && word_address)
            out_word = show_address ? request_address : 16'd0;
        else if (frame_mode == MODE_RESULT && word_data)
            out_word = show_data ? request_data[{data_slot, 4'b0000} +: 16] : 16'd0;
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end
        else begin
            out_valid <= in_valid;
            out_first <= in_first;
        end
    end

    always @(posedge ring_clk) begin
        out_data <= out_word;
    end

    // REQUEST HANDSHAKE
    always @(posedge ring_clk) begin
        if (ring_rst)
            quiet_count <= 5'd0;
        else if (!settled)
            quiet_count <= ack_seen ? 5'd0 : quiet_count + 5'd1;
    end

    assign settled = quiet_count == QUIET_CYCLES;
    assign take_reply = (state == STATE_REQUEST) & ack_seen & ~core_reset_seen;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            state <= STATE_IDLE;
            result_status <= STATUS_NONE;
            request <= 1'b0;
        end
        else begin
            case (state)
                STATE_IDLE: begin
                    if (accept)
                        state <= STATE_CAPTURE;
                end
                STATE_CAPTURE: begin
                    if (cut_short || core_reset_seen) begin
                        result_status <= STATUS_FAILED;
                        if (!accept)
                            state <= STATE_IDLE;
                    end
                    else if (word_last) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (core_reset_seen) begin
                        result_status <= STATUS_FAILED;
                        state <= STATE_IDLE;
                    end
                    else if (settled && !ack_seen) begin
                        request <= 1'b1;
                        state <= STATE_REQUEST;
                    end
                end
                STATE_REQUEST: begin
                    if (core_reset_seen) begin
                        result_status <= STATUS_FAILED;
                        request <= 1'b0;
                        state <= STATE_IDLE;
                    end
                    else if (ack_seen) begin
                        result_status <= core_reply_failed ? STATUS_FAILED : STATUS_DONE;
                        request <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // PAYLOAD
    assign capture_address = accept | ((frame_mode == MODE_CAPTURE) & word_address);
    assign capture_data = ((frame_mode == MODE_CAPTURE) & word_data) | take_reply;

    clock_gate u_address_gate (
        .clk         (ring_clk),
        .enable      (capture_address),
        .test_enable (test_enable),
        .gated_clk   (address_clock)
    );

    clock_gate u_data_gate (
        .clk         (ring_clk),
        .enable      (capture_data),
        .test_enable (test_enable),
        .gated_clk   (data_clock)
    );

    always @(posedge address_clock) begin
        if (accept)
            request_opcode <= opcode[1:0];
        else
            request_address <= in_data;
    end

    // Every reply is loaded, but only the data of a finished read is shown.
    // Each word goes to its slot by a constant select, since a shifted write mask is sized wrongly
    // by some simulators once the RTL has been through a netlist writer.
    integer slot;

    always @(posedge data_clock) begin
        if (take_reply)
            request_data <= core_reply_data;
        else
            for (slot = 0; slot < 8; slot = slot + 1)
                if ({29'd0, data_slot} == slot)
                    request_data[16*slot +: 16] <= in_data;
    end

    assign ring_out_valid = out_valid;
    assign ring_out_first = out_first;
    assign ring_out_data = out_data;
    assign core_req = request;
    assign core_req_opcode = request_opcode;
    assign core_req_address = request_address;
    assign core_req_data = request_data;

endmodule
