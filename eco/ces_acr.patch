--- a/rtl/ces_acr.sv
+++ b/rtl/ces_acr.sv
@@ -407,13 +407,17 @@
   // FREQUENCY WORDS
   // A word leaves at the later of the ninth edge after acr_start and the edge after the good end. A good end
   // before stage 8 arms a short countdown, because the next packet's acr_start can come before the word leaves.
+  // An enable's clear of the circuit in the cycle of the good end drops the packet, so it sends no word. Its
+  // writes stand, because the clear restarts the circuit and its next update re-centres with I = 0.
   logic       send;
   logic       send_early;
   logic       send_now;
   logic       send_armed;
   logic [1:0] send_wait;
+  logic       end_cleared;
 
-  assign send       = committed && good_end && window_done;
+  assign end_cleared = circuit_clear[circuit];
+  assign send        = committed && good_end && window_done && !end_cleared;
   assign send_early = stage[5] || stage[6] || stage[7];
   assign send_now   = (send && !send_early) || (send_armed && (send_wait == 2'd0));
 
