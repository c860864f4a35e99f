diff -ruN a/tb/molokai_tb.sv b/tb/molokai_tb.sv
--- a/tb/molokai_tb.sv
+++ b/tb/molokai_tb.sv
@@ -112,6 +112,7 @@
 
   byte_queue_t  output_bytes;
   bit [8:0]     output_hop;
+  bit [3:0]     output_sideband;            // m_axis_tuser[12:9] of the packet's first beat
   bit           output_head_marked;
   longint       output_packets;
   bit           hold_previous;
@@ -313,7 +314,7 @@
   // Bench side of a core reset: packets in flight are gone, the vector is all up, counters are 0.
   task automatic core_release();
     if (output_bytes.size() > 0)
-      board.check_prefix(output_bytes, output_hop);
+      board.check_prefix(output_bytes, output_hop, output_sideband);
     output_bytes.delete();
     output_head_marked = 1'b0;
     hold_previous = 1'b0;
@@ -369,6 +370,7 @@
       if (input_record == null) begin
         input_record = board.open_packet(s_axis_tuser[10:0], core_cycle, sending.label);
         input_record.intent = sending.intent;
+        input_record.punt_intent = sending.punt_intent;
         sending_started = 1'b1;
       end
       for (int b = 0; b < count; b++)
@@ -423,15 +425,25 @@
 
   task automatic take_output_beat();
     int count = $countones(m_axis_tkeep);
-    assert (m_axis_tuser[31:9] === 23'd0)
-      else report_error($sformatf("m_axis_tuser reserved bits %h not zero", m_axis_tuser[31:9]));
+    assert (m_axis_tuser[31:13] === 19'd0)
+      else report_error($sformatf("m_axis_tuser reserved bits [31:13] %h not zero", m_axis_tuser[31:13]));
     assert (!$isunknown({m_axis_tlast, m_axis_tkeep, m_axis_tuser}))
       else report_error("unknown m_axis_tlast, tkeep or tuser on a valid beat");
-    if (output_bytes.size() == 0)
+
+    // Punt flag and reason: both set or both clear on every beat, the same across the packet
+    assert (m_axis_tuser[12:9] === SIDEBAND_FORWARD || m_axis_tuser[12:9] === SIDEBAND_PUNT)
+      else report_error($sformatf("m_axis_tuser[12:9] %b is neither forward (0000) nor punt with reason 1 (0011)",
+                                  m_axis_tuser[12:9]));
+    if (output_bytes.size() == 0) begin
       output_hop = m_axis_tuser[8:0];
-    else
+      output_sideband = m_axis_tuser[12:9];
+    end else begin
       assert (m_axis_tuser[8:0] === output_hop)
         else report_error($sformatf("next hop changed inside a packet: %0d then %0d", output_hop, m_axis_tuser[8:0]));
+      assert (m_axis_tuser[12:9] === output_sideband)
+        else report_error($sformatf("m_axis_tuser[12:9] changed inside a packet: %b then %b", output_sideband,
+                                    m_axis_tuser[12:9]));
+    end
     if (m_axis_tlast !== 1'b1)
       assert (m_axis_tkeep === {64{1'b1}})
         else report_error($sformatf("m_axis_tkeep %h on a beat that is not the last", m_axis_tkeep));
@@ -444,7 +456,7 @@
       output_bytes.push_back(m_axis_tdata[8 * b +: 8]);
     end
     if (m_axis_tlast === 1'b1) begin
-      board.check_packet(output_bytes, output_hop);
+      board.check_packet(output_bytes, output_hop, output_sideband);
       output_bytes.delete();
       output_head_marked = 1'b0;
       output_packets++;
@@ -772,6 +784,7 @@
     item.dest = 11'(dest);
     item.label = label;
     item.intent = intent;
+    item.punt_intent = -1;
     item.start_cycle = at;
     for (int beat = 0; beat < item.beats(); beat++)
       item.gaps.push_back((gap_percent > 0 && random_chance(gap_percent)) ? random_range(1, gap_longest) : 0);
@@ -949,9 +962,9 @@
   endtask
 
   // Random destination of the standard set; a quarter have their primary down
-  function automatic int traffic_dest(int down_percent = 25);
+  function automatic int traffic_dest(int down_percent = 25, int down_count = 6);
     if (random_chance(down_percent))
-      return down_dest[random_range(0, 5)];
+      return down_dest[random_range(0, down_count - 1)];
     return up_dest[random_range(0, 7)];
   endfunction
 
@@ -1030,6 +1043,8 @@
     int         stream_count = 1200;
     longint     first_cycle;
     longint     bytes_before;
+    int         punted_before;
+    int         forwarded_before;
     real        gbps;
     packet_spec spec;
 
@@ -1063,14 +1078,18 @@
     $display("FIGURE latency_cycles %0d", latency_largest);
 
     // Sustained stream with ring traffic and an event every 64 cycles
+    // Lists 6 and 10 keep their egress next hops down, so their packets are punted. At most two of the six other
+    // lists have their egress next hops down at a time, so that most of their packets are repaired and forwarded.
     for (int n = 0; n < stream_count; n++)
-      queue_packet(mixed_packet(), traffic_dest(), $sformatf("stream %0d", n));
+      queue_packet(mixed_packet(), traffic_dest(25, 8), $sformatf("stream %0d", n));
+    punted_before = board.punted_seen;
+    forwarded_before = board.forwarded_repaired_seen;
     first_accept_cycle = -1;
     bytes_before = accepted_bytes;
     background_stop = 0;
     fork
       ring_background();
-      event_background(64);
+      event_background(64, 2);
       begin
         wait_drain(200000);
         background_stop = 1;
@@ -1082,9 +1101,262 @@
              events_accepted, ring_accesses);
     $display("FIGURE ingress_gbps %0.1f", gbps);
     check(board.egress_down_seen > 0, "no packet left with its egress next hop down");
+    $display("CHECK stream punts: %0d punted, %0d repaired and forwarded", board.punted_seen - punted_before,
+             board.forwarded_repaired_seen - forwarded_before);
+    check(board.punted_seen - punted_before >= 30, "fewer than 30 punted packets in the stream");
+    check(board.forwarded_repaired_seen - forwarded_before >= 100, "fewer than 100 repaired packets forwarded in the stream");
     check_counters("after the stream");
   endtask
 
+  // TEST: PUNT
+  task automatic queue_punt_case(packet_spec spec, int dest, string label, int intent, bit punt, longint at = 0);
+    send_item item = make_item(spec, dest, label, intent, 0, 0, at);
+    item.punt_intent = punt;
+    send_queue.push_back(item);
+  endtask
+
+  task automatic queue_every_class(int dest, int k, bit punt, string state);
+    packet_spec spec;
+    for (int vlan = 0; vlan < 2; vlan++) begin
+      spec = new_packet(vlan, 0);
+      spec.length = length_for(spec, 54, 300);
+      queue_punt_case(spec, dest, $sformatf("%s new k%0d vlan%0d", state, k, vlan), OUTCOME_REPAIRED, punt);
+      spec = srh_packet(vlan, 4, 2 * vlan, 0);
+      spec.length = length_for(spec, 64, 400);
+      queue_punt_case(spec, dest, $sformatf("%s srh k%0d vlan%0d", state, k, vlan), OUTCOME_REPAIRED, punt);
+      spec = srh_packet(vlan, 1 + 2 * vlan, 2 + 2 * vlan, 0);
+      spec.length = length_for(spec, 64, 400);
+      queue_punt_case(spec, dest, $sformatf("%s reduced k%0d vlan%0d", state, k, vlan), OUTCOME_REPAIRED, punt);
+    end
+
+    // Growth into an extra beat, and a packet that ends before its insertion point
+    spec = srh_packet(0, 2, 0, 124 + 4 * k);
+    queue_punt_case(spec, dest, $sformatf("%s boundary k%0d", state, k), OUTCOME_REPAIRED, punt);
+    spec = srh_packet(k % 2, 6, 5, 0);
+    spec.stated_length = 600;
+    spec.length = spec.insert_offset() - 3;
+    queue_punt_case(spec, dest, $sformatf("%s truncated k%0d", state, k), OUTCOME_REPAIRED, punt);
+  endtask
+
+  task automatic set_next_hop(int index, bit up);
+    queue_event(index, up);
+    wait_events();
+    idle_cycles(10);
+  endtask
+
+  task automatic test_punt();
+    int         list_dest [4];
+    int         egress [4] = '{0, 301, 302, 303};
+    int         misses = 0;
+    int         truncated_before;
+    int         punted_before;
+    int         forwarded_before;
+    int         primary_before;
+    longint     start;
+    longint     flushed_before;
+    packet_spec spec;
+
+    write_standard_tables();
+    list_dest[1] = down_dest[0];
+    list_dest[2] = down_dest[1];
+    list_dest[3] = down_dest[2];
+
+    // Egress next hop down with 1 to 3 SIDs, inserted SRH and new SRH
+    // The next hops named by the invalid adjacency and protection entries go down as well.
+    for (int k = 1; k <= 3; k++)
+      queue_event(egress[k], 1'b0);
+    queue_event(305, 1'b0);
+    queue_event(55, 1'b0);
+    wait_events();
+    idle_cycles(10);
+    truncated_before = board.truncated_seen;
+    for (int k = 1; k <= 3; k++)
+      queue_every_class(list_dest[k], k, 1'b1, "egress down");
+    wait_drain();
+    for (int packet_class = 1; packet_class <= 3; packet_class++)
+      for (int k = 1; k <= 3; k++)
+        check(board.punted_kind_seen[packet_class][k] >= 2,
+              $sformatf("%0d punted packets of class %0d with %0d SIDs, expected 2", board.punted_kind_seen[packet_class][k],
+                        packet_class, k));
+    check(board.truncated_seen - truncated_before == 3, $sformatf("%0d punted truncated packets, expected 3",
+                                                                board.truncated_seen - truncated_before));
+
+    // Not punted with the egress next hop down: primary up, and every unsupported cause
+    for (int i = 0; i < 3; i++) begin
+      queue_punt_case(new_packet(i % 2, 90 + 40 * i), up_dest[i], $sformatf("primary up, egress down %0d", i),
+                      OUTCOME_PRIMARY, 1'b0);
+      queue_punt_case(srh_packet(i % 2, 2, i, 300), up_dest[i + 3], $sformatf("primary up srh, egress down %0d", i),
+                      OUTCOME_PRIMARY, 1'b0);
+    end
+    spec = new_packet(0, 120);
+    spec.version = 4'd4;
+    queue_punt_case(spec, down_dest[0], "unsupported class, egress down", OUTCOME_UNSUPPORTED, 1'b0);
+    spec = srh_packet(1, 2, 1, 200);
+    spec.routing_type = 8'd3;
+    queue_punt_case(spec, down_dest[2], "routing type 3, egress down", OUTCOME_UNSUPPORTED, 1'b0);
+    queue_punt_case(srh_packet(0, 1, 0, 200), no_adjacency_dest, "invalid adjacency entry, its next hop down",
+                    OUTCOME_UNSUPPORTED, 1'b0);
+    queue_punt_case(new_packet(1, 200), empty_dest, "empty list", OUTCOME_UNSUPPORTED, 1'b0);
+    queue_punt_case(new_packet(0, 200), invalid_dest, "invalid protection entry, its next hop down", OUTCOME_UNSUPPORTED,
+                    1'b0);
+    wait_drain();
+
+    // Egress next hop up again: repaired and forwarded
+    for (int k = 1; k <= 3; k++)
+      queue_event(egress[k], 1'b1);
+    wait_events();
+    idle_cycles(10);
+    for (int k = 1; k <= 3; k++)
+      queue_every_class(list_dest[k], k, 1'b0, "egress up");
+    wait_drain();
+    check_counters("after the class cases");
+
+    // Egress event against the recheck, no stall: an event taken in cycle t decides packets taken in t - 5 or later
+    for (int direction = 0; direction < 2; direction++)
+      for (int offset = 3; offset <= 7; offset++) begin
+        bit    new_up = direction;
+        bit    seen = (offset <= 5);
+        bit    punt = seen ? !new_up : new_up;
+        string event_name = new_up ? "up" : "down";
+        string expected_name = punt ? "punted" : "forwarded";
+        string seen_name = "unmatched";
+        set_next_hop(301, !new_up);
+        start = core_cycle + 20;
+        case (offset % 3)
+          0: spec = new_packet(offset % 2, 150);
+          1: spec = srh_packet(offset % 2, 3, 1, 200);
+          default: spec = srh_packet(offset % 2, 2, 3, 200);
+        endcase
+        queue_punt_case(spec, down_dest[0], $sformatf("egress %s at %0d", event_name, offset), OUTCOME_REPAIRED, punt, start);
+        queue_event(301, new_up, start + offset);
+        wait_drain();
+        wait_events();
+        if (board.last_checked.first_cycle != start || last_event_cycle != start + offset)
+          misses++;
+        check(board.last_checked.output_cycle - board.last_checked.first_cycle == LATENCY,
+              $sformatf("latency %0d with no stall", board.last_checked.output_cycle - board.last_checked.first_cycle));
+        if (board.last_checked.matched == null)
+          report_error($sformatf("egress %s event %0d cycles after the first beat: no matching result", event_name, offset));
+        else begin
+          seen_name = board.last_checked.matched.punted() ? "punted" : "forwarded";
+          check(board.last_checked.matched.punted() == punt,
+                $sformatf("egress %s event %0d cycles after the first beat: expected %s", event_name, offset, expected_name));
+        end
+        $display("CHECK recheck sweep: egress %s event at c0+%0d, packet %s, expected %s", event_name, offset, seen_name,
+                 expected_name);
+      end
+    check(misses == 0, $sformatf("%0d events or packets not taken in the planned cycle", misses));
+    set_next_hop(301, 1'b1);
+    check_counters("after the recheck sweep");
+
+    // Core reset alone while a punted packet leaves, then a punted packet in the first cycle after it
+    set_next_hop(302, 1'b0);
+    queue_punt_case(new_packet(0, 1400), down_dest[1], "punted packet cut by reset", OUTCOME_REPAIRED, 1'b1);
+    while (output_bytes.size() < 256)
+      @(posedge clk);
+    check(output_sideband == SIDEBAND_PUNT, $sformatf("packet cut by reset left with sideband [12:9] %b", output_sideband));
+    flushed_before = board.packets_flushed;
+    core_reset_start();
+    while (rst_n !== 1'b0)
+      @(posedge clk);
+    send_queue.delete();
+    idle_cycles(6);
+
+    // The vector is all up after the reset, so the primary and the egress next hop go down again first.
+    queue_event(101, 1'b0);
+    queue_event(302, 1'b0);
+    queue_punt_case(new_packet(1, 200), down_dest[1], "punted right after reset", OUTCOME_REPAIRED, 1'b1);
+    while (rst_n !== 1'b1)
+      @(posedge clk);
+    wait_drain();
+    wait_events();
+    check(board.packets_flushed - flushed_before == 1, $sformatf("%0d packets discarded by the reset, expected 1",
+                                                                board.packets_flushed - flushed_before));
+    check(fail_ready_rise == core_reset_rise + RESET_EXIT && first_event_after_reset == fail_ready_rise,
+          $sformatf("after reset: fail_ready rose in cycle %0d and took its first event in %0d, reset ended in %0d",
+                    fail_ready_rise, first_event_after_reset, core_reset_rise));
+    check(board.last_checked.first_cycle == core_reset_rise + RESET_EXIT,
+          $sformatf("packet after reset taken %0d cycles after the reset pin rose", board.last_checked.first_cycle - core_reset_rise));
+    if (board.last_checked.matched == null)
+      report_error("packet right after reset differs from the model");
+    else
+      check(board.last_checked.matched.punted(), "packet right after reset not punted");
+    check_counters("after the reset during a punted packet");
+
+    // Punted and forwarded packets alternate under backpressure, so neighbouring skid entries differ in the flag.
+    // The reset left every next hop up but 101 and 302.
+    punted_before = board.punted_seen;
+    forwarded_before = board.forwarded_repaired_seen;
+    primary_before = board.outcome_seen[OUTCOME_PRIMARY];
+    for (int i = 0; i < 8; i++)
+      if (i != 1)
+        queue_event(100 + i, 1'b0);
+    queue_event(301, 1'b0);
+    queue_event(302, 1'b1);
+    queue_event(303, 1'b0);
+    queue_event(406, 1'b0);
+    queue_event(410, 1'b0);
+    wait_events();
+    idle_cycles(10);
+    for (int phase = 0; phase < 3; phase++) begin
+      int     count = 40;
+      int     target = board.packets_checked + count;
+      longint stalls_before = input_stall_cycles;
+      for (int n = 0; n < count; n++) begin
+        int  dest;
+        int  intent = OUTCOME_REPAIRED;
+        bit  punt = (n % 2 == 0);
+        case (n % 8)
+          0: dest = down_dest[0];
+          2: dest = down_dest[2];
+          4: dest = down_dest[6];
+          6: dest = down_dest[7];
+          1: dest = down_dest[1];
+          3: dest = down_dest[3];
+          5: begin dest = up_dest[n % 8]; intent = OUTCOME_PRIMARY; end
+          default: dest = down_dest[4];
+        endcase
+        if ((n / 2) % 2 == 0)
+          spec = new_packet(n % 3 == 0, 64 - 3 * (n % 4));
+        else
+          spec = srh_packet(n % 2, 2, 1, 250 - n % 7);
+        queue_punt_case(spec, dest, $sformatf("back to back phase %0d packet %0d", phase, n), intent, punt);
+      end
+      ready_script.delete();
+      case (phase)
+        0: begin
+          ready_mode = 2;
+          ready_pattern = '{1'b1, 1'b0};
+          ready_position = 0;
+        end
+        1: begin
+          ready_mode = 0;
+          for (int n = 0; n < 20; n++)
+            ready_script.push_back(1'b1);
+          for (int n = 0; n < 120; n++)
+            ready_script.push_back(1'b0);
+        end
+        default: begin
+          ready_mode = 1;
+          ready_percent = 50;
+        end
+      endcase
+      wait_drain();
+      ready_mode = 0;
+      ready_script.delete();
+      check(board.packets_checked == target, $sformatf("phase %0d: %0d packets checked, expected %0d", phase,
+                                                       board.packets_checked, target));
+      check(input_stall_cycles - stalls_before > 20, $sformatf("back-to-back phase %0d did not stall the input", phase));
+      idle_cycles(20);
+    end
+    $display("CHECK punt back to back: %0d punted, %0d repaired and forwarded, %0d primary",
+             board.punted_seen - punted_before, board.forwarded_repaired_seen - forwarded_before,
+             board.outcome_seen[OUTCOME_PRIMARY] - primary_before);
+    check(board.punted_seen - punted_before == 60 && board.forwarded_repaired_seen - forwarded_before == 45 &&
+          board.outcome_seen[OUTCOME_PRIMARY] - primary_before == 15, "back-to-back mix not as built");
+    check_counters("after the back-to-back phases");
+  endtask
+
   // TEST: OUTCOMES
   task automatic test_outcomes();
     packet_spec   spec;
@@ -3503,6 +3775,7 @@
       "core_reset":   test_core_reset();
       "ring_reset":   test_ring_reset();
       "crossing":     test_crossing();
+      "punt":         test_punt();
       "back_to_back": test_back_to_back();
       "ring_bubble":  test_ring_bubble();
       default:        report_error($sformatf("unknown test %s", test_name));
diff -ruN a/tb/molokai_tb_pkg.sv b/tb/molokai_tb_pkg.sv
--- a/tb/molokai_tb_pkg.sv
+++ b/tb/molokai_tb_pkg.sv
@@ -36,6 +36,11 @@
 
   localparam int COUNTER_COUNT = 7;
 
+  // OUTPUT SIDEBAND ABOVE THE NEXT HOP
+  // m_axis_tuser[12:9] as {reason, punt}: reason 1 is the egress next hop down at the recheck.
+  localparam bit [3:0] SIDEBAND_FORWARD = 4'b0000;
+  localparam bit [3:0] SIDEBAND_PUNT = 4'b0011;
+
   // RUN STATE
   longint      core_cycle;
   int          error_count;
@@ -93,6 +98,11 @@
     return sid;
   endfunction
 
+  function automatic bit [3:0] expected_sideband(model_result result);
+    bit [31:0] sideband = result.sideband();
+    return sideband[12:9];
+  endfunction
+
   // PACKET BUILDER
   class packet_spec;
     int        length = 64;             // bytes on the wire
@@ -425,6 +435,7 @@
     int          gaps [$];       // idle cycles before each beat
     longint      start_cycle;    // not offered before this cycle
     int          intent;         // outcome the case is built for, -1 for any
+    int          punt_intent;    // 1 punted, 0 not, -1 either
     string       label;
 
     function int beats();
@@ -436,6 +447,7 @@
   class packet_record;
     int          id;
     int          intent;
+    int          punt_intent;
     string       label;
     bit [10:0]   dest;
     longint      first_cycle;     // first beat accepted
@@ -463,6 +475,9 @@
     int              truncated_seen;
     int              egress_down_seen;
     int              alternatives_seen;
+    int              punted_seen;
+    int              punted_kind_seen [4][4];  // class, SID count
+    int              forwarded_repaired_seen;
 
     function new();
       model = new();
@@ -474,6 +489,10 @@
       truncated_seen = 0;
       egress_down_seen = 0;
       alternatives_seen = 0;
+      punted_seen = 0;
+      forwarded_repaired_seen = 0;
+      foreach (punted_kind_seen[n, k])
+        punted_kind_seen[n][k] = 0;
       foreach (outcome_seen[n])
         outcome_seen[n] = 0;
       foreach (class_seen[n])
@@ -502,6 +521,7 @@
       record.output_cycle = -1;
       record.label = label;
       record.intent = -1;
+      record.punt_intent = -1;
       record.complete = 0;
       pending.push_back(record);
       return record;
@@ -535,29 +555,32 @@
       return result;
     endfunction
 
-    function bit same_packet(model_result result, byte_queue_t data, bit [8:0] next_hop);
+    function bit same_packet(model_result result, byte_queue_t data, bit [8:0] next_hop, bit [3:0] sideband);
       if (result.next_hop != next_hop || result.bytes.size() != data.size())
         return 0;
+      if (expected_sideband(result) != sideband)
+        return 0;
       foreach (data[q])
         if (data[q] != result.bytes[q])
           return 0;
       return 1;
     endfunction
 
-    function string difference(model_result result, byte_queue_t data, bit [8:0] next_hop);
+    function string difference(model_result result, byte_queue_t data, bit [8:0] next_hop, bit [3:0] sideband);
+      string side = $sformatf("sideband [12:9] %b/%b, ", sideband, expected_sideband(result));
       int first = -1;
       int common = (data.size() < result.bytes.size()) ? data.size() : result.bytes.size();
       for (int q = 0; q < common && first < 0; q++)
         if (data[q] != result.bytes[q])
           first = q;
       if (first >= 0)
-        return $sformatf("outcome %s class %s next hop %0d/%0d length %0d/%0d, first differing byte %0d (beat %0d lane %0d) %h/%h",
-                         result.outcome.name(), result.packet_class.name(), next_hop, result.next_hop,
-                         data.size(), result.bytes.size(), first, first / 64, first % 64, data[first],
-                         result.bytes[first]);
-      return $sformatf("outcome %s class %s next hop %0d/%0d length %0d/%0d, bytes agree over the common length",
-                       result.outcome.name(), result.packet_class.name(), next_hop, result.next_hop,
-                       data.size(), result.bytes.size());
+        return {side, $sformatf("outcome %s class %s next hop %0d/%0d length %0d/%0d, first differing byte %0d (beat %0d lane %0d) %h/%h",
+                                result.outcome.name(), result.packet_class.name(), next_hop, result.next_hop,
+                                data.size(), result.bytes.size(), first, first / 64, first % 64, data[first],
+                                result.bytes[first])};
+      return {side, $sformatf("outcome %s class %s next hop %0d/%0d length %0d/%0d, bytes agree over the common length",
+                              result.outcome.name(), result.packet_class.name(), next_hop, result.next_hop,
+                              data.size(), result.bytes.size())};
     endfunction
 
     // Every result that the specification allows for this packet, given when it entered and left.
@@ -649,7 +672,7 @@
       end
     endfunction
 
-    function void check_packet(byte_queue_t data, bit [8:0] next_hop);
+    function void check_packet(byte_queue_t data, bit [8:0] next_hop, bit [3:0] sideband);
       packet_record record;
       model_result  results [$];
       int           change_state [$];
@@ -673,7 +696,7 @@
 
       alternatives(record, results, change_state);
       foreach (results[n])
-        if (same_packet(results[n], data, next_hop))
+        if (same_packet(results[n], data, next_hop, sideband))
           matching.push_back(n);
 
       if (matching.size() == 0) begin
@@ -681,7 +704,7 @@
                                record.id, record.label, record.dest, record.first_cycle, record.output_cycle, results.size()));
         foreach (results[n])
           if (error_count <= 30)
-            $display("  allowed %0d: %s", n, difference(results[n], data, next_hop));
+            $display("  allowed %0d: %s", n, difference(results[n], data, next_hop, sideband));
         packets_checked++;
         last_checked = record;
         return;
@@ -699,7 +722,7 @@
         contribution[1] = (result.outcome == OUTCOME_PRIMARY);
         contribution[2] = (result.outcome == OUTCOME_REPAIRED);
         contribution[3] = (result.outcome == OUTCOME_UNSUPPORTED);
-        contribution[4] = (result.outcome == OUTCOME_REPAIRED) && result.egress_down;
+        contribution[4] = result.punted();
         contribution[5] = (result.outcome == OUTCOME_REPAIRED) && result.truncated;
         contribution[6] = 0;
         for (int c = 0; c < COUNTER_COUNT; c++) begin
@@ -730,6 +753,10 @@
       if (record.intent >= 0 && record.matched.outcome != record.intent)
         report_error($sformatf("packet %0d (%s) was built for outcome %0d but the model gives %s", record.id,
                                record.label, record.intent, record.matched.outcome.name()));
+      if (record.punt_intent >= 0 && record.matched.punted() != record.punt_intent)
+        report_error($sformatf("packet %0d (%s) in at cycle %0d was built to be %s but left with sideband [12:9] %b",
+                               record.id, record.label, record.first_cycle,
+                               record.punt_intent ? "punted" : "forwarded", sideband));
       outcome_seen[record.matched.outcome]++;
       class_seen[record.matched.packet_class]++;
       if (record.matched.outcome == OUTCOME_REPAIRED) begin
@@ -738,6 +765,11 @@
           truncated_seen++;
         if (record.matched.egress_down)
           egress_down_seen++;
+        if (record.matched.punted()) begin
+          punted_seen++;
+          punted_kind_seen[record.matched.packet_class][record.matched.sid_count]++;
+        end else
+          forwarded_repaired_seen++;
       end
       packets_checked++;
       last_checked = record;
@@ -745,7 +777,7 @@
     endfunction
 
     // A packet cut by a core reset must agree with the head packet as far as it went.
-    function void check_prefix(byte_queue_t data, bit [8:0] next_hop);
+    function void check_prefix(byte_queue_t data, bit [8:0] next_hop, bit [3:0] sideband);
       model_result results [$];
       int          change_state [$];
       bit          agrees = 0;
@@ -753,7 +785,8 @@
         return;
       alternatives(pending[0], results, change_state);
       foreach (results[n]) begin
-        bit same = (results[n].next_hop == next_hop) && (data.size() <= results[n].bytes.size());
+        bit same = (results[n].next_hop == next_hop) && (data.size() <= results[n].bytes.size()) &&
+                   (expected_sideband(results[n]) == sideband);
         for (int q = 0; q < data.size() && same; q++)
           if (data[q] != results[n].bytes[q])
             same = 0;
