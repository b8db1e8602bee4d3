diff -ruN a/tb/ces_tb.sv b/tb/ces_tb.sv
--- a/tb/ces_tb.sv
+++ b/tb/ces_tb.sv
@@ -734,6 +734,7 @@
       "reset_apb": test_reset_apb();
       "reset_both": test_reset_both();
       "clear_packet": test_clear_packet();
+      "lost_turns": test_lost_turns();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/ces_tb_tests.sv b/tb/ces_tb_tests.sv
--- a/tb/ces_tb_tests.sv
+++ b/tb/ces_tb_tests.sv
@@ -2498,3 +2498,78 @@
     unmodelled_circuit = -1;
     exact_circuit = -1;
   endtask
+
+  // LOST TURNS
+  // Circuit 0 and the two highest circuits get their rings before the first request, and the requests then visit
+  // them in turn, so their turns begin in consecutive cycles. Each ring misses one packet and later runs dry.
+  localparam int LOST_LAST_SENT = 10;
+  localparam int LOST_GAP = 6;
+  localparam int LOST_DRY_TURNS = 3;
+
+  task test_lost_turns();
+    int circuits[$] = '{0, CIRCUITS - 2, CIRCUITS - 1};
+    int lost_turns = 1 + LOST_DRY_TURNS;
+    longint accepted_total;
+
+    set_ssrc_base(32'h3C3C_3C00);
+    set_acr(8, 2, 0, 32'h0000_8000);
+    foreach (circuits[i]) begin
+      open_circuit(circuits[i], 4, 10, 2, 8'hA0 + 8'(i), 7'(circuits[i]));
+      far_stamp_base[circuits[i]] = rng.next();
+      far_sequence_base[circuits[i]] = 0;
+    end
+
+    // Rings filled ahead of the playout
+    for (int q = 0; q <= LOST_LAST_SENT; q++) begin
+      if (q != LOST_GAP) begin
+        foreach (circuits[i]) send(circuits[i], 16'(q));
+      end
+    end
+    wait_egress_empty();
+
+    // Playout until the turns after the last packet have been lost
+    foreach (circuits[i]) request_enable[circuits[i]] = 1;
+    request_rate = 100;
+    fork
+      stop_after(circuits[0], 16'(LOST_LAST_SENT + LOST_DRY_TURNS));
+      stop_after(circuits[1], 16'(LOST_LAST_SENT + LOST_DRY_TURNS));
+      stop_after(circuits[2], 16'(LOST_LAST_SENT + LOST_DRY_TURNS));
+    join
+
+    // The case needs the lost turns of the three circuits within three cycles of each other
+    foreach (circuits[i]) begin
+      circuit_model cm;
+      cm = model.circuit[circuits[i]];
+      check(cm.turns_lost == lost_turns, $sformatf("circuit %0d lost %0d turns, the case needs %0d", circuits[i],
+                                                   cm.turns_lost, lost_turns));
+      check(cm.counter[RX_LOST].times.size() == lost_turns + 1,
+            $sformatf("circuit %0d has %0d changes of RX_LOST", circuits[i], cm.counter[RX_LOST].times.size() - 1));
+    end
+    for (int k = 1; k <= lost_turns; k++) begin
+      longint first;
+      longint last;
+      first = model.circuit[circuits[0]].counter[RX_LOST].times[k];
+      last = first;
+      foreach (circuits[i]) begin
+        longint when;
+        when = model.circuit[circuits[i]].counter[RX_LOST].times[k];
+        if (when < first) first = when;
+        if (when > last) last = when;
+      end
+      check(last - first <= 2, $sformatf("lost turn %0d spread over cycles %0d to %0d", k, first, last));
+    end
+
+    // Every lost turn is at least 128 cycles old when its counter is read
+    wait_cycles(140);
+    foreach (circuits[i]) begin
+      expect_counter(circuits[i], RX_LOST, lost_turns,
+                     $sformatf("gap at %0d and %0d turns of a dry ring", LOST_GAP, LOST_DRY_TURNS));
+      expect_counter(circuits[i], RX_ACCEPTED, LOST_LAST_SENT,
+                     $sformatf("0 to %0d without %0d", LOST_LAST_SENT, LOST_GAP));
+    end
+
+    quiesce();
+    check_registers(circuits, accepted_total);
+    check(accepted_total == 3 * LOST_LAST_SENT, $sformatf("%0d packets accepted in all, expected %0d",
+                                                          accepted_total, 3 * LOST_LAST_SENT));
+  endtask
