diff -ruN a/rtl/byte_realigner.v b/rtl/byte_realigner.v
--- a/rtl/byte_realigner.v
+++ b/rtl/byte_realigner.v
@@ -18,12 +18,14 @@
     input      [511:0] packet_block,
     input      [8:0]   packet_next_hop,
     input              packet_punt,
+    input              packet_no_repair,
     output reg         out_valid,
     output reg         out_last,
     output reg [63:0]  out_keep,
     output reg [511:0] out_data,
     output reg [8:0]   out_next_hop,
     output reg         out_punt,
+    output reg         out_no_repair,
     output reg         extra_valid,
     output reg [63:0]  extra_keep,
     output reg [511:0] extra_data,
@@ -99,6 +101,7 @@
     reg [511:0] middle_extra_data;
     reg [8:0]   middle_next_hop;
     reg         middle_punt;
+    reg         middle_no_repair;
     wire        middle_clock;
 
     clock_gate u_middle_gate (
@@ -119,6 +122,7 @@
         middle_extra_data <= extra_beat;
         middle_next_hop <= packet_next_hop;
         middle_punt <= packet_punt;
+        middle_no_repair <= packet_no_repair;
     end
 
     always @(posedge clk) begin
@@ -181,6 +185,7 @@
         out_data <= merged;
         out_next_hop <= middle_next_hop;
         out_punt <= middle_punt;
+        out_no_repair <= middle_no_repair;
         extra_keep <= middle_extra_keep;
         extra_data <= middle_extra_data;
     end
diff -ruN a/rtl/egress_buffer.v b/rtl/egress_buffer.v
--- a/rtl/egress_buffer.v
+++ b/rtl/egress_buffer.v
@@ -12,6 +12,7 @@
     input      [511:0]          write_data,
     input      [8:0]            write_next_hop,
     input                       write_punt,
+    input                       write_no_repair,
     input                       extra_valid,
     input      [63:0]           extra_keep,
     input      [511:0]          extra_data,
@@ -28,7 +29,7 @@
     // takes every write, including a beat that also goes straight to an empty or
     // draining head, so the ring's write side never waits on m_axis_tready.
     localparam SLOTS = SKID_DEPTH - 1;
-    localparam WIDTH = 1 + 9 + 1 + 64 + 512;
+    localparam WIDTH = 1 + 1 + 9 + 1 + 64 + 512;
     localparam [3:0] LAST_SLOT = SLOTS - 1;
     localparam [4:0] ADVANCE_LIMIT = SKID_DEPTH - 2;
 
@@ -57,8 +58,8 @@
     wire write_extra = advance_local & extra_valid;
     wire [1:0] writes = {1'b0, write_main} + {1'b0, write_extra};
 
-    wire [WIDTH-1:0] main_entry = {write_punt, write_next_hop, write_last, write_keep, write_data};
-    wire [WIDTH-1:0] extra_entry = {write_punt, write_next_hop, 1'b1, extra_keep, extra_data};
+    wire [WIDTH-1:0] main_entry = {write_no_repair, write_punt, write_next_hop, write_last, write_keep, write_data};
+    wire [WIDTH-1:0] extra_entry = {write_no_repair, write_punt, write_next_hop, 1'b1, extra_keep, extra_data};
 
     wire [3:0] second_slot = slot_after(write_slot, 2'd1);
 
@@ -169,8 +170,9 @@
     assign m_axis_tdata = head[511:0];
     assign m_axis_tkeep = head[575:512];
     assign m_axis_tlast = head_last;
-    // Punt flag in [9] and reason code in [12:10], where 1 is the egress next hop down at the recheck.
-    assign m_axis_tuser = {19'd0, 2'd0, head[585], head[585], head[584:576]};
+    // Punt flag in [9] and reason code in [12:10]: 1 for the egress next hop down at the recheck, 2 for no
+    // repair path.
+    assign m_axis_tuser = {19'd0, 1'b0, head[586], head[585], head[586] | head[585], head[584:576]};
     assign m_axis_tvalid = head_valid;
 
 endmodule
diff -ruN a/rtl/lookup_pipeline.v b/rtl/lookup_pipeline.v
--- a/rtl/lookup_pipeline.v
+++ b/rtl/lookup_pipeline.v
@@ -32,6 +32,7 @@
     output         d_valid,
     output [1:0]   d_outcome,
     output         d_egress_down,
+    output         d_no_repair,
     output [8:0]   d_next_hop,
     output [1:0]   d_sid_count,
     output [383:0] d_sids,
@@ -217,6 +218,7 @@
     reg          s7_relookup;
     reg  [8:0]   s7_next_hop;
     reg  [1:0]   s7_sid_count;
+    reg          s7_repair;
     reg  [383:0] s7_sids;
 
     assign sid1_zero = ~|s6_sids[127:0];
@@ -233,6 +235,7 @@
         s7_relookup <= relookup;
         s7_next_hop <= s6_next_hop;
         s7_sid_count <= s6_repair ? sid_count : 2'd0;
+        s7_repair <= s6_repair;
         s7_sids <= s6_sids;
     end
 
@@ -244,6 +247,7 @@
     reg          s8_relookup;
     reg  [8:0]   s8_next_hop;
     reg  [1:0]   s8_sid_count;
+    reg          s8_repair;
     reg  [383:0] s8_sids;
     reg  [9:0]   s8_adjacency;    // valid, egress next hop
 
@@ -264,6 +268,7 @@
         s8_relookup <= s7_relookup;
         s8_next_hop <= s7_next_hop;
         s8_sid_count <= s7_sid_count;
+        s8_repair <= s7_repair;
         s8_sids <= s7_sids;
         s8_adjacency <= adjacency_issued ? adj_rdata[9:0] : adjacency_hold;
     end
@@ -274,6 +279,7 @@
     reg  [16:0]  s9_parse;
     reg  [1:0]   s9_outcome;
     reg          s9_egress_down;
+    reg          s9_no_repair;       // rule 4 or 5: the primary is down and no repair path exists
     reg  [8:0]   s9_next_hop;
     reg  [1:0]   s9_sid_count;
     reg  [383:0] s9_sids;
@@ -286,6 +292,7 @@
         s9_parse <= s8_parse;
         s9_outcome <= repaired ? OUTCOME_REPAIRED : kept_outcome;
         s9_egress_down <= repaired & ~egress_up;
+        s9_no_repair <= s8_repair & ~repaired;
         s9_next_hop <= repaired ? s8_adjacency[8:0] : s8_next_hop;
         s9_sid_count <= s8_sid_count;
         s9_sids <= s8_sids;
@@ -295,6 +302,7 @@
     assign d_valid = s9_valid;
     assign d_outcome = s9_outcome;
     assign d_egress_down = s9_egress_down;
+    assign d_no_repair = s9_no_repair;
     assign d_next_hop = s9_next_hop;
     assign d_sid_count = s9_sid_count;
     assign d_sids = s9_sids;
diff -ruN a/rtl/molokai.v b/rtl/molokai.v
--- a/rtl/molokai.v
+++ b/rtl/molokai.v
@@ -176,6 +176,7 @@
     wire         d_valid;
     wire [1:0]   d_outcome;
     wire         d_egress_down;
+    wire         d_no_repair;
     wire [8:0]   d_next_hop;
     wire [1:0]   d_sid_count;
     wire [383:0] d_sids;
@@ -214,6 +215,7 @@
         .d_valid       (d_valid),
         .d_outcome     (d_outcome),
         .d_egress_down (d_egress_down),
+        .d_no_repair   (d_no_repair),
         .d_next_hop    (d_next_hop),
         .d_sid_count   (d_sid_count),
         .d_sids        (d_sids),
@@ -334,6 +336,7 @@
     wire [511:0] packet_block;
     wire [8:0]   packet_next_hop;
     wire         packet_punt;
+    wire         packet_no_repair;
     wire         count_packet;
     wire         count_primary;
     wire         count_repaired;
@@ -354,6 +357,7 @@
         .d_valid           (d_valid),
         .d_outcome         (d_outcome),
         .d_egress_down     (d_egress_down),
+        .d_no_repair       (d_no_repair),
         .d_next_hop        (d_next_hop),
         .d_sid_count       (d_sid_count),
         .d_sids            (d_sids),
@@ -376,6 +380,7 @@
         .packet_block      (packet_block),
         .packet_next_hop   (packet_next_hop),
         .packet_punt       (packet_punt),
+        .packet_no_repair  (packet_no_repair),
         .count_packet      (count_packet),
         .count_primary     (count_primary),
         .count_repaired    (count_repaired),
@@ -389,6 +394,7 @@
     wire [511:0] out_data;
     wire [8:0]   out_next_hop;
     wire         out_punt;
+    wire         out_no_repair;
     wire         extra_valid;
     wire [63:0]  extra_keep;
     wire [511:0] extra_data;
@@ -412,12 +418,14 @@
         .packet_block      (packet_block),
         .packet_next_hop   (packet_next_hop),
         .packet_punt       (packet_punt),
+        .packet_no_repair  (packet_no_repair),
         .out_valid         (out_valid),
         .out_last          (out_last),
         .out_keep          (out_keep),
         .out_data          (out_data),
         .out_next_hop      (out_next_hop),
         .out_punt          (out_punt),
+        .out_no_repair     (out_no_repair),
         .extra_valid       (extra_valid),
         .extra_keep        (extra_keep),
         .extra_data        (extra_data),
@@ -438,6 +446,7 @@
         .write_data     (out_data),
         .write_next_hop (out_next_hop),
         .write_punt     (out_punt),
+        .write_no_repair (out_no_repair),
         .extra_valid    (extra_valid),
         .extra_keep     (extra_keep),
         .extra_data     (extra_data),
diff -ruN a/rtl/rewrite_control.v b/rtl/rewrite_control.v
--- a/rtl/rewrite_control.v
+++ b/rtl/rewrite_control.v
@@ -12,6 +12,7 @@
     input              d_valid,
     input      [1:0]   d_outcome,
     input              d_egress_down,
+    input              d_no_repair,
     input      [8:0]   d_next_hop,
     input      [1:0]   d_sid_count,
     input      [383:0] d_sids,
@@ -34,6 +35,7 @@
     output reg [511:0] packet_block,
     output reg [8:0]   packet_next_hop,
     output reg         packet_punt,
+    output reg         packet_no_repair,
     output reg         count_packet,
     output reg         count_primary,
     output reg         count_repaired,
@@ -227,6 +229,7 @@
         packet_block <= block;
         packet_next_hop <= d_next_hop;
         packet_punt <= d_egress_down;
+        packet_no_repair <= d_no_repair;
     end
 
     // LANE LIMITS
