`timescale 1ns/1ps

module molokai_tb;

  import molokai_model_pkg::*;
  import molokai_tb_pkg::*;

  localparam int RESET_CYCLES = 20;           // minimum core reset
  localparam int RING_RESET_CYCLES = 4;       // minimum ring reset
  localparam int RESET_EXIT = 3;              // edges from a reset pin rising to the logic running
  localparam int RESULT_WAIT = 6;             // ring cycles between a request and its first poll
  localparam int QUIET_CYCLES = 31;           // acknowledge low before the first request after a ring reset
  localparam real CORE_RESET_SEEN_NS = 40.0;  // ring sees a core reset end within this time

  // RUN SETTINGS
  real         period_ns;
  real         ring_period_ns;
  real         ring_phase_ns;
  string       test_name;
  int unsigned seed;
  longint      watchdog_ns;
  bit          clocks_running;
  bit          drivers_running;

  // CLOCKS, RESETS AND PORTS
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [31:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [31:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic         fail_valid;
  logic [8:0]   fail_index;
  logic         fail_up;
  wire          fail_ready;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [15:0]  ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  molokai dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .fail_valid     (fail_valid),
    .fail_index     (fail_index),
    .fail_up        (fail_up),
    .fail_ready     (fail_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scoreboard board;

  // CORE SIDE STATE
  send_item     send_queue [$];
  send_item     sending;
  int           send_beat;
  int           send_gap;
  bit           sending_started;
  bit           input_hold;
  bit           s_accept;
  packet_record input_record;

  int           event_index [$];
  bit           event_up [$];
  longint       event_at [$];
  bit           fail_accept;
  longint       events_accepted;
  longint       last_event_cycle;

  int           ready_mode;                 // 0 high, 1 random, 2 repeated pattern
  int           ready_percent;
  bit           ready_pattern [$];
  int           ready_position;
  bit           ready_script [$];

  byte_queue_t  output_bytes;
  bit [8:0]     output_hop;
  bit           output_head_marked;
  longint       output_packets;
  bit           hold_previous;
  logic [511:0] previous_tdata;
  logic [63:0]  previous_tkeep;
  logic         previous_tlast;
  logic [31:0]  previous_tuser;

  longint       accepted_bytes;
  longint       accepted_beats;
  longint       first_accept_cycle;
  longint       last_accept_cycle;
  longint       input_stall_cycles;
  longint       output_idle_cycles;

  bit           busy_check;                 // output must not idle inside a burst
  bit           busy_started;
  int           busy_target;

  int           core_reset_request;         // cycles of the next core reset
  longint       core_reset_at;
  longint       core_reset_length;
  longint       core_reset_fall;
  longint       core_reset_rise;
  real          core_reset_fall_ns;
  real          core_reset_rise_ns;
  longint       fail_ready_rise;
  longint       first_event_after_reset;
  longint       first_beat_after_reset;
  bit           checks_enabled;
  bit           outputs_judged;             // the first reset has acted on m_axis

  // RING SIDE STATE
  longint       ring_cycle;
  ring_frame    ring_queue [$];
  ring_frame    ring_sending;
  ring_frame    ring_inflight [$];
  int           ring_word;
  int           ring_word_gap_percent;
  bit           ring_garbage;               // drive random words while the ring is in reset

  bit           line_valid [4];
  bit           line_first [4];
  bit [15:0]    line_data [4];
  ring_frame    line_frame [4];
  int           line_word [4];
  bit           line_checked [4];

  int           ring_reset_request;
  longint       ring_reset_at;
  longint       ring_reset_length;
  longint       ring_reset_fall;
  longint       ring_reset_rise;
  longint       ring_frames_checked;
  longint       ring_accesses;

  // TABLE LAYOUT
  // List n has list_size[n] SIDs; its first SID has adjacency key 0x10 + n.
  int           list_size [11] = '{0, 1, 2, 3, 0, 2, 1, 1, 2, 3, 3};
  int           up_dest [8];
  int           down_dest [8];
  int           invalid_dest;
  int           empty_dest;
  int           no_adjacency_dest;
  bit [127:0]   sentinel_protection;
  bit [127:0]   sentinel_adjacency;
  bit           background_stop;

  // CLOCKS
  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_running);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // CORE TICK
  // Inputs change at the falling edge and outputs are read a quarter period before the rising edge.
  initial begin
    wait (clocks_running);
    forever begin
      @(posedge clk);
      core_cycle++;
      #(period_ns * 0.5);
      if (drivers_running)
        drive_core();
      #(period_ns * 0.25);
      if (drivers_running)
        sample_core();
    end
  end

  task automatic drive_core();
    // Core reset pin
    if (core_reset_request > 0 && rst_n === 1'b1 && core_cycle >= core_reset_at) begin
      rst_n = 1'b0;
      core_reset_fall = core_cycle;
      core_reset_fall_ns = $realtime;
      core_reset_length = core_reset_request;
      core_reset_request = 0;
    end else if (rst_n === 1'b0 && core_cycle >= core_reset_fall + core_reset_length) begin
      rst_n = 1'b1;
      core_reset_rise = core_cycle;
      core_reset_rise_ns = $realtime;
      fail_ready_rise = -1;
      first_event_after_reset = -1;
      first_beat_after_reset = -1;
      core_release();
    end

    // Packet in
    // Null tests stand alone in their own if: Verilator 5.046 drops them from a longer condition here.
    if (s_accept) begin
      if (sending != null) begin
        s_axis_tvalid = 1'b0;
        send_beat++;
        if (send_beat == sending.beats())
          sending = null;
        else
          send_gap = (sending.gaps.size() > send_beat) ? sending.gaps[send_beat] : 0;
      end
    end
    if (sending == null) begin
      if (send_queue.size() > 0 && !input_hold && core_cycle >= send_queue[0].start_cycle) begin
        sending = send_queue.pop_front();
        send_beat = 0;
        send_gap = (sending.gaps.size() > 0) ? sending.gaps[0] : 0;
        sending_started = 1'b0;
      end
    end
    if (sending != null) begin
      if (s_axis_tvalid !== 1'b1) begin
        if (send_gap > 0)
          send_gap--;
        else
          present_beat();
      end
    end
    if (s_axis_tvalid !== 1'b1) begin
      s_axis_tdata = {16{random_word()}};
      s_axis_tkeep = {random_word(), random_word()};
      s_axis_tlast = random_word() % 2;
      s_axis_tuser = random_word();
    end

    // Failure events
    if (fail_accept || fail_valid !== 1'b1) begin
      fail_valid = 1'b0;
      if (event_index.size() > 0 && core_cycle >= event_at[0]) begin
        fail_valid = 1'b1;
        fail_index = event_index[0];
        fail_up = event_up[0];
      end
    end
    if (fail_valid !== 1'b1) begin
      fail_index = random_word();
      fail_up = random_word() % 2;
    end

    // Output ready
    if (ready_script.size() > 0)
      m_axis_tready = ready_script.pop_front();
    else if (ready_mode == 1)
      m_axis_tready = random_chance(ready_percent);
    else if (ready_mode == 2) begin
      m_axis_tready = ready_pattern[ready_position];
      ready_position = (ready_position + 1) % ready_pattern.size();
    end else
      m_axis_tready = 1'b1;
  endtask

  task automatic present_beat();
    int base = 64 * send_beat;
    int count = sending.data.size() - base;
    if (count > 64)
      count = 64;
    for (int b = 0; b < 64; b++)
      s_axis_tdata[8 * b +: 8] = (b < count) ? sending.data[base + b] : 8'(random_word());
    s_axis_tkeep = (count == 64) ? {64{1'b1}} : ((64'd1 << count) - 64'd1);
    s_axis_tlast = (send_beat == sending.beats() - 1);
    s_axis_tuser = random_word();
    if (send_beat == 0)
      s_axis_tuser[10:0] = sending.dest;
    s_axis_tvalid = 1'b1;
  endtask

  // Bench side of a core reset: packets in flight are gone, the vector is all up, counters are 0.
  task automatic core_release();
    if (output_bytes.size() > 0)
      board.check_prefix(output_bytes, output_hop);
    output_bytes.delete();
    output_head_marked = 1'b0;
    hold_previous = 1'b0;
    board.core_reset();
    input_record = null;
    if (sending != null) begin
      if (sending_started) begin
        sending = null;
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  task automatic sample_core();
    bit in_reset_window;

    // Ports quiet in reset
    in_reset_window = (rst_n === 1'b0 && core_cycle >= core_reset_fall + 5) ||
                      (rst_n === 1'b1 && core_reset_rise >= 0 && core_cycle < core_reset_rise + RESET_EXIT);
    if (in_reset_window) begin
      assert (s_axis_tready === 1'b0) else report_error("s_axis_tready high while the core is in reset");
      assert (fail_ready === 1'b0) else report_error("fail_ready high while the core is in reset");
      assert (m_axis_tvalid === 1'b0) else report_error("m_axis_tvalid high while the core is in reset");
    end
    if (checks_enabled && rst_n === 1'b1) begin
      assert (!$isunknown({s_axis_tready, fail_ready, m_axis_tvalid}))
        else report_error($sformatf("unknown control output: s_axis_tready %b fail_ready %b m_axis_tvalid %b",
                                    s_axis_tready, fail_ready, m_axis_tvalid));
    end

    // Outputs carry no meaning until the first reset has acted
    if (rst_n === 1'b0 && core_cycle >= core_reset_fall + 5)
      outputs_judged = 1'b1;

    // Output held while stalled
    if (hold_previous && rst_n === 1'b1) begin
      assert (m_axis_tvalid === 1'b1 && m_axis_tdata === previous_tdata && m_axis_tkeep === previous_tkeep &&
              m_axis_tlast === previous_tlast && m_axis_tuser === previous_tuser)
        else report_error("m_axis changed while m_axis_tready was low");
    end
    hold_previous = checks_enabled && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    previous_tdata = m_axis_tdata;
    previous_tkeep = m_axis_tkeep;
    previous_tlast = m_axis_tlast;
    previous_tuser = m_axis_tuser;

    // Packet in
    s_accept = (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);
    if (checks_enabled && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
      input_stall_cycles++;
    if (s_accept) begin
      int count = $countones(s_axis_tkeep);
      if (input_record == null) begin
        input_record = board.open_packet(s_axis_tuser[10:0], core_cycle, sending.label);
        input_record.intent = sending.intent;
        sending_started = 1'b1;
      end
      for (int b = 0; b < count; b++)
        input_record.data.push_back(s_axis_tdata[8 * b +: 8]);
      if (first_accept_cycle < 0)
        first_accept_cycle = core_cycle;
      if (first_beat_after_reset < 0 && core_reset_rise >= 0)
        first_beat_after_reset = core_cycle;
      last_accept_cycle = core_cycle;
      accepted_bytes += count;
      accepted_beats++;
      if (s_axis_tlast) begin
        input_record.complete = 1'b1;
        input_record = null;
      end
    end

    // Packet out
    if (outputs_judged && m_axis_tvalid === 1'b1 && !output_head_marked) begin
      if (board.pending.size() > 0 && board.pending[0].output_cycle < 0)
        board.pending[0].output_cycle = core_cycle;
      output_head_marked = 1'b1;
    end
    if (busy_check && busy_started && m_axis_tvalid !== 1'b1) begin
      output_idle_cycles++;
      report_error("m_axis idle inside a burst with packets in flight");
    end
    if (m_axis_tvalid === 1'b1 && busy_check)
      busy_started = 1'b1;
    if (outputs_judged && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_output_beat();

    // Failure events
    fail_accept = (fail_valid === 1'b1 && fail_ready === 1'b1);
    if (fail_ready === 1'b1 && fail_ready_rise < 0 && core_reset_rise >= 0)
      fail_ready_rise = core_cycle;
    if (fail_accept) begin
      board.liveness.add(fail_index, fail_up, core_cycle);
      board.count_event();
      void'(event_index.pop_front());
      void'(event_up.pop_front());
      void'(event_at.pop_front());
      events_accepted++;
      last_event_cycle = core_cycle;
      if (first_event_after_reset < 0)
        first_event_after_reset = core_cycle;
    end

    if (board.pending.size() == 0)
      board.retire_changes();
  endtask

  task automatic take_output_beat();
    int count = $countones(m_axis_tkeep);
    assert (m_axis_tuser[31:9] === 23'd0)
      else report_error($sformatf("m_axis_tuser reserved bits %h not zero", m_axis_tuser[31:9]));
    assert (!$isunknown({m_axis_tlast, m_axis_tkeep, m_axis_tuser}))
      else report_error("unknown m_axis_tlast, tkeep or tuser on a valid beat");
    if (output_bytes.size() == 0)
      output_hop = m_axis_tuser[8:0];
    else
      assert (m_axis_tuser[8:0] === output_hop)
        else report_error($sformatf("next hop changed inside a packet: %0d then %0d", output_hop, m_axis_tuser[8:0]));
    if (m_axis_tlast !== 1'b1)
      assert (m_axis_tkeep === {64{1'b1}})
        else report_error($sformatf("m_axis_tkeep %h on a beat that is not the last", m_axis_tkeep));
    else
      assert (m_axis_tkeep !== 64'd0 && ((m_axis_tkeep + 64'd1) & m_axis_tkeep) === 64'd0)
        else report_error($sformatf("m_axis_tkeep %h on a last beat is not a prefix", m_axis_tkeep));
    for (int b = 0; b < count; b++) begin
      if ($isunknown(m_axis_tdata[8 * b +: 8]))
        report_error($sformatf("unknown byte in lane %0d of an output beat", b));
      output_bytes.push_back(m_axis_tdata[8 * b +: 8]);
    end
    if (m_axis_tlast === 1'b1) begin
      board.check_packet(output_bytes, output_hop);
      output_bytes.delete();
      output_head_marked = 1'b0;
      output_packets++;
      if (busy_check && busy_target > 0 && board.packets_checked >= busy_target)
        busy_check = 1'b0;
    end
  endtask

  // RING TICK
  initial begin
    wait (clocks_running);
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(ring_period_ns * 0.5);
      if (drivers_running)
        drive_ring();
      #(ring_period_ns * 0.25);
      if (drivers_running)
        sample_ring();
    end
  end

  task automatic drive_ring();
    int slot = ring_cycle % 4;
    bit word_due;

    // Ring reset pin
    if (ring_reset_request > 0 && ring_rst_n === 1'b1 && ring_cycle >= ring_reset_at) begin
      ring_rst_n = 1'b0;
      ring_reset_fall = ring_cycle;
      ring_reset_length = ring_reset_request;
      ring_reset_request = 0;
      foreach (ring_inflight[n])
        ring_inflight[n].lost = 1'b1;
      ring_inflight.delete();
      ring_sending = null;
      for (int n = 0; n < 4; n++)
        line_checked[n] = 1'b0;
    end else if (ring_rst_n === 1'b0 && ring_cycle >= ring_reset_fall + ring_reset_length) begin
      ring_rst_n = 1'b1;
      ring_reset_rise = ring_cycle;
    end

    // Frames start only once the ring logic runs again
    if (ring_sending == null) begin
      if (ring_queue.size() > 0 && ring_rst_n === 1'b1 && ring_cycle >= ring_reset_rise + RESET_EXIT &&
          $realtime >= ring_queue[0].not_before_ns) begin
        ring_sending = ring_queue.pop_front();
        ring_word = 0;
        ring_inflight.push_back(ring_sending);
      end
    end

    line_frame[slot] = null;
    line_word[slot] = 0;
    word_due = 0;
    if (ring_sending != null)
      word_due = (ring_word == 0 || !random_chance(ring_word_gap_percent));
    if (word_due) begin
      ring_in_valid = 1'b1;
      ring_in_first = (ring_word == 0);
      ring_in_data = ring_sending.sent[ring_word];
      line_frame[slot] = ring_sending;
      line_word[slot] = ring_word;
      if (ring_word == 0)
        ring_sending.first_word_ring = ring_cycle;
      if (ring_word == 9)
        ring_sending.last_word_cycle = core_cycle;
      ring_word++;
      if (ring_word == 10)
        ring_sending = null;
    end else if (ring_rst_n === 1'b0 && ring_garbage) begin
      ring_in_valid = random_word() % 2;
      ring_in_first = random_word() % 2;
      ring_in_data = random_word();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = random_word() % 2;
      ring_in_data = random_word();
    end
    line_valid[slot] = ring_in_valid;
    line_first[slot] = ring_in_first;
    line_data[slot] = ring_in_data;
    line_checked[slot] = (ring_rst_n === 1'b1 && ring_cycle >= ring_reset_rise + RESET_EXIT);
  endtask

  task automatic sample_ring();
    int        slot = (ring_cycle + 2) % 4;
    ring_frame frame;
    int        word;
    bit        quiet;

    // Quiet in reset
    quiet = (ring_rst_n === 1'b0 && ring_cycle >= ring_reset_fall + 5) ||
            (ring_rst_n === 1'b1 && ring_reset_rise >= 0 && ring_cycle <= ring_reset_rise + RESET_EXIT + 1);
    if (quiet)
      assert (ring_out_valid === 1'b0) else report_error("ring_out_valid high while the ring is in reset");
    if (checks_enabled && ring_rst_n === 1'b1)
      assert (!$isunknown(ring_out_valid)) else report_error("unknown ring_out_valid");

    // Every word comes back two ring cycles after it went in
    if (ring_cycle < 2 || !line_checked[slot])
      return;
    assert (ring_out_valid === line_valid[slot])
      else report_error($sformatf("ring_out_valid %b, expected %b two ring cycles after ring_in", ring_out_valid, line_valid[slot]));
    if (line_valid[slot] && ring_out_valid === 1'b1)
      assert (ring_out_first === line_first[slot]) else report_error("ring_out_first does not follow ring_in_first");
    frame = line_frame[slot];
    if (frame == null)
      return;
    if (ring_out_valid !== 1'b1)
      return;
    word = line_word[slot];
    frame.received[word] = ring_out_data;
    frame.received_count++;
    if (word == 0) begin
      frame.status_cycle = core_cycle;
      frame.status_time = $realtime;
    end
    if (word == 9) begin
      frame.complete = 1'b1;
      foreach (ring_inflight[n])
        if (ring_inflight[n] == frame) begin
          ring_inflight.delete(n);
          break;
        end
      check_frame(frame);
    end
  endtask

  // Pass-through rules; the status of a claimed frame is judged by the task that sent it.
  function automatic void check_frame(ring_frame frame);
    bit [7:0] hop = frame.sent[0][15:8];
    bit [3:0] opcode = frame.sent[0][7:4];
    bit [3:0] status = frame.sent[0][3:0];
    ring_frames_checked++;
    check(frame.received_count == 10, $sformatf("%0d words came back for %s", frame.received_count, frame.describe()));
    if (status != STATUS_NEW) begin
      for (int w = 0; w < 10; w++)
        check(frame.received[w] == frame.sent[w], $sformatf("frame with status %0d changed: %s", status, frame.describe()));
      return;
    end
    if (hop != 0) begin
      check(frame.received[0] == {hop - 8'd1, opcode, status}, $sformatf("hop count not decreased: %s", frame.describe()));
      for (int w = 1; w < 10; w++)
        check(frame.received[w] == frame.sent[w], $sformatf("passing frame changed: %s", frame.describe()));
      return;
    end
    check(frame.received[0][15:4] == frame.sent[0][15:4], $sformatf("claimed frame changed hop or opcode: %s", frame.describe()));
    if (opcode == OPCODE_RESULT) begin
      check(frame.status() inside {STATUS_PENDING, STATUS_DONE, STATUS_FAILED, STATUS_NONE},
            $sformatf("result status %0d: %s", frame.status(), frame.describe()));

      // Contents follow the status claimed at word 0, even if the request finishes inside the frame
      if (frame.status() != STATUS_DONE)
        check(frame.data() == 0, $sformatf("result with status %0d carries data: %s", frame.status(), frame.describe()));
      if (frame.status() == STATUS_NONE)
        check(frame.received[1] == 16'd0, $sformatf("result NONE names an address: %s", frame.describe()));
    end else if (opcode == OPCODE_READ || opcode == OPCODE_WRITE) begin
      check(frame.status() inside {STATUS_ACCEPTED, STATUS_BUSY, STATUS_CORE_RESET},
            $sformatf("request status %0d: %s", frame.status(), frame.describe()));
      for (int w = 1; w < 10; w++)
        check(frame.received[w] == frame.sent[w], $sformatf("request frame changed: %s", frame.describe()));
    end else begin
      check(frame.status() == STATUS_BAD_OPCODE, $sformatf("unknown opcode not answered BAD_OPCODE: %s", frame.describe()));
      for (int w = 1; w < 10; w++)
        check(frame.received[w] == frame.sent[w], $sformatf("frame with unknown opcode changed: %s", frame.describe()));
    end
  endfunction

  // RING ACCESS
  task automatic send_frame(ring_frame frame);
    ring_queue.push_back(frame);
    while (!frame.complete && !frame.lost)
      @(posedge ring_clk);
  endtask

  task automatic poll_result(input bit [15:0] address, output ring_frame result);
    int polls = 0;
    do begin
      repeat (RESULT_WAIT)
        @(posedge ring_clk);
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
      result.label = "result";
      send_frame(result);
      polls++;
    end while (!result.lost && result.status() == STATUS_PENDING && polls < 100);
    check(!result.lost, "result frame lost");
    check(result.status() != STATUS_PENDING, $sformatf("request %h still PENDING after %0d polls", address, polls));
    if (result.status() inside {STATUS_DONE, STATUS_FAILED})
      check(result.received[1] == address, $sformatf("result names address %h, expected %h", result.received[1], address));
  endtask

  // One request and its result; the request must be ACCEPTED and finish DONE, or FAILED where expected.
  task automatic ring_access(input bit [3:0] opcode, input bit [15:0] address, input bit [127:0] data,
                             input bit expect_failed, output bit [127:0] read_data, input table_change change = null);
    ring_frame request;
    ring_frame result;
    request = new(8'd0, opcode, STATUS_NEW, address, data);
    request.label = $sformatf("%s %h", (opcode == OPCODE_WRITE) ? "write" : "read", address);
    if (change != null)
      change.request = request;
    read_data = 0;
    send_frame(request);
    ring_accesses++;
    if (request.lost || request.status() != STATUS_ACCEPTED) begin
      report_error($sformatf("request not accepted: %s%s", request.describe(), request.lost ? " (lost)" : ""));
      return;
    end
    poll_result(address, result);
    if (expect_failed)
      check(result.status() == STATUS_FAILED, $sformatf("%s finished with status %0d, expected FAILED", request.label, result.status()));
    else
      check(result.status() == STATUS_DONE, $sformatf("%s finished with status %0d, expected DONE", request.label, result.status()));
    if (result.status() != STATUS_DONE || opcode == OPCODE_WRITE)
      check(result.data() == 0, $sformatf("%s result carries data %h", request.label, result.data()));
    if (change != null)
      change.done_cycle = result.status_cycle;
    read_data = result.data();
  endtask

  task automatic ring_write(bit [3:0] table_id, bit [11:0] index, bit [127:0] data, bit expect_failed = 0,
                            table_change change = null);
    bit [127:0] unused;
    ring_access(OPCODE_WRITE, {table_id, index}, data, expect_failed, unused, change);
  endtask

  task automatic ring_read(input bit [3:0] table_id, input bit [11:0] index, output bit [127:0] value,
                           input bit expect_failed = 0);
    ring_access(OPCODE_READ, {table_id, index}, random_wide(), expect_failed, value);
  endtask

  task automatic ring_read_check(bit [3:0] table_id, bit [11:0] index, bit [127:0] expected);
    bit [127:0] value;
    ring_read(table_id, index, value);
    check(value == expected, $sformatf("ring read of table %0d index %h gave %h, expected %h", table_id, index, value, expected));
  endtask

  // TABLE WRITES, MIRRORED INTO THE MODEL
  // Bits above an entry's width are sent as random values and must be ignored.
  task automatic set_protection(int dest, bit [31:0] value);
    table_change change = new(CHANGE_PROTECTION, dest, board.model.protection[dest], value);
    board.add_change(change);
    board.model.protection[dest] = value;
    ring_write(TABLE_PROTECTION, 12'(dest), {random_word(), random_word(), random_word(), value}, 0, change);
  endtask

  task automatic set_adjacency(int key, bit [63:0] value);
    table_change change = new(CHANGE_ADJACENCY, key, board.model.adjacency[key], value);
    board.add_change(change);
    board.model.adjacency[key] = value;
    ring_write(TABLE_ADJACENCY, 12'(key), {random_word(), random_word(), value}, 0, change);
  endtask

  task automatic set_epoch(bit value);
    table_change change = new(CHANGE_EPOCH, 0, board.model.epoch, value);
    bit [127:0]  data = random_wide();
    data[0] = value;
    board.add_change(change);
    board.model.epoch = value;
    ring_write(TABLE_CONTROL, 12'd0, data, 0, change);
  endtask

  // The shadow of an epoch flip still in its window may still be read by packets in flight.
  task automatic set_shadow_sid(int list, int slot, bit [127:0] value);
    int waited = 0;
    while (epoch_change_open() && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    check(!epoch_change_open(), "epoch flip never settled");
    board.model.repair[!board.model.epoch][list][slot] = value;
    ring_write(TABLE_REPAIR, {2'd0, 2'(slot), 8'(list)}, value);
  endtask

  function automatic bit epoch_change_open();
    foreach (board.changes[n])
      if (board.changes[n].kind == CHANGE_EPOCH)
        return 1;
    return 0;
  endfunction

  function automatic bit [31:0] protection_entry(bit valid, int backup, int primary);
    bit [31:0] entry = random_word();
    entry[17] = valid;
    entry[16:9] = 8'(backup);
    entry[8:0] = 9'(primary);
    return entry;
  endfunction

  function automatic bit [63:0] adjacency_entry(bit valid, int next_hop);
    bit [63:0] entry = {random_word(), random_word()};
    entry[9] = valid;
    entry[8:0] = 9'(next_hop);
    return entry;
  endfunction

  // A list of `size` SIDs in the shadow epoch, ended by a zero SID when shorter than three.
  task automatic write_list(int list, int size, bit [7:0] key);
    for (int slot = 0; slot < 3 && slot <= size; slot++)
      set_shadow_sid(list, slot, (slot < size) ? random_sid((slot == 0) ? key : 8'(random_word())) : 128'd0);
  endtask

  // EVENTS AND PACKETS
  task automatic queue_event(int index, bit up, longint at = 0);
    event_index.push_back(index);
    event_up.push_back(up);
    event_at.push_back(at);
  endtask

  task automatic wait_events(int limit = 5000);
    int waited = 0;
    while ((event_index.size() > 0 || fail_valid === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(event_index.size() == 0, $sformatf("%0d failure events not accepted", event_index.size()));
  endtask

  function automatic send_item make_item(packet_spec spec, int dest, string label, int intent = -1,
                                         int gap_percent = 0, int gap_longest = 0, longint at = 0);
    send_item item = new();
    item.data = spec.build();
    item.dest = 11'(dest);
    item.label = label;
    item.intent = intent;
    item.start_cycle = at;
    for (int beat = 0; beat < item.beats(); beat++)
      item.gaps.push_back((gap_percent > 0 && random_chance(gap_percent)) ? random_range(1, gap_longest) : 0);
    return item;
  endfunction

  task automatic queue_packet(packet_spec spec, int dest, string label, int intent = -1,
                              int gap_percent = 0, int gap_longest = 0, longint at = 0);
    send_queue.push_back(make_item(spec, dest, label, intent, gap_percent, gap_longest, at));
  endtask

  task automatic wait_drain(int limit = 50000);
    int waited = 0;
    while ((send_queue.size() > 0 || sending != null || board.pending.size() > 0 || output_bytes.size() > 0) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(board.pending.size() == 0 && send_queue.size() == 0 && sending == null,
          $sformatf("traffic did not drain: %0d to send, %0d in flight", send_queue.size(), board.pending.size()));
    if (board.pending.size() > 0)
      $display("  oldest in flight: packet %0d (%s) in at cycle %0d", board.pending[0].id, board.pending[0].label,
               board.pending[0].first_cycle);
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // WAITS FOR RING TRAFFIC
  // Ring time does not scale with the core clock: ring_clk is asynchronous to clk and its period is its own. Every
  // length that has to cover ring traffic (a stall phase with ring reads in it, a stream that has to meet a ring
  // access, a gap before or after one, a sweep over a crossing, a reset that a ring access has to fall inside) is
  // written in core cycles at 1 ns against the 5 ns ring clock, and stretched here to span at least the same ring
  // time at the run's two periods, never fewer core cycles than written. At 5:1 each is the number written.
  function automatic int ring_span(int cycles);
    longint core_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    longint ring_ps = longint'($rtoi(ring_period_ns * 1000.0 + 0.5));
    longint span = (longint'(cycles) * ring_ps + 5 * core_ps - 1) / (5 * core_ps);
    return (span > cycles) ? int'(span) : cycles;
  endfunction

  function automatic packet_spec new_packet(bit vlan, int length);
    packet_spec spec = new();
    spec.vlan = vlan;
    spec.length = length;
    spec.next_header = random_chance(50) ? 8'd6 : 8'd17;
    return spec;
  endfunction

  function automatic packet_spec srh_packet(bit vlan, int last_entry, int segments_left, int length);
    packet_spec spec = new();
    spec.vlan = vlan;
    spec.srh = 1'b1;
    spec.last_entry = last_entry;
    spec.segments_left = segments_left;
    spec.length = length;
    return spec;
  endfunction

  // Uniform length that holds the headers
  function automatic int length_for(packet_spec spec, int shortest, int longest);
    int floor = spec.header_bytes();
    if (floor < spec.insert_offset())
      floor = spec.insert_offset();
    if (floor < shortest)
      floor = shortest;
    return random_range(floor, longest);
  endfunction

  function automatic packet_spec mixed_packet(int shortest = 64, int longest = 1518);
    packet_spec spec;
    if (random_chance(50)) begin
      int last_entry = random_range(0, 4);
      spec = srh_packet(random_chance(25), last_entry, random_chance(17) ? last_entry + 1 : random_range(0, last_entry), 0);
    end else
      spec = new_packet(random_chance(25), 0);
    spec.length = length_for(spec, shortest, longest);
    return spec;
  endfunction

  // COUNTERS
  task automatic check_counters(string when);
    bit [127:0] value;
    string      line = "";
    wait_drain();
    wait_events();
    idle_cycles(20);
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      ring_read(TABLE_COUNTERS, 12'(c), value);
      check(value[127:32] == 0, $sformatf("counter %0d read with upper bits %h", c, value[127:32]));
      check(value[31:0] >= board.count_low[c] && value[31:0] <= board.count_high[c],
            $sformatf("counter %0d reads %0d %s, expected %0d to %0d", c, value[31:0], when, board.count_low[c], board.count_high[c]));
      line = {line, $sformatf(" %0d", value[31:0])};
    end
    $display("CHECK counters %s:%s", when, line);
  endtask

  // RESETS
  task automatic core_reset(int cycles = RESET_CYCLES, longint at = 0);
    core_reset_at = at;
    core_reset_request = (cycles * period_ns < 20.0) ? $rtoi(20.0 / period_ns + 0.999) : cycles;
    while (core_reset_request > 0)
      @(posedge clk);
    while (rst_n !== 1'b1)
      @(posedge clk);
  endtask

  task automatic core_reset_start(int cycles = RESET_CYCLES, longint at = 0);
    core_reset_at = at;
    core_reset_request = (cycles * period_ns < 20.0) ? $rtoi(20.0 / period_ns + 0.999) : cycles;
  endtask

  task automatic ring_reset(int cycles = RING_RESET_CYCLES, longint at = 0);
    ring_reset_at = at;
    ring_reset_request = cycles;
    while (ring_reset_request > 0)
      @(posedge ring_clk);
    while (ring_rst_n !== 1'b1)
      @(posedge ring_clk);
  endtask

  // STANDARD TABLES
  // Up destinations have primaries 20..27, down destinations 100..107 with backup lists of every size.
  task automatic write_standard_tables();
    int down_lists [8] = '{1, 2, 3, 7, 8, 9, 6, 10};

    for (int i = 0; i < 8; i++) begin
      up_dest[i] = 256 * i + 16 + i;
      down_dest[i] = 256 * i + 128 + 3 * i;
    end
    invalid_dest = 256 * 7 + 250;
    empty_dest = 256 * 3 + 251;
    no_adjacency_dest = 256 * 5 + 252;

    // Epoch 0 first, lists into epoch 1, then flip
    set_epoch(1'b0);
    ring_read_check(TABLE_CONTROL, 12'd0, 128'd0);
    for (int list = 1; list <= 10; list++)
      write_list(list, list_size[list], 8'(8'h10 + list));
    set_epoch(1'b1);

    for (int list = 1; list <= 10; list++)
      if (list != 4)
        set_adjacency(8'h10 + list, adjacency_entry(list != 5, (list == 6 || list == 10) ? 400 + list : 300 + list));

    for (int i = 0; i < 8; i++) begin
      set_protection(up_dest[i], protection_entry(1'b1, 1 + i % 3, 20 + i));
      set_protection(down_dest[i], protection_entry(1'b1, down_lists[i], 100 + i));
    end
    set_protection(invalid_dest, protection_entry(1'b0, 1, 55));
    set_protection(empty_dest, protection_entry(1'b1, 4, 110));
    set_protection(no_adjacency_dest, protection_entry(1'b1, 5, 111));

    // Sentinels for writes to a cleared address
    sentinel_protection = {96'd0, protection_entry(1'b1, 1, 77)};
    sentinel_adjacency = {64'd0, adjacency_entry(1'b1, 78)};
    set_protection(0, sentinel_protection[31:0]);
    set_adjacency(0, sentinel_adjacency[63:0]);

    for (int i = 0; i < 8; i++)
      queue_event(100 + i, 1'b0);
    queue_event(110, 1'b0);
    queue_event(111, 1'b0);
    queue_event(406, 1'b0);
    queue_event(410, 1'b0);
    wait_events();
    idle_cycles(10);
  endtask

  task automatic check_sentinels();
    ring_read_check(TABLE_PROTECTION, 12'd0, sentinel_protection);
    ring_read_check(TABLE_ADJACENCY, 12'd0, sentinel_adjacency);
  endtask

  // Random destination of the standard set; a quarter have their primary down
  function automatic int traffic_dest(int down_percent = 25);
    if (random_chance(down_percent))
      return down_dest[random_range(0, 5)];
    return up_dest[random_range(0, 7)];
  endfunction

  task automatic send_stream(int count, int gap_percent = 0, int gap_longest = 0);
    for (int n = 0; n < count; n++)
      queue_packet(mixed_packet(), traffic_dest(), $sformatf("stream %0d", n), -1, gap_percent, gap_longest);
  endtask

  // BACKGROUND RING TRAFFIC
  task automatic ring_background();
    bit [127:0] value;
    ring_frame  frame;
    longint     last_count [COUNTER_COUNT];
    for (int c = 0; c < COUNTER_COUNT; c++)
      last_count[c] = 0;
    while (!background_stop) begin
      case (random_range(0, 5))
        0: begin
          int dest = random_chance(50) ? up_dest[random_range(0, 7)] : down_dest[random_range(0, 7)];
          ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, board.model.protection[dest]});
        end
        1: begin
          int key = 8'h10 + random_range(1, 3);
          ring_read_check(TABLE_ADJACENCY, 12'(key), {64'd0, board.model.adjacency[key]});
        end
        2: begin
          int list = random_range(200, 215);
          int slot = random_range(0, 2);
          set_shadow_sid(list, slot, random_wide());
          ring_read_check(TABLE_REPAIR, {2'd0, 2'(slot), 8'(list)}, board.model.repair[!board.model.epoch][list][slot]);
        end
        3: begin
          frame = new(8'(random_range(1, 255)), 4'(random_range(0, 15)), STATUS_NEW, 16'(random_word()), random_wide());
          frame.label = "passing";
          send_frame(frame);
        end
        4: begin
          frame = new(8'(random_range(0, 255)), 4'(random_range(0, 15)), 4'(random_range(1, 15)), 16'(random_word()), random_wide());
          frame.label = "answered";
          send_frame(frame);
        end
        default: begin
          int c = random_range(0, COUNTER_COUNT - 1);
          ring_read(TABLE_COUNTERS, 12'(c), value);
          check(value[31:0] >= last_count[c], $sformatf("counter %0d went back from %0d to %0d", c, last_count[c], value[31:0]));
          last_count[c] = value[31:0];
        end
      endcase
    end
  endtask

  // Egress next hops of the lists toggle; other hops change at random. With `churn_down_most` above zero, no more
  // than that many of the six egress next hops are down at once: a flip that would take one more down brings the
  // first down hop up instead, with the same draws.
  task automatic event_background(int spacing, int churn_down_most = 0);
    int churn [6] = '{301, 302, 303, 307, 308, 309};
    while (!background_stop) begin
      idle_cycles(spacing);
      if (random_chance(50)) begin
        int hop = churn[random_range(0, 5)];
        int down [$];
        foreach (churn[n])
          if (!board.liveness.current(churn[n]))
            down.push_back(churn[n]);
        if (churn_down_most > 0 && board.liveness.current(hop) && down.size() >= churn_down_most)
          hop = down[0];
        queue_event(hop, !board.liveness.current(hop));
      end else
        queue_event(random_range(200, 299), random_word() % 2);
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int         latency_largest = 0;
    int         stream_count = 1200;
    longint     first_cycle;
    longint     bytes_before;
    real        gbps;
    packet_spec spec;

    write_standard_tables();

    // Isolated packets of every outcome
    for (int n = 0; n < 8; n++) begin
      int dest;
      int intent;
      case (n)
        0: begin spec = new_packet(0, 200); dest = up_dest[0]; intent = OUTCOME_PRIMARY; end
        1: begin spec = srh_packet(0, 2, 1, 300); dest = down_dest[1]; intent = OUTCOME_REPAIRED; end
        2: begin spec = srh_packet(1, 1, 2, 300); dest = down_dest[2]; intent = OUTCOME_REPAIRED; end
        3: begin spec = new_packet(0, 100); dest = down_dest[0]; intent = OUTCOME_REPAIRED; end
        4: begin spec = new_packet(0, 100); dest = invalid_dest; intent = OUTCOME_UNSUPPORTED; end
        5: begin spec = new_packet(0, 100); spec.outer_type = 16'h0800; dest = down_dest[0]; intent = OUTCOME_UNSUPPORTED; end
        6: begin spec = new_packet(1, 400); dest = down_dest[6]; intent = OUTCOME_REPAIRED; end
        default: begin spec = srh_packet(0, 5, 5, 700); dest = down_dest[5]; intent = OUTCOME_REPAIRED; end
      endcase
      queue_packet(spec, dest, $sformatf("isolated %0d", n), intent);
      wait_drain();
      if (board.last_checked != null) begin
        int latency = int'(board.last_checked.output_cycle - board.last_checked.first_cycle);
        $display("CHECK isolated packet %0d (%s): latency %0d cycles", n,
                 board.last_checked.matched == null ? "unmatched" : board.last_checked.matched.outcome.name(), latency);
        if (latency > latency_largest)
          latency_largest = latency;
      end
      idle_cycles(30);
    end
    $display("FIGURE latency_cycles %0d", latency_largest);

    // Sustained stream with ring traffic and an event every 64 cycles
    for (int n = 0; n < stream_count; n++)
      queue_packet(mixed_packet(), traffic_dest(), $sformatf("stream %0d", n));
    first_accept_cycle = -1;
    bytes_before = accepted_bytes;
    background_stop = 0;
    fork
      ring_background();
      event_background(64);
      begin
        wait_drain(200000);
        background_stop = 1;
      end
    join
    gbps = real'(accepted_bytes - bytes_before) * 8.0 / real'(last_accept_cycle - first_accept_cycle + 1);
    $display("CHECK stream: %0d packets, %0d bytes in %0d cycles, %0d failure events, %0d ring accesses",
             stream_count, accepted_bytes - bytes_before, last_accept_cycle - first_accept_cycle + 1,
             events_accepted, ring_accesses);
    $display("FIGURE ingress_gbps %0.1f", gbps);
    check(board.egress_down_seen > 0, "no packet left with its egress next hop down");
    check_counters("after the stream");
  endtask

  // TEST: OUTCOMES
  task automatic test_outcomes();
    packet_spec   spec;
    int           list_dest [4];
    byte unsigned headers [11] = '{0, 44, 50, 51, 59, 60, 135, 139, 140, 253, 254};
    bit [15:0]    types [3] = '{16'h0800, 16'h88a8, 16'h86dc};
    int           runts [4] = '{1, 13, 40, 53};

    write_standard_tables();
    list_dest[1] = down_dest[0];
    list_dest[2] = down_dest[1];
    list_dest[3] = down_dest[2];

    // Every repaired class with 1 to 3 SIDs, untagged and tagged, insertion in each beat
    for (int k = 1; k <= 3; k++)
      for (int vlan = 0; vlan < 2; vlan++) begin
        spec = new_packet(vlan, 0);
        spec.length = length_for(spec, 54, 300);
        queue_packet(spec, list_dest[k], $sformatf("new k%0d vlan%0d", k, vlan), OUTCOME_REPAIRED, 20, 3);
        for (int segments_left = 0; segments_left <= 6; segments_left++) begin
          spec = srh_packet(vlan, 6, segments_left, 0);
          spec.length = length_for(spec, 64, 400);
          queue_packet(spec, list_dest[k], $sformatf("srh k%0d vlan%0d sl%0d", k, vlan, segments_left), OUTCOME_REPAIRED, 20, 3);
        end
        for (int last_entry = 0; last_entry <= 4; last_entry++) begin
          spec = srh_packet(vlan, last_entry, last_entry + 1, 0);
          spec.length = length_for(spec, 64, 400);
          queue_packet(spec, list_dest[k], $sformatf("reduced k%0d vlan%0d le%0d", k, vlan, last_entry), OUTCOME_REPAIRED, 20, 3);
        end
      end

    // Insertion exactly at the end and growth across a beat boundary
    for (int k = 1; k <= 3; k++) begin
      spec = srh_packet(0, 3, 1, 0);
      spec.length = spec.insert_offset();
      queue_packet(spec, list_dest[k], $sformatf("insert at end k%0d", k), OUTCOME_REPAIRED);
      for (int length = 120; length <= 136; length += 4) begin
        spec = srh_packet(random_chance(50), 2, 0, length);
        queue_packet(spec, list_dest[k], $sformatf("boundary k%0d length %0d", k, length), OUTCOME_REPAIRED);
      end
      spec = new_packet(0, 64);
      queue_packet(spec, list_dest[k], $sformatf("one beat k%0d", k), OUTCOME_REPAIRED);
      spec = new_packet(1, 1518);
      queue_packet(spec, list_dest[k], $sformatf("longest k%0d", k), OUTCOME_REPAIRED);
    end

    // Primary up for every class, and unsupported formats on an up primary
    for (int n = 0; n < 8; n++) begin
      spec = (n % 3 == 0) ? new_packet(n % 2, 80 + 37 * n) : srh_packet(n % 2, n % 5, (n % 5 + 1) * (n % 3 - 1), 200 + 50 * n);
      queue_packet(spec, up_dest[n], $sformatf("primary %0d", n), OUTCOME_PRIMARY);
    end
    spec = new_packet(0, 100);
    spec.outer_type = 16'h0800;
    queue_packet(spec, up_dest[3], "primary ipv4", OUTCOME_PRIMARY);

    // Egress next hop down at the recheck
    for (int vlan = 0; vlan < 2; vlan++) begin
      queue_packet(new_packet(vlan, 150), down_dest[6], $sformatf("egress down new vlan%0d", vlan), OUTCOME_REPAIRED);
      queue_packet(srh_packet(vlan, 3, 2, 400), down_dest[7], $sformatf("egress down srh vlan%0d", vlan), OUTCOME_REPAIRED);
      queue_packet(srh_packet(vlan, 4, 5, 400), down_dest[7], $sformatf("egress down reduced vlan%0d", vlan), OUTCOME_REPAIRED);
    end

    // Unsupported and malformed packets on a down primary
    for (int vlan = 0; vlan < 2; vlan++) begin
      spec = new_packet(vlan, 120);
      spec.version = 4'd4;
      queue_packet(spec, down_dest[0], $sformatf("version 4 vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      foreach (headers[n]) begin
        spec = new_packet(vlan, 150);
        spec.next_header = headers[n];
        queue_packet(spec, down_dest[1], $sformatf("next header %0d vlan%0d", headers[n], vlan), OUTCOME_UNSUPPORTED);
      end
      spec = srh_packet(vlan, 2, 1, 200);
      spec.routing_type = 8'd3;
      queue_packet(spec, down_dest[0], $sformatf("routing type 3 vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 7, 1, 300);
      queue_packet(spec, down_dest[0], $sformatf("last entry 7 vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 3, 1, 300);
      spec.header_length = 7;
      queue_packet(spec, down_dest[0], $sformatf("short hdr ext len vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 2, 4, 300);
      queue_packet(spec, down_dest[0], $sformatf("segments left beyond vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 3, 7, 300);
      queue_packet(spec, down_dest[0], $sformatf("segments left 7 vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 2, 0, 400);
      spec.header_length = 248;
      spec.segment_bytes = 48;
      spec.stated_length = 2500;
      queue_packet(spec, down_dest[1], $sformatf("hdr ext len 248 vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 4, 2, 300);
      spec.payload_length = 65472;
      queue_packet(spec, down_dest[1], $sformatf("payload length 65472 vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 4, 3, 300);
      spec.stated_length = spec.insert_offset() - 1;
      queue_packet(spec, down_dest[2], $sformatf("insertion beyond the ipv6 packet vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = new_packet(vlan, (vlan ? 18 : 14) + 39);
      queue_packet(spec, down_dest[0], $sformatf("ipv6 header cut vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = new_packet(vlan, 200);
      queue_packet(spec, empty_dest, $sformatf("empty list vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 1, 0, 200);
      queue_packet(spec, no_adjacency_dest, $sformatf("invalid adjacency vlan%0d", vlan), OUTCOME_UNSUPPORTED);
      spec = srh_packet(vlan, 1, 0, 200);
      queue_packet(spec, invalid_dest, $sformatf("invalid protection vlan%0d", vlan), OUTCOME_UNSUPPORTED);
    end
    spec = srh_packet(0, 1, 0, 61);
    queue_packet(spec, down_dest[0], "srh header cut", OUTCOME_UNSUPPORTED);

    // First beat ending just before and at Last Entry, with the payload length claiming more
    for (int vlan = 0; vlan < 2; vlan++)
      for (int extra = 0; extra < 2; extra++) begin
        spec = srh_packet(vlan, 1, 0, (vlan ? 58 : 54) + 4 + extra);
        spec.stated_length = 600;
        queue_packet(spec, down_dest[0], $sformatf("first beat ends at last entry %0d vlan%0d", 4 + extra, vlan),
                     extra ? OUTCOME_REPAIRED : OUTCOME_UNSUPPORTED);
      end
    spec = srh_packet(0, 1, 0, 200);
    spec.payload_length = 65471;
    queue_packet(spec, down_dest[0], "payload length 65471", OUTCOME_REPAIRED);
    spec = srh_packet(0, 2, 0, 400);
    spec.header_length = 247;
    spec.segment_bytes = 48;
    spec.stated_length = 2500;
    queue_packet(spec, down_dest[0], "hdr ext len 247", OUTCOME_REPAIRED);
    foreach (types[n]) begin
      spec = new_packet(0, 120);
      spec.outer_type = types[n];
      queue_packet(spec, down_dest[0], $sformatf("ethertype %h", types[n]), OUTCOME_UNSUPPORTED);
      spec = new_packet(1, 120);
      spec.inner_type = (n == 0) ? 16'h8100 : (n == 1) ? 16'h88a8 : 16'h0800;
      queue_packet(spec, down_dest[0], $sformatf("inner ethertype %h", spec.inner_type), OUTCOME_UNSUPPORTED);
    end
    spec = new_packet(1, 120);
    spec.tag_type = 16'h88a8;
    queue_packet(spec, down_dest[0], "outer tag 88a8", OUTCOME_UNSUPPORTED);
    foreach (runts[n])
      queue_packet(new_packet(0, runts[n]), down_dest[0], $sformatf("runt %0d", runts[n]), OUTCOME_UNSUPPORTED);

    // Truncated before the insertion point
    for (int vlan = 0; vlan < 2; vlan++) begin
      spec = srh_packet(vlan, 6, 6, 0);
      spec.stated_length = 600;
      spec.length = spec.insert_offset() - 1;
      queue_packet(spec, down_dest[2], $sformatf("truncated by one vlan%0d", vlan), OUTCOME_REPAIRED);
      spec = srh_packet(vlan, 6, 5, 100);
      spec.stated_length = 600;
      queue_packet(spec, down_dest[1], $sformatf("truncated in beat 2 vlan%0d", vlan), OUTCOME_REPAIRED);
      spec = srh_packet(vlan, 4, 5, 0);
      spec.stated_length = 600;
      spec.length = spec.insert_offset() - 20;
      queue_packet(spec, down_dest[0], $sformatf("truncated reduced vlan%0d", vlan), OUTCOME_REPAIRED);
    end

    // Gaps, and a long gap before the last beat when the insertion lies in the third beat
    for (int n = 0; n < 20; n++)
      queue_packet(mixed_packet(64, 700), traffic_dest(50), $sformatf("gaps %0d", n), -1, 40, 6);
    for (int length = 180; length <= 250; length += 70) begin
      send_item item;
      spec = srh_packet(0, 6, 5, length);
      item = make_item(spec, down_dest[2], $sformatf("long gap insertion in beat 3 length %0d", length), OUTCOME_REPAIRED);
      item.gaps[item.beats() - 1] = 60;
      send_queue.push_back(item);
      spec = srh_packet(1, 4, 5, length);
      item = make_item(spec, down_dest[1], $sformatf("long gap reduced length %0d", length), OUTCOME_REPAIRED);
      item.gaps[item.beats() - 1] = 45;
      send_queue.push_back(item);
    end

    wait_drain();

    // Coverage of the cases above
    for (int packet_class = 1; packet_class <= 3; packet_class++)
      for (int k = 1; k <= 3; k++)
        check(board.repaired_seen[packet_class][k] > 0, $sformatf("no repaired packet of class %0d with %0d SIDs", packet_class, k));
    check(board.truncated_seen >= 6, $sformatf("%0d truncated packets, expected 6", board.truncated_seen));
    check(board.egress_down_seen >= 6, $sformatf("%0d egress-down packets, expected 6", board.egress_down_seen));
    check(board.outcome_seen[OUTCOME_UNSUPPORTED] > 40, "too few unsupported packets");
    $display("CHECK outcomes: %0d primary, %0d repaired, %0d unsupported, %0d truncated, %0d egress down",
             board.outcome_seen[0], board.outcome_seen[1], board.outcome_seen[2], board.truncated_seen, board.egress_down_seen);
    check_counters("after the outcome cases");
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    write_standard_tables();
    for (int phase = 0; phase < 5; phase++) begin
      int         count = 48;
      int         target = board.packets_checked + count;
      packet_spec spec;
      for (int n = 0; n < count; n++) begin
        int k = 1 + n % 3;
        if ((n / 3) % 2 == 0)
          spec = new_packet(0, 64 - 3 * (n % 4));
        else
          spec = srh_packet(n % 2, 2, 1, 250 - n % 7);
        queue_packet(spec, down_dest[k - 1], $sformatf("phase %0d packet %0d", phase, n), OUTCOME_REPAIRED);
      end
      ready_script.delete();
      case (phase)
        0: begin
          ready_mode = 0;
          for (int n = 0; n < 40; n++)
            ready_script.push_back(1'b1);
          ready_script.push_back(1'b0);
        end
        1: begin
          ready_mode = 0;
          for (int n = 0; n < 30; n++)
            ready_script.push_back(1'b1);
          for (int n = 0; n < 150; n++)
            ready_script.push_back(1'b0);
        end
        2: begin
          ready_mode = 2;
          ready_pattern = '{1'b1, 1'b0};
          ready_position = 0;
        end
        3: begin
          ready_mode = 0;
          for (int n = 0; n < 60; n++) begin
            ready_script.push_back(1'b1);
            ready_script.push_back(n % 5 != 2);
          end
        end
        default: begin
          ready_mode = 1;
          ready_percent = 70;
        end
      endcase
      busy_check = 1'b1;
      busy_started = 1'b0;
      busy_target = target;
      wait_drain();
      busy_check = 1'b0;
      ready_mode = 0;
      ready_script.delete();
      check(board.packets_checked == target, $sformatf("phase %0d: %0d packets checked, expected %0d", phase, board.packets_checked, target));
      idle_cycles(20);
    end
    first_input_stall();
    check(output_idle_cycles == 0, $sformatf("output idle for %0d cycles inside bursts", output_idle_cycles));
    $display("CHECK backpressure: %0d packets, %0d cycles of s_axis_tready low with data offered",
             board.packets_checked, input_stall_cycles);
    check(input_stall_cycles > 100, "backpressure never reached the input");
    check_counters("after backpressure");
  endtask

  // FIRST INPUT STALL
  // One-beat packets at a beat a cycle with m_axis_tready high: `lead` primary packets that keep their length,
  // `grown` repaired packets that gain an output beat each, then primary packets to keep the input busy. Gives the
  // cycles in which the beats were taken and the first cycle with a beat offered and s_axis_tready low.
  task automatic stream_to_first_drop(int lead, int grown, string name, ref longint taken[$], output longint drop);
    int     tail = 24;
    longint start = core_cycle + 10;
    longint last = start + lead + grown + tail + 2 * LATENCY;
    taken.delete();
    drop = -1;
    for (int n = 0; n < lead + grown + tail; n++) begin
      if (n >= lead && n < lead + grown)
        queue_packet(new_packet(1'b0, random_range(58, 64)), down_dest[n % 3], $sformatf("%s grown %0d", name, n - lead),
                     OUTCOME_REPAIRED, 0, 0, start);
      else
        queue_packet(new_packet(1'b0, random_range(58, 64)), up_dest[n % 8], $sformatf("%s primary %0d", name, n),
                     OUTCOME_PRIMARY, 0, 0, start);
    end

    // Sampled after the bench has read the ports in the same cycle
    while (drop < 0 && core_cycle < last) begin
      @(posedge clk);
      #(period_ns * 0.8);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        taken.push_back(core_cycle);
      else if (s_axis_tvalid === 1'b1 && taken.size() > 0)
        drop = core_cycle;
    end
    wait_drain();
    idle_cycles(20);
  endtask

  // The skid's write of a packet's first beat falls one cycle before u and advance is registered, so the n-th
  // grown packet taken in c0 stalls cycle c0 + 13, and the beat taken then leaves s_axis_tready low in c0 + 14.
  task automatic first_input_stall();
    longint taken [$];
    longint drop;
    longint expected;
    int     passed;
    int     lead [2] = '{0, 12};
    int     allowed [2] = '{2, 1};        // grown packets before the first stall at SKID_DEPTH 4
    string  names [2] = '{"from an empty skid", "in a steady stream"};

    for (int n = 0; n < 2; n++) begin
      stream_to_first_drop(lead[n], 4, names[n], taken, drop);
      if (taken.size() <= lead[n] + allowed[n]) begin
        report_error($sformatf("first stall %s: only %0d beats taken", names[n], taken.size()));
        continue;
      end
      expected = taken[lead[n] + allowed[n] - 1] + LATENCY + 1;
      passed = 0;
      for (int g = 0; g < 4; g++)
        if (taken[lead[n] + g] + LATENCY < drop)
          passed++;
      $display("CHECK first stall %s: grown packets taken from cycle %0d, s_axis_tready first low in %0d (expected %0d), %0d grown packets passed",
               names[n], taken[lead[n]], drop, expected, passed);
      check(taken[taken.size() - 1] - taken[0] == taken.size() - 1,
            $sformatf("first stall %s: beats not taken one a cycle before it", names[n]));
      check(drop == expected, $sformatf("first stall %s: s_axis_tready first low in cycle %0d, expected %0d after %0d grown packets",
                                        names[n], drop, expected, allowed[n]));
      check(passed == allowed[n], $sformatf("first stall %s: %0d grown packets passed back to back, expected %0d", names[n], passed,
                                            allowed[n]));
    end
  endtask

  // TEST: STALLS
  // One-beat packets to a new destination each, with stalls at every stage and ring reads in the stall cycles.
  task automatic test_stalls();
    int patterns [6][4] = '{'{1, 0, 1, 0}, '{1, 1, 0, 1}, '{1, 0, 0, 1}, '{0, 1, 1, 1}, '{1, 1, 1, 0}, '{1, 0, 1, 1}};
    longint stalls_before;
    int     reads_before;
    int     phase_packets = ring_span(150);   // a phase holds at least four ring reads
    write_standard_tables();
    for (int phase = 0; phase < 7; phase++) begin
      for (int n = 0; n < phase_packets; n++) begin
        int dest = (n % 2 == 0) ? down_dest[(n / 2) % 6] : up_dest[(n / 2) % 8];
        packet_spec spec = new_packet(random_chance(30), random_range(58, 64));
        queue_packet(spec, dest, $sformatf("stall phase %0d packet %0d", phase, n));
      end
      if (phase < 6) begin
        ready_mode = 2;
        ready_pattern.delete();
        for (int n = 0; n < 4; n++)
          ready_pattern.push_back(patterns[phase][n]);
        ready_position = 0;
      end else begin
        ready_mode = 1;
        ready_percent = 50;
      end
      stalls_before = input_stall_cycles;
      reads_before = ring_accesses;
      background_stop = 0;
      fork
        begin
          wait_drain();
          background_stop = 1;
        end
        while (!background_stop) begin
          int dest = (random_range(0, 1) == 0) ? down_dest[random_range(0, 5)] : up_dest[random_range(0, 7)];
          int key = 8'h10 + random_range(1, 3);
          ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, board.model.protection[dest]});
          ring_read_check(TABLE_ADJACENCY, 12'(key), {64'd0, board.model.adjacency[key]});
        end
      join
      ready_mode = 0;
      $display("CHECK stall phase %0d: %0d cycles of s_axis_tready low, %0d ring reads", phase,
               input_stall_cycles - stalls_before, ring_accesses - reads_before);
      check(input_stall_cycles - stalls_before > 20, $sformatf("phase %0d did not stall the pipeline", phase));
      check(ring_accesses - reads_before >= 4, $sformatf("phase %0d had too few ring reads", phase));
      idle_cycles(20);
    end
    counter_reads_in_traffic();
    ring_access_against_lookups();
    check_counters("after the stall phases");
  endtask

  // COUNTER READS IN TRAFFIC
  // Packets are counted between two reads, so only relations that hold across time are checked while they flow:
  // no counter goes back, a value is never above a later read of a counter that has already counted its packets,
  // and every value lies between the scoreboard's counts before the request and after its result.
  function automatic packet_spec counted_packet(int n, output int dest);
    packet_spec spec = mixed_packet(64, 500);
    case (n % 8)
      0, 4: dest = down_dest[6 + (n / 8) % 2];
      1: dest = down_dest[(n / 8) % 6];
      2: begin
        spec = srh_packet(n % 2, 6, 5, 0);
        spec.stated_length = 600;
        spec.length = spec.insert_offset() - 3;
        dest = down_dest[1];
      end
      default: dest = up_dest[n % 8];
    endcase
    return spec;
  endfunction

  task automatic counter_reads_in_traffic();
    int         order [9] = '{4, 2, 4, 2, 5, 0, 1, 3, 6};
    longint     last [COUNTER_COUNT];
    int         last_read [COUNTER_COUNT];
    int         moved [COUNTER_COUNT];
    longint     sum_value = -1;            // counter 0 waiting for reads of counters 1 to 3 behind it
    int         sum_read = -1;
    int         reads = 0;
    int         busy_reads = 0;
    int         queued = 0;
    bit         reading = 1;
    bit [127:0] value;
    longint     quiet [COUNTER_COUNT];

    for (int c = 0; c < COUNTER_COUNT; c++) begin
      last[c] = -1;
      last_read[c] = -1;
      moved[c] = 0;
    end

    // Stream kept full while the counters are read in turn
    fork
      while (reading) begin
        while (send_queue.size() < 16) begin
          int dest;
          packet_spec spec = counted_packet(queued, dest);
          queue_packet(spec, dest, $sformatf("counted packet %0d", queued));
          if (queued % 40 == 0)
            queue_event(200 + queued % 97, queued % 80 == 0);
          queued++;
        end
        @(posedge clk);
      end
      begin
        for (int n = 0; n < 3 * $size(order); n++) begin
          int     c = order[n % $size(order)];
          longint low = board.count_low[c];
          longint high;
          bit     busy = board.pending.size() > 0;
          longint v;
          ring_read(TABLE_COUNTERS, 12'(c), value);
          high = board.count_high[c] + ((c < 6) ? board.pending.size() : 0);
          busy = busy && board.pending.size() > 0;
          v = value[31:0];
          reads++;
          if (busy)
            busy_reads++;
          check(value[127:32] == 0, $sformatf("counter %0d read in traffic with upper bits %h", c, value[127:32]));
          check(v >= low && v <= high, $sformatf("counter %0d reads %0d in traffic, expected %0d to %0d", c, v, low, high));
          if (last[c] >= 0) begin
            check(v >= last[c], $sformatf("counter %0d went back from %0d to %0d in traffic", c, last[c], v));
            if (v > last[c])
              moved[c]++;
          end
          if (c == 2)
            for (int earlier = 4; earlier <= 5; earlier++)
              check(v >= last[earlier], $sformatf("counter %0d read %0d before counter 2 read %0d", earlier, last[earlier], v));
          if (c == 0) begin
            for (int earlier = 1; earlier <= 3; earlier++)
              check(v >= last[earlier], $sformatf("counter %0d read %0d before counter 0 read %0d", earlier, last[earlier], v));
            sum_value = v;
            sum_read = reads;
          end
          last[c] = v;
          last_read[c] = reads;
          if (sum_read >= 0 && last_read[1] > sum_read && last_read[2] > sum_read && last_read[3] > sum_read) begin
            check(sum_value <= last[1] + last[2] + last[3],
                  $sformatf("counter 0 read %0d above counters 1 to 3 read after it (%0d + %0d + %0d)", sum_value, last[1],
                            last[2], last[3]));
            sum_read = -1;
          end
        end
        reading = 0;
      end
    join
    wait_drain();
    wait_events();
    idle_cycles(20);

    // With nothing in flight over the reads the relations hold exactly
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      ring_read(TABLE_COUNTERS, 12'(c), value);
      quiet[c] = value[31:0];
    end
    $display("CHECK counters in traffic: %0d reads, %0d with packets in flight, counter 4 rose %0d times and counter 2 %0d times over %0d packets",
             reads, busy_reads, moved[4], moved[2], queued);
    $display("CHECK counters at rest after the traffic: %0d %0d %0d %0d %0d %0d %0d", quiet[0], quiet[1], quiet[2], quiet[3],
             quiet[4], quiet[5], quiet[6]);
    check(quiet[0] == quiet[1] + quiet[2] + quiet[3], "counter 0 is not the sum of counters 1 to 3 at rest");
    check(quiet[4] <= quiet[2] && quiet[5] <= quiet[2], "counter 4 or 5 above counter 2 at rest");
    for (int c = 0; c < COUNTER_COUNT; c++)
      check(quiet[c] >= last[c], $sformatf("counter %0d at rest %0d below its value in traffic %0d", c, quiet[c], last[c]));
    check(busy_reads >= 15, $sformatf("only %0d counter reads with packets in flight", busy_reads));
    check(moved[4] >= 2 && moved[2] >= 2, "counters 2 and 4 did not move between reads in traffic");
  endtask

  // RING ACCESS AGAINST A LOOKUP IN EVERY CYCLE
  // One-beat repaired packets that end before their insertion point keep their length, so with m_axis_tready high
  // the protection and adjacency tables are both read in every cycle. A ring access then waits for its bubble, which
  // the input shows as one cycle of s_axis_tready low, more than 32 cycles after the request's word 9 was sent.
  // Two-beat repaired packets that stay two beats read each table every other cycle, so an access takes a free
  // cycle and the input never stalls.
  task automatic ring_access_against_lookups();
    bit [3:0]   tables [2] = '{TABLE_PROTECTION, TABLE_ADJACENCY};
    string      names [2] = '{"in every cycle", "in every other cycle"};
    longint     sent [2];
    longint     done [2];
    ring_frame  request;
    ring_frame  result;

    for (int every_other = 0; every_other < 2; every_other++) begin
      longint drops [$];
      int     queued = 0;
      bit     streaming = 1;

      fork
        while (streaming) begin
          while (send_queue.size() < 16) begin
            packet_spec spec;
            if (every_other)
              spec = new_packet(1'b0, random_range(65, 100));
            else begin
              spec = srh_packet(1'b0, 6, 5, random_range(59, 64));
              spec.stated_length = 600;
            end
            queue_packet(spec, down_dest[every_other ? 0 : queued % 3], $sformatf("lookup %s %0d", names[every_other], queued),
                         OUTCOME_REPAIRED);
            queued++;
          end
          @(posedge clk);
          #(period_ns * 0.8);
          if (queued > 40 && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
            drops.push_back(core_cycle);
        end
        begin
          idle_cycles(ring_span(60));
          foreach (tables[n]) begin
            bit [15:0]  address = {tables[n], 12'((n == 0) ? down_dest[0] : 8'h11)};
            bit [127:0] expected = (n == 0) ? {96'd0, board.model.protection[down_dest[0]]} : {64'd0, board.model.adjacency[8'h11]};
            request = new(8'd0, OPCODE_READ, STATUS_NEW, address, random_wide());
            request.label = "read against lookups";
            send_frame(request);
            ring_accesses++;
            check(request.status() == STATUS_ACCEPTED, $sformatf("read against lookups: %s", request.describe()));
            poll_result(address, result);
            check(result.status() == STATUS_DONE && result.data() == expected,
                  $sformatf("read of table %0d against lookups %s: status %0d data %h, expected %h", tables[n],
                            names[every_other], result.status(), result.data(), expected));
            sent[n] = request.last_word_cycle;
            done[n] = result.status_cycle;
            idle_cycles(ring_span(40));
          end
          streaming = 0;
        end
      join
      wait_drain();
      idle_cycles(20);

      $display("CHECK ring reads against lookups %s: %0d packets, word 9 sent at %0d and %0d, s_axis_tready low in %0d cycles%s",
               names[every_other], queued, sent[0], sent[1], drops.size(),
               (drops.size() == 2) ? $sformatf(", at %0d and %0d", drops[0], drops[1]) : "");
      check(drops.size() == (every_other ? 0 : 2),
            $sformatf("%0d cycles of s_axis_tready low for two ring reads against lookups %s, expected %0d", drops.size(),
                      names[every_other], every_other ? 0 : 2));
      if (!every_other && drops.size() == 2)
        foreach (drops[n])
          check(drops[n] > sent[n] + 32 && drops[n] < done[n],
                $sformatf("bubble for the read of table %0d seen in cycle %0d, word 9 sent in %0d and DONE seen in %0d", tables[n],
                          drops[n], sent[n], done[n]));
    end
  endtask

  // TABLE WRITES AGAINST A PACKET IN EVERY CYCLE
  // Short packets that use the entry being written are taken back to back from before the write until after its
  // DONE, so that some leave just before word 9 and some are taken just after DONE. Those must use the old and the
  // new value, which the next hop shows for the protection and adjacency writes.
  task automatic table_writes_in_dense_traffic(int dest);
    string names [3] = '{"protection write", "adjacency write", "epoch flip"};

    for (int kind = 0; kind < 3; kind++) begin
      packet_record records [$];
      table_change  change;
      int           last_id = board.packets_opened - 1;
      int           old_hop = (kind == 0) ? board.model.adjacency[8'h12][8:0] : (kind == 1) ? board.model.adjacency[8'h12][8:0] : -1;
      int           new_hop = (kind == 0) ? 32 : (kind == 1) ? 334 : -1;
      int           target = (kind == 0) ? dest : down_dest[1];
      longint       nearest_old = -1;
      longint       nearest_new = 64'h7fff_ffff_ffff_ffff;
      int           between = 0;
      int           queued = 0;
      bit           streaming = 1;

      fork
        while (streaming) begin
          while (send_queue.size() < 8) begin
            queue_packet(new_packet(queued % 2, random_range((queued % 2) ? 58 : 54, 64)), target,
                         $sformatf("%s packet %0d", names[kind], queued), (kind == 0) ? -1 : OUTCOME_REPAIRED);
            queued++;
          end
          @(posedge clk);
          foreach (board.pending[p])
            if (board.pending[p].id > last_id) begin
              records.push_back(board.pending[p]);
              last_id = board.pending[p].id;
            end
        end
        begin
          idle_cycles(ring_span(60));
          case (kind)
            0: begin
              bit [31:0] value = protection_entry(1'b1, 3, new_hop);
              change = new(CHANGE_PROTECTION, dest, board.model.protection[dest], value);
              board.add_change(change);
              board.model.protection[dest] = value;
              ring_write(TABLE_PROTECTION, 12'(dest), {random_word(), random_word(), random_word(), value}, 0, change);
            end
            1: begin
              bit [63:0] value = adjacency_entry(1'b1, new_hop);
              change = new(CHANGE_ADJACENCY, 8'h12, board.model.adjacency[8'h12], value);
              board.add_change(change);
              board.model.adjacency[8'h12] = value;
              ring_write(TABLE_ADJACENCY, 12'h12, {random_word(), random_word(), value}, 0, change);
            end
            default: begin
              bit [127:0] data = random_wide();
              data[0] = !board.model.epoch;
              change = new(CHANGE_EPOCH, 0, board.model.epoch, !board.model.epoch);
              board.add_change(change);
              board.model.epoch = !board.model.epoch;
              ring_write(TABLE_CONTROL, 12'd0, data, 0, change);
            end
          endcase
          idle_cycles(ring_span(60));
          streaming = 0;
        end
      join
      wait_drain();

      foreach (records[n]) begin
        if (records[n].matched == null)
          continue;
        if (records[n].output_cycle < change.start_cycle()) begin
          if (records[n].output_cycle > nearest_old)
            nearest_old = records[n].output_cycle;
          if (old_hop >= 0)
            check(records[n].matched.next_hop == old_hop, $sformatf("%s: packet out at %0d before word 9 at %0d went to %0d, expected %0d",
                                                                   names[kind], records[n].output_cycle, change.start_cycle(),
                                                                   records[n].matched.next_hop, old_hop));
        end else if (records[n].first_cycle > change.done_cycle) begin
          if (records[n].first_cycle < nearest_new)
            nearest_new = records[n].first_cycle;
          if (new_hop >= 0)
            check(records[n].matched.next_hop == new_hop, $sformatf("%s: packet in at %0d after DONE at %0d went to %0d, expected %0d",
                                                                   names[kind], records[n].first_cycle, change.done_cycle,
                                                                   records[n].matched.next_hop, new_hop));
        end else
          between++;
      end
      $display("CHECK %s against a packet in every cycle: word 9 at %0d, DONE at %0d, last packet out before it at %0d, first taken after it at %0d, %0d in between",
               names[kind], change.start_cycle(), change.done_cycle, nearest_old, nearest_new, between);
      check(nearest_old >= change.start_cycle() - 8 && nearest_new <= change.done_cycle + 8,
            $sformatf("%s: no packet within 8 cycles of word 9 and of DONE", names[kind]));
      idle_cycles(20);
    end
  endtask

  // TEST: TABLES
  task automatic test_tables();
    bit [127:0] value;
    bit [127:0] sids [3];
    int         dest = 256 * 6 + 77;
    int         flip_dest = 256 * 2 + 99;
    packet_spec spec;
    ring_frame  frame;
    ring_frame  second;
    int         ambiguous_before;
    bit [15:0]  bad [14] = '{16'h5000, 16'h6001, 16'hf123, 16'h0800, 16'h0fff, 16'h1100, 16'h1800, 16'h2400, 16'h2c01,
                             16'h2300, 16'h3001, 16'h3fff, 16'h4007, 16'h4100};
    bit [3:0]   opcodes [4] = '{4'd0, 4'd4, 4'd7, 4'd15};

    write_standard_tables();
    ring_word_gap_percent = 20;

    // Read back every entry written
    for (int i = 0; i < 8; i++) begin
      ring_read_check(TABLE_PROTECTION, 12'(up_dest[i]), {96'd0, board.model.protection[up_dest[i]]});
      ring_read_check(TABLE_PROTECTION, 12'(down_dest[i]), {96'd0, board.model.protection[down_dest[i]]});
    end
    for (int list = 1; list <= 10; list++) begin
      if (list != 4)
        ring_read_check(TABLE_ADJACENCY, 12'(8'h10 + list), {64'd0, board.model.adjacency[8'h10 + list]});
    end
    ring_read_check(TABLE_CONTROL, 12'd0, 128'd1);

    // Clear bits in a protection entry and an adjacency entry
    set_protection(dest, 32'hffff_ffff);
    ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, 32'hffff_ffff});
    set_protection(dest, protection_entry(1'b1, 2, 30) & 32'h0003_ffff);
    ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, board.model.protection[dest]});
    set_adjacency(8'h12, 64'hffff_ffff_ffff_ffff);
    ring_read_check(TABLE_ADJACENCY, 12'h12, {64'd0, 64'hffff_ffff_ffff_ffff});
    set_adjacency(8'h12, adjacency_entry(1'b1, 302) & 64'h3ff);
    ring_read_check(TABLE_ADJACENCY, 12'h12, {64'd0, board.model.adjacency[8'h12]});
    for (int n = 0; n < 6; n++)
      queue_packet(mixed_packet(64, 400), dest, $sformatf("cleared entry %0d", n), OUTCOME_PRIMARY);
    wait_drain();
    queue_event(30, 1'b0);
    wait_events();
    for (int n = 0; n < 6; n++)
      queue_packet(new_packet(n % 2, 100 + 50 * n), dest, $sformatf("cleared entry repaired %0d", n), OUTCOME_REPAIRED);
    wait_drain();

    // Shorten a shadow list from three SIDs to one, then flip
    set_protection(flip_dest, protection_entry(1'b1, 12, 31));
    queue_event(31, 1'b0);
    wait_events();
    for (int slot = 0; slot < 3; slot++) begin
      sids[slot] = random_sid(8'h13);
      set_shadow_sid(12, slot, sids[slot]);
    end
    for (int slot = 0; slot < 3; slot++)
      ring_read_check(TABLE_REPAIR, {2'd0, 2'(slot), 8'd12}, sids[slot]);
    set_shadow_sid(12, 0, random_sid(8'h11));
    set_shadow_sid(12, 1, 128'd0);
    set_shadow_sid(12, 2, 128'd0);
    for (int slot = 0; slot < 3; slot++)
      ring_read_check(TABLE_REPAIR, {2'd0, 2'(slot), 8'd12}, board.model.repair[0][12][slot]);
    for (int list = 1; list <= 10; list++)
      write_list(list, list_size[list], 8'(8'h10 + list));
    set_epoch(1'b0);
    ring_read_check(TABLE_CONTROL, 12'd0, 128'd0);
    for (int n = 0; n < 6; n++)
      queue_packet(srh_packet(n % 2, 3, n % 4, 300), flip_dest, $sformatf("shortened list %0d", n), OUTCOME_REPAIRED);
    send_stream(10);
    wait_drain();

    // Epoch flips in mid-traffic
    write_list(12, 2, 8'h12);
    ambiguous_before = board.alternatives_seen;
    for (int flip = 0; flip < 4; flip++) begin
      // The flip's word 9 arrives about 60 cycles (12 ring cycles) after it starts, well inside this traffic.
      for (int n = 0; n < ring_span(100); n++)
        queue_packet((n % 2) ? new_packet(n % 4 == 1, random_range(54, 200)) : mixed_packet(64, 300),
                     (n % 3 == 0) ? flip_dest : traffic_dest(50), $sformatf("flip %0d packet %0d", flip, n));
      idle_cycles(ring_span(10 + 23 * flip));
      set_epoch(!board.model.epoch);
      wait_drain();
      if (flip < 3)
        write_list(12, 1 + flip % 3, 8'(8'h11 + flip % 3));
    end
    $display("CHECK epoch flips: %0d packets had more than one allowed result", board.alternatives_seen - ambiguous_before);
    check(board.alternatives_seen > ambiguous_before, "no packet fell inside an epoch flip's window");

    // Shadow writes in mid-traffic with epoch 0 active
    // Short repaired packets read the active lists in most cycles, so each write meets a repair read.
    check(board.model.epoch == 1'b0, "epoch 0 not active before the shadow writes");
    for (int n = 0; n < 10; n++) begin
      while (send_queue.size() < ring_span(200))
        queue_packet(new_packet(1'b0, random_range(60, 64)), down_dest[send_queue.size() % 6], "shadow write packet",
                     OUTCOME_REPAIRED);
      idle_cycles(ring_span(20));
      set_shadow_sid(220 + n, n % 3, random_wide());
      check(send_queue.size() > 0, $sformatf("traffic ended before shadow write %0d finished", n));
      if (n % 2 == 0)
        ring_read_check(TABLE_REPAIR, {2'd0, 2'(n % 3), 8'(220 + n)}, board.model.repair[1][220 + n][n % 3]);
      else begin
        // A result right behind the read, so that the read can finish inside it
        frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_REPAIR, 2'd0, 2'(n % 3), 8'(220 + n)}, random_wide());
        second = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
        frame.label = "shadow read";
        second.label = "result behind a read";
        ring_queue.push_back(frame);
        send_frame(second);
        check(frame.status() == STATUS_ACCEPTED, $sformatf("shadow read: status %0d", frame.status()));
        if (second.status() == STATUS_DONE)
          check(second.data() == board.model.repair[1][220 + n][n % 3], $sformatf("result behind a read: %s", second.describe()));
        poll_result(frame.sent[1], second);
        check(second.data() == board.model.repair[1][220 + n][n % 3], $sformatf("shadow read: %s", second.describe()));
      end
    end
    wait_drain();

    // Protection and adjacency writes in mid-traffic
    for (int n = 0; n < ring_span(60); n++)
      queue_packet(new_packet(n % 2, random_range(54, 300)), flip_dest, $sformatf("rewrite packet %0d", n));
    idle_cycles(ring_span(150));
    set_protection(flip_dest, protection_entry(1'b1, 2, 31));
    idle_cycles(ring_span(50));
    set_adjacency(8'h12, adjacency_entry(1'b1, 333));
    wait_drain();
    table_writes_in_dense_traffic(flip_dest);

    // Bits beyond an entry's width
    ring_write(TABLE_PROTECTION, 12'(dest), {96'hffff_ffff_ffff_ffff_ffff_ffff, 32'h0001_2345});
    board.model.protection[dest] = 32'h0001_2345;
    ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, 32'h0001_2345});
    ring_write(TABLE_ADJACENCY, 12'h40, {64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0201});
    board.model.adjacency[8'h40] = 64'h201;
    ring_read_check(TABLE_ADJACENCY, 12'h40, {64'd0, 64'h201});

    // Bad addresses, opcodes and a second request while one is outstanding
    foreach (bad[n]) begin
      ring_read(bad[n][15:12], bad[n][11:0], value, 1);
      ring_write(bad[n][15:12], bad[n][11:0], random_wide(), 1);
    end
    ring_write(TABLE_COUNTERS, 12'd0, random_wide(), 1);
    ring_write(TABLE_COUNTERS, 12'd6, random_wide(), 1);
    check_sentinels();
    ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, 32'h0001_2345});
    foreach (opcodes[n]) begin
      frame = new(8'd0, opcodes[n], STATUS_NEW, 16'h0000, random_wide());
      frame.label = "bad opcode";
      send_frame(frame);
    end
    frame = new(8'd0, OPCODE_WRITE, STATUS_NEW, 16'(dest), {96'd0, 32'h0002_0000});
    second = new(8'd0, OPCODE_READ, STATUS_NEW, 16'(dest), random_wide());
    frame.label = "first of two";
    second.label = "second of two";
    ring_queue.push_back(frame);
    send_frame(second);
    check(frame.status() == STATUS_ACCEPTED, $sformatf("first of two requests: status %0d", frame.status()));
    check(second.status() == STATUS_BUSY, $sformatf("second request while one is outstanding: status %0d, expected BUSY", second.status()));
    poll_result(16'(dest), frame);
    check(frame.status() == STATUS_DONE, "first of two requests did not finish DONE");
    board.model.protection[dest] = 32'h0002_0000;
    ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, 32'h0002_0000});
    for (int n = 0; n < 5; n++) begin
      frame = new(8'(random_range(1, 255)), OPCODE_WRITE, STATUS_NEW, 16'(dest), random_wide());
      frame.label = "passing write";
      send_frame(frame);
    end
    ring_read_check(TABLE_PROTECTION, 12'(dest), {96'd0, 32'h0002_0000});
    check_counters("after the table cases");
  endtask

  // TEST: EVENTS
  task automatic test_events();
    longint start;
    int     misses = 0;
    bit [127:0] value;

    write_standard_tables();

    // Event on a primary against the primary check, no stall
    for (int offset = -5; offset <= 5; offset++) begin
      start = core_cycle + 20;
      queue_packet(new_packet(offset % 2 != 0, 90), up_dest[0], $sformatf("primary event at %0d", offset), -1, 0, 0, start);
      queue_event(20, 1'b0, start + offset);
      wait_drain();
      wait_events();
      if (board.last_checked.first_cycle != start || last_event_cycle != start + offset)
        misses++;
      check(board.last_checked.output_cycle - board.last_checked.first_cycle == LATENCY,
            $sformatf("latency %0d with no stall", board.last_checked.output_cycle - board.last_checked.first_cycle));
      check(board.last_checked.matched != null &&
            board.last_checked.matched.outcome == ((offset <= 0) ? OUTCOME_REPAIRED : OUTCOME_PRIMARY),
            $sformatf("event %0d cycles after the first beat: wrong outcome", offset));
      queue_event(20, 1'b1);
      wait_events();
      idle_cycles(10);
    end

    // Event on the egress next hop against the recheck
    for (int offset = 0; offset <= 11; offset++) begin
      longint before_low = board.count_low[4];
      start = core_cycle + 20;
      queue_packet(new_packet(0, 120), down_dest[0], $sformatf("egress event at %0d", offset), OUTCOME_REPAIRED, 0, 0, start);
      queue_event(301, 1'b0, start + offset);
      wait_drain();
      wait_events();
      if (board.last_checked.first_cycle != start || last_event_cycle != start + offset)
        misses++;
      check(board.count_low[4] == board.count_high[4], "egress recheck timing not exact with no stall");
      check((board.count_low[4] - before_low) == ((offset <= 5) ? 1 : 0),
            $sformatf("event %0d cycles after the first beat: recheck expected %0d", offset, (offset <= 5) ? 1 : 0));
      ring_read(TABLE_COUNTERS, 12'd4, value);
      check(value[31:0] == board.count_low[4], $sformatf("egress-down counter %0d, expected %0d", value[31:0], board.count_low[4]));
      queue_event(301, 1'b1);
      wait_events();
      idle_cycles(10);
    end

    // Down then up in consecutive cycles, and both checks on one next hop
    for (int offset = -2; offset <= 6; offset++) begin
      start = core_cycle + 20;
      queue_packet(new_packet(1, 200), down_dest[0], $sformatf("flap at %0d", offset), -1, 0, 0, start);
      queue_event(301, 1'b0, start + offset);
      queue_event(301, 1'b1, start + offset + 1);
      queue_event(100, 1'b1, start + offset + 2);
      queue_event(100, 1'b0, start + offset + 3);
      wait_drain();
      wait_events();
      idle_cycles(10);
    end
    check(misses == 0, $sformatf("%0d collisions did not happen in the planned cycle", misses));

    // Core reset with next hops down and events offered during and right after reset
    send_stream(30);
    idle_cycles(200);
    core_reset_start();
    while (rst_n !== 1'b0)
      @(posedge clk);
    send_queue.delete();
    idle_cycles(8);
    for (int i = 0; i < 8; i++)
      queue_event(100 + i, 1'b0);
    queue_event(110, 1'b0);
    queue_event(111, 1'b0);
    queue_event(406, 1'b0);
    queue_event(410, 1'b0);
    queue_packet(new_packet(0, 100), down_dest[0], "first after reset", OUTCOME_REPAIRED);
    send_stream(20);
    while (rst_n !== 1'b1)
      @(posedge clk);
    wait_events();
    check(fail_ready_rise >= 0 && fail_ready_rise <= core_reset_rise + 10,
          $sformatf("fail_ready rose %0d cycles after reset", fail_ready_rise - core_reset_rise));
    check(first_event_after_reset == fail_ready_rise,
          $sformatf("first event accepted in cycle %0d, fail_ready rose in %0d", first_event_after_reset, fail_ready_rise));
    wait_drain();
    send_stream(40);
    check_counters("after the reset with next hops down");

    // Event on a primary against the primary check moved by stalls
    window_primary_set("primary check", 100, down_dest[0]);
    check_counters("after the primary windows");
  endtask

  // LIVENESS WINDOWS
  // Port form of a result, as far as the windows' outcomes differ
  function automatic bit [31:0] window_form(model_result result);
    return {23'd0, result.next_hop};
  endfunction

  function automatic bit [31:0] window_observed();
    return {23'd0, output_hop};
  endfunction

  function automatic string window_name(model_result result);
    case (result.outcome)
      OUTCOME_PRIMARY:  return "PRIMARY";
      OUTCOME_REPAIRED: return "REPAIRED";
      default:          return "UNSUPPORTED";
    endcase
  endfunction

  // One-beat packet that never grows: a truncated SRH when rewritten
  function automatic packet_spec window_packet();
    packet_spec spec = srh_packet(1'b0, 0, 0, 64);
    spec.stated_length = 200;
    return spec;
  endfunction

  // Inputs are set a little after the drive point, so that cycle numbers taken here are exact.
  task automatic window_sync();
    @(posedge clk);
    #(period_ns * 0.6);
  endtask

  // m_axis_tready low for `cycles` from cycle `from`, high before and after
  task automatic window_ready_low(longint from, int cycles);
    ready_script.delete();
    for (longint cycle = core_cycle + 1; cycle < from + cycles; cycle++)
      ready_script.push_back(cycle < from);
  endtask

  // Runs the queued traffic to the end and keeps each packet to `dest` with its output form.
  packet_record window_records [$];
  bit [31:0]    window_forms [$];

  task automatic window_collect(int dest, int limit = 3000);
    int checked = board.packets_checked;
    int waited = 0;
    window_records.delete();
    window_forms.delete();
    while ((send_queue.size() > 0 || sending != null || board.pending.size() > 0 || output_bytes.size() > 0 ||
            event_index.size() > 0 || fail_valid === 1'b1) && waited < limit) begin
      @(posedge clk);
      #(period_ns * 0.9);
      waited++;
      if (board.packets_checked != checked) begin
        checked = board.packets_checked;
        if (board.last_checked.dest == dest) begin
          window_records.push_back(board.last_checked);
          window_forms.push_back(window_observed());
        end
      end
    end
    check(waited < limit, $sformatf("window case did not drain in %0d cycles", limit));
  endtask

  // Each kept packet against the last event on `target`, which set it to `new_up`.
  task automatic window_judge(window_tally tally, int target, bit new_up);
    longint taken = board.liveness.change_cycle[target][$];
    bit     saved [512];
    check(board.liveness.change_up[target][$] == new_up, $sformatf("window %s: event on %0d not taken", tally.name, target));
    foreach (window_records[n]) begin
      packet_record record = window_records[n];
      model_result  old_result;
      model_result  new_result;
      bit [31:0]    old_form;
      bit [31:0]    new_form;
      if (!tally.in_range(record.first_cycle, record.output_cycle, taken))
        continue;
      saved = board.model.live;
      for (int i = 0; i < 512; i++)
        board.model.live[i] = board.liveness.current(i);
      board.model.live[target] = !new_up;
      old_result = board.model.process(record.data, record.dest);
      board.model.live[target] = new_up;
      new_result = board.model.process(record.data, record.dest);
      board.model.live = saved;
      old_form = window_form(old_result);
      new_form = window_form(new_result);
      check(old_form != new_form, $sformatf("window %s: packet %0d leaves the same whether the read sees the event or not",
                                            tally.name, record.id));
      check(window_forms[n] == old_form || window_forms[n] == new_form,
            $sformatf("window %s: packet %0d left as %h, neither %h nor %h", tally.name, record.id, window_forms[n], old_form,
                      new_form));
      tally.judge(record.first_cycle, record.output_cycle, taken, window_forms[n] == new_form, new_up ? "up" : "down",
                  window_name((window_forms[n] == new_form) ? new_result : old_result));
    end
  endtask

  // SOURCES OF DELAY
  localparam int WINDOW_READY = 0;          // m_axis_tready low behind a 4-beat packet
  localparam int WINDOW_GROWTH = 1;         // grown one-beat packets from an empty skid
  localparam int WINDOW_STREAM_GROWTH = 2;  // grown one-beat packets behind a 4-beat packet

  // The packet to `dest` is taken `lead` cycles after the traffic starts (after the last grown packet for growth),
  // behind `hold` grown packets or `hold` cycles of m_axis_tready low from the 4-beat packet's u. One event on
  // `target` is swept from one cycle before the low bound to one after the high bound, up and down in turn.
  task automatic window_stall_test(string name, int kind, int target, int dest, int delay, int source, int lead,
                                   int hold);
    window_tally tally = new(name, kind, delay);
    bit          state = board.liveness.current(target);

    for (longint offset = tally.bound_low(0) - 1; offset <= tally.bound_high(LATENCY + delay) + 1; offset++)
      for (int direction = 0; direction < 2; direction++) begin
        longint start;
        longint first;
        window_sync();
        start = core_cycle + 3;
        first = start + lead;
        if (source != WINDOW_GROWTH)
          queue_packet(new_packet(1'b0, 256), up_dest[0], "window filler", OUTCOME_PRIMARY, 0, 0, start);
        if (source == WINDOW_READY)
          window_ready_low(start + LATENCY, hold);
        else begin
          for (int n = 0; n < hold; n++)
            queue_packet(new_packet(1'b0, 64), down_dest[1], "window grown", OUTCOME_REPAIRED, 0, 0, start);
          first += hold - 1 + ((source == WINDOW_STREAM_GROWTH) ? 4 : 0);
        end
        queue_packet(window_packet(), dest, $sformatf("window %s", name), -1, 0, 0, first);
        state = !state;
        queue_event(target, state, first + offset);
        window_collect(dest);
        window_judge(tally, target, state);
      end
    tally.report();
  endtask

  // Back-to-back packets to `dest` while a ring read of `table_id` waits for a cycle free of that table's
  // lookups, with one event on `target` at `event_at` cycles from the start of the stream.
  task automatic window_bubble_pass(int target, bit new_up, int dest, bit [3:0] table_id, int index, longint event_at,
                                    output longint start);
    bit [127:0] expected = (table_id == TABLE_PROTECTION) ? {96'd0, board.model.protection[index]} :
                                                            {64'd0, board.model.adjacency[index]};

    // The ring and the core clock meet in the same phase at every pass.
    @(posedge ring_clk);
    window_sync();
    start = core_cycle + 3;
    for (int n = 0; n < ring_span(100); n++)
      queue_packet(window_packet(), dest, $sformatf("window bubble %0d", n), -1, 0, 0, start);
    queue_event(target, new_up, start + event_at);
    fork
      ring_read_check(table_id, 12'(index), expected);
      window_collect(dest);
    join
  endtask

  // A first pass finds the packets that the bubble holds in ingress, and the event is then swept around the first.
  task automatic window_bubble_test(string name, int kind, int target, int dest, bit [3:0] table_id, int index);
    window_tally tally = new(name, kind, 1);
    bit          state = !board.liveness.current(target);
    longint      start;
    longint      anchor = -1;
    int          held = 0;

    window_bubble_pass(target, state, dest, table_id, index, ring_span(120), start);
    foreach (window_records[n])
      if (window_records[n].output_cycle - window_records[n].first_cycle > LATENCY) begin
        held++;
        if (anchor < 0)
          anchor = window_records[n].first_cycle - start;
      end
    $display("CHECK window %s: %0d packets held by the bubble, the first taken %0d cycles after the stream started", name,
             held, anchor);
    check(anchor >= 0, $sformatf("window %s: no packet held by a bubble", name));

    for (longint offset = tally.bound_low(0) - 1; offset <= tally.bound_high(LATENCY + 1) + 1 && anchor >= 0; offset++)
      for (int direction = 0; direction < 2; direction++) begin
        state = !state;
        window_bubble_pass(target, state, dest, table_id, index, anchor + offset, start);
        window_judge(tally, target, state);
      end
    tally.report();
    queue_event(target, !state);
    wait_events();
  endtask

  // Every source before and after the primary check, u moved by 1 to 6 cycles where the source allows it
  task automatic window_primary_set(string check_name, int target, int dest);
    int growth_lead [4] = '{13, 12, 11, 10};
    int growth_hold [4] = '{2, 2, 3, 4};
    for (int delay = 1; delay <= 6; delay++) begin
      window_stall_test($sformatf("%s, m_axis_tready low before, u - c0 - 13 = %0d", check_name, delay), WINDOW_PRIMARY,
                        target, dest, delay, WINDOW_READY, 28 - delay, 14);
      window_stall_test($sformatf("%s, m_axis_tready low after, u - c0 - 13 = %0d", check_name, delay), WINDOW_PRIMARY,
                        target, dest, delay, WINDOW_READY, 4, delay);
      if (delay <= 4)
        window_stall_test($sformatf("%s, grown packets before, u - c0 - 13 = %0d", check_name, delay), WINDOW_PRIMARY,
                          target, dest, delay, WINDOW_GROWTH, growth_lead[delay - 1], growth_hold[delay - 1]);
      window_stall_test($sformatf("%s, grown packets after, u - c0 - 13 = %0d", check_name, delay), WINDOW_PRIMARY,
                        target, dest, delay, (delay == 1) ? WINDOW_STREAM_GROWTH : WINDOW_GROWTH, 1, delay);
    end
    window_bubble_test($sformatf("%s, protection ring read bubble before", check_name), WINDOW_PRIMARY, target, dest,
                       TABLE_PROTECTION, up_dest[3]);
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    bit [127:0] value;
    ring_frame  frame;
    ring_frame  result;
    int         dest = 256 * 4 + 200;

    write_standard_tables();

    // Reset in mid-traffic, with a packet, an event and a ring access waiting for its end
    for (int round = 0; round < 3; round++) begin
      send_stream(40, 20, 3);
      while (board.packets_opened < 10 + round * 5 || sending == null || send_beat < 2)
        @(posedge clk);
      if (round == 1)
        ready_mode = 1;
      ready_percent = 30;
      core_reset_start();
      while (rst_n !== 1'b0)
        @(posedge clk);
      send_queue.delete();
      idle_cycles(6);
      queue_packet(new_packet(round % 2, 300), down_dest[round], $sformatf("first after reset %0d", round));
      queue_event(100 + round, 1'b0);
      send_stream(10);
      frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_PROTECTION, 12'(up_dest[round])}, random_wide());
      frame.label = "first ring access after reset";
      while (rst_n !== 1'b1)
        @(posedge clk);
      ready_mode = 0;
      frame.not_before_ns = $realtime;
      read_after_core_reset(frame, {96'd0, board.model.protection[up_dest[round]]});
      wait_drain();
      check_counters($sformatf("after mid-traffic reset %0d", round));
      for (int i = 0; i < 8; i++)
        queue_event(100 + i, 1'b0);
      wait_events();
    end

    // Epoch 1 kept across a reset while the shadow is half written
    ring_read_check(TABLE_CONTROL, 12'd0, 128'd1);
    set_shadow_sid(1, 0, random_sid(8'h12));
    set_shadow_sid(2, 0, 128'd0);
    core_reset();
    for (int i = 0; i < 8; i++)
      queue_event(100 + i, 1'b0);
    wait_events();
    for (int n = 0; n < 12; n++)
      queue_packet(new_packet(n % 2, 120), down_dest[n % 3], $sformatf("epoch kept %0d", n), OUTCOME_REPAIRED);
    wait_drain();
    ring_read_check(TABLE_CONTROL, 12'd0, 128'd1);
    for (int i = 0; i < 8; i++)
      ring_read_check(TABLE_PROTECTION, 12'(down_dest[i]), {96'd0, board.model.protection[down_dest[i]]});

    // Framing: reset inside a long input packet and inside a held output packet
    for (int round = 0; round < 2; round++) begin
      queue_packet(new_packet(0, 1400), up_dest[1], "cut long packet", -1, 30, 4);
      queue_packet(new_packet(0, 1400), up_dest[2], "never sent");
      while (sending == null || send_beat < 6 + 4 * round)
        @(posedge clk);
      if (round == 1) begin
        ready_mode = 2;
        ready_pattern = '{1'b0};
        idle_cycles(20);
      end
      core_reset_start();
      while (rst_n !== 1'b0)
        @(posedge clk);
      send_queue.delete();
      for (int n = 0; n < 6; n++)
        queue_packet(srh_packet(n % 2, 3, 2, 64 * (n + 1) + 7), (n % 2) ? down_dest[1] : up_dest[3],
                     $sformatf("framing after reset %0d", n));
      while (rst_n !== 1'b1)
        @(posedge clk);
      ready_mode = 0;
      for (int i = 0; i < 8; i++)
        queue_event(100 + i, 1'b0);
      wait_drain();
    end
    check_counters("after the framing resets");

    // A long reset: CORE_RESET in the middle, and a request outstanding at reset entry finishes FAILED
    value = {96'd0, board.model.protection[dest]};
    set_protection(dest, protection_entry(1'b1, 3, 44));
    frame = new(8'd0, OPCODE_WRITE, STATUS_NEW, {TABLE_PROTECTION, 12'(dest)}, {96'd0, protection_entry(1'b1, 1, 45)});
    frame.label = "write cut by reset";
    ring_queue.push_back(frame);
    while (frame.status_cycle < 0)
      @(posedge clk);
    check(frame.status() == STATUS_ACCEPTED, "write before the long reset not accepted");
    core_reset_start(ring_span(300));
    while (!frame.complete)
      @(posedge ring_clk);
    poll_result({TABLE_PROTECTION, 12'(dest)}, result);
    check(result.status() == STATUS_FAILED, $sformatf("request outstanding at core reset finished with status %0d, expected FAILED", result.status()));
    frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_PROTECTION, 12'(dest)}, random_wide());
    frame.label = "read inside reset";
    send_frame(frame);

    // The node saw word 0 two ring cycles before it came back.
    begin
      real seen = frame.status_time - 2.0 * ring_period_ns;
      if (seen >= core_reset_fall_ns + 30.0 && seen <= core_reset_fall_ns + real'(ring_span(300)) * period_ns)
        check(frame.status() == STATUS_CORE_RESET, $sformatf("request inside core reset: status %0d, expected CORE_RESET", frame.status()));
      else
        check(0, "read inside reset came too late for the check");
    end
    while (rst_n !== 1'b1)
      @(posedge clk);
    frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_PROTECTION, 12'(dest)}, random_wide());
    frame.label = "read after long reset";
    frame.not_before_ns = $realtime;
    read_after_core_reset(frame, {96'd0, board.model.protection[dest]});
    for (int i = 0; i < 8; i++)
      queue_event(100 + i, 1'b0);
    send_stream(20);
    check_counters("after the long reset");
  endtask

  // First request after a core reset: CORE_RESET while the ring can still see the reset, then DONE.
  task automatic read_after_core_reset(ring_frame frame, bit [127:0] expected);
    ring_frame result;
    int        attempts = 0;
    forever begin
      send_frame(frame);
      attempts++;
      if (frame.lost || frame.status() != STATUS_CORE_RESET || attempts > 20)
        break;
      check(frame.status_time <= core_reset_rise_ns + CORE_RESET_SEEN_NS,
            $sformatf("CORE_RESET %0.1f ns after the core reset ended", frame.status_time - core_reset_rise_ns));
      frame = new(8'd0, frame.sent[0][7:4], STATUS_NEW, frame.sent[1], random_wide());
      frame.label = "retry after core reset";
    end
    check(!frame.lost && frame.status() == STATUS_ACCEPTED, $sformatf("request after core reset: %s", frame.describe()));
    if (frame.status() != STATUS_ACCEPTED)
      return;
    poll_result(frame.sent[1], result);
    check(result.status() == STATUS_DONE && result.data() == expected,
          $sformatf("read after core reset: status %0d data %h, expected DONE %h", result.status(), result.data(), expected));
  endtask

  // TEST: RING RESET
  task automatic test_ring_reset();
    ring_frame  frame;
    ring_frame  result;
    bit [127:0] value;
    int         dest = 256 * 1 + 201;

    write_standard_tables();
    set_protection(dest, protection_entry(1'b1, 2, 60));
    for (int slot = 0; slot < 3; slot++)
      set_shadow_sid(230, slot, random_wide());
    send_stream(ring_span(300), 10, 3);
    background_stop = 0;
    fork
      event_background(80);
      begin
        for (int round = 0; round < 8; round++) begin
          bit [31:0] entry = protection_entry(1'b1, 1 + round % 3, 61 + round);

          // Reset inside a frame, at the minimum length or longer with words arriving in reset
          frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_PROTECTION, 12'(up_dest[round])}, random_wide());
          frame.label = "read cut by ring reset";
          ring_queue.push_back(frame);
          while (frame.first_word_ring < 0)
            @(posedge ring_clk);
          ring_garbage = round % 2;
          ring_reset((round % 2) ? 12 : RING_RESET_CYCLES, frame.first_word_ring + 1 + round);
          check(frame.lost, "frame cut by a ring reset came back");

          // First access as soon as the ring runs: RESULT finds no request, then a read
          result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'h0, random_wide());
          result.label = "result after ring reset";
          ring_queue.push_back(result);
          frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_REPAIR, 2'd0, 2'(round % 3), 8'd230}, random_wide());
          frame.label = "shadow read after ring reset";
          quiet_time_results(frame, 2);
          check(result.first_word_ring == ring_reset_rise + RESET_EXIT, "first frame after ring reset not sent in the first cycle");
          check(result.status() == STATUS_NONE, $sformatf("result after ring reset: status %0d, expected NONE", result.status()));
          poll_result(frame.sent[1], result);
          check(result.status() == STATUS_DONE && result.data() == board.model.repair[!board.model.epoch][230][round % 3],
                $sformatf("shadow read after ring reset: status %0d data %h", result.status(), result.data()));
          ring_read_check(TABLE_PROTECTION, 12'(up_dest[round]), {96'd0, board.model.protection[up_dest[round]]});

          // Ring reset with a write outstanding: performed at most once
          frame = new(8'd0, OPCODE_WRITE, STATUS_NEW, {TABLE_PROTECTION, 12'(dest)}, {96'd0, entry});
          frame.label = "write cut by ring reset";
          ring_queue.push_back(frame);
          while (!frame.complete && !frame.lost)
            @(posedge ring_clk);
          ring_reset(RING_RESET_CYCLES, ring_cycle + round);
          frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_PROTECTION, 12'(dest)}, random_wide());
          frame.label = "read after ring reset";
          quiet_time_results(frame, 3);
          check(frame.status() == STATUS_ACCEPTED, $sformatf("first request after ring reset: status %0d", frame.status()));
          poll_result({TABLE_PROTECTION, 12'(dest)}, result);
          check(result.status() == STATUS_DONE, "read after ring reset not DONE");
          check(result.data() == {96'd0, entry} || result.data() == {96'd0, board.model.protection[dest]},
                $sformatf("entry after an abandoned write reads %h", result.data()));
          board.model.protection[dest] = result.data();
          check_sentinels();
        end
        ring_garbage = 0;
        write_cut_inside_frame(dest);
        wait_drain();
        background_stop = 1;
      end
    join
    check_counters("after the ring resets");
  endtask

  // The first request after a ring reset reaches the core only after the quiet time, so RESULT
  // frames sent right behind it, all inside that time, must read PENDING.
  task automatic quiet_time_results(ring_frame request, int count);
    ring_frame results [$];
    ring_frame result;
    longint    start = ring_reset_rise + RESET_EXIT;
    ring_queue.push_back(request);
    for (int n = 0; n < count; n++) begin
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
      result.label = "result in the quiet time";
      ring_queue.push_back(result);
      results.push_back(result);
    end
    while (!result.complete && !result.lost)
      @(posedge ring_clk);
    check(!request.lost && request.status() == STATUS_ACCEPTED, $sformatf("first request after ring reset: %s", request.describe()));
    foreach (results[n]) begin
      check(!results[n].lost && results[n].first_word_ring < start + QUIET_CYCLES,
            $sformatf("result %0d not sent inside the quiet time: ring cycle %0d, reset ended %0d", n, results[n].first_word_ring, start));
      check(results[n].status() == STATUS_PENDING,
            $sformatf("result %0d ring cycles after a ring reset: status %0d, expected PENDING", results[n].first_word_ring - start,
                      results[n].status()));
    end
  endtask

  // WRITE CUT INSIDE ITS FRAME BY A RING RESET
  // The node claims the WRITE at word 0 but sends it to the core only once word 9 has arrived. A ring reset three
  // ring cycles into the frame drops word 9, so the entry must keep its old value.
  task automatic write_cut_inside_frame(int dest);
    bit [31:0]  entry = protection_entry(1'b1, 2, 70);
    bit [127:0] old_value = {96'd0, board.model.protection[dest]};
    ring_frame  frame;
    ring_frame  result;

    check(entry != old_value[31:0], "write cut inside its frame: new entry equals the old one");
    frame = new(8'd0, OPCODE_WRITE, STATUS_NEW, {TABLE_PROTECTION, 12'(dest)}, {96'd0, entry});
    frame.label = "write cut inside its frame";
    ring_queue.push_back(frame);
    while (frame.first_word_ring < 0)
      @(posedge ring_clk);
    ring_reset(RING_RESET_CYCLES, frame.first_word_ring + 3);
    check(frame.lost, "write cut inside its frame came back");
    result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'h0, random_wide());
    result.label = "result after a write cut inside its frame";
    send_frame(result);
    check(result.status() == STATUS_NONE, $sformatf("result after a write cut inside its frame: %s", result.describe()));
    frame = new(8'd0, OPCODE_READ, STATUS_NEW, {TABLE_PROTECTION, 12'(dest)}, random_wide());
    frame.label = "read after a write cut inside its frame";
    send_frame(frame);
    check(frame.status() == STATUS_ACCEPTED, $sformatf("read after a write cut inside its frame: %s", frame.describe()));
    poll_result({TABLE_PROTECTION, 12'(dest)}, result);
    $display("CHECK write cut inside its frame by a ring reset: entry reads %h, old %h, new %h", result.data(), old_value,
             {96'd0, entry});
    check(result.status() == STATUS_DONE && result.data() == old_value,
          $sformatf("write cut inside its frame: read after status %0d data %h, expected the old entry %h", result.status(),
                    result.data(), old_value));
  endtask

  // TEST: CROSSING
  // Each reset alone in every cycle of a request and its acknowledge, then both together.
  task automatic test_crossing();
    int dest = 256 * 3 + 33;
    int offsets_seen [4];
    write_standard_tables();
    set_protection(dest, protection_entry(1'b1, 1, 90));
    for (int n = 0; n < 4; n++)
      offsets_seen[n] = 0;

    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < ring_span(72); offset++) begin
        crossing_case(dest, 0, kind, offset);
        offsets_seen[kind]++;
      end
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 16; offset++) begin
        crossing_case(dest, 1, kind, offset);
        offsets_seen[2 + kind]++;
      end
    for (int offset = 0; offset < ring_span(64); offset += 7)
      crossing_case(dest, 2, offset % 2, offset);
    $display("CHECK crossing: %0d core reset cases, %0d ring reset cases", offsets_seen[0] + offsets_seen[1],
             offsets_seen[2] + offsets_seen[3]);

    for (int i = 0; i < 8; i++)
      queue_event(100 + i, 1'b0);
    queue_event(406, 1'b0);
    queue_event(410, 1'b0);
    send_stream(40);
    check_counters("after the crossing cases");
  endtask

  // which: 0 core reset, 1 ring reset, 2 both; kind: 0 write, 1 read; offset in core cycles (ring cycles for a ring reset)
  task automatic crossing_case(int dest, int which, int kind, int offset);
    bit [31:0]  old_entry = board.model.protection[dest];
    bit [31:0]  new_entry = protection_entry(1'b1, 1 + offset % 3, 91 + offset % 50);
    ring_frame  frame;
    ring_frame  result;
    bit [3:0]   opcode = kind ? OPCODE_READ : OPCODE_WRITE;
    bit [15:0]  address = {TABLE_PROTECTION, 12'(dest)};
    string      name = $sformatf("%s reset %0d after a %s", (which == 0) ? "core" : (which == 1) ? "ring" : "both",
                                 offset, kind ? "read" : "write");

    frame = new(8'd0, opcode, STATUS_NEW, address, {96'd0, new_entry});
    frame.label = name;
    ring_queue.push_back(frame);
    while (frame.last_word_cycle < 0)
      @(posedge clk);
    if (which == 0)
      core_reset_start(RESET_CYCLES, frame.last_word_cycle + offset);
    else if (which == 1) begin
      ring_reset_at = ring_cycle + offset;
      ring_reset_request = RING_RESET_CYCLES;
    end else begin
      core_reset_start(RESET_CYCLES, frame.last_word_cycle + offset);
      while (rst_n !== 1'b0)
        @(posedge clk);
      ring_reset_at = ring_cycle;
      ring_reset_request = 5;
    end
    while (core_reset_request > 0 || rst_n !== 1'b1 || ring_reset_request > 0 || ring_rst_n !== 1'b1)
      @(posedge clk);

    if (!frame.lost && frame.complete)
      check(frame.status() == STATUS_ACCEPTED, $sformatf("%s: request status %0d", name, frame.status()));

    // Next access in the first cycle after reset
    if (which == 0) begin
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'h0, random_wide());
      result.label = "result after core reset";
      result.not_before_ns = core_reset_rise_ns;
      send_frame(result);
      while (!result.lost && result.status() == STATUS_PENDING)
        poll_result(address, result);
      check(result.status() inside {STATUS_DONE, STATUS_FAILED},
            $sformatf("%s: result status %0d, expected DONE or FAILED", name, result.status()));
      check(result.received[1] == address, $sformatf("%s: result names %h", name, result.received[1]));
      if (result.status() == STATUS_DONE)
        check(result.data() == (kind ? {96'd0, old_entry} : 128'd0), $sformatf("%s: DONE with data %h", name, result.data()));
      if (result.status() == STATUS_DONE && !kind)
        old_entry = new_entry;
    end else begin
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'h0, random_wide());
      result.label = "result after ring reset";
      send_frame(result);
      check(result.first_word_ring == ring_reset_rise + RESET_EXIT, $sformatf("%s: result not sent in the first ring cycle", name));
      check(result.status() == STATUS_NONE, $sformatf("%s: result status %0d, expected NONE", name, result.status()));
    end

    // The interrupted write happened at most once; nothing else changed
    frame = new(8'd0, OPCODE_READ, STATUS_NEW, address, random_wide());
    frame.label = "read after crossing reset";
    if (which != 1)
      frame.not_before_ns = core_reset_rise_ns;
    read_after_any_reset(frame, name, kind ? {96'd0, old_entry} : 128'd0, kind ? 128'd0 : {96'd0, old_entry},
                         kind ? 128'd0 : {96'd0, new_entry});
    check_sentinels();
  endtask

  task automatic read_after_any_reset(ring_frame frame, string name, bit [127:0] exact, bit [127:0] either_a,
                                      bit [127:0] either_b);
    ring_frame result;
    int        attempts = 0;
    forever begin
      send_frame(frame);
      attempts++;
      if (frame.lost || frame.status() != STATUS_CORE_RESET || attempts > 20)
        break;
      check(frame.status_time <= core_reset_rise_ns + CORE_RESET_SEEN_NS,
            $sformatf("%s: CORE_RESET %0.1f ns after the core reset ended", name, frame.status_time - core_reset_rise_ns));
      frame = new(8'd0, OPCODE_READ, STATUS_NEW, frame.sent[1], random_wide());
      frame.label = "retry";
    end
    check(!frame.lost && frame.status() == STATUS_ACCEPTED, $sformatf("%s: read after reset %s", name, frame.describe()));
    if (frame.status() != STATUS_ACCEPTED)
      return;
    poll_result(frame.sent[1], result);
    check(result.status() == STATUS_DONE, $sformatf("%s: read after reset finished %0d", name, result.status()));
    if (exact != 0)
      check(result.data() == exact, $sformatf("%s: entry reads %h, expected %h", name, result.data(), exact));
    else
      check(result.data() == either_a || result.data() == either_b,
            $sformatf("%s: entry reads %h, expected %h or %h", name, result.data(), either_a, either_b));
    board.model.protection[frame.sent[1][10:0]] = result.data();
  endtask

  // TEST: BACK TO BACK
  task automatic test_back_to_back();
    int read_dest = 256 * 2 + 40;
    int other_dest = 256 * 5 + 41;

    // Small tables: one list of two SIDs behind a down primary
    set_epoch(1'b0);
    write_list(1, 2, 8'h11);
    set_epoch(1'b1);
    set_adjacency(8'h11, adjacency_entry(1'b1, 301));
    set_protection(read_dest, protection_entry(1'b1, 1, 100));
    set_protection(other_dest, protection_entry(1'b1, 1, 20));

    // Shadow repair entries: each slot written, then read at once
    for (int slot = 0; slot < 3; slot++) begin
      set_shadow_sid(40, slot, random_wide());
      set_shadow_sid(41, slot, random_wide());
    end
    for (int slot = 0; slot < 3; slot++)
      shadow_write_then_read(40, slot, 41, slot == 1);

    // Ring read and packets at the end of a core reset, over the node's view of the release
    release_first_access(read_dest, other_dest, RESET_CYCLES, 0.0);
    release_first_access(read_dest, other_dest, RESET_CYCLES, 5.0);
    release_first_access(read_dest, other_dest, RESET_CYCLES, 10.0);
    release_first_access(read_dest, other_dest, ring_span(100), -15.0);
    release_first_access(read_dest, other_dest, ring_span(100), 20.0);
    request_at_reset_entry(read_dest);
    result_around_read_end(read_dest);
    check_counters("after the last release");
  endtask

  // A READ with a RESULT right behind it, sent at once behind `ahead`. A BUSY read is sent again until one is ACCEPTED.
  task automatic read_behind(ring_frame ahead, bit [15:0] address, bit [127:0] expected, string name);
    ring_frame request;
    ring_frame result;
    int        attempts = 0;
    do begin
      request = new(8'd0, OPCODE_READ, STATUS_NEW, address, random_wide());
      request.label = name;
      ring_queue.push_back(request);
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
      result.label = {"result behind ", name};
      send_frame(result);
      attempts++;
      check(request.status() inside {STATUS_ACCEPTED, STATUS_BUSY}, $sformatf("%s: status %0d", name, request.status()));
      if (request.status() == STATUS_BUSY) begin
        check(ahead != null, $sformatf("%s: BUSY with nothing outstanding", name));
        if (result.status() == STATUS_DONE)
          check(result.received[1] == ahead.sent[1] && result.data() == 0,
                $sformatf("%s: result of the request ahead %s", name, result.describe()));
        else
          check(result.status() == STATUS_PENDING, $sformatf("%s: result of the request ahead %s", name, result.describe()));
      end
    end while (request.status() == STATUS_BUSY && attempts < 20);
    check(request.status() == STATUS_ACCEPTED, $sformatf("%s never accepted: %s", name, request.describe()));
    if (request.status() != STATUS_ACCEPTED)
      return;
    ring_accesses++;
    if (ahead != null)
      $display("CHECK %s: accepted at attempt %0d", name, attempts);

    // The result right behind the read is PENDING, or already DONE with the entry
    if (result.status() == STATUS_DONE) begin
      check(result.received[1] == address, $sformatf("%s: result names %h", name, result.received[1]));
      check(result.data() == expected, $sformatf("%s: result behind the read %h, expected %h", name, result.data(), expected));
    end else
      check(result.status() == STATUS_PENDING, $sformatf("%s: result behind the read %s", name, result.describe()));
    poll_result(address, result);
    check(result.status() == STATUS_DONE, $sformatf("%s finished with status %0d", name, result.status()));
    check(result.data() == expected, $sformatf("%s returned %h, expected %h", name, result.data(), expected));
  endtask

  // Shadow-epoch write, then reads of the same entry, the next slot and the same slot of another list
  task automatic shadow_write_then_read(int list, int slot, int other_list, bit wait_for_done);
    bit         shadow = !board.model.epoch;
    int         next_slot = (slot + 1) % 3;
    bit [15:0]  address = {TABLE_REPAIR, 2'd0, 2'(slot), 8'(list)};
    bit [127:0] value = random_wide();
    ring_frame  write;
    ring_frame  result;

    write = new(8'd0, OPCODE_WRITE, STATUS_NEW, address, value);
    write.label = "shadow write";
    board.model.repair[shadow][list][slot] = value;
    if (wait_for_done) begin
      // RESULT frames straight behind the write until it is DONE; a write's result never carries data
      ring_queue.push_back(write);
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
      result.label = "result behind a write";
      send_frame(result);
      check(write.status() == STATUS_ACCEPTED, $sformatf("shadow write: %s", write.describe()));
      ring_accesses++;
      for (int polls = 0; polls < 40 && result.status() == STATUS_PENDING; polls++) begin
        result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
        result.label = "result behind a write";
        send_frame(result);
      end
      check(result.status() == STATUS_DONE, $sformatf("shadow write finished: %s", result.describe()));
      check(result.received[1] == address, $sformatf("result of a shadow write names %h", result.received[1]));
      check(result.data() == 0, $sformatf("result of a shadow write carries %h", result.data()));
      read_behind(null, address, value, "read after a shadow write's DONE");
    end else begin
      ring_queue.push_back(write);
      read_behind(write, address, value, "read behind a shadow write");
      check(write.status() == STATUS_ACCEPTED, $sformatf("shadow write: %s", write.describe()));
    end

    read_behind(null, {TABLE_REPAIR, 2'd0, 2'(next_slot), 8'(list)}, board.model.repair[shadow][list][next_slot],
                "read of the next slot");
    read_behind(null, {TABLE_REPAIR, 2'd0, 2'(slot), 8'(other_list)}, board.model.repair[shadow][other_list][slot],
                "read of another list");
  endtask

  // A core reset with a protection read sent to arrive `offset_ns` from the release, and packets and an event
  // waiting at the ports.
  task automatic release_first_access(int read_dest, int other_dest, int cycles, real offset_ns);
    bit [15:0]  address = {TABLE_PROTECTION, 12'(read_dest)};
    bit [127:0] expected = {96'd0, board.model.protection[read_dest]};
    real        rise_ns;
    real        seen_ns;
    longint     rise_cycle;
    ring_frame  frame;
    ring_frame  result;
    int         attempts = 0;

    wait_drain();
    core_reset_start(cycles);
    while (rst_n !== 1'b0)
      @(posedge clk);
    rise_ns = core_reset_fall_ns + core_reset_length * period_ns;
    rise_cycle = core_reset_fall + core_reset_length;

    // Waiting at the ports before the release, once the ports are closed
    idle_cycles(RESET_EXIT + 2);
    queue_event(100, 1'b0);
    queue_packet(new_packet(1'b0, 230), read_dest, "first after release", OUTCOME_REPAIRED);
    queue_packet(new_packet(1'b1, 90), other_dest, "second after release", OUTCOME_PRIMARY);
    for (int n = 0; n < 4; n++)
      queue_packet(mixed_packet(64, 300), (n % 2) ? read_dest : other_dest, $sformatf("after release %0d", n));

    // Protection reads from just before the release until one is ACCEPTED
    forever begin
      frame = new(8'd0, OPCODE_READ, STATUS_NEW, address, random_wide());
      frame.label = "protection read at release";
      if (attempts == 0)
        frame.not_before_ns = rise_ns + offset_ns;
      ring_queue.push_back(frame);
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
      result.label = "result behind a read at release";
      send_frame(result);
      attempts++;

      // The node took word 0 two ring cycles before it came back.
      seen_ns = frame.status_time - 2.0 * ring_period_ns;
      check(frame.status() inside {STATUS_ACCEPTED, STATUS_CORE_RESET}, $sformatf("read at release: %s", frame.describe()));
      if (seen_ns >= core_reset_fall_ns + 30.0 && seen_ns < rise_ns)
        check(frame.status() == STATUS_CORE_RESET, $sformatf("read %0.1f ns before the release not refused: %s",
                                                           rise_ns - seen_ns, frame.describe()));
      if (frame.status() == STATUS_CORE_RESET)
        check(seen_ns <= rise_ns + CORE_RESET_SEEN_NS, $sformatf("CORE_RESET %0.1f ns after the release", seen_ns - rise_ns));
      check(result.status() inside {STATUS_PENDING, STATUS_DONE, STATUS_FAILED},
            $sformatf("result behind a read at release: %s", result.describe()));
      if (frame.status() != STATUS_CORE_RESET || attempts >= 20)
        break;
    end
    check(frame.status() == STATUS_ACCEPTED, $sformatf("read at release never accepted: %s", frame.describe()));
    $display("CHECK read at release %0.1f ns: accepted at attempt %0d, word 0 taken %0.1f ns after rst_n rose",
             offset_ns, attempts, seen_ns - rise_ns);
    if (frame.status() == STATUS_ACCEPTED) begin
      ring_accesses++;
      if (result.status() == STATUS_DONE)
        check(result.data() == expected, $sformatf("result behind the read at release %h, expected %h", result.data(), expected));
      poll_result(address, result);
      check(result.status() == STATUS_DONE && result.data() == expected,
            $sformatf("read at release %0.1f ns: status %0d data %h, expected DONE %h", offset_ns, result.status(),
                      result.data(), expected));
    end

    // The first beat and the event are taken at edge 4 of the release.
    wait_drain();
    check(first_beat_after_reset == rise_cycle + RESET_EXIT,
          $sformatf("first beat after the release taken %0d cycles after rst_n rose", first_beat_after_reset - rise_cycle));
    check(fail_ready_rise == rise_cycle + RESET_EXIT,
          $sformatf("fail_ready rose %0d cycles after rst_n", fail_ready_rise - rise_cycle));
    check(first_event_after_reset == rise_cycle + RESET_EXIT,
          $sformatf("first event after the release taken %0d cycles after rst_n rose", first_event_after_reset - rise_cycle));
  endtask

  // REQUEST AT THE START OF A CORE RESET
  // A READ claimed before rst_n falls, in the 4 ring cycles in which the node may not yet see it, and after. One
  // ACCEPTED after the fall must finish FAILED, and one claimed after a fifth ring edge gets CORE_RESET, the fifth
  // being allowed for a late sample of the reset.
  task automatic request_at_reset_entry(int read_dest);
    real        offsets [6] = '{-10.0, 0.0, 5.0, 10.0, 15.0, 40.0};
    bit [15:0]  address = {TABLE_PROTECTION, 12'(read_dest)};
    bit [127:0] expected = {96'd0, board.model.protection[read_dest]};
    int         in_window = 0;
    ring_frame  frame;
    ring_frame  result;

    foreach (offsets[n]) begin
      real    fall_ns;
      real    claim_ns;
      longint at;
      wait_drain();
      @(posedge clk);
      #(period_ns * 0.1);
      at = core_cycle + 80;
      fall_ns = $realtime + (real'(at - core_cycle) + 0.4) * period_ns;
      core_reset_start(ring_span(100), at);
      frame = new(8'd0, OPCODE_READ, STATUS_NEW, address, random_wide());
      frame.label = "read at reset entry";
      frame.not_before_ns = fall_ns + offsets[n] - 0.5 * ring_period_ns;
      send_frame(frame);

      // Word 0 is sampled on ring_out 1.75 ring cycles after the edge at which the node claimed it.
      claim_ns = frame.status_time - 1.75 * ring_period_ns - core_reset_fall_ns;
      if (frame.status() == STATUS_ACCEPTED) begin
        poll_result(address, result);
        if (claim_ns >= 0.0)
          check(result.status() == STATUS_FAILED,
                $sformatf("read claimed %0.1f ns after rst_n fell: ACCEPTED, then %0d, expected FAILED", claim_ns, result.status()));
        else
          check(result.status() == STATUS_FAILED || (result.status() == STATUS_DONE && result.data() == expected),
                $sformatf("read claimed %0.1f ns before rst_n fell: status %0d data %h", -claim_ns, result.status(), result.data()));
        $display("CHECK read claimed %0.1f ns from rst_n falling: ACCEPTED, finished %0d", claim_ns, result.status());
      end else begin
        check(frame.status() == STATUS_CORE_RESET && claim_ns >= 0.0,
              $sformatf("read claimed %0.1f ns from rst_n falling: status %0d", claim_ns, frame.status()));
        $display("CHECK read claimed %0.1f ns from rst_n falling: status %0d", claim_ns, frame.status());
      end
      if (claim_ns > 5.0 * ring_period_ns)
        check(frame.status() == STATUS_CORE_RESET,
              $sformatf("read claimed %0.1f ns after rst_n fell: status %0d, expected CORE_RESET", claim_ns, frame.status()));
      if (claim_ns > 0.0 && claim_ns <= 4.0 * ring_period_ns)
        in_window++;
      while (rst_n !== 1'b1)
        @(posedge clk);
    end
    check(in_window >= 2, $sformatf("only %0d reads claimed in the 4 ring cycles after rst_n fell", in_window));
  endtask

  // RESULT AROUND THE END OF A READ
  // A RESULT sent d ring cycles after the READ came back, d from 0 to 24. Its answer is fixed at its word 0, PENDING
  // without data while the read is outstanding and then DONE with the entry. Word 9 of the READ came back two ring
  // cycles after it was sent, so a RESULT with d + 2 of 20 or more must read DONE.
  task automatic result_around_read_end(int read_dest);
    bit [15:0]  address = {TABLE_PROTECTION, 12'(read_dest)};
    bit [127:0] expected = {96'd0, board.model.protection[read_dest]};
    int         first_done = -1;
    int         pending_seen = 0;
    ring_frame  request;
    ring_frame  result;

    for (int delay = 0; delay <= 24; delay += 2) begin
      request = new(8'd0, OPCODE_READ, STATUS_NEW, address, random_wide());
      request.label = "read before a timed result";
      send_frame(request);
      // The first read can follow a core reset's release closely enough to be refused while the ring still sees
      // the reset; that is allowed for CORE_RESET_SEEN_NS, and the read is sent again.
      for (int retry = 0; retry < 20 && !request.lost && request.status() == STATUS_CORE_RESET; retry++) begin
        check(request.status_time <= core_reset_rise_ns + CORE_RESET_SEEN_NS,
              $sformatf("CORE_RESET %0.1f ns after the core reset ended", request.status_time - core_reset_rise_ns));
        request = new(8'd0, OPCODE_READ, STATUS_NEW, address, random_wide());
        request.label = "read before a timed result, again after CORE_RESET";
        send_frame(request);
      end
      ring_accesses++;
      check(request.status() == STATUS_ACCEPTED, $sformatf("read before a timed result: %s", request.describe()));
      repeat (delay)
        @(posedge ring_clk);
      result = new(8'd0, OPCODE_RESULT, STATUS_NEW, 16'(random_word()), random_wide());
      result.label = "timed result";
      send_frame(result);
      if (result.status() == STATUS_DONE) begin
        check(result.received[1] == address && result.data() == expected,
              $sformatf("result %0d ring cycles after the read: %s", delay, result.describe()));
        if (first_done < 0)
          first_done = delay;
      end else begin
        check(result.status() == STATUS_PENDING, $sformatf("result %0d ring cycles after the read: %s", delay, result.describe()));
        check(delay + 2 < 20, $sformatf("result %0d ring cycles after the read's word 9 still PENDING", delay + 2));
        pending_seen++;
        poll_result(address, result);
        check(result.status() == STATUS_DONE && result.data() == expected,
              $sformatf("read before a timed result: status %0d data %h", result.status(), result.data()));
      end
    end
    $display("CHECK results after a read: PENDING for %0d delays, DONE from %0d ring cycles after the read came back", pending_seen,
             first_done);
    check(pending_seen > 0 && first_done >= 0,
          $sformatf("results around the end of a read: %0d PENDING, first DONE at %0d", pending_seen, first_done));
  endtask

  // TEST: RING BUBBLE
  // Every trial starts at the same phase of the two clocks, so the crossing puts each request's wait in the same core
  // cycles after w, the cycle of its word 9. B0, the bubble cycle of a trial without a free cycle, is then w + delay.
  localparam int BUBBLE_WAIT = 32;          // cycles of waiting before a bubble
  localparam int FREE_NONE = 0;
  localparam int FREE_GAP = 1;              // one cycle without a datapath read of the table
  localparam int FREE_STALL = 2;            // one cycle of advance low

  typedef struct {
    bit [3:0] opcode;
    int       kind;
    int       offset;                       // offered free cycle from B0
    int       bubbles;
  } bubble_result;

  real core_edge_ns;                        // latest rising edge of clk
  real bubble_phase_ns;                     // latest clk edge to the ring edge that starts a trial, -1 until set

  always @(posedge clk)
    core_edge_ns = $realtime;

  function automatic bit clear_of_clk(real offset_ns);
    real remainder = offset_ns - period_ns * $floor(offset_ns / period_ns);
    return remainder > 0.1 * period_ns && remainder < 0.9 * period_ns;
  endfunction

  // Ring edge clear of the clk edges, then exactly its phase. At 0.833 ns another phase can move the wait by a cycle.
  task automatic bubble_align();
    int waited = 0;
    forever begin
      real phase;
      @(posedge ring_clk);
      phase = $realtime - core_edge_ns;
      if (bubble_phase_ns < 0.0) begin
        if (clear_of_clk(phase) && clear_of_clk(phase + ring_period_ns / 2.0)) begin
          bubble_phase_ns = phase;
          return;
        end
      end else if (phase > bubble_phase_ns - 0.0005 && phase < bubble_phase_ns + 0.0005)
        return;
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("no ring edge %0.3f ns after a clk edge in 2000 ring cycles", bubble_phase_ns));
        return;
      end
    end
  endtask

  // String literals of two lengths pass through a string, so that neither is padded in a message
  function automatic string choice(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic bit bubble_reads_adjacency(int dest);
    return dest == down_dest[0] || dest == down_dest[1] || dest == down_dest[2];
  endfunction

  // Stream packet, or the one that leaves the free cycle: a second beat reads no protection entry, and a PRIMARY
  // packet among repaired ones reads no adjacency entry.
  function automatic packet_spec bubble_packet(bit adjacency, bit free, int n, output int dest, output int intent);
    packet_spec spec;
    if (free) begin
      spec = new_packet(1'b0, adjacency ? random_range(54, 64) : random_range(65, 100));
      dest = up_dest[n % 8];
      intent = OUTCOME_PRIMARY;
    end else if (adjacency) begin
      spec = srh_packet(1'b0, 6, 5, random_range(59, 64));
      spec.stated_length = 600;
      dest = down_dest[n % 3];
      intent = OUTCOME_REPAIRED;
    end else begin
      spec = new_packet(1'b0, random_range(54, 64));
      dest = up_dest[n % 8];
      intent = OUTCOME_PRIMARY;
    end
    return spec;
  endfunction

  // Cycle of the `count`-th advancing cycle after `from`
  function automatic longint advanced(longint from, int count, ref bit stalled[longint]);
    longint cycle = from;
    int     seen = 0;
    while (seen < count) begin
      cycle++;
      if (!stalled.exists(cycle))
        seen++;
    end
    return cycle;
  endfunction

  // One ring access against a beat in every cycle, from w + 3 until eight packets to the entry are taken after DONE,
  // with the free cycle planned at B0 + `planned`
  task automatic bubble_trial(bit [3:0] table_id, bit [3:0] opcode, int kind, int planned, ref int delay,
                              ref bubble_result results[$]);
    bit           adjacency = (table_id == TABLE_ADJACENCY);
    int           index = adjacency ? 8'h11 : up_dest[0];
    int           target_dest = adjacency ? down_dest[0] : up_dest[0];
    bit [15:0]    address = {table_id, 12'(index)};
    bit [127:0]   data = random_wide();
    bit [127:0]   expected;
    int           new_hop = -1;
    table_change  change = null;
    ring_frame    request;
    ring_frame    result;
    string        label;
    bit           ring_done = 0;
    longint       done_cycle = -1;
    longint       w = -1;
    longint       start = -1;
    longint       base = -1;
    longint       stall_at = -1;
    longint       offered = -1;
    int           free_position = -1;
    int           limit = ring_span(3000);
    int           waited = 0;
    packet_record records [$];
    int           last_id = board.packets_opened - 1;
    longint       accepted [$];
    bit           accepted_first [$];
    bit           accepted_reads [$];     // first beat of a packet that reads the adjacency table
    longint       drops [$];
    longint       output_low [$];
    longint       output_first = -1;
    longint       output_last = -1;
    bit           lost [longint];
    bit           stalled [longint];
    bit           read_at [longint];
    longint       departure [$];
    longint       departure_of [longint];
    longint       bubbles [$];
    longint       gaps [$];
    bit           window_free = 0;
    bubble_result entry;

    label = $sformatf("bubble trial %0d, %s %s, %s", results.size(), choice(adjacency, "adjacency", "protection"),
                      choice(opcode == OPCODE_WRITE, "write", "read"),
                      choice(kind == FREE_NONE, "no free cycle",
                             $sformatf("%s at B0%s%0d", choice(kind == FREE_GAP, "gap", "stall"), choice(planned < 0, "-", "+"),
                                       (planned < 0) ? -planned : planned)));
    if (kind != FREE_NONE && delay < 0) begin
      report_error($sformatf("%s: no bubble cycle measured to place the free cycle from", label));
      return;
    end

    // New entry, mirrored into the model
    if (opcode == OPCODE_WRITE) begin
      if (adjacency) begin
        bit [63:0] value = adjacency_entry(1'b1, 320 + results.size() % 8);
        change = new(CHANGE_ADJACENCY, index, board.model.adjacency[index], value);
        board.model.adjacency[index] = value;
        data[63:0] = value;
        new_hop = value[8:0];
      end else begin
        bit [31:0] value = protection_entry(1'b1, 1, 40 + results.size() % 8);
        change = new(CHANGE_PROTECTION, index, board.model.protection[index], value);
        board.model.protection[index] = value;
        data[31:0] = value;
        new_hop = value[8:0];
      end
      board.add_change(change);
    end
    expected = adjacency ? {64'd0, board.model.adjacency[index]} : {96'd0, board.model.protection[index]};

    request = new(8'd0, opcode, STATUS_NEW, address, data);
    request.label = label;
    if (change != null)
      change.request = request;
    bubble_align();
    fork
      // Ring side
      begin
        send_frame(request);
        ring_accesses++;
        check(!request.lost && request.status() == STATUS_ACCEPTED, $sformatf("%s: %s", label, request.describe()));
        if (!request.lost && request.status() == STATUS_ACCEPTED) begin
          poll_result(address, result);
          check(result.status() == STATUS_DONE, $sformatf("%s: finished with status %0d", label, result.status()));
          check(result.data() == ((opcode == OPCODE_WRITE) ? 128'd0 : expected),
                $sformatf("%s: result data %h, expected %h", label, result.data(), (opcode == OPCODE_WRITE) ? 128'd0 : expected));
          done_cycle = result.status_cycle;
          if (change != null)
            change.done_cycle = result.status_cycle;
        end
        ring_done = 1;
      end

      // Core side
      begin
        int queued = 0;
        int position = 0;
        int after_done = 0;
        bit feeding = 1;
        bit first_beat = 1;

        while (request.last_word_cycle < 0 && !ring_done && waited < limit) begin
          @(posedge clk);
          #(period_ns * 0.8);
          waited++;
        end
        w = request.last_word_cycle;
        feeding = (w >= 0);

        // A beat taken in cycle c is in stage 1 in c + 1 and in stage 6 in c + 6. A cycle of m_axis_tready low in t
        // stops the advance of t + 2, in which the skid holds two entries and takes a write.
        start = w + 3;
        if (w >= 0 && delay >= 0)
          base = w + delay;
        if (w >= 0 && kind == FREE_GAP) begin
          free_position = int'(base + planned - start) - (adjacency ? STAGE_ADJACENCY : STAGE_PROTECTION + 1);
          check(free_position >= 0, $sformatf("%s: the free cycle falls before the stream", label));
        end
        if (w >= 0 && kind == FREE_STALL) begin
          stall_at = base + planned;
          check(stall_at - 2 > core_cycle + 1, $sformatf("%s: the stall falls before the stream", label));
          window_ready_low(stall_at - 2, 1);
        end

        while (feeding || (waited < limit && (send_queue.size() > 0 || sending != null || board.pending.size() > 0 ||
                                                output_bytes.size() > 0))) begin
          while (feeding && send_queue.size() < 4) begin
            int         dest;
            int         intent;
            bit         free = (position == free_position);
            packet_spec spec = bubble_packet(adjacency, free, queued, dest, intent);
            if (ring_done && !free) begin
              dest = target_dest;
              after_done++;
            end
            queue_packet(spec, dest, $sformatf("%s packet %0d", label, queued), intent, 0, 0, start);
            position += (spec.length + 63) / 64;
            queued++;
            if (after_done >= 8)
              feeding = 0;
          end
          @(posedge clk);
          #(period_ns * 0.8);
          waited++;
          if (waited >= limit)
            feeding = 0;

          foreach (board.pending[p])
            if (board.pending[p].id > last_id) begin
              records.push_back(board.pending[p]);
              last_id = board.pending[p].id;
            end
          if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
            accepted.push_back(core_cycle);
            accepted_first.push_back(first_beat);
            accepted_reads.push_back(first_beat && adjacency && bubble_reads_adjacency(s_axis_tuser[10:0]));
            first_beat = s_axis_tlast;
          end else if (s_axis_tvalid === 1'b1)
            drops.push_back(core_cycle);
          if (m_axis_tvalid === 1'b1) begin
            if (output_first < 0)
              output_first = core_cycle;
            output_last = core_cycle;
          end else if (output_first >= 0)
            output_low.push_back(core_cycle);
        end
      end
    join
    check(waited < limit, $sformatf("%s: did not drain in %0d cycles", label, limit));
    if (w < 0 || accepted.size() == 0) begin
      report_error($sformatf("%s: no stream ran", label));
      return;
    end

    // Lost stage-1 slots. With a beat offered in every cycle, ingress holds two beats after a cycle in which it kept
    // its head (a bubble or a stall), and s_axis_tready is low in the next cycle and in no other.
    foreach (drops[n])
      lost[drops[n] - 1] = 1;
    if (stall_at >= 0) begin
      stalled[stall_at] = 1;
      check(lost.exists(stall_at), $sformatf("%s: no s_axis_tready drop in cycle %0d after the stall", label, stall_at + 1));
    end
    foreach (drops[n])
      if (!stalled.exists(drops[n] - 1))
        bubbles.push_back(drops[n] - 1);

    // Datapath reads. A first beat reads the protection table in its stage-1 slot and a repaired packet the adjacency
    // table five advancing cycles later.
    for (longint cycle = accepted[0] + 1; departure.size() < accepted.size() && cycle < accepted[0] + limit; cycle++)
      if (!lost.exists(cycle) && accepted[departure.size()] < cycle)
        departure.push_back(cycle);
    foreach (departure[n]) begin
      if (accepted_first[n])
        departure_of[accepted[n]] = departure[n];
      if (!adjacency && accepted_first[n])
        read_at[departure[n]] = 1;
      if (adjacency && accepted_reads[n])
        read_at[advanced(departure[n], STAGE_ADJACENCY - STAGE_PROTECTION, stalled)] = 1;
      if (kind == FREE_GAP && !adjacency && !accepted_first[n])
        offered = departure[n];
      if (kind == FREE_GAP && adjacency && accepted_first[n] && !accepted_reads[n])
        offered = advanced(departure[n], STAGE_ADJACENCY - STAGE_PROTECTION, stalled);
    end
    if (kind == FREE_STALL)
      offered = stall_at;

    // No free cycle in the 32 before a bubble
    foreach (bubbles[n]) begin
      string found = "";
      for (longint cycle = bubbles[n] - BUBBLE_WAIT; cycle < bubbles[n]; cycle++)
        if (!read_at.exists(cycle))
          found = {found, $sformatf(" %0d (B-%0d)", cycle, bubbles[n] - cycle)};
      check(found == "", $sformatf("%s: bubble in cycle %0d with a free cycle in the 32 before it, at%s", label, bubbles[n],
                                   found));
    end

    // Exactly one bubble without a free cycle
    if (kind == FREE_NONE) begin
      check(bubbles.size() == 1, $sformatf("%s: %0d bubbles, expected exactly one", label, bubbles.size()));
      if (bubbles.size() > 0 && delay < 0) begin
        delay = int'(bubbles[0] - w);
        base = bubbles[0];
        // Word 9 is taken half a ring cycle after its drive, req rises within three ring cycles after that, and the
        // longest core access takes 44 cycles from req.
        check(delay > BUBBLE_WAIT && delay <= ring_span(18) + 44,
              $sformatf("%s: bubble at w + %0d, outside w + 33 to the longest access", label, delay));
      end
    end

    // Bubble in B0 unless a free cycle falls in the 32 before it
    if (base >= 0) begin
      for (longint cycle = base - BUBBLE_WAIT; cycle < base; cycle++)
        if (!read_at.exists(cycle))
          window_free = 1;
      check(kind != FREE_NONE || !window_free, $sformatf("%s: the stream left a free cycle in the wait", label));
      if (window_free)
        check(bubbles.size() == 0, $sformatf("%s: free cycle in the wait, yet a bubble in cycle %0d (B0 %0d)", label,
                                             (bubbles.size() > 0) ? bubbles[0] : -1, base));
      else
        check(bubbles.size() == 1 && bubbles[0] == base,
              $sformatf("%s: %0d bubbles, first in %0d, expected one in B0 %0d (w %0d)", label, bubbles.size(),
                        (bubbles.size() > 0) ? bubbles[0] : -1, base, w));
    end

    // Output gap twelve cycles after the empty slot
    foreach (output_low[n])
      if (output_low[n] < output_last)
        gaps.push_back(output_low[n]);
    check(gaps.size() == bubbles.size(), $sformatf("%s: %0d output gaps for %0d bubbles", label, gaps.size(), bubbles.size()));
    if (kind != FREE_STALL && gaps.size() == bubbles.size())
      foreach (gaps[n])
        check(gaps[n] == bubbles[n] + LATENCY - STAGE_PROTECTION,
              $sformatf("%s: output gap in %0d for the bubble in %0d", label, gaps[n], bubbles[n]));

    // No packet late without a bubble or the stall
    check(drops.size() == bubbles.size() + stalled.num(),
          $sformatf("%s: %0d s_axis_tready drops for %0d bubbles and %0d stalls", label, drops.size(), bubbles.size(),
                    stalled.num()));
    foreach (records[n]) begin
      longint latency = records[n].output_cycle - records[n].first_cycle;
      if (kind == FREE_STALL)
        check(latency <= LATENCY + lost.num(), $sformatf("%s: packet %0d latency %0d", label, records[n].id, latency));
      else if (departure_of.exists(records[n].first_cycle))
        check(latency == departure_of[records[n].first_cycle] - records[n].first_cycle - 1 + LATENCY,
              $sformatf("%s: packet %0d in at %0d latency %0d, expected %0d", label, records[n].id, records[n].first_cycle,
                        latency, departure_of[records[n].first_cycle] - records[n].first_cycle - 1 + LATENCY));
      else
        report_error($sformatf("%s: packet %0d in at %0d not seen by the trial", label, records[n].id, records[n].first_cycle));
    end

    // New entry in later packets and in a read-back
    if (opcode == OPCODE_WRITE) begin
      int used = 0;
      foreach (records[n])
        if (records[n].matched != null) begin
          if (records[n].dest == target_dest && done_cycle >= 0 && records[n].first_cycle > done_cycle) begin
            check(records[n].matched.next_hop == new_hop, $sformatf("%s: packet %0d after DONE went to %0d, expected %0d",
                                                                    label, records[n].id, records[n].matched.next_hop,
                                                                    new_hop));
            used++;
          end
        end
      check(used > 0, $sformatf("%s: no packet taken after DONE used the entry", label));
      ring_read_check(table_id, 12'(index), expected);
    end

    entry.opcode = opcode;
    entry.kind = kind;
    entry.offset = (offered >= 0 && base >= 0) ? int'(offered - base) : 0;
    entry.bubbles = bubbles.size();
    results.push_back(entry);
    idle_cycles(ring_span(20));
  endtask

  function automatic string bubble_offset(int offset);
    return (offset < 0) ? $sformatf("B-%0d", -offset) : (offset == 0) ? "B" : $sformatf("B+%0d", offset);
  endfunction

  task automatic bubble_table(bit [3:0] table_id);
    bubble_result results [$];
    int           delay = -1;
    int           stall_offsets [4] = '{-3, -2, -1, 1};
    string        name = choice(table_id == TABLE_ADJACENCY, "adjacency", "protection");
    string        lines [3] = '{"", "", ""};
    string        plain = "";
    bit           gap_reached [int];
    bit           stall_reached [int];
    int           later = 0;

    bubble_trial(table_id, OPCODE_WRITE, FREE_NONE, 0, delay, results);
    for (int offset = -36; offset <= 3; offset++)
      bubble_trial(table_id, OPCODE_WRITE, FREE_GAP, offset, delay, results);
    bubble_trial(table_id, OPCODE_READ, FREE_NONE, 0, delay, results);
    for (int offset = -3; offset <= 0; offset++)
      bubble_trial(table_id, OPCODE_READ, FREE_GAP, offset, delay, results);
    foreach (stall_offsets[n])
      bubble_trial(table_id, OPCODE_WRITE, FREE_STALL, stall_offsets[n], delay, results);
    bubble_trial(table_id, OPCODE_WRITE, FREE_NONE, 0, delay, results);

    foreach (results[n]) begin
      string item = $sformatf(" %s %s", bubble_offset(results[n].offset), choice(results[n].bubbles > 0, "bubble", "none"));
      if (results[n].kind == FREE_NONE)
        plain = {plain, $sformatf(", %s %s", choice(results[n].opcode == OPCODE_WRITE, "write", "read"),
                                  choice(results[n].bubbles == 1, "one bubble", $sformatf("%0d bubbles", results[n].bubbles)))};
      else if (results[n].kind == FREE_STALL) begin
        lines[2] = {lines[2], item};
        stall_reached[results[n].offset] = 1;
      end else if (results[n].opcode == OPCODE_READ)
        lines[1] = {lines[1], item};
      else begin
        lines[0] = {lines[0], item};
        gap_reached[results[n].offset] = 1;
        if (results[n].offset >= 0)
          later++;
      end
    end
    $display("CHECK ring bubble %s: B = w + %0d without a free cycle (%s); free cycle, write:%s; read:%s; stall:%s; reached %s%s%s and %0d at B or later, stall %s%s",
             name, delay, plain.substr(2, plain.len() - 1), lines[0], lines[1], lines[2],
             choice(gap_reached.exists(-3), "B-3 ", ""), choice(gap_reached.exists(-2), "B-2 ", ""),
             choice(gap_reached.exists(-1), "B-1", ""), later, choice(stall_reached.exists(-2), "B-2 ", ""),
             choice(stall_reached.exists(-1), "B-1", ""));
    check(gap_reached.exists(-3) && gap_reached.exists(-2) && gap_reached.exists(-1) && later >= 2,
          $sformatf("ring bubble %s: the gaps did not reach B-3, B-2, B-1 and B onwards", name));
    check(stall_reached.exists(-2) && stall_reached.exists(-1),
          $sformatf("ring bubble %s: the stalls did not reach B-2 and B-1", name));
  endtask

  task automatic test_ring_bubble();
    write_standard_tables();
    bubble_phase_ns = -1.0;
    bubble_table(TABLE_PROTECTION);
    bubble_table(TABLE_ADJACENCY);
    check_counters("after the bubble trials");
  endtask

  // START
  // Inputs idle and both resets asserted from time zero; the crossing run starts from random inputs instead.
  task automatic start_up(bit random_start);
    rst_n = random_start ? random_word() % 2 : 1'b0;
    ring_rst_n = random_start ? random_word() % 2 : 1'b0;
    s_axis_tvalid = random_start ? random_word() % 2 : 1'b0;
    s_axis_tdata = {16{random_word()}};
    s_axis_tkeep = {random_word(), random_word()};
    s_axis_tlast = 1'b0;
    s_axis_tuser = random_word();
    m_axis_tready = random_start ? random_word() % 2 : 1'b1;
    fail_valid = random_start ? random_word() % 2 : 1'b0;
    fail_index = random_word();
    fail_up = random_word() % 2;
    ring_in_valid = random_start ? random_word() % 2 : 1'b0;
    ring_in_first = random_word() % 2;
    ring_in_data = random_word();
    scan_en = 1'b0;
    scan_in = 16'd0;

    // Random traffic into an unreset design
    if (random_start) begin
      clocks_running = 1;
      repeat (random_range(5, 40)) begin
        #(period_ns * 0.5 + 0.013);
        s_axis_tvalid = random_word() % 2;
        s_axis_tdata = {16{random_word()}};
        s_axis_tkeep = {random_word(), random_word()};
        s_axis_tlast = random_word() % 2;
        s_axis_tuser = random_word();
        m_axis_tready = random_word() % 2;
        fail_valid = random_word() % 2;
        fail_index = random_word();
        ring_in_valid = random_word() % 2;
        ring_in_first = random_word() % 2;
        ring_in_data = random_word();
        #(period_ns * 0.5 - 0.013);
      end
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      s_axis_tvalid = 1'b0;
      fail_valid = 1'b0;
      ring_in_valid = 1'b0;
      m_axis_tready = 1'b1;
    end

    // Both resets together at their minimum length
    core_reset_fall = core_cycle;
    core_reset_fall_ns = $realtime;
    core_reset_length = RESET_CYCLES;
    ring_reset_fall = ring_cycle;
    ring_reset_length = RING_RESET_CYCLES + 1;
    drivers_running = 1;
    clocks_running = 1;
    while (rst_n !== 1'b1 || ring_rst_n !== 1'b1)
      @(posedge clk);
    idle_cycles(RESET_EXIT + 2);
    checks_enabled = 1;
    idle_cycles(10);
  endtask

  // MAIN
  initial begin
    core_cycle = 0;
    error_count = 0;
    check_count = 0;
    clocks_running = 0;
    drivers_running = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 5.0;
    ring_phase_ns = 0.3;
    if (test_name == "crossing")
      ring_phase_ns = 0.05 + 0.25 * random_range(0, 19) + 0.001 * random_range(0, 140);

    board = new();
    sending = null;
    send_beat = 0;
    send_gap = 0;
    sending_started = 0;
    input_hold = 0;
    s_accept = 0;
    input_record = null;
    fail_accept = 0;
    events_accepted = 0;
    last_event_cycle = -1;
    ready_mode = 0;
    ready_percent = 100;
    ready_position = 0;
    output_head_marked = 0;
    output_packets = 0;
    hold_previous = 0;
    accepted_bytes = 0;
    accepted_beats = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    input_stall_cycles = 0;
    output_idle_cycles = 0;
    busy_check = 0;
    busy_started = 0;
    busy_target = 0;
    core_reset_request = 0;
    core_reset_at = 0;
    core_reset_length = 0;
    core_reset_fall = 0;
    core_reset_rise = -1;
    core_reset_fall_ns = 0.0;
    core_reset_rise_ns = 0.0;
    fail_ready_rise = -1;
    first_event_after_reset = -1;
    first_beat_after_reset = -1;
    checks_enabled = 0;
    outputs_judged = 0;
    ring_cycle = 0;
    ring_sending = null;
    ring_word = 0;
    ring_word_gap_percent = 0;
    ring_garbage = 0;
    for (int n = 0; n < 4; n++) begin
      line_valid[n] = 0;
      line_first[n] = 0;
      line_data[n] = 0;
      line_frame[n] = null;
      line_word[n] = 0;
      line_checked[n] = 0;
    end
    ring_reset_request = 0;
    ring_reset_at = 0;
    ring_reset_length = 0;
    ring_reset_fall = 0;
    ring_reset_rise = -1;
    ring_frames_checked = 0;
    ring_accesses = 0;
    background_stop = 0;

    case (test_name)
      "workload":    watchdog_ns = 400_000;
      "crossing":    watchdog_ns = 400_000;
      "tables":      watchdog_ns = 700_000;
      "ring_bubble": watchdog_ns = 400_000;
      default:       watchdog_ns = 300_000;
    endcase
    $display("RUN %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    start_up(test_name == "crossing");
    case (test_name)
      "workload":     test_workload();
      "outcomes":     test_outcomes();
      "backpressure": test_backpressure();
      "stalls":       test_stalls();
      "tables": begin
        test_tables();
        core_reset();
        idle_cycles(ring_span(100));
        test_ring_bubble();
      end
      "events":       test_events();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "crossing":     test_crossing();
      "back_to_back": test_back_to_back();
      "ring_bubble":  test_ring_bubble();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_drain(1000);
    check(output_bytes.size() == 0, "a packet was left half output");
    check(board.packets_opened == board.packets_checked + board.packets_flushed,
          $sformatf("%0d packets in, %0d checked out, %0d discarded by core resets", board.packets_opened,
                    board.packets_checked, board.packets_flushed));
    $display("FIGURE cycles %0d", core_cycle);
    $display("SUMMARY %s: %0d checks, %0d packets checked, %0d ring frames, %0d ring accesses, %0d events, %0d errors",
             test_name, check_count, board.packets_checked, ring_frames_checked, ring_accesses, events_accepted, error_count);
    if (error_count == 0 && board.packets_checked > 0)
      $display("BENCH PASS");
    else begin
      if (board.packets_checked == 0)
        $display("ERROR no packet was checked");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    report_error($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    $display("SUMMARY %s: stopped by the watchdog, %0d errors", test_name, error_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
