--- a/tb/ctp_tb.sv
+++ b/tb/ctp_tb.sv
@@ -15,6 +15,7 @@
   localparam int TOP_BASE = STATUS_W + 4 * TILE_SEGMENT_W;
   localparam int ENABLE_PLACE = TOP_BASE + GRID_TOWERS;
   localparam int COUNTER_MAX = (1 << COUNTER_W) - 1;
+  localparam int FRAME_COUNT_MAX = (1 << (COUNTER_W - 1)) - 1;
   localparam int FIFO_WORDS = 256;
   localparam int FIFO_RECORDS = FIFO_WORDS / WORDS;
   localparam int NUMBER_WRAP = 1 << EVENT_NUMBER_W;
@@ -372,6 +373,7 @@
     int high;
     int end_events;
     bit ended;
+    bit frame_seen;
   } switch_t;
 
   switch_t switches[$];
@@ -393,6 +395,7 @@
   int current_case = 0;
   int current_index = 0;
   int frame_errors = 0;
+  int frame_errors_captured = 0;
   int launched = 0;
   int ev_case[EVENT_SLOTS];
   int ev_index[EVENT_SLOTS];
@@ -821,6 +824,7 @@
     in_event = 0;
     beats_seen = 0;
     frame_errors = 0;
+    frame_errors_captured = 0;
     launched = 0;
     result_beat = 0;
     readout_word = 0;
@@ -1093,6 +1097,9 @@
         switches[last].high = events_started();
       switches[last].end_events = event_next;
       switches[last].ended = 1;
+      // the status flag shows framing errors since the capture of the commit before
+      switches[last].frame_seen = frame_errors != frame_errors_captured;
+      frame_errors_captured = frame_errors;
     end
     // the ring reset is applied at the end of a commit only if it is still asserted then
     if (ring_rst_n !== 1'b1) begin
@@ -1271,7 +1278,9 @@
                                        drops_t expected, string where);
     int switch_event = status[12:1];
     int event_count = status[24:13];
-    int status_frame_errors = status[40:25];
+    int status_frame_errors = status[39:25];
+    bit status_frame_seen = status[40];
+    int frame_count = expected_frame_errors > FRAME_COUNT_MAX ? FRAME_COUNT_MAX : expected_frame_errors;
     int window_drops = status[56:41];
     int queue_drops = status[72:57];
     int switch_found;
@@ -1282,8 +1291,8 @@
     int queue_high = saturate(expected.queue + expected.either);
     int dropped = expected.must + expected.window + expected.queue + expected.either;
 
-    $display("status %s: switch_event %0d event_count %0d frame_errors %0d window_drops %0d queue_drops %0d",
-             where, switch_event, event_count, status_frame_errors, window_drops, queue_drops);
+    $display("status %s: switch_event %0d event_count %0d frame_errors %0d frame_seen %0d window_drops %0d queue_drops %0d",
+             where, switch_event, event_count, status_frame_errors, status_frame_seen, window_drops, queue_drops);
     if (status[0] !== 1'b0)
       fail($sformatf("%s: status done bit is 1", where));
     if (!matches_number(switch_event, commit.low, commit.high, switch_found))
@@ -1291,8 +1300,10 @@
                      where, switch_event, commit.low, commit.high));
     else if (!matches_number(event_count, switch_found, commit.end_events, count_found))
       fail($sformatf("%s: event_count %0d outside %0d to %0d", where, event_count, switch_found, commit.end_events));
-    if (status_frame_errors != saturate(expected_frame_errors))
-      fail($sformatf("%s: frame_errors %0d, expected %0d", where, status_frame_errors, saturate(expected_frame_errors)));
+    if (status_frame_errors != frame_count)
+      fail($sformatf("%s: frame_errors %0d, expected %0d", where, status_frame_errors, frame_count));
+    if (status_frame_seen !== commit.frame_seen)
+      fail($sformatf("%s: frame_seen %0d, expected %0d", where, status_frame_seen, commit.frame_seen));
     if (dropped <= COUNTER_MAX && window_drops + queue_drops != dropped)
       fail($sformatf("%s: window_drops %0d + queue_drops %0d, but %0d accepts were not read out",
                      where, window_drops, queue_drops, dropped));
@@ -1869,6 +1880,15 @@
     check_status(status, last_switch(), frame_errors, drops, "framing");
     if (frame_errors != 16)
       fail($sformatf("bench: %0d framing errors sent, expected 16", frame_errors));
+    if (!last_switch().frame_seen)
+      fail("bench: the commit after the framing errors expects no frame_seen");
+
+    // a commit with no framing error since the one before clears the flag
+    ring_commit(cycles);
+    read_status(status);
+    check_status(status, last_switch(), frame_errors, drops, "framing, next commit");
+    if (last_switch().frame_seen)
+      fail("bench: the second commit expects frame_seen");
   endtask
 
   // short core resets at every phase of the event rhythm, so that records are inside the sort network
