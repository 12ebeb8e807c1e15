--- a/tb/ctp_tile_tb.sv
+++ b/tb/ctp_tile_tb.sv
@@ -249,7 +249,7 @@
           end else begin
             case (word.out)
               OUT_SUM, OUT_REG: next_output[y][x] = halo_et[y][x];
-              OUT_PASS: next_output[y][x] = word.a_sel[2] ? a : halo_et[y][x];
+              OUT_PASS: next_output[y][x] = word.a_sel[2] ? a : (word.a_sel[1] ? 0 : halo_et[y][x]);
               default: ;
             endcase
           end
@@ -391,6 +391,7 @@
   setup_t default_setup;
   setup_t mirrored_setup;
   setup_t strict_setup;
+  setup_t halo_setup;
   setup_t active_setup;
 
   task automatic idle(int count);
@@ -934,6 +935,12 @@
     send_stream(8, -1, default_setup, 1'b0);
     drain();
 
+    $display("pass of R2 and R3 into the halo");
+    ring_load(segment_of(halo_setup));
+    switch_alone(halo_setup);
+    send_stream(16, -1, halo_setup, 1'b0);
+    drain();
+
     $display("segment read back");
     ring_load('0);
   endtask
@@ -1284,6 +1291,12 @@
     strict_setup = default_setup;
     strict_setup.seed = 90;
     strict_setup.isolation = 600;
+    // steps 11 to 14 pass R2 and R3 and add the west and east neighbours, halo positions among them
+    halo_setup = default_setup;
+    halo_setup.program_words[INSTRUCTION_W*10 +: INSTRUCTION_W] = 16'hC002;
+    halo_setup.program_words[INSTRUCTION_W*11 +: INSTRUCTION_W] = 16'h01BA;
+    halo_setup.program_words[INSTRUCTION_W*12 +: INSTRUCTION_W] = 16'hC003;
+    halo_setup.program_words[INSTRUCTION_W*13 +: INSTRUCTION_W] = 16'h01EB;
     active_setup = default_setup;
     if (reference_codes(marker_event(), default_setup) == reference_codes(marker_event(), strict_setup)) begin
       fail("the marker event gives the same codes with the default and the strict setup");
