diff -ruN a/tb/molokai_tb.sv b/tb/molokai_tb.sv
--- a/tb/molokai_tb.sv
+++ b/tb/molokai_tb.sv
@@ -1108,6 +1108,108 @@
     check_counters("after the stream");
   endtask
 
+  // LATE RESEND AFTER A CORE RESET
+  // Four next hop pairs are down before the reset. After it the primaries are resent first, and each egress next
+  // hop in the cycle before, of or after the last one that its packet's recheck sees (c0 + 5), or long after.
+  task automatic punt_late_resend();
+    int           primary [4] = '{100, 101, 102, 103};
+    int           egress [4] = '{301, 302, 303, 307};
+    int           offset [4] = '{4, 5, 6, 20};
+    int           length [4] = '{100, 84, 70, 100};     // two beats in and out with 1, 2, 3 and 1 SIDs
+    bit           punt [4] = '{1'b1, 1'b1, 1'b0, 1'b0};
+    string        label [4];
+    packet_record record [4];
+    longint       resend;
+    longint       start;
+    int           found = 0;
+    int           punted = 0;
+    bit [127:0]   value;
+
+    // Down before the reset, and punted then
+    foreach (primary[i]) begin
+      queue_event(primary[i], 1'b0);
+      queue_event(egress[i], 1'b0);
+    end
+    wait_events();
+    idle_cycles(10);
+    foreach (primary[i])
+      queue_punt_case(new_packet(i % 2, 100), down_dest[i], $sformatf("down before the reset %0d", i), OUTCOME_REPAIRED, 1'b1);
+    wait_drain();
+
+    core_reset_start();
+    while (rst_n !== 1'b0)
+      @(posedge clk);
+    send_queue.delete();
+    resend = core_reset_fall + core_reset_length + RESET_EXIT;
+    start = resend + 8;
+
+    // Resend from the first cycle of fail_ready. A packet that grows into an extra beat stalls the pipeline, which
+    // would move the next packet's recheck, so these keep their beat count and come 8 cycles apart.
+    foreach (primary[i])
+      queue_event(primary[i], 1'b0, resend + i);
+    foreach (egress[i]) begin
+      label[i] = $sformatf("egress %0d resent at c0+%0d", egress[i], offset[i]);
+      queue_punt_case(new_packet(i % 2, length[i]), down_dest[i], label[i], OUTCOME_REPAIRED, punt[i], start + 8 * i);
+      queue_event(egress[i], 1'b0, start + 8 * i + offset[i]);
+      record[i] = null;
+    end
+    while (found < 4 && core_cycle < start + 100) begin
+      @(posedge clk);
+      foreach (board.pending[p])
+        foreach (label[i])
+          if (record[i] == null && board.pending[p].label == label[i]) begin
+            record[i] = board.pending[p];
+            found++;
+          end
+    end
+    wait_drain();
+    wait_events();
+    check(fail_ready_rise == resend, $sformatf("fail_ready rose in cycle %0d, expected %0d", fail_ready_rise, resend));
+
+    foreach (record[i]) begin
+      bit [3:0] mark;
+      string    outcome_name;
+      if (record[i] == null || record[i].matched == null) begin
+        report_error($sformatf("late resend: packet %s missing or unmatched", label[i]));
+        continue;
+      end
+      mark = expected_sideband(record[i].matched);
+      outcome_name = record[i].matched.punted() ? "punted" : "forwarded";
+      $display("CHECK late resend: %s, first beat in at %0d, out at %0d, %s with m_axis_tuser[12:9] %b toward %0d", label[i],
+               record[i].first_cycle, record[i].output_cycle, outcome_name, mark, record[i].matched.next_hop);
+      check(record[i].first_cycle == start + 8 * i && board.liveness.change_cycle[egress[i]].size() == 1 &&
+            board.liveness.change_cycle[egress[i]][0] == start + 8 * i + offset[i],
+            $sformatf("late resend %s: packet or event not taken in the planned cycle", label[i]));
+      check(record[i].output_cycle - record[i].first_cycle == LATENCY,
+            $sformatf("late resend %s: latency %0d, expected %0d with nothing stalled", label[i],
+                      record[i].output_cycle - record[i].first_cycle, LATENCY));
+      check(record[i].matched.outcome == OUTCOME_REPAIRED && record[i].matched.next_hop == egress[i],
+            $sformatf("late resend %s: not repaired toward %0d", label[i], egress[i]));
+      check(mark == (punt[i] ? SIDEBAND_PUNT : SIDEBAND_FORWARD),
+            $sformatf("late resend %s: m_axis_tuser[12:9] %b, expected %b", label[i], mark,
+                      punt[i] ? SIDEBAND_PUNT : SIDEBAND_FORWARD));
+      punted += punt[i];
+    end
+
+    // Counter 4 counts the punted packets alone, counter 2 all four
+    idle_cycles(20);
+    ring_read(TABLE_COUNTERS, 12'd4, value);
+    check(value == punted, $sformatf("counter 4 reads %0d after the late resend, expected %0d", value, punted));
+    ring_read(TABLE_COUNTERS, 12'd2, value);
+    check(value == 4, $sformatf("counter 2 reads %0d after the late resend, expected 4", value));
+    check_counters("after the late resend");
+
+    // Every next hop up but 101 and 302, as the reset before left them
+    foreach (primary[i])
+      if (primary[i] != 101)
+        queue_event(primary[i], 1'b1);
+    foreach (egress[i])
+      if (egress[i] != 302)
+        queue_event(egress[i], 1'b1);
+    wait_events();
+    idle_cycles(10);
+  endtask
+
   // TEST: PUNT
   task automatic queue_punt_case(packet_spec spec, int dest, string label, int intent, bit punt, longint at = 0);
     send_item item = make_item(spec, dest, label, intent, 0, 0, at);
@@ -1286,6 +1388,7 @@
     else
       check(board.last_checked.matched.punted(), "packet right after reset not punted");
     check_counters("after the reset during a punted packet");
+    punt_late_resend();
 
     // Punted and forwarded packets alternate under backpressure, so neighbouring skid entries differ in the flag.
     // The reset left every next hop up but 101 and 302.
