package molokai_tb_pkg;

  import molokai_model_pkg::*;

  typedef byte unsigned byte_queue_t[$];

  // RING FRAME CODES
  localparam bit [3:0] OPCODE_READ = 4'd1;
  localparam bit [3:0] OPCODE_WRITE = 4'd2;
  localparam bit [3:0] OPCODE_RESULT = 4'd3;

  localparam bit [3:0] STATUS_NEW = 4'd0;
  localparam bit [3:0] STATUS_ACCEPTED = 4'd1;
  localparam bit [3:0] STATUS_BUSY = 4'd2;
  localparam bit [3:0] STATUS_CORE_RESET = 4'd3;
  localparam bit [3:0] STATUS_PENDING = 4'd4;
  localparam bit [3:0] STATUS_DONE = 4'd5;
  localparam bit [3:0] STATUS_FAILED = 4'd6;
  localparam bit [3:0] STATUS_NONE = 4'd7;
  localparam bit [3:0] STATUS_BAD_OPCODE = 4'd8;

  localparam bit [3:0] TABLE_PROTECTION = 4'd0;
  localparam bit [3:0] TABLE_ADJACENCY = 4'd1;
  localparam bit [3:0] TABLE_REPAIR = 4'd2;
  localparam bit [3:0] TABLE_CONTROL = 4'd3;
  localparam bit [3:0] TABLE_COUNTERS = 4'd4;

  // PIPELINE TIMING
  localparam int LATENCY = 13;           // first beat in to first beat out, no stall
  localparam int STAGE_PROTECTION = 1;   // protection read issued
  localparam int STAGE_PRIMARY = 3;      // primary liveness read
  localparam int STAGE_REPAIR = 4;       // repair read issued, epoch sampled
  localparam int STAGE_ADJACENCY = 6;    // adjacency read issued
  localparam int STAGE_RECHECK = 8;      // egress liveness recheck
  localparam int EVENT_DELAY = 3;        // an event accepted in cycle t is seen by a read in t+3

  localparam int COUNTER_COUNT = 7;

  // RUN STATE
  longint      core_cycle;
  int          error_count;
  int          check_count;
  int unsigned random_state;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR cycle %0d: %s", core_cycle, message);
    else if (error_count == 31)
      $display("ERROR cycle %0d: further errors not printed", core_cycle);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      report_error(message);
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps runs repeatable in both simulators and independent of $urandom.
  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1234_5678;
    repeat (8)
      void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Nonzero SID whose adjacency key (byte 5 on the wire) is given
  function automatic bit [127:0] random_sid(bit [7:0] key);
    bit [127:0] sid = random_wide();
    sid[87:80] = key;
    sid[127:120] = sid[127:120] | 8'h20;
    return sid;
  endfunction

  // PACKET BUILDER
  class packet_spec;
    int        length = 64;             // bytes on the wire
    int        stated_length = -1;      // length that the payload length field describes
    int        payload_length = -1;     // explicit payload length field
    bit        vlan;
    bit [15:0] outer_type = 16'h86dd;
    bit [15:0] tag_type = 16'h8100;
    bit [15:0] inner_type = 16'h86dd;
    bit [3:0]  version = 4'd6;
    bit [7:0]  next_header = 8'd17;
    bit        srh;
    bit [7:0]  srh_next_header = 8'd6;
    bit [7:0]  routing_type = 8'd4;
    int        last_entry;
    int        segments_left;
    int        header_length = -1;      // Hdr Ext Len, default 2 * (last_entry + 1)
    int        segment_bytes = -1;      // bytes of segment list and TLVs, default from Hdr Ext Len

    function int l3_offset();
      return vlan ? 18 : 14;
    endfunction

    function int header_bytes();
      int length_field = (header_length < 0) ? 2 * (last_entry + 1) : header_length;
      return l3_offset() + 40 + (srh ? 8 + 8 * length_field : 0);
    endfunction

    function int insert_offset();
      int s = l3_offset() + 40;
      if (!srh)
        return s;
      if (segments_left <= last_entry)
        return s + 8 + 16 * (segments_left + 1);
      return s + 8 + 16 * (last_entry + 1);
    endfunction

    function byte_queue_t build();
      byte_queue_t bytes;
      int          l3;
      int          length_field;
      int          body;
      int          stated;
      int          field;
      bit [19:0]   flow = 20'(random_word());
      bit [7:0]    traffic_class = 8'(random_word());

      // Ethernet
      repeat (12)
        bytes.push_back(8'(random_word()));
      if (vlan) begin
        bytes.push_back(tag_type[15:8]);
        bytes.push_back(tag_type[7:0]);
        bytes.push_back(8'(random_range(0, 15)));
        bytes.push_back(8'(random_word()));
        bytes.push_back(inner_type[15:8]);
        bytes.push_back(inner_type[7:0]);
      end else begin
        bytes.push_back(outer_type[15:8]);
        bytes.push_back(outer_type[7:0]);
      end
      l3 = bytes.size();

      // IPv6 header, payload length filled in below
      bytes.push_back({version, traffic_class[7:4]});
      bytes.push_back({traffic_class[3:0], flow[19:16]});
      bytes.push_back(flow[15:8]);
      bytes.push_back(flow[7:0]);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(srh ? 8'd43 : next_header);
      bytes.push_back(8'd64);
      repeat (32)
        bytes.push_back(8'(random_word()));

      // Segment routing header
      if (srh) begin
        length_field = (header_length < 0) ? 2 * (last_entry + 1) : header_length;
        bytes.push_back(srh_next_header);
        bytes.push_back(8'(length_field));
        bytes.push_back(routing_type);
        bytes.push_back(8'(segments_left));
        bytes.push_back(8'(last_entry));
        bytes.push_back(8'h00);
        bytes.push_back(8'(random_word()));
        bytes.push_back(8'(random_word()));
        body = (segment_bytes < 0) ? 8 * length_field : segment_bytes;
        repeat (body)
          bytes.push_back(8'(random_word()));
      end

      // Payload up to the longer of both lengths, then cut to the wire length
      stated = (stated_length < 0) ? length : stated_length;
      while (bytes.size() < stated || bytes.size() < length)
        bytes.push_back(8'(random_word()));
      while (bytes.size() > length)
        void'(bytes.pop_back());
      field = (payload_length < 0) ? stated - l3 - 40 : payload_length;
      if (field < 0)
        field = 0;
      if (field > 65535)
        field = 65535;
      if (bytes.size() > l3 + 5) begin
        bytes[l3 + 4] = 8'(field >> 8);
        bytes[l3 + 5] = 8'(field);
      end
      return bytes;
    endfunction
  endclass

  // RING FRAME
  class ring_frame;
    bit [15:0] sent [10];
    bit [15:0] received [10];
    int        received_count;
    bit        complete;
    bit        lost;
    longint    first_word_ring;    // ring cycle in which word 0 was driven
    longint    last_word_cycle;    // core cycle in which word 9 was driven
    longint    status_cycle;       // core cycle in which word 0 came back
    real       status_time;        // and its simulation time in ns
    real       not_before_ns;      // earliest time for word 0
    string     label;

    function new(bit [7:0] hop, bit [3:0] opcode, bit [3:0] status, bit [15:0] address, bit [127:0] data);
      sent[0] = {hop, opcode, status};
      sent[1] = address;
      for (int w = 0; w < 8; w++)
        sent[2 + w] = data[16 * w +: 16];
      first_word_ring = -1;
      last_word_cycle = -1;
      status_cycle = -1;
      status_time = 0.0;
      not_before_ns = 0.0;
      received_count = 0;
      complete = 0;
      lost = 0;
      label = "";
    endfunction

    function bit [3:0] status();
      return received[0][3:0];
    endfunction

    function bit [127:0] data();
      bit [127:0] value;
      for (int w = 0; w < 8; w++)
        value[16 * w +: 16] = received[2 + w];
      return value;
    endfunction

    function string describe();
      return $sformatf("frame %s sent %h %h received %h %h data %h", label, sent[0], sent[1],
                       received[0], received[1], data());
    endfunction
  endclass

  // LIVENESS HISTORY
  // Events by next hop with their acceptance cycle, so that a read in any cycle can be answered.
  class liveness_history;
    longint change_cycle [512][$];
    bit     change_up    [512][$];

    function void clear();
      for (int i = 0; i < 512; i++) begin
        change_cycle[i].delete();
        change_up[i].delete();
      end
    endfunction

    function void add(int index, bit up, longint cycle);
      change_cycle[index].push_back(cycle);
      change_up[index].push_back(up);
    endfunction

    function bit value_at(int index, longint cycle);
      for (int n = change_cycle[index].size() - 1; n >= 0; n--)
        if (change_cycle[index][n] + EVENT_DELAY <= cycle)
          return change_up[index][n];
      return 1'b1;
    endfunction

    function bit current(int index);
      int size = change_up[index].size();
      return (size == 0) ? 1'b1 : change_up[index][size - 1];
    endfunction
  endclass

  // LIVENESS READ WINDOWS
  // Events around one liveness read, sorted by the read's bounds from c0 and u as the ports show them.
  localparam int WINDOW_PRIMARY = 0;
  localparam int WINDOW_RECHECK = 1;

  function automatic string cycle_name(string base, longint offset);
    if (offset < 0)
      return $sformatf("%s-%0d", base, -offset);
    return $sformatf("%s+%0d", base, offset);
  endfunction

  class window_tally;
    string name;
    int    kind;
    int    seen_count;
    int    free_count;
    int    not_seen_count;
    int    planned;                // u - c0 - 13 that the stalls are built for
    int    delay_low;
    int    delay_high;
    string free_outcomes;

    function new(string name, int kind, int planned);
      this.name = name;
      this.kind = kind;
      this.planned = planned;
      seen_count = 0;
      free_count = 0;
      not_seen_count = 0;
      delay_low = 1000;
      delay_high = -1;
      free_outcomes = "";
    endfunction

    function int stage();
      return (kind == WINDOW_PRIMARY) ? STAGE_PRIMARY : STAGE_RECHECK;
    endfunction

    // Last cycle whose event the read must see, and first cycle whose event it must not
    function longint bound_low(longint first);
      return first + stage() - EVENT_DELAY;
    endfunction

    function longint bound_high(longint offered);
      return offered - (LATENCY - stage()) - (EVENT_DELAY - 1);
    endfunction

    // Only delayed packets with the event from one cycle before the low bound to one after the high bound count.
    function bit in_range(longint first, longint offered, longint taken);
      return offered - first > LATENCY && taken >= bound_low(first) - 1 && taken <= bound_high(offered) + 1;
    endfunction

    function void judge(longint first, longint offered, longint taken, bit seen, string event_name, string outcome);
      string where = $sformatf("%s: %s event taken at %s, packet in at %0d and out at %s", name, event_name,
                               cycle_name("c0", taken - first), first, cycle_name("c0", offered - first));
      int    delay = int'(offered - first) - LATENCY;
      if (!in_range(first, offered, taken))
        return;
      if (delay < delay_low)
        delay_low = delay;
      if (delay > delay_high)
        delay_high = delay;
      if (taken <= bound_low(first)) begin
        seen_count++;
        check(seen, $sformatf("%s, at or before the bound %s, not seen: %s", where, cycle_name("c0", bound_low(first) - first),
                              outcome));
      end else if (taken >= bound_high(offered)) begin
        not_seen_count++;
        check(!seen, $sformatf("%s, at or after the bound %s, seen: %s", where, cycle_name("u", bound_high(offered) - offered),
                               outcome));
      end else begin
        free_count++;
        free_outcomes = {free_outcomes, $sformatf(" %s/%s %s %s", cycle_name("c0", taken - first), cycle_name("u", taken - offered),
                                                  event_name, outcome)};
      end
    endfunction

    function void report();
      $display("CHECK window %s: %0d seen, %0d free, %0d not seen, u - c0 - %0d from %0d to %0d", name, seen_count,
               free_count, not_seen_count, LATENCY, delay_low, delay_high);
      $display("CHECK window %s free:%s", name, free_outcomes);
      check(delay_low == planned && delay_high == planned,
            $sformatf("window %s: u - c0 - %0d from %0d to %0d, built for %0d", name, LATENCY, delay_low, delay_high, planned));
      check(seen_count > 0 && free_count > 0 && not_seen_count > 0,
            $sformatf("window %s: a region is empty (%0d seen, %0d free, %0d not seen)", name, seen_count, free_count,
                      not_seen_count));
    endfunction
  endclass

  // TABLE CHANGE IN FLIGHT
  localparam int CHANGE_PROTECTION = 0;
  localparam int CHANGE_EPOCH = 1;
  localparam int CHANGE_ADJACENCY = 2;

  class table_change;
    int         kind;
    int         index;
    bit [127:0] old_value;
    bit [127:0] new_value;
    ring_frame  request;        // the write, whose word 9 starts the window
    longint     done_cycle;     // DONE seen, -1 until then
    bit         used_after;     // a packet was seen with the new value

    function new(int kind, int index, bit [127:0] old_value, bit [127:0] new_value);
      this.kind = kind;
      this.index = index;
      this.old_value = old_value;
      this.new_value = new_value;
      request = null;
      done_cycle = -1;
      used_after = 0;
    endfunction

    function longint start_cycle();
      if (request == null || request.last_word_cycle < 0)
        return 64'h7fff_ffff_ffff_ffff;
      return request.last_word_cycle;
    endfunction

    function int read_stage();
      case (kind)
        CHANGE_PROTECTION: return STAGE_PROTECTION;
        CHANGE_EPOCH:      return STAGE_REPAIR;
        default:           return STAGE_ADJACENCY;
      endcase
    endfunction

    function void apply(molokai_model model, bit use_after);
      bit [127:0] value = use_after ? new_value : old_value;
      case (kind)
        CHANGE_PROTECTION: model.protection[index] = value[31:0];
        CHANGE_EPOCH:      model.epoch = value[0];
        default:           model.adjacency[index] = value[63:0];
      endcase
    endfunction
  endclass

  // PACKET TO SEND
  class send_item;
    byte_queue_t data;
    bit [10:0]   dest;
    int          gaps [$];       // idle cycles before each beat
    longint      start_cycle;    // not offered before this cycle
    int          intent;         // outcome the case is built for, -1 for any
    string       label;

    function int beats();
      return (data.size() + 63) / 64;
    endfunction
  endclass

  // PACKET RECORD
  class packet_record;
    int          id;
    int          intent;
    string       label;
    bit [10:0]   dest;
    longint      first_cycle;     // first beat accepted
    longint      output_cycle;    // first beat valid on m_axis
    byte_queue_t data;
    bit          complete;
    model_result matched;
  endclass

  // SCOREBOARD
  class scoreboard;
    molokai_model    model;
    liveness_history liveness;
    table_change     changes [$];
    packet_record    pending [$];
    packet_record    last_checked;
    longint          count_low [COUNTER_COUNT];
    longint          count_high [COUNTER_COUNT];
    int              packets_opened;
    int              packets_checked;
    int              packets_flushed;
    int              outcome_seen [3];
    int              class_seen [4];
    int              repaired_seen [4][4];   // class, SID count
    int              truncated_seen;
    int              egress_down_seen;
    int              alternatives_seen;

    function new();
      model = new();
      liveness = new();
      clear_counts();
      packets_opened = 0;
      packets_checked = 0;
      packets_flushed = 0;
      truncated_seen = 0;
      egress_down_seen = 0;
      alternatives_seen = 0;
      foreach (outcome_seen[n])
        outcome_seen[n] = 0;
      foreach (class_seen[n])
        class_seen[n] = 0;
      foreach (repaired_seen[n, k])
        repaired_seen[n][k] = 0;
    endfunction

    function void clear_counts();
      for (int c = 0; c < COUNTER_COUNT; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
    endfunction

    function void count_event();
      count_low[6]++;
      count_high[6]++;
    endfunction

    function packet_record open_packet(bit [10:0] dest, longint cycle, string label);
      packet_record record = new();
      record.id = packets_opened++;
      record.dest = dest;
      record.first_cycle = cycle;
      record.output_cycle = -1;
      record.label = label;
      record.intent = -1;
      record.complete = 0;
      pending.push_back(record);
      return record;
    endfunction

    // Core reset: packets in flight are discarded, the vector is all up and the counters are 0.
    function void core_reset();
      packets_flushed += pending.size();
      pending.delete();
      liveness.clear();
      clear_counts();
    endfunction

    function void add_change(table_change change);
      changes.push_back(change);
    endfunction

    // A change that ended before the oldest packet in flight started applies to every later packet.
    function void retire_changes();
      longint oldest = (pending.size() > 0) ? pending[0].first_cycle : core_cycle;
      while (changes.size() > 0 && changes[0].done_cycle >= 0 && changes[0].done_cycle < oldest)
        void'(changes.pop_front());
    endfunction

    function model_result evaluate(packet_record record, bit primary_up);
      bit [8:0]    primary = model.protection[record.dest][8:0];
      model_result result;
      model.live[primary] = primary_up;
      result = model.process(record.data, record.dest);
      model.live[primary] = 1'b1;
      return result;
    endfunction

    function bit same_packet(model_result result, byte_queue_t data, bit [8:0] next_hop);
      if (result.next_hop != next_hop || result.bytes.size() != data.size())
        return 0;
      foreach (data[q])
        if (data[q] != result.bytes[q])
          return 0;
      return 1;
    endfunction

    function string difference(model_result result, byte_queue_t data, bit [8:0] next_hop);
      int first = -1;
      int common = (data.size() < result.bytes.size()) ? data.size() : result.bytes.size();
      for (int q = 0; q < common && first < 0; q++)
        if (data[q] != result.bytes[q])
          first = q;
      if (first >= 0)
        return $sformatf("outcome %s class %s next hop %0d/%0d length %0d/%0d, first differing byte %0d (beat %0d lane %0d) %h/%h",
                         result.outcome.name(), result.packet_class.name(), next_hop, result.next_hop,
                         data.size(), result.bytes.size(), first, first / 64, first % 64, data[first],
                         result.bytes[first]);
      return $sformatf("outcome %s class %s next hop %0d/%0d length %0d/%0d, bytes agree over the common length",
                       result.outcome.name(), result.packet_class.name(), next_hop, result.next_hop,
                       data.size(), result.bytes.size());
    endfunction

    // Every result that the specification allows for this packet, given when it entered and left.
    function void alternatives(packet_record record, ref model_result results[$], ref int change_state[$]);
      table_change open_changes [$];
      bit          allow_before [$];
      bit          allow_after [$];
      longint      first = record.first_cycle;
      longint      last = record.output_cycle;
      int          combinations;

      foreach (changes[n]) begin
        int     stage = changes[n].read_stage();
        longint earliest = first + stage;
        longint latest = last - (LATENCY - stage);
        longint done = (changes[n].done_cycle < 0) ? 64'h7fff_ffff_ffff_ffff : changes[n].done_cycle;
        bit     may_be_old = (earliest <= done) && !changes[n].used_after;
        bit     may_be_new = (latest >= changes[n].start_cycle());
        open_changes.push_back(changes[n]);
        allow_before.push_back(may_be_old);
        allow_after.push_back(may_be_new);
      end

      combinations = 1 << open_changes.size();
      for (int combination = 0; combination < combinations; combination++) begin
        bit usable = 1;
        foreach (open_changes[n]) begin
          bit use_after = combination[n];
          if (use_after ? !allow_after[n] : !allow_before[n])
            usable = 0;
        end
        if (!usable)
          continue;
        foreach (open_changes[n])
          open_changes[n].apply(model, combination[n]);
        add_liveness_alternatives(record, results, change_state, combination);
        for (int n = open_changes.size() - 1; n >= 0; n--)
          open_changes[n].apply(model, 1'b1);
      end
    endfunction

    // Primary check in stage 3 and egress recheck in stage 8, at least five cycles apart.
    function void add_liveness_alternatives(packet_record record, ref model_result results[$],
                                            ref int change_state[$], input int state);
      bit [8:0]    primary = model.protection[record.dest][8:0];
      longint      primary_first = record.first_cycle + STAGE_PRIMARY;
      longint      primary_last = record.output_cycle - (LATENCY - STAGE_PRIMARY);
      longint      down_first = -1;
      bit          can_be_up = 0;
      model_result result;

      if (primary_last < primary_first)
        primary_last = primary_first;
      for (longint p = primary_first; p <= primary_last; p++) begin
        if (liveness.value_at(primary, p))
          can_be_up = 1;
        else if (down_first < 0)
          down_first = p;
      end

      if (can_be_up) begin
        results.push_back(evaluate(record, 1'b1));
        change_state.push_back(state);
      end
      if (down_first < 0)
        return;

      result = evaluate(record, 1'b0);
      if (result.outcome != OUTCOME_REPAIRED) begin
        results.push_back(result);
        change_state.push_back(state);
      end else begin
        longint recheck_first = record.first_cycle + STAGE_RECHECK;
        longint recheck_last = record.output_cycle - (LATENCY - STAGE_RECHECK);
        bit     seen [2] = '{1'b0, 1'b0};
        if (recheck_first < down_first + (STAGE_RECHECK - STAGE_PRIMARY))
          recheck_first = down_first + (STAGE_RECHECK - STAGE_PRIMARY);
        if (recheck_last < recheck_first)
          recheck_last = recheck_first;
        for (longint r = recheck_first; r <= recheck_last; r++)
          seen[liveness.value_at(result.next_hop, r)] = 1;
        for (int up = 0; up < 2; up++)
          if (seen[up]) begin
            model_result copy = new result;
            copy.egress_down = !up;
            results.push_back(copy);
            change_state.push_back(state);
          end
      end
    endfunction

    function void check_packet(byte_queue_t data, bit [8:0] next_hop);
      packet_record record;
      model_result  results [$];
      int           change_state [$];
      int           matching [$];
      longint       low [COUNTER_COUNT];
      longint       high [COUNTER_COUNT];

      check_count++;
      if (pending.size() == 0) begin
        report_error($sformatf("output packet of %0d bytes, next hop %0d, with no packet in flight", data.size(), next_hop));
        return;
      end
      record = pending.pop_front();
      if (!record.complete) begin
        report_error($sformatf("packet %0d (%s) left before its last beat entered", record.id, record.label));
        return;
      end
      if (record.output_cycle - record.first_cycle < LATENCY)
        report_error($sformatf("packet %0d (%s) latency %0d cycles, below %0d", record.id, record.label,
                               record.output_cycle - record.first_cycle, LATENCY));

      alternatives(record, results, change_state);
      foreach (results[n])
        if (same_packet(results[n], data, next_hop))
          matching.push_back(n);

      if (matching.size() == 0) begin
        report_error($sformatf("packet %0d (%s) dest %0d in at cycle %0d out at %0d differs from the model (%0d allowed results)",
                               record.id, record.label, record.dest, record.first_cycle, record.output_cycle, results.size()));
        foreach (results[n])
          if (error_count <= 30)
            $display("  allowed %0d: %s", n, difference(results[n], data, next_hop));
        packets_checked++;
        last_checked = record;
        return;
      end

      // Counters: each counter lies between the sums of its least and largest contributions.
      for (int c = 0; c < COUNTER_COUNT; c++) begin
        low[c] = 1000;
        high[c] = -1;
      end
      foreach (matching[m]) begin
        model_result result = results[matching[m]];
        longint      contribution [COUNTER_COUNT];
        contribution[0] = 1;
        contribution[1] = (result.outcome == OUTCOME_PRIMARY);
        contribution[2] = (result.outcome == OUTCOME_REPAIRED);
        contribution[3] = (result.outcome == OUTCOME_UNSUPPORTED);
        contribution[4] = (result.outcome == OUTCOME_REPAIRED) && result.egress_down;
        contribution[5] = (result.outcome == OUTCOME_REPAIRED) && result.truncated;
        contribution[6] = 0;
        for (int c = 0; c < COUNTER_COUNT; c++) begin
          if (contribution[c] < low[c])
            low[c] = contribution[c];
          if (contribution[c] > high[c])
            high[c] = contribution[c];
        end
      end
      for (int c = 0; c < COUNTER_COUNT; c++) begin
        count_low[c] += low[c];
        count_high[c] += high[c];
      end

      // Once a packet has used a new table value, every later packet must use it too.
      foreach (changes[n]) begin
        bit all_after = 1;
        foreach (matching[m])
          if (!change_state[matching[m]][n])
            all_after = 0;
        if (all_after)
          changes[n].used_after = 1;
      end

      if (matching.size() > 1 || results.size() > 1)
        alternatives_seen++;
      record.matched = results[matching[0]];
      if (record.intent >= 0 && record.matched.outcome != record.intent)
        report_error($sformatf("packet %0d (%s) was built for outcome %0d but the model gives %s", record.id,
                               record.label, record.intent, record.matched.outcome.name()));
      outcome_seen[record.matched.outcome]++;
      class_seen[record.matched.packet_class]++;
      if (record.matched.outcome == OUTCOME_REPAIRED) begin
        repaired_seen[record.matched.packet_class][record.matched.sid_count]++;
        if (record.matched.truncated)
          truncated_seen++;
        if (record.matched.egress_down)
          egress_down_seen++;
      end
      packets_checked++;
      last_checked = record;
      retire_changes();
    endfunction

    // A packet cut by a core reset must agree with the head packet as far as it went.
    function void check_prefix(byte_queue_t data, bit [8:0] next_hop);
      model_result results [$];
      int          change_state [$];
      bit          agrees = 0;
      if (pending.size() == 0 || !pending[0].complete || pending[0].output_cycle < 0)
        return;
      alternatives(pending[0], results, change_state);
      foreach (results[n]) begin
        bit same = (results[n].next_hop == next_hop) && (data.size() <= results[n].bytes.size());
        for (int q = 0; q < data.size() && same; q++)
          if (data[q] != results[n].bytes[q])
            same = 0;
        if (same)
          agrees = 1;
      end
      check(agrees, $sformatf("packet %0d (%s) cut by reset after %0d bytes differs from the model",
                              pending[0].id, pending[0].label, data.size()));
    endfunction
  endclass

endpackage
