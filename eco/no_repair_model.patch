diff -ruN a/model/molokai_model_pkg.sv b/model/molokai_model_pkg.sv
--- a/model/molokai_model_pkg.sv
+++ b/model/molokai_model_pkg.sv
@@ -3,7 +3,7 @@
 
   typedef enum int {OUTCOME_PRIMARY = 0, OUTCOME_REPAIRED = 1, OUTCOME_UNSUPPORTED = 2} outcome_t;
   typedef enum int {CLASS_UNSUPPORTED = 0, CLASS_SRH = 1, CLASS_REDUCED = 2, CLASS_NEW = 3} packet_class_t;
-  typedef enum bit [2:0] {REASON_NONE = 3'd0, REASON_EGRESS_DOWN = 3'd1} punt_reason_t;
+  typedef enum bit [2:0] {REASON_NONE = 3'd0, REASON_EGRESS_DOWN = 3'd1, REASON_NO_REPAIR = 3'd2} punt_reason_t;
 
   // RESULT OF ONE PACKET
   class model_result;
@@ -16,14 +16,20 @@
     int            insert_offset;  // -1 for an unsupported class
     int            growth;         // bytes actually inserted
     int            sid_count;      // 0 unless the repair list was read
+    bit            no_repair;      // primary down with an empty list or an invalid adjacency entry
 
     // A repaired packet whose egress next hop is down at the recheck is punted, with the repair still imposed.
+    // An unsupported packet with no repair path is punted too, and leaves unchanged.
     function bit punted();
-      return outcome == OUTCOME_REPAIRED && egress_down;
+      return (outcome == OUTCOME_REPAIRED && egress_down) || no_repair;
     endfunction
 
     function punt_reason_t reason();
-      return punted() ? REASON_EGRESS_DOWN : REASON_NONE;
+      if (outcome == OUTCOME_REPAIRED && egress_down)
+        return REASON_EGRESS_DOWN;
+      if (no_repair)
+        return REASON_NO_REPAIR;
+      return REASON_NONE;
     endfunction
 
     // Output sideband, the same on every beat
@@ -222,13 +228,17 @@
         result.sid_count = 2;
       else
         result.sid_count = 3;
-      if (result.sid_count == 0)
+      if (result.sid_count == 0) begin
+        result.no_repair = 1'b1;
         return result;
+      end
 
       // Adjacency of SID 1
       adjacent = adjacency[sids[0][87:80]];
-      if (!adjacent[9])
+      if (!adjacent[9]) begin
+        result.no_repair = 1'b1;
         return result;
+      end
 
       result.outcome = OUTCOME_REPAIRED;
       result.next_hop = adjacent[8:0];
diff -ruN a/tb/model_check.sv b/tb/model_check.sv
--- a/tb/model_check.sv
+++ b/tb/model_check.sv
@@ -80,10 +80,21 @@
     tally(result.sid_count == sid_count, $sformatf("SID count %0d", result.sid_count));
     tally(result.egress_down == egress_down, $sformatf("egress down %0b", result.egress_down));
     tally(result.truncated == truncated, $sformatf("truncated %0b", result.truncated));
-    tally(result.sideband() == (egress_down ? 32'h0000_0600 : 32'h0) + 32'(next_hop),
+    tally(result.sideband() == expected_mark(outcome, packet_class, egress_down) + 32'(next_hop),
           $sformatf("sideband %h", result.sideband()));
   endfunction
 
+  // Punt mark: reason 1 for a repair toward a down egress next hop, reason 2 for an unsupported packet that
+  // passed rules 1 and 3 with its primary down, so that only the empty list or the adjacency entry stopped it.
+  function automatic bit [31:0] expected_mark(outcome_t outcome, packet_class_t packet_class, bit egress_down);
+    bit [31:0] entry = model.protection[case_dest];
+    if (outcome == OUTCOME_REPAIRED && egress_down)
+      return 32'h0000_0600;
+    if (outcome == OUTCOME_UNSUPPORTED && entry[17] && !model.live[entry[8:0]] && packet_class != CLASS_UNSUPPORTED)
+      return 32'h0000_0A00;
+    return 32'h0;
+  endfunction
+
   function automatic void expect_sideband(bit [31:0] sideband);
     tally(result.sideband() == sideband, $sformatf("sideband %h, expected %h", result.sideband(), sideband));
     tally(result.sideband()[31:13] == 19'd0, $sformatf("sideband bits [31:13] %h", result.sideband()[31:13]));
@@ -534,10 +545,12 @@
 
     run("empty repair list", 11'h104);
     expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 0, 0, 0);
+    expect_sideband(32'h0000_0A14);
     expect_unchanged();
 
     run("invalid adjacency entry", 11'h107);
     expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 1, 0, 0);
+    expect_sideband(32'h0000_0A14);
     expect_unchanged();
 
     // PUNT
@@ -656,9 +669,9 @@
     expect_unchanged();
 
     model.apply_event(511, 0);
-    run("not punted, invalid adjacency entry naming a down next hop", 11'h107);
+    run("punted, no repair path, invalid adjacency entry naming a down next hop", 11'h107);
     expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 1, 0, 0);
-    expect_sideband(32'h0000_0014);
+    expect_sideband(32'h0000_0A14);
     expect_unchanged();
     model.apply_event(511, 1);
 
@@ -669,15 +682,35 @@
     expect_unchanged();
     model.apply_event(501, 1);
 
-    run("not punted, empty repair list", 11'h104);
+    run("punted, no repair path, empty repair list", 11'h104);
     expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 0, 0, 0);
+    expect_sideband(32'h0000_0A14);
+    expect_unchanged();
+
+    model.apply_event(20, 1);
+    run("not punted, empty repair list with the primary up", 11'h104);
+    expect_decision(OUTCOME_PRIMARY, 20, CLASS_SRH, 78, 0, 0, 0, 0);
+    expect_sideband(32'h0000_0014);
+    run("not punted, invalid adjacency entry with the primary up", 11'h107);
+    expect_decision(OUTCOME_PRIMARY, 20, CLASS_SRH, 78, 0, 0, 0, 0);
     expect_sideband(32'h0000_0014);
+    model.apply_event(20, 0);
 
     put(56, '{8'h03});
     run("not punted, unsupported packet with the egress next hop down", 11'h106);
     expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_UNSUPPORTED, -1, 0, 0, 0, 0);
     expect_sideband(32'h0000_0014);
     expect_unchanged();
+
+    run("not punted, unsupported packet with an empty repair list", 11'h104);
+    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_UNSUPPORTED, -1, 0, 0, 0, 0);
+    expect_sideband(32'h0000_0014);
+    expect_unchanged();
+
+    run("not punted, unsupported packet with an invalid adjacency entry", 11'h107);
+    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_UNSUPPORTED, -1, 0, 0, 0, 0);
+    expect_sideband(32'h0000_0014);
+    expect_unchanged();
 
     // UNSUPPORTED BY PARSING
     build(0, 120, 43, 0, 0);
