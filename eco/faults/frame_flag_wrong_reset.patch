--- a/rtl/ctp_config.sv
+++ b/rtl/ctp_config.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic ring_rst_n,
   input  logic scan_en,
   input  logic ring_commit,
   input  logic [TOP_CONFIG_W-1:0] ring_config,
@@ -217,8 +218,8 @@
   // sets the flag for the next status.
   logic frame_seen;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
       frame_seen <= 1'b0;
     end else begin
       frame_seen <= frame_error | (frame_seen & ~capture);
--- a/rtl/ctp_core.sv
+++ b/rtl/ctp_core.sv
@@ -132,6 +132,7 @@
   ctp_config u_config (
     .clk(clk),
     .rst_n(core_rst_n),
+    .ring_rst_n(ring_rst_n),
     .scan_en(scan_en),
     .ring_commit(ring_commit),
     .ring_config(top_config),
