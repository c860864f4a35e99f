diff -ruN a/tb/molokai_tb.sv b/tb/molokai_tb.sv
--- a/tb/molokai_tb.sv
+++ b/tb/molokai_tb.sv
@@ -1596,6 +1596,18 @@
     set_next_hop(110, 1'b0);
     set_next_hop(111, 1'b0);
 
+    // Primary event against the primary check moved by stalls: rule 4 from every source, rule 5 from each once
+    window_primary_set("reason 2 mark, empty list", 110, empty_dest);
+    window_stall_test("reason 2 mark, invalid adjacency entry, m_axis_tready low before, u - c0 - 13 = 3", WINDOW_PRIMARY,
+                      111, no_adjacency_dest, 3, WINDOW_READY, 25, 14);
+    window_stall_test("reason 2 mark, invalid adjacency entry, m_axis_tready low after, u - c0 - 13 = 3", WINDOW_PRIMARY,
+                      111, no_adjacency_dest, 3, WINDOW_READY, 4, 3);
+    window_stall_test("reason 2 mark, invalid adjacency entry, grown packets before, u - c0 - 13 = 3", WINDOW_PRIMARY,
+                      111, no_adjacency_dest, 3, WINDOW_GROWTH, 11, 3);
+    window_stall_test("reason 2 mark, invalid adjacency entry, grown packets after, u - c0 - 13 = 3", WINDOW_PRIMARY,
+                      111, no_adjacency_dest, 3, WINDOW_GROWTH, 1, 3);
+    check_counters("after the reason 2 windows");
+
     // Core reset while a marked packet leaves, then packets in the first cycle after it
     queue_reason_case(srh_packet(0, 1, 0, 1400), no_adjacency_dest, "reason 2 cut by reset", OUTCOME_UNSUPPORTED, 2);
     while (output_bytes.size() < 256)
