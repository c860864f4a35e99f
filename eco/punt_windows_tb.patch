diff -ruN a/tb/molokai_tb.sv b/tb/molokai_tb.sv
--- a/tb/molokai_tb.sv
+++ b/tb/molokai_tb.sv
@@ -1249,6 +1249,10 @@
     set_next_hop(301, 1'b1);
     check_counters("after the recheck sweep");
 
+    // Egress event against the recheck moved by stalls
+    window_recheck_set("recheck", 301, down_dest[0]);
+    check_counters("after the recheck windows");
+
     // Core reset alone while a punted packet leaves, then a punted packet in the first cycle after it
     set_next_hop(302, 1'b0);
     queue_punt_case(new_packet(0, 1400), down_dest[1], "punted packet cut by reset", OUTCOME_REPAIRED, 1'b1);
@@ -2270,14 +2274,18 @@
   // LIVENESS WINDOWS
   // Port form of a result, as far as the windows' outcomes differ
   function automatic bit [31:0] window_form(model_result result);
-    return {23'd0, result.next_hop};
+    return result.sideband();
   endfunction
 
   function automatic bit [31:0] window_observed();
-    return {23'd0, output_hop};
+    return {19'd0, output_sideband, output_hop};
   endfunction
 
   function automatic string window_name(model_result result);
+    if (result.reason() == REASON_EGRESS_DOWN)
+      return "PUNTED";
+    if (result.reason() != REASON_NONE)
+      return $sformatf("UNSUPPORTED reason %0d", result.reason());
     case (result.outcome)
       OUTCOME_PRIMARY:  return "PRIMARY";
       OUTCOME_REPAIRED: return "REPAIRED";
@@ -2470,6 +2478,25 @@
                        TABLE_PROTECTION, up_dest[3]);
   endtask
 
+  // Every source before and after the egress recheck, u moved by 1 to 6 cycles where the source allows it
+  task automatic window_recheck_set(string check_name, int target, int dest);
+    int growth_lead [6] = '{13, 5, 5, 5, 5, 5};
+    int growth_hold [6] = '{2, 2, 3, 4, 5, 6};
+    for (int delay = 1; delay <= 6; delay++) begin
+      window_stall_test($sformatf("%s, m_axis_tready low before, u - c0 - 13 = %0d", check_name, delay), WINDOW_RECHECK,
+                        target, dest, delay, WINDOW_READY, 28 - delay, 14);
+      window_stall_test($sformatf("%s, m_axis_tready low after, u - c0 - 13 = %0d", check_name, delay), WINDOW_RECHECK,
+                        target, dest, delay, WINDOW_READY, 4, delay);
+      window_stall_test($sformatf("%s, grown packets before, u - c0 - 13 = %0d", check_name, delay), WINDOW_RECHECK,
+                        target, dest, delay, WINDOW_GROWTH, growth_lead[delay - 1], growth_hold[delay - 1]);
+      if (delay <= 5)
+        window_stall_test($sformatf("%s, grown packets after, u - c0 - 13 = %0d", check_name, delay), WINDOW_RECHECK,
+                          target, dest, delay, (delay == 1) ? WINDOW_STREAM_GROWTH : WINDOW_GROWTH, 1, delay);
+    end
+    window_bubble_test($sformatf("%s, adjacency ring read bubble before", check_name), WINDOW_RECHECK, target, dest,
+                       TABLE_ADJACENCY, 8'h11);
+  endtask
+
   // TEST: CORE RESET
   task automatic test_core_reset();
     bit [127:0] value;
