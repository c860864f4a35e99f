diff --git a/model/molokai_model_pkg.sv b/model/molokai_model_pkg.sv
index f5cda62..69fb9ae 100644
--- a/model/molokai_model_pkg.sv
+++ b/model/molokai_model_pkg.sv
@@ -3,6 +3,7 @@ package molokai_model_pkg;
 
   typedef enum int {OUTCOME_PRIMARY = 0, OUTCOME_REPAIRED = 1, OUTCOME_UNSUPPORTED = 2} outcome_t;
   typedef enum int {CLASS_UNSUPPORTED = 0, CLASS_SRH = 1, CLASS_REDUCED = 2, CLASS_NEW = 3} packet_class_t;
+  typedef enum bit [2:0] {REASON_NONE = 3'd0, REASON_EGRESS_DOWN = 3'd1} punt_reason_t;
 
   // RESULT OF ONE PACKET
   class model_result;
@@ -15,6 +16,20 @@ package molokai_model_pkg;
     int            insert_offset;  // -1 for an unsupported class
     int            growth;         // bytes actually inserted
     int            sid_count;      // 0 unless the repair list was read
+
+    // A repaired packet whose egress next hop is down at the recheck is punted, with the repair still imposed.
+    function bit punted();
+      return outcome == OUTCOME_REPAIRED && egress_down;
+    endfunction
+
+    function punt_reason_t reason();
+      return punted() ? REASON_EGRESS_DOWN : REASON_NONE;
+    endfunction
+
+    // Output sideband, the same on every beat
+    function bit [31:0] sideband();
+      return {19'd0, reason(), punted(), next_hop};
+    endfunction
   endclass
 
   // MODEL
diff --git a/tb/model_check.sv b/tb/model_check.sv
index 085d5a6..acaec83 100644
--- a/tb/model_check.sv
+++ b/tb/model_check.sv
@@ -16,6 +16,7 @@ module model_check;
   model_result  result;
   byte unsigned packet[$];
   string        case_name;
+  bit [10:0]    case_dest;
   int           passed;
   int           failed;
 
@@ -56,6 +57,7 @@ module model_check;
   // CHECKS
   function automatic void run(string name, bit [10:0] dest);
     case_name = name;
+    case_dest = dest;
     result = model.process(packet, dest);
   endfunction
 
@@ -78,6 +80,25 @@ module model_check;
     tally(result.sid_count == sid_count, $sformatf("SID count %0d", result.sid_count));
     tally(result.egress_down == egress_down, $sformatf("egress down %0b", result.egress_down));
     tally(result.truncated == truncated, $sformatf("truncated %0b", result.truncated));
+    tally(result.sideband() == (egress_down ? 32'h0000_0600 : 32'h0) + 32'(next_hop),
+          $sformatf("sideband %h", result.sideband()));
+  endfunction
+
+  function automatic void expect_sideband(bit [31:0] sideband);
+    tally(result.sideband() == sideband, $sformatf("sideband %h, expected %h", result.sideband(), sideband));
+    tally(result.sideband()[31:13] == 19'd0, $sformatf("sideband bits [31:13] %h", result.sideband()[31:13]));
+  endfunction
+
+  // The same packet with its egress next hop up leaves with the same bytes and next hop, and no punt.
+  function automatic void expect_same_repair_when_up(int egress);
+    model_result punted = result;
+    model.apply_event(egress, 1);
+    result = model.process(packet, case_dest);
+    model.apply_event(egress, 0);
+    tally(result.outcome == OUTCOME_REPAIRED && !result.egress_down, "not forwarded with the egress next hop up");
+    tally(result.bytes == punted.bytes, "bytes differ from the forwarded repair");
+    tally(result.sideband() == 32'(punted.next_hop), $sformatf("forwarded sideband %h", result.sideband()));
+    result = punted;
   endfunction
 
   function automatic void expect_length(int length);
@@ -131,6 +152,10 @@ module model_check;
     model.protection[11'h105] = 32'h0002_0A14;
     model.protection[11'h106] = 32'h0002_0C14;
     model.protection[11'h107] = 32'h0002_0E14;
+    model.protection[11'h108] = 32'h0002_1014;  // primary 20, list 8
+    model.protection[11'h109] = 32'h0002_1214;  // primary 20, list 9
+    model.protection[11'h10A] = 32'h0002_0C1F;  // primary 31, list 6
+    model.protection[11'h00A] = 32'h0002_0C0A;  // primary 10, list 6
     model.protection[11'h7FF] = 32'hABC0_03F5;  // invalid, primary 501, list 1
     model.adjacency[8'h2A] = 64'hFFFF_FFFF_FFFF_FE1E;  // hop 30, stored bits set
     model.adjacency[8'h3B] = 64'h0000_0000_0000_021F;  // hop 31
@@ -142,6 +167,8 @@ module model_check;
     model.repair[0][5] = '{SID1, 0, SID3};
     model.repair[0][6] = '{SID2, 0, 0};
     model.repair[0][7] = '{SID3, 0, 0};
+    model.repair[0][8] = '{SID2, SID1, 0};
+    model.repair[0][9] = '{SID2, SID3, SID1};
     model.repair[1][1] = '{SID2, SID1, 0};
     model.apply_event(20, 0);
     model.apply_event(31, 0);
@@ -513,6 +540,145 @@ module model_check;
     expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 1, 0, 0);
     expect_unchanged();
 
+    // PUNT
+    build(0, 120, 43, 0, 0);
+    run("punted, SRH, k 1", 11'h106);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_SRH, 78, 16, 1, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_word(38, SID2);
+    expect_word(78, SID2);
+    expect_same_repair_when_up(31);
+
+    build(1, 300, 43, 1, 2);
+    run("punted, SRH, k 2, tagged", 11'h108);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_SRH, 98, 32, 2, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_length(332);
+    expect_copy(0, 21, 0);
+    expect_bytes(22, '{8'h01, 8'h12});
+    expect_word(42, SID2);
+    expect_bytes(59, '{8'h0A});
+    expect_bytes(61, '{8'h03, 8'h04});
+    expect_word(98, SID1);
+    expect_word(114, SID2);
+    expect_copy(130, 331, 32);
+    expect_same_repair_when_up(31);
+
+    build(0, 400, 43, 4, 5);
+    run("punted, SRH, k 3", 11'h109);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_SRH, 142, 48, 3, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_length(448);
+    expect_bytes(18, '{8'h01, 8'h8A});
+    expect_word(38, SID2);
+    expect_bytes(55, '{8'h12});
+    expect_bytes(57, '{8'h07, 8'h08});
+    expect_copy(59, 141, 0);
+    expect_word(142, SID1);
+    expect_word(158, SID3);
+    expect_word(174, SID2);
+    expect_copy(190, 447, 48);
+    expect_same_repair_when_up(31);
+
+    build(0, 80, 6);
+    run("punted, new SRH, k 1", 11'h106);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_NEW, 54, 24, 1, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_length(104);
+    expect_bytes(18, '{8'h00, 8'h32, 8'h2B});
+    expect_word(38, SID2);
+    expect_bytes(54, '{8'h06, 8'h02, 8'h04, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00});
+    expect_word(62, DESTINATION);
+    expect_copy(78, 103, 24);
+    expect_same_repair_when_up(31);
+
+    build(1, 64, 17);
+    run("punted, new SRH, k 2, one beat grows to two", 11'h108);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_NEW, 58, 40, 2, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_length(104);
+    expect_bytes(22, '{8'h00, 8'h2E, 8'h2B});
+    expect_word(42, SID2);
+    expect_bytes(58, '{8'h11, 8'h04, 8'h04, 8'h02, 8'h01, 8'h00, 8'h00, 8'h00});
+    expect_word(66, DESTINATION);
+    expect_word(82, SID1);
+    expect_copy(98, 103, 40);
+    expect_same_repair_when_up(31);
+
+    build(0, 54, 58);
+    run("punted, new SRH, k 3", 11'h109);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_NEW, 54, 56, 3, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_length(110);
+    expect_bytes(18, '{8'h00, 8'h38, 8'h2B});
+    expect_word(38, SID2);
+    expect_bytes(54, '{8'h3A, 8'h06, 8'h04, 8'h03, 8'h02, 8'h00, 8'h00, 8'h00});
+    expect_word(62, DESTINATION);
+    expect_word(78, SID1);
+    expect_word(94, SID3);
+    expect_same_repair_when_up(31);
+
+    build(0, 140, 43, 4, 3);
+    run("punted, reduced, k 2", 11'h108);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_REDUCED, 126, 48, 2, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_length(188);
+    expect_word(38, SID2);
+    expect_word(126, DESTINATION);
+    expect_word(142, SID1);
+    expect_word(158, SID2);
+    expect_copy(174, 187, 48);
+
+    build(0, 100, 43, 3, 3);
+    put(18, '{8'h00, 8'h64});
+    run("punted and truncated", 11'h109);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_SRH, 126, 0, 3, 1, 1);
+    expect_sideband(32'h0000_061F);
+    expect_length(100);
+    expect_bytes(18, '{8'h00, 8'h94});
+    expect_word(38, SID2);
+    expect_bytes(57, '{8'h06, 8'h06});
+    expect_copy(59, 99, 0);
+
+    build(0, 120, 43, 0, 0);
+    run("punted, egress next hop is the primary", 11'h10A);
+    expect_decision(OUTCOME_REPAIRED, 31, CLASS_SRH, 78, 16, 1, 1, 0);
+    expect_sideband(32'h0000_061F);
+    expect_word(78, SID2);
+
+    run("forwarded, egress next hop up", 11'h101);
+    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 16, 1, 0, 0);
+    expect_sideband(32'h0000_001E);
+
+    run("not punted, primary up with the egress next hop down", 11'h00A);
+    expect_decision(OUTCOME_PRIMARY, 10, CLASS_SRH, 78, 0, 0, 0, 0);
+    expect_sideband(32'h0000_000A);
+    expect_unchanged();
+
+    model.apply_event(511, 0);
+    run("not punted, invalid adjacency entry naming a down next hop", 11'h107);
+    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 1, 0, 0);
+    expect_sideband(32'h0000_0014);
+    expect_unchanged();
+    model.apply_event(511, 1);
+
+    model.apply_event(501, 0);
+    run("not punted, invalid protection entry naming a down next hop", 11'h7FF);
+    expect_decision(OUTCOME_UNSUPPORTED, 501, CLASS_SRH, 78, 0, 0, 0, 0);
+    expect_sideband(32'h0000_01F5);
+    expect_unchanged();
+    model.apply_event(501, 1);
+
+    run("not punted, empty repair list", 11'h104);
+    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 0, 0, 0);
+    expect_sideband(32'h0000_0014);
+
+    put(56, '{8'h03});
+    run("not punted, unsupported packet with the egress next hop down", 11'h106);
+    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_UNSUPPORTED, -1, 0, 0, 0, 0);
+    expect_sideband(32'h0000_0014);
+    expect_unchanged();
+
     // UNSUPPORTED BY PARSING
     build(0, 120, 43, 0, 0);
     put(12, '{8'h88, 8'hA8});
