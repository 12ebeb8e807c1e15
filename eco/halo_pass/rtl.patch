--- a/rtl/ctp_sequencer.sv
+++ b/rtl/ctp_sequencer.sv
@@ -82,7 +82,8 @@
     result.out_pass = (word.out == OUT_PASS);
     result.register_write = word.wr ? (4'(1) << word.dst) : 4'b0000;
     result.output_write = (word.out != OUT_HOLD);
-    result.halo_take_et = (word.out == OUT_SUM) || (word.out == OUT_REG) || ((word.out == OUT_PASS) && !word.a_sel[2]);
+    // a halo answers a pass of R2 or R3 with zero, as an element whose cluster registers are empty
+    result.halo_take_et = (word.out == OUT_SUM) || (word.out == OUT_REG) || ((word.out == OUT_PASS) && (word.a_sel[2:1] == 2'b00));
     return result;
   endfunction
 
