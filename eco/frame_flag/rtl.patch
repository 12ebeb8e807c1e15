--- a/rtl/ctp_config.sv
+++ b/rtl/ctp_config.sv
@@ -15,6 +15,7 @@
   input  logic [3:0] tile_busy,
   input  logic [EVENT_NUMBER_W-1:0] event_number,
   input  logic [COUNTER_W-1:0] frame_errors,
+  input  logic frame_error,
   input  logic [COUNTER_W-1:0] window_drops,
   input  logic [COUNTER_W-1:0] queue_drops,
   output logic [GRID_TOWERS-1:0] tower_mask,
@@ -211,8 +212,26 @@
     .gated_clk(status_clk)
   );
 
+  // framing errors since the previous capture
+  // An error in the capture cycle itself is counted after the capture, as the counter does, so it
+  // sets the flag for the next status.
+  logic frame_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_seen <= 1'b0;
+    end else begin
+      frame_seen <= frame_error | (frame_seen & ~capture);
+    end
+  end
+
+  // the field keeps 15 bits of the count, saturating, and its top bit is the flag
+  logic [COUNTER_W-2:0] frame_count;
+
+  assign frame_count = frame_errors[COUNTER_W-2:0] | {(COUNTER_W - 1){frame_errors[COUNTER_W-1]}};
+
   always_ff @(posedge status_clk) begin
-    status_capture <= {queue_drops, window_drops, frame_errors, event_number, switch_event};
+    status_capture <= {queue_drops, window_drops, frame_seen, frame_count, event_number, switch_event};
   end
 
 endmodule
--- a/rtl/ctp_core.sv
+++ b/rtl/ctp_core.sv
@@ -93,6 +93,7 @@
   logic [3:0] tile_busy;
   logic [EVENT_NUMBER_W-1:0] event_number;
   logic [COUNTER_W-1:0] frame_errors;
+  logic frame_error;
   logic total_valid;
   logic [TOTAL_W-1:0] total_et;
 
@@ -113,6 +114,7 @@
     .tile_busy(tile_busy),
     .event_number(event_number),
     .frame_errors(frame_errors),
+    .frame_error(frame_error),
     .total_valid(total_valid),
     .total_et(total_et)
   );
@@ -142,6 +144,7 @@
     .tile_busy(tile_busy),
     .event_number(event_number),
     .frame_errors(frame_errors),
+    .frame_error(frame_error),
     .window_drops(window_drops),
     .queue_drops(queue_drops),
     .tower_mask(tower_mask),
--- a/rtl/ctp_feeder.sv
+++ b/rtl/ctp_feeder.sv
@@ -17,6 +17,7 @@
   output logic [3:0] tile_busy,
   output logic [EVENT_NUMBER_W-1:0] event_number,
   output logic [COUNTER_W-1:0] frame_errors,
+  output logic frame_error,
   output logic total_valid,
   output logic [TOTAL_W-1:0] total_et
 );
@@ -63,7 +64,6 @@
   logic beat_accepted;
   logic [1:0] beat_index;
   logic beat_last;
-  logic frame_error;
   logic [1:0] tile;
 
   assign beat_start = in_valid & in_start;
