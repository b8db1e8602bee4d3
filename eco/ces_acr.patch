--- a/rtl/ces_acr.sv
+++ b/rtl/ces_acr.sv
@@ -407,21 +407,30 @@
   // FREQUENCY WORDS
   // A word leaves at the later of the ninth edge after acr_start and the edge after the good end. A good end
   // before stage 8 arms a short countdown, because the next packet's acr_start can come before the word leaves.
+  // An enable's clear of the circuit in the cycle of the good end drops the packet, so it neither strobes nor arms.
+  // Its word may still load the output registers, which are valid only with freq_valid. The update's writes stand,
+  // because the clear restarts the circuit and its next update re-centres with I = 0.
   logic       send;
   logic       send_early;
   logic       send_now;
   logic       send_armed;
   logic [1:0] send_wait;
+  logic       end_cleared;
+  logic       send_kept;
+  logic       strobe_now;
 
-  assign send       = committed && good_end && window_done;
-  assign send_early = stage[5] || stage[6] || stage[7];
-  assign send_now   = (send && !send_early) || (send_armed && (send_wait == 2'd0));
+  assign send        = committed && good_end && window_done;
+  assign send_early  = stage[5] || stage[6] || stage[7];
+  assign send_now    = (send && !send_early) || (send_armed && (send_wait == 2'd0));
+  assign end_cleared = circuit_clear[circuit];
+  assign send_kept   = send && !end_cleared;
+  assign strobe_now  = (send_kept && !send_early) || (send_armed && (send_wait == 2'd0));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       send_armed <= 1'b0;
       send_wait  <= 2'd0;
-    end else if (send && send_early) begin
+    end else if (send_kept && send_early) begin
       send_armed <= 1'b1;
       send_wait  <= stage[5] ? 2'd2 : (stage[6] ? 2'd1 : 2'd0);
     end else if (send_armed) begin
@@ -436,7 +445,7 @@
       freq_word    <= 32'd0;
       freq_circuit <= 6'd0;
     end else begin
-      freq_valid <= send_now;
+      freq_valid <= strobe_now;
       if (send_now) begin
         freq_word    <= cfg_freq_nominal + control;
         freq_circuit <= {1'b0, forward_circuit};
