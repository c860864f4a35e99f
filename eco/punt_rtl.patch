diff --git a/rtl/byte_realigner.v b/rtl/byte_realigner.v
index 80c34e4..9dd89bf 100644
--- a/rtl/byte_realigner.v
+++ b/rtl/byte_realigner.v
@@ -17,11 +17,13 @@ module byte_realigner (
     input      [7:0]   packet_low_groups,
     input      [511:0] packet_block,
     input      [8:0]   packet_next_hop,
+    input              packet_punt,
     output reg         out_valid,
     output reg         out_last,
     output reg [63:0]  out_keep,
     output reg [511:0] out_data,
     output reg [8:0]   out_next_hop,
+    output reg         out_punt,
     output reg         extra_valid,
     output reg [63:0]  extra_keep,
     output reg [511:0] extra_data,
@@ -96,6 +98,7 @@ module byte_realigner (
     reg [511:0] middle_shifted;
     reg [511:0] middle_extra_data;
     reg [8:0]   middle_next_hop;
+    reg         middle_punt;
     wire        middle_clock;
 
     clock_gate u_middle_gate (
@@ -115,6 +118,7 @@ module byte_realigner (
         middle_shifted <= shifted_data;
         middle_extra_data <= extra_beat;
         middle_next_hop <= packet_next_hop;
+        middle_punt <= packet_punt;
     end
 
     always @(posedge clk) begin
@@ -176,6 +180,7 @@ module byte_realigner (
         out_keep <= middle_keep;
         out_data <= merged;
         out_next_hop <= middle_next_hop;
+        out_punt <= middle_punt;
         extra_keep <= middle_extra_keep;
         extra_data <= middle_extra_data;
     end
diff --git a/rtl/egress_buffer.v b/rtl/egress_buffer.v
index 0b546fb..a73a375 100644
--- a/rtl/egress_buffer.v
+++ b/rtl/egress_buffer.v
@@ -11,6 +11,7 @@ module egress_buffer #(
     input      [63:0]           write_keep,
     input      [511:0]          write_data,
     input      [8:0]            write_next_hop,
+    input                       write_punt,
     input                       extra_valid,
     input      [63:0]           extra_keep,
     input      [511:0]          extra_data,
@@ -27,7 +28,7 @@ module egress_buffer #(
     // takes every write, including a beat that also goes straight to an empty or
     // draining head, so the ring's write side never waits on m_axis_tready.
     localparam SLOTS = SKID_DEPTH - 1;
-    localparam WIDTH = 9 + 1 + 64 + 512;
+    localparam WIDTH = 1 + 9 + 1 + 64 + 512;
     localparam [3:0] LAST_SLOT = SLOTS - 1;
     localparam [4:0] ADVANCE_LIMIT = SKID_DEPTH - 2;
 
@@ -56,8 +57,8 @@ module egress_buffer #(
     wire write_extra = advance_local & extra_valid;
     wire [1:0] writes = {1'b0, write_main} + {1'b0, write_extra};
 
-    wire [WIDTH-1:0] main_entry = {write_next_hop, write_last, write_keep, write_data};
-    wire [WIDTH-1:0] extra_entry = {write_next_hop, 1'b1, extra_keep, extra_data};
+    wire [WIDTH-1:0] main_entry = {write_punt, write_next_hop, write_last, write_keep, write_data};
+    wire [WIDTH-1:0] extra_entry = {write_punt, write_next_hop, 1'b1, extra_keep, extra_data};
 
     wire [3:0] second_slot = slot_after(write_slot, 2'd1);
 
@@ -168,7 +169,8 @@ module egress_buffer #(
     assign m_axis_tdata = head[511:0];
     assign m_axis_tkeep = head[575:512];
     assign m_axis_tlast = head_last;
-    assign m_axis_tuser = {23'd0, head[584:576]};
+    // Punt flag in [9] and reason code in [12:10], where 1 is the egress next hop down at the recheck.
+    assign m_axis_tuser = {19'd0, 2'd0, head[585], head[585], head[584:576]};
     assign m_axis_tvalid = head_valid;
 
 endmodule
diff --git a/rtl/molokai.v b/rtl/molokai.v
index 68398d6..1ed6d33 100644
--- a/rtl/molokai.v
+++ b/rtl/molokai.v
@@ -333,6 +333,7 @@ module molokai #(
     wire [7:0]   packet_low_groups;
     wire [511:0] packet_block;
     wire [8:0]   packet_next_hop;
+    wire         packet_punt;
     wire         count_packet;
     wire         count_primary;
     wire         count_repaired;
@@ -374,6 +375,7 @@ module molokai #(
         .packet_low_groups (packet_low_groups),
         .packet_block      (packet_block),
         .packet_next_hop   (packet_next_hop),
+        .packet_punt       (packet_punt),
         .count_packet      (count_packet),
         .count_primary     (count_primary),
         .count_repaired    (count_repaired),
@@ -386,6 +388,7 @@ module molokai #(
     wire [63:0]  out_keep;
     wire [511:0] out_data;
     wire [8:0]   out_next_hop;
+    wire         out_punt;
     wire         extra_valid;
     wire [63:0]  extra_keep;
     wire [511:0] extra_data;
@@ -408,11 +411,13 @@ module molokai #(
         .packet_low_groups (packet_low_groups),
         .packet_block      (packet_block),
         .packet_next_hop   (packet_next_hop),
+        .packet_punt       (packet_punt),
         .out_valid         (out_valid),
         .out_last          (out_last),
         .out_keep          (out_keep),
         .out_data          (out_data),
         .out_next_hop      (out_next_hop),
+        .out_punt          (out_punt),
         .extra_valid       (extra_valid),
         .extra_keep        (extra_keep),
         .extra_data        (extra_data),
@@ -432,6 +437,7 @@ module molokai #(
         .write_keep     (out_keep),
         .write_data     (out_data),
         .write_next_hop (out_next_hop),
+        .write_punt     (out_punt),
         .extra_valid    (extra_valid),
         .extra_keep     (extra_keep),
         .extra_data     (extra_data),
diff --git a/rtl/rewrite_control.v b/rtl/rewrite_control.v
index 8375a5e..c3a7a55 100644
--- a/rtl/rewrite_control.v
+++ b/rtl/rewrite_control.v
@@ -33,6 +33,7 @@ module rewrite_control (
     output reg [7:0]   packet_low_groups,  // 8-lane groups below the growth
     output reg [511:0] packet_block,
     output reg [8:0]   packet_next_hop,
+    output reg         packet_punt,
     output reg         count_packet,
     output reg         count_primary,
     output reg         count_repaired,
@@ -225,6 +226,7 @@ module rewrite_control (
         packet_low_groups <= low_groups;
         packet_block <= block;
         packet_next_hop <= d_next_hop;
+        packet_punt <= d_egress_down;
     end
 
     // LANE LIMITS
