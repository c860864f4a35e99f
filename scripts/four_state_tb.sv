`timescale 1ns / 1ps

// Resets the netlist from an all-X start and watches the control outputs for unknown values.
module four_state_tb;

    localparam real CLK_PERIOD = 1.0;
    localparam real RING_PERIOD = 5.0;
    localparam real RESET_LENGTH = 20.0;
    localparam int  RING_TIMEOUT = 200;     // ring_clk cycles for one frame exchange
    localparam int  END_CYCLES = 100;       // idle clk cycles at the end
    localparam int  READY_TIMEOUT = 100;    // clk cycles for one beat
    localparam real WATCHDOG = 10000.0;     // ns

    localparam logic [15:0] FRAME_WRITE = 16'h0020;   // hop 0, WRITE, NEW
    localparam logic [15:0] FRAME_RESULT = 16'h0030;  // hop 0, RESULT, NEW
    localparam logic [3:0]  STATUS_ACCEPTED = 4'd1;
    localparam logic [3:0]  STATUS_DONE = 4'd5;

    localparam logic [10:0] DESTINATION = 11'd5;
    localparam logic [8:0]  NEXT_HOP = 9'd7;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    // Data inputs are unknown whenever their valid is low.
    logic [511:0] s_axis_tdata = 'x;
    logic [63:0]  s_axis_tkeep = 'x;
    logic         s_axis_tlast = 1'bx;
    logic [31:0]  s_axis_tuser = 'x;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    wire  [511:0] m_axis_tdata;
    wire  [63:0]  m_axis_tkeep;
    wire          m_axis_tlast;
    wire  [31:0]  m_axis_tuser;
    wire          m_axis_tvalid;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_first = 1'b0;
    logic [15:0]  ring_in_data = 'x;
    wire          ring_out_valid;
    wire          ring_out_first;
    wire  [15:0]  ring_out_data;
    wire          fail_ready;
    wire  [15:0]  scan_out;

    molokai dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .fail_valid    (1'b0),
        .fail_index    (9'bx),
        .fail_up       (1'bx),
        .fail_ready    (fail_ready),
        .ring_in_valid (ring_in_valid),
        .ring_in_first (ring_in_first),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_first(ring_out_first),
        .ring_out_data (ring_out_data),
        .scan_en       (1'b0),
        .scan_in       (16'b0),
        .scan_out      (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // CONTROL OUTPUTS
    localparam int OUTPUTS = 7;
    string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "fail_ready",
                               "ring_out_valid", "ring_out_first", "m_axis_tkeep while m_axis_tvalid"};
    int unknown_cycles [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    bit checking = 1'b0;
    int checked_cycles = 0;
    int beats_out = 0;

    always @(negedge clk) begin
        if (checking) begin
            logic values [OUTPUTS];
            values[0] = $isunknown(s_axis_tready);
            values[1] = $isunknown(m_axis_tvalid);
            values[2] = $isunknown(m_axis_tlast);
            values[3] = $isunknown(fail_ready);
            values[4] = $isunknown(ring_out_valid);
            values[5] = $isunknown(ring_out_first);
            values[6] = m_axis_tvalid === 1'b1 && $isunknown(m_axis_tkeep);
            for (int i = 0; i < OUTPUTS; i++) begin
                if (values[i]) begin
                    if (unknown_cycles[i] == 0)
                        first_unknown[i] = $realtime;
                    unknown_cycles[i]++;
                end
            end
            checked_cycles++;
            if (m_axis_tvalid === 1'b1)
                beats_out++;
        end
    end

    // A stall ends the traffic and is reported with the rest.
    string stalled = "";

    initial begin
        #(WATCHDOG);
        $fatal(1, "four-state: no end after %0t", $realtime);
    end

    // RING
    logic [15:0] frame [10];
    logic [3:0] returned_status;
    bit returned = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1 && ring_out_first === 1'b1) begin
            returned_status <= ring_out_data[3:0];
            returned <= 1'b1;
        end
    end

    task automatic send_frame(input logic [15:0] word_zero, input logic [15:0] address, input logic [127:0] data);
        frame[0] = word_zero;
        frame[1] = address;
        for (int i = 0; i < 8; i++)
            frame[2 + i] = data[16 * i +: 16];
        for (int i = 0; i < 10; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_first = i == 0;
            ring_in_data = frame[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_first = 1'b0;
        ring_in_data = 'x;
    endtask

    // A write is sent until the node accepts it, then RESULT frames until one comes back DONE.
    task automatic ring_exchange(input logic [15:0] word_zero, input logic [15:0] address,
                                 input logic [127:0] data, input logic [3:0] wanted, inout int waited);
        forever begin
            returned = 1'b0;
            send_frame(word_zero, address, data);
            repeat (4) @(posedge ring_clk);
            waited += 15;
            if (returned && returned_status === wanted)
                break;
            if (waited > RING_TIMEOUT) begin
                stalled = $sformatf("ring frame %h to %h not %0d after %0d ring_clk cycles (status %h)",
                                    word_zero, address, wanted, waited, returned_status);
                break;
            end
        end
    endtask

    task automatic write_table(input logic [15:0] address, input logic [127:0] data);
        int waited;
        waited = 0;
        ring_exchange(FRAME_WRITE, address, data, STATUS_ACCEPTED, waited);
        if (stalled == "")
            ring_exchange(FRAME_RESULT, 16'h0, 128'h0, STATUS_DONE, waited);
    endtask

    // PACKET
    task automatic send_beat(input logic [511:0] data, input logic [63:0] keep, input logic last,
                             input logic [31:0] user);
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tkeep = keep;
        s_axis_tlast = last;
        s_axis_tuser = user;
        // s_axis_tready comes from a flop, so its value in mid-cycle decides the next edge.
        for (int cycle = 0; ; cycle++) begin
            if (s_axis_tready === 1'b1) begin
                @(posedge clk);
                break;
            end
            if (cycle == READY_TIMEOUT) begin
                stalled = $sformatf("s_axis_tready not high within %0d cycles", READY_TIMEOUT);
                break;
            end
            @(negedge clk);
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tkeep = 'x;
        s_axis_tlast = 1'bx;
        s_axis_tuser = 'x;
    endtask

    initial begin
        int failures;
        logic [511:0] payload;

        $timeformat(-9, 1, " ns", 0);

        // Both resets held for their minimum length, then checks on every cycle after.
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        checking = 1'b1;

        // Epoch 0, then a protection entry for DESTINATION: valid, primary NEXT_HOP.
        write_table(16'h3000, 128'h0);
        if (stalled == "")
            write_table({4'd0, 1'b0, DESTINATION}, 128'(32'h0002_0000 | NEXT_HOP));

        // One two-beat packet, forwarded on its primary, since the liveness vector resets to all up.
        for (int i = 0; i < 64; i++)
            payload[8 * i +: 8] = 8'(i);
        if (stalled == "")
            send_beat(payload, {64{1'b1}}, 1'b0, {21'b0, DESTINATION});
        if (stalled == "")
            send_beat(~payload, 64'hffff, 1'b1, 32'b0);
        repeat (END_CYCLES) @(posedge clk);

        // RESULTS
        failures = 0;
        $display("four-state: %0d clk cycles checked after reset, %0d beats out", checked_cycles, beats_out);
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_cycles[i] > 0) begin
                $display("FAIL %s unknown in %0d cycles, first at %0t", names[i], unknown_cycles[i],
                         first_unknown[i]);
                failures++;
            end
            else
                $display("PASS %s known in every cycle", names[i]);
        end
        if (stalled != "") begin
            $display("FAIL traffic stopped: %s", stalled);
            failures++;
        end
        if (beats_out != 2) begin
            $display("FAIL %0d beats came out of the packet of 2", beats_out);
            failures++;
        end
        if (failures > 0)
            $error("FOUR-STATE FAIL: %0d misses", failures);
        else
            $display("FOUR-STATE PASS");
        $finish;
    end

endmodule
