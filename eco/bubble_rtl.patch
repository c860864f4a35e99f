diff -ru a/rtl/adjacency_table.v b/rtl/adjacency_table.v
--- a/rtl/adjacency_table.v
+++ b/rtl/adjacency_table.v
@@ -11,6 +11,7 @@
     input  [7:0]  ring_addr,
     input  [63:0] ring_wdata,
     output        ring_done,
+    output        ring_wait,
     output [63:0] ring_rdata
 );
 
@@ -39,6 +40,9 @@
 
     assign ring_done = ring_done_pulse;
 
+    // A request still waits while a datapath read takes the cycle and none of its own cycles is in flight.
+    assign ring_wait = ring_req & ~ring_read_cycle & ~ring_write_cycle & ~ring_done_pulse & dp_read;
+
     // MACRO
     wire [63:0] macro_rdata;
 
diff -ru a/rtl/molokai.v b/rtl/molokai.v
--- a/rtl/molokai.v
+++ b/rtl/molokai.v
@@ -230,12 +230,14 @@
     wire [10:0]  ring_prot_addr;
     wire [31:0]  ring_prot_wdata;
     wire         ring_prot_done;
+    wire         ring_prot_wait;
     wire [31:0]  ring_prot_rdata;
     wire         ring_adj_req;
     wire         ring_adj_write;
     wire [7:0]   ring_adj_addr;
     wire [63:0]  ring_adj_wdata;
     wire         ring_adj_done;
+    wire         ring_adj_wait;
     wire [63:0]  ring_adj_rdata;
     wire         ring_rep_req;
     wire         ring_rep_write;
@@ -260,6 +262,7 @@
         .ring_addr   (ring_prot_addr),
         .ring_wdata  (ring_prot_wdata),
         .ring_done   (ring_prot_done),
+        .ring_wait   (ring_prot_wait),
         .ring_rdata  (ring_prot_rdata)
     );
 
@@ -275,6 +278,7 @@
         .ring_addr   (ring_adj_addr),
         .ring_wdata  (ring_adj_wdata),
         .ring_done   (ring_adj_done),
+        .ring_wait   (ring_adj_wait),
         .ring_rdata  (ring_adj_rdata)
     );
 
@@ -487,12 +491,14 @@
         .prot_addr         (ring_prot_addr),
         .prot_wdata        (ring_prot_wdata),
         .prot_done         (ring_prot_done),
+        .prot_wait         (ring_prot_wait),
         .prot_rdata        (ring_prot_rdata),
         .adj_req           (ring_adj_req),
         .adj_write         (ring_adj_write),
         .adj_addr          (ring_adj_addr),
         .adj_wdata         (ring_adj_wdata),
         .adj_done          (ring_adj_done),
+        .adj_wait          (ring_adj_wait),
         .adj_rdata         (ring_adj_rdata),
         .rep_req           (ring_rep_req),
         .rep_write         (ring_rep_write),
diff -ru a/rtl/protection_table.v b/rtl/protection_table.v
--- a/rtl/protection_table.v
+++ b/rtl/protection_table.v
@@ -11,6 +11,7 @@
     input  [10:0] ring_addr,
     input  [31:0] ring_wdata,
     output        ring_done,
+    output        ring_wait,
     output [31:0] ring_rdata
 );
 
@@ -39,6 +40,9 @@
 
     assign ring_done = ring_done_pulse;
 
+    // A request still waits while a datapath read takes the cycle and none of its own cycles is in flight.
+    assign ring_wait = ring_req & ~ring_read_cycle & ~ring_write_cycle & ~ring_done_pulse & dp_read;
+
     // BANKS
     wire [10:0]  access_addr;
     wire [7:0]   bank_enable;
diff -ru a/rtl/table_access.v b/rtl/table_access.v
--- a/rtl/table_access.v
+++ b/rtl/table_access.v
@@ -15,12 +15,14 @@
     output [10:0]  prot_addr,
     output [31:0]  prot_wdata,
     input          prot_done,
+    input          prot_wait,
     input  [31:0]  prot_rdata,
     output         adj_req,
     output         adj_write,
     output [7:0]   adj_addr,
     output [63:0]  adj_wdata,
     input          adj_done,
+    input          adj_wait,
     input  [63:0]  adj_rdata,
     output         rep_req,
     output         rep_write,
@@ -222,7 +224,8 @@
 
     // STARVATION BUBBLE
     // Protection and adjacency accesses need a cycle without a datapath read. Each 32 cycles
-    // of waiting asks ingress for one empty slot.
+    // of waiting asks ingress for one empty slot, and only while the table reports the request
+    // still waiting for a free cycle.
     assign shared_request = protection_request | adjacency_request;
 
     always @(posedge clk) begin
@@ -236,7 +239,7 @@
         if (rst)
             bubble <= 1'b0;
         else
-            bubble <= shared_request & ~table_done & (wait_count == BUBBLE_WAIT);
+            bubble <= (prot_wait | adj_wait) & (wait_count == BUBBLE_WAIT);
     end
 
     // OUTPUTS
