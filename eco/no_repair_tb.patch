diff -ruN a/tb/molokai_tb.sv b/tb/molokai_tb.sv
--- a/tb/molokai_tb.sv
+++ b/tb/molokai_tb.sv
@@ -371,6 +371,7 @@
         input_record = board.open_packet(s_axis_tuser[10:0], core_cycle, sending.label);
         input_record.intent = sending.intent;
         input_record.punt_intent = sending.punt_intent;
+        input_record.reason_intent = sending.reason_intent;
         sending_started = 1'b1;
       end
       for (int b = 0; b < count; b++)
@@ -430,9 +431,9 @@
     assert (!$isunknown({m_axis_tlast, m_axis_tkeep, m_axis_tuser}))
       else report_error("unknown m_axis_tlast, tkeep or tuser on a valid beat");
 
-    // Punt flag and reason: both set or both clear on every beat, the same across the packet
-    assert (m_axis_tuser[12:9] === SIDEBAND_FORWARD || m_axis_tuser[12:9] === SIDEBAND_PUNT)
-      else report_error($sformatf("m_axis_tuser[12:9] %b is neither forward (0000) nor punt with reason 1 (0011)",
+    // Punt flag and reason: the flag is set exactly with reason 1 or 2, the same on every beat of the packet
+    assert (m_axis_tuser[12:9] inside {SIDEBAND_FORWARD, SIDEBAND_PUNT, SIDEBAND_NO_REPAIR})
+      else report_error($sformatf("m_axis_tuser[12:9] %b is neither forward (0000) nor punt with reason 1 (0011) or 2 (0101)",
                                   m_axis_tuser[12:9]));
     if (output_bytes.size() == 0) begin
       output_hop = m_axis_tuser[8:0];
@@ -785,6 +786,7 @@
     item.label = label;
     item.intent = intent;
     item.punt_intent = -1;
+    item.reason_intent = -1;
     item.start_cycle = at;
     for (int beat = 0; beat < item.beats(); beat++)
       item.gaps.push_back((gap_percent > 0 && random_chance(gap_percent)) ? random_range(1, gap_longest) : 0);
@@ -1283,7 +1285,7 @@
     check(board.truncated_seen - truncated_before == 3, $sformatf("%0d punted truncated packets, expected 3",
                                                                 board.truncated_seen - truncated_before));
 
-    // Not punted with the egress next hop down: primary up, and every unsupported cause
+    // Not punted with the egress next hop down: primary up, and the unsupported causes other than no repair path
     for (int i = 0; i < 3; i++) begin
       queue_punt_case(new_packet(i % 2, 90 + 40 * i), up_dest[i], $sformatf("primary up, egress down %0d", i),
                       OUTCOME_PRIMARY, 1'b0);
@@ -1296,11 +1298,13 @@
     spec = srh_packet(1, 2, 1, 200);
     spec.routing_type = 8'd3;
     queue_punt_case(spec, down_dest[2], "routing type 3, egress down", OUTCOME_UNSUPPORTED, 1'b0);
-    queue_punt_case(srh_packet(0, 1, 0, 200), no_adjacency_dest, "invalid adjacency entry, its next hop down",
-                    OUTCOME_UNSUPPORTED, 1'b0);
-    queue_punt_case(new_packet(1, 200), empty_dest, "empty list", OUTCOME_UNSUPPORTED, 1'b0);
     queue_punt_case(new_packet(0, 200), invalid_dest, "invalid protection entry, its next hop down", OUTCOME_UNSUPPORTED,
                     1'b0);
+
+    // No repair path: marked with reason 2 and otherwise unsupported
+    queue_punt_case(srh_packet(0, 1, 0, 200), no_adjacency_dest, "invalid adjacency entry, its next hop down",
+                    OUTCOME_UNSUPPORTED, 1'b1);
+    queue_punt_case(new_packet(1, 200), empty_dest, "empty list", OUTCOME_UNSUPPORTED, 1'b1);
     wait_drain();
 
     // Egress next hop up again: repaired and forwarded
@@ -1464,6 +1468,263 @@
     check_counters("after the back-to-back phases");
   endtask
 
+  // TEST: NO REPAIR PATH
+  task automatic queue_reason_case(packet_spec spec, int dest, string label, int intent, int reason, longint at = 0);
+    send_item item = make_item(spec, dest, label, intent, 0, 0, at);
+    item.punt_intent = (reason != 0);
+    item.reason_intent = reason;
+    send_queue.push_back(item);
+  endtask
+
+  // Counters read with traffic stopped, against the packets checked since the last core reset
+  task automatic check_counter_relations(string when, int primary, int repaired, int unsupported, int punted,
+                                         int forwarded, int truncated);
+    bit [127:0] value;
+    longint     count [COUNTER_COUNT];
+    wait_drain();
+    wait_events();
+    idle_cycles(20);
+    for (int c = 0; c < COUNTER_COUNT; c++) begin
+      ring_read(TABLE_COUNTERS, 12'(c), value);
+      count[c] = value[31:0];
+    end
+    $display("CHECK counter relations %s: decided %0d, primary %0d, rewritten %0d, unsupported %0d, egress down %0d, truncated %0d",
+             when, count[0], count[1], count[2], count[3], count[4], count[5]);
+    check(count[0] == count[1] + count[2] + count[3], $sformatf("counter 0 is %0d, counters 1 to 3 add to %0d", count[0],
+                                                                 count[1] + count[2] + count[3]));
+    check(count[1] == primary, $sformatf("counter 1 is %0d, %0d PRIMARY packets seen", count[1], primary));
+    check(count[2] == repaired, $sformatf("counter 2 is %0d, %0d REPAIRED and reason 1 packets seen", count[2], repaired));
+    check(count[3] == unsupported, $sformatf("counter 3 is %0d, %0d UNSUPPORTED packets seen, reason 2 included",
+                                             count[3], unsupported));
+    check(count[4] == punted, $sformatf("counter 4 is %0d, %0d reason 1 punts seen", count[4], punted));
+    check(count[2] - count[4] == forwarded, $sformatf("counter 2 less counter 4 is %0d, %0d REPAIRED packets forwarded",
+                                                       count[2] - count[4], forwarded));
+    check(count[5] == truncated, $sformatf("counter 5 is %0d, %0d truncated packets seen", count[5], truncated));
+  endtask
+
+  task automatic test_no_repair();
+    int         misses = 0;
+    int         empty_before;
+    int         adjacency_before;
+    int         base_outcome [3];
+    int         base_punted;
+    int         base_forwarded;
+    int         base_truncated;
+    int         base_no_repair;
+    longint     start;
+    longint     flushed_before;
+    packet_spec spec;
+
+    write_standard_tables();
+    queue_event(55, 1'b0);
+    wait_events();
+    idle_cycles(10);
+
+    // Rules 4 and 5 with the primary down, for every class; rules 1 and 3 stay unmarked
+    empty_before = board.no_repair_seen[0];
+    adjacency_before = board.no_repair_seen[1];
+    for (int vlan = 0; vlan < 2; vlan++) begin
+      spec = new_packet(vlan, 0);
+      spec.length = length_for(spec, 54, 300);
+      queue_reason_case(spec, empty_dest, $sformatf("empty list new vlan%0d", vlan), OUTCOME_UNSUPPORTED, 2);
+      spec = srh_packet(vlan, 4, 2 * vlan, 0);
+      spec.length = length_for(spec, 64, 400);
+      queue_reason_case(spec, empty_dest, $sformatf("empty list srh vlan%0d", vlan), OUTCOME_UNSUPPORTED, 2);
+      spec = srh_packet(vlan, 1 + 2 * vlan, 2 + 2 * vlan, 0);
+      spec.length = length_for(spec, 64, 400);
+      queue_reason_case(spec, empty_dest, $sformatf("empty list reduced vlan%0d", vlan), OUTCOME_UNSUPPORTED, 2);
+      spec = new_packet(vlan, 0);
+      spec.length = length_for(spec, 54, 300);
+      queue_reason_case(spec, no_adjacency_dest, $sformatf("invalid adjacency new vlan%0d", vlan), OUTCOME_UNSUPPORTED, 2);
+      spec = srh_packet(vlan, 4, 2 * vlan, 0);
+      spec.length = length_for(spec, 64, 400);
+      queue_reason_case(spec, no_adjacency_dest, $sformatf("invalid adjacency srh vlan%0d", vlan), OUTCOME_UNSUPPORTED, 2);
+      spec = srh_packet(vlan, 1 + 2 * vlan, 2 + 2 * vlan, 0);
+      spec.length = length_for(spec, 64, 400);
+      queue_reason_case(spec, no_adjacency_dest, $sformatf("invalid adjacency reduced vlan%0d", vlan), OUTCOME_UNSUPPORTED,
+                        2);
+
+      queue_reason_case(new_packet(vlan, 150), invalid_dest, $sformatf("invalid protection vlan%0d", vlan),
+                        OUTCOME_UNSUPPORTED, 0);
+      spec = new_packet(vlan, 120);
+      spec.version = 4'd4;
+      queue_reason_case(spec, empty_dest, $sformatf("version 4 on an empty list vlan%0d", vlan), OUTCOME_UNSUPPORTED, 0);
+      spec = srh_packet(vlan, 2, 1, 200);
+      spec.routing_type = 8'd3;
+      queue_reason_case(spec, no_adjacency_dest, $sformatf("routing type 3 on an invalid adjacency vlan%0d", vlan),
+                        OUTCOME_UNSUPPORTED, 0);
+      spec = new_packet(vlan, 150);
+      spec.next_header = 8'd0;
+      queue_reason_case(spec, down_dest[0], $sformatf("next header 0 on a usable list vlan%0d", vlan),
+                        OUTCOME_UNSUPPORTED, 0);
+    end
+    queue_reason_case(new_packet(0, 40), empty_dest, "runt on an empty list", OUTCOME_UNSUPPORTED, 0);
+    queue_reason_case(new_packet(0, 64), empty_dest, "empty list one beat", OUTCOME_UNSUPPORTED, 2);
+    queue_reason_case(srh_packet(1, 2, 1, 1518), no_adjacency_dest, "invalid adjacency longest", OUTCOME_UNSUPPORTED, 2);
+    wait_drain();
+    check(board.no_repair_seen[0] - empty_before == 7 && board.no_repair_seen[1] - adjacency_before == 7,
+          $sformatf("%0d empty-list and %0d invalid-adjacency packets marked, expected 7 and 7",
+                    board.no_repair_seen[0] - empty_before, board.no_repair_seen[1] - adjacency_before));
+
+    // Primary event against the primary check, no stall: an event taken in cycle c0 or earlier decides the packet
+    for (int direction = 0; direction < 2; direction++)
+      for (int offset = -1; offset <= 2; offset++) begin
+        bit    new_up = direction;
+        bit    primary_down = (offset <= 0) ? !new_up : new_up;
+        int    dest = ((offset + 1) % 2 == 0) ? empty_dest : no_adjacency_dest;
+        int    primary = (dest == empty_dest) ? 110 : 111;
+        string expected_name = primary_down ? "reason 2" : "primary";
+        set_next_hop(primary, !new_up);
+        start = core_cycle + 20;
+        if (dest == empty_dest)
+          spec = new_packet(offset < 1, 130);
+        else
+          spec = srh_packet(offset < 1, 2, 1, 210);
+        queue_reason_case(spec, dest, $sformatf("primary %s at %0d", new_up ? "up" : "down", offset),
+                          primary_down ? OUTCOME_UNSUPPORTED : OUTCOME_PRIMARY, primary_down ? 2 : 0, start);
+        queue_event(primary, new_up, start + offset);
+        wait_drain();
+        wait_events();
+        if (board.last_checked.first_cycle != start || last_event_cycle != start + offset)
+          misses++;
+        check(board.last_checked.output_cycle - board.last_checked.first_cycle == LATENCY,
+              $sformatf("latency %0d with no stall", board.last_checked.output_cycle - board.last_checked.first_cycle));
+        $display("CHECK primary sweep: primary %s event %0d cycles after the first beat, expected %s",
+                 new_up ? "up" : "down", offset, expected_name);
+      end
+    check(misses == 0, $sformatf("%0d events or packets not taken in the planned cycle", misses));
+    set_next_hop(110, 1'b0);
+    set_next_hop(111, 1'b0);
+
+    // Core reset while a marked packet leaves, then packets in the first cycle after it
+    queue_reason_case(srh_packet(0, 1, 0, 1400), no_adjacency_dest, "reason 2 cut by reset", OUTCOME_UNSUPPORTED, 2);
+    while (output_bytes.size() < 256)
+      @(posedge clk);
+    check(output_sideband == SIDEBAND_NO_REPAIR, $sformatf("packet cut by reset left with sideband [12:9] %b",
+                                                           output_sideband));
+    flushed_before = board.packets_flushed;
+    core_reset_start();
+    while (rst_n !== 1'b0)
+      @(posedge clk);
+    send_queue.delete();
+    idle_cycles(6);
+
+    // The vector is all up after the reset and only 110 goes down again, so the second packet takes its primary.
+    queue_event(110, 1'b0);
+    queue_reason_case(new_packet(1, 200), empty_dest, "empty list right after reset", OUTCOME_UNSUPPORTED, 2);
+    queue_reason_case(srh_packet(0, 1, 0, 200), no_adjacency_dest, "invalid adjacency, primary not resent",
+                      OUTCOME_PRIMARY, 0);
+    while (rst_n !== 1'b1)
+      @(posedge clk);
+    base_outcome = board.outcome_seen;
+    base_punted = board.punted_seen;
+    base_forwarded = board.forwarded_repaired_seen;
+    base_truncated = board.truncated_seen;
+    base_no_repair = board.no_repair_seen[0] + board.no_repair_seen[1];
+    wait_drain();
+    wait_events();
+    check(board.packets_flushed - flushed_before == 1, $sformatf("%0d packets discarded by the reset, expected 1",
+                                                                board.packets_flushed - flushed_before));
+    check(first_beat_after_reset == core_reset_rise + RESET_EXIT,
+          $sformatf("first packet after reset taken %0d cycles after the reset pin rose",
+                    first_beat_after_reset - core_reset_rise));
+
+    // Reason 2 and reason 1 back to back under backpressure, so neighbouring skid entries differ in the reason.
+    for (int i = 0; i < 8; i++)
+      queue_event(100 + i, 1'b0);
+    queue_event(111, 1'b0);
+    queue_event(406, 1'b0);
+    queue_event(410, 1'b0);
+    queue_event(55, 1'b0);
+    wait_events();
+    idle_cycles(10);
+    for (int phase = 0; phase < 3; phase++) begin
+      int     count = 24;
+      int     target = board.packets_checked + count;
+      longint stalls_before = input_stall_cycles;
+      for (int n = 0; n < count; n++) begin
+        int dest;
+        int intent = OUTCOME_UNSUPPORTED;
+        int reason = 0;
+        if ((n / 2) % 2 == 0)
+          spec = new_packet(n % 3 == 0, 64 - 3 * (n % 4));
+        else
+          spec = srh_packet(n % 2, 2, 1, 250 - n % 7);
+        case (n % 8)
+          0, 4: begin dest = empty_dest; reason = 2; end
+          2: begin dest = no_adjacency_dest; reason = 2; end
+          1: begin dest = down_dest[6]; intent = OUTCOME_REPAIRED; reason = 1; end
+          3: begin
+            dest = down_dest[7];
+            intent = OUTCOME_REPAIRED;
+            reason = 1;
+            if (n == 11) begin
+              spec = srh_packet(0, 6, 5, 0);
+              spec.stated_length = 600;
+              spec.length = spec.insert_offset() - 3;
+            end
+          end
+          5: begin dest = down_dest[0]; intent = OUTCOME_REPAIRED; end
+          6: begin
+            if ((n / 8) % 2 == 0)
+              dest = invalid_dest;
+            else begin
+              dest = up_dest[phase];
+              intent = OUTCOME_PRIMARY;
+            end
+          end
+          default: begin
+            dest = no_adjacency_dest;
+            spec.version = 4'd4;
+          end
+        endcase
+        queue_reason_case(spec, dest, $sformatf("back to back phase %0d packet %0d", phase, n), intent, reason);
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
+    $display("CHECK no repair back to back: %0d reason 2, %0d reason 1, %0d repaired and forwarded since the reset",
+             board.no_repair_seen[0] + board.no_repair_seen[1] - base_no_repair, board.punted_seen - base_punted,
+             board.forwarded_repaired_seen - base_forwarded);
+    check(board.no_repair_seen[0] + board.no_repair_seen[1] - base_no_repair == 28 && board.punted_seen - base_punted == 18 &&
+          board.forwarded_repaired_seen - base_forwarded == 9, "back-to-back mix not as built");
+
+    // Counter relations since the reset
+    check_counter_relations("after the no repair cases", board.outcome_seen[OUTCOME_PRIMARY] - base_outcome[OUTCOME_PRIMARY],
+                            board.outcome_seen[OUTCOME_REPAIRED] - base_outcome[OUTCOME_REPAIRED],
+                            board.outcome_seen[OUTCOME_UNSUPPORTED] - base_outcome[OUTCOME_UNSUPPORTED],
+                            board.punted_seen - base_punted, board.forwarded_repaired_seen - base_forwarded,
+                            board.truncated_seen - base_truncated);
+    check(board.outcome_seen[OUTCOME_UNSUPPORTED] - base_outcome[OUTCOME_UNSUPPORTED] >
+          board.no_repair_seen[0] + board.no_repair_seen[1] - base_no_repair,
+          "no unmarked unsupported packet since the reset");
+    check_counters("after the no repair cases");
+  endtask
+
   // TEST: OUTCOMES
   task automatic test_outcomes();
     packet_spec   spec;
@@ -3906,6 +4167,7 @@
       "ring_reset":   test_ring_reset();
       "crossing":     test_crossing();
       "punt":         test_punt();
+      "no_repair":    test_no_repair();
       "back_to_back": test_back_to_back();
       "ring_bubble":  test_ring_bubble();
       default:        report_error($sformatf("unknown test %s", test_name));
diff -ruN a/tb/molokai_tb_pkg.sv b/tb/molokai_tb_pkg.sv
--- a/tb/molokai_tb_pkg.sv
+++ b/tb/molokai_tb_pkg.sv
@@ -37,9 +37,10 @@
   localparam int COUNTER_COUNT = 7;
 
   // OUTPUT SIDEBAND ABOVE THE NEXT HOP
-  // m_axis_tuser[12:9] as {reason, punt}: reason 1 is the egress next hop down at the recheck.
+  // m_axis_tuser[12:9] as {reason, punt}: reason 1 is the egress next hop down at the recheck, reason 2 no repair path.
   localparam bit [3:0] SIDEBAND_FORWARD = 4'b0000;
   localparam bit [3:0] SIDEBAND_PUNT = 4'b0011;
+  localparam bit [3:0] SIDEBAND_NO_REPAIR = 4'b0101;
 
   // RUN STATE
   longint      core_cycle;
@@ -436,6 +437,7 @@
     longint      start_cycle;    // not offered before this cycle
     int          intent;         // outcome the case is built for, -1 for any
     int          punt_intent;    // 1 punted, 0 not, -1 either
+    int          reason_intent;  // reason code expected in m_axis_tuser[12:10], -1 for any
     string       label;
 
     function int beats();
@@ -448,6 +450,7 @@
     int          id;
     int          intent;
     int          punt_intent;
+    int          reason_intent;
     string       label;
     bit [10:0]   dest;
     longint      first_cycle;     // first beat accepted
@@ -478,6 +481,7 @@
     int              punted_seen;
     int              punted_kind_seen [4][4];  // class, SID count
     int              forwarded_repaired_seen;
+    int              no_repair_seen [2];       // empty list, invalid adjacency entry
 
     function new();
       model = new();
@@ -491,6 +495,7 @@
       alternatives_seen = 0;
       punted_seen = 0;
       forwarded_repaired_seen = 0;
+      no_repair_seen = '{0, 0};
       foreach (punted_kind_seen[n, k])
         punted_kind_seen[n][k] = 0;
       foreach (outcome_seen[n])
@@ -522,6 +527,7 @@
       record.label = label;
       record.intent = -1;
       record.punt_intent = -1;
+      record.reason_intent = -1;
       record.complete = 0;
       pending.push_back(record);
       return record;
@@ -722,7 +728,7 @@
         contribution[1] = (result.outcome == OUTCOME_PRIMARY);
         contribution[2] = (result.outcome == OUTCOME_REPAIRED);
         contribution[3] = (result.outcome == OUTCOME_UNSUPPORTED);
-        contribution[4] = result.punted();
+        contribution[4] = (result.reason() == REASON_EGRESS_DOWN);
         contribution[5] = (result.outcome == OUTCOME_REPAIRED) && result.truncated;
         contribution[6] = 0;
         for (int c = 0; c < COUNTER_COUNT; c++) begin
@@ -757,6 +763,11 @@
         report_error($sformatf("packet %0d (%s) in at cycle %0d was built to be %s but left with sideband [12:9] %b",
                                record.id, record.label, record.first_cycle,
                                record.punt_intent ? "punted" : "forwarded", sideband));
+      if (record.reason_intent >= 0 && sideband != {3'(record.reason_intent), record.reason_intent != 0})
+        report_error($sformatf("packet %0d (%s) in at cycle %0d left with sideband [12:9] %b, expected reason %0d",
+                               record.id, record.label, record.first_cycle, sideband, record.reason_intent));
+      if (record.matched.no_repair)
+        no_repair_seen[record.matched.sid_count > 0]++;
       outcome_seen[record.matched.outcome]++;
       class_seen[record.matched.packet_class]++;
       if (record.matched.outcome == OUTCOME_REPAIRED) begin
