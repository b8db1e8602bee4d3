diff -ruN a/tb/ces_tb.sv b/tb/ces_tb.sv
--- a/tb/ces_tb.sv
+++ b/tb/ces_tb.sv
@@ -152,6 +152,12 @@
   int        malformed_header_errors;
   int        malformed_dropped[64];
 
+  // Circuit that a directed test checks by itself, kept away from the model
+  int        unmodelled_circuit;
+  longint    unmodelled_beats[$];   // cycles in which its beats were taken
+  bit        clear_watched;         // the build watches the enable's clear
+  longint    clear_cycles[$];       // cycles of that circuit's clears
+
   // REPORTING
   function void fail(string text);
     failures++;
@@ -384,7 +390,11 @@
     if (vif.psn_in_valid && vif.psn_in_ready === 1'b1 && in_queue.size() > 0) begin
       if (measure) accepted_beats++;
       if (in_queue[0].circuit >= 0) beat_seen[in_queue[0].circuit] = cycle;
-      if (model.ready) model.egress_beat(vif.psn_in_data, vif.psn_in_keep, vif.psn_in_last, cycle);
+      if (in_queue[0].circuit >= 0 && in_queue[0].circuit == unmodelled_circuit) begin
+        unmodelled_beats.push_back(cycle);
+      end else if (model.ready) begin
+        model.egress_beat(vif.psn_in_data, vif.psn_in_keep, vif.psn_in_last, cycle);
+      end
     end
     if (exact_circuit >= 0) note_exact_arrival();
 
@@ -428,12 +438,19 @@
         exact_word_cycles.push_back(cycle);
         exact_words.push_back(vif.freq_word);
       end
-      model.freq_cycle(vif.freq_valid === 1'b1, vif.freq_word, vif.freq_circuit, cycle);
+      model.freq_cycle(vif.freq_valid === 1'b1 && int'(vif.freq_circuit) != unmodelled_circuit, vif.freq_word,
+                       vif.freq_circuit, cycle);
     end
 
     drain_model_findings();
   endtask
 
+  // The clear is sampled half a cycle ahead of the edge that takes it
+  function void watch_clear(bit [63:0] clears);
+    clear_watched = 1;
+    if (unmodelled_circuit >= 0 && clears[unmodelled_circuit]) clear_cycles.push_back(cycle + 1);
+  endfunction
+
   task clock_edge();
     cycle = cycle + 1;
     if (bench_running) begin
@@ -603,6 +620,8 @@
     work_pointer = 0;
     malformed_header_errors = 0;
     exact_circuit = -1;
+    unmodelled_circuit = -1;
+    clear_watched = 0;
     for (int c = 0; c < CIRCUITS; c++) begin
       work_next[c] = 0;
       work_first[c] = 0;
@@ -714,6 +733,7 @@
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "reset_both": test_reset_both();
+      "clear_packet": test_clear_packet();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -848,4 +868,12 @@
     if (bench != null) bench.clock_edge();
   end
 
+  // A test may place packets on the enable's clear inside the design. It is watched only in builds that define
+  // CLEAR_PROBE, because sign-off runs the bench on netlists too and allows no reference inside the design.
+`ifdef CLEAR_PROBE
+  always @(negedge ports.clk_core) begin
+    if (bench != null) bench.watch_clear(64'(dut.circuit_clear));
+  end
+`endif
+
 endmodule
diff -ruN a/tb/ces_tb_tests.sv b/tb/ces_tb_tests.sv
--- a/tb/ces_tb_tests.sv
+++ b/tb/ces_tb_tests.sv
@@ -2053,3 +2053,448 @@
     end
     traffic_after_reset(20, "traffic after both resets");
   endtask
+
+  // CLEAR OF A PACKET IN FLIGHT
+  // Packet A is accepted at its header, then its circuit is disabled and enabled again, with the enable's clear at
+  // a swept offset from A's last beat. B follows A's last beat at once, and N and N2 come after the enable, N2 7 cycles
+  // behind N. An offset counts from the edge at which the reassembler takes A's last beat, one edge after the port,
+  // to the edge at which the units take the clear. The model applies a configuration write when its access ends,
+  // not at the clear, so this circuit is kept away from the model and checked here.
+  typedef enum int {CLEAR_DROPPED, CLEAR_RECENTRE, CLEAR_ACCEPTED} clear_outcome_t;
+
+  // Lead from the chosen pclk edge to the clear, measured on the RTL with the clear watched. A build that does not
+  // watch the clear places it by this figure, and one that does fails if the figure has moved.
+  localparam int CLEAR_LEAD = 11;
+
+  int         clear_circuit;
+  int         clear_lead;
+  real        clear_core_edge_ns;
+  bit [15:0]  clear_next;
+  bit [31:0]  clear_stamp_base;
+  acr_state_t clear_acr;
+  int         clear_counts[6];
+  bit [15:0]  clear_sequences[4];   // A, B, N, N2
+  longint     clear_headers[4];     // second header beats at the port
+  longint     clear_lasts[4];
+  string      clear_missed;
+
+  function bit [31:0] clear_stamp(bit [15:0] sequence_number);
+    return clear_stamp_base + 32'(sequence_number) * 32'd1000;
+  endfunction
+
+  function bit [31:0] clear_config(bit enable);
+    return config_value(4, 10, 7'd5, enable);
+  endfunction
+
+  task clear_write(bit [11:0] address, bit [31:0] data, string why);
+    bit [31:0] rdata;
+    bit refused;
+    bit aborted;
+    longint setup;
+    longint done;
+    apb_transfer(1, address, data, rdata, refused, setup, done, aborted);
+    check(!refused && !aborted, $sformatf("%s: write 0x%08h to 0x%03h ended with pslverr %0d", why, data, address,
+                                          refused));
+  endtask
+
+  task clear_read_counts(output int counts[6]);
+    for (int k = 0; k < 6; k++) begin
+      bit [31:0] rdata;
+      bit refused;
+      bit aborted;
+      longint setup;
+      longint done;
+      apb_transfer(0, circuit_register(clear_circuit, OFFSET_COUNTERS + 6'(4 * k)), 0, rdata, refused, setup, done,
+                   aborted);
+      check(!refused && !aborted, $sformatf("read of counter 0x%02h ended with pslverr", 'h20 + 4 * k));
+      counts[k] = int'(rdata);
+    end
+  endtask
+
+  task clear_wait_beats(int count);
+    int guard;
+    guard = 0;
+    while (unmodelled_beats.size() < count && guard < 5000) begin
+      @(negedge vif.clk_core);
+      guard++;
+    end
+    check(unmodelled_beats.size() >= count, $sformatf("only %0d of %0d beats of circuit %0d taken",
+                                                      unmodelled_beats.size(), count, clear_circuit));
+  endtask
+
+  // The clear comes a fixed number of cycles after the pclk edge from which the enable is written, as long as that
+  // edge falls at the same point of the core period. The write therefore starts from an edge 5.0 to 5.6 ns after a
+  // core edge, found ahead from the two periods.
+  task clear_find_edge(longint earliest, output real edge_ns, output longint edge_cycle);
+    real start_ns;
+    real phase_ns;
+    longint start_cycle;
+    @(posedge vif.pclk);
+    start_ns = $realtime;
+    start_cycle = cycle;
+    phase_ns = start_ns - clear_core_edge_ns;
+    edge_ns = start_ns;
+    edge_cycle = -1;
+    for (int j = 0; j < 2000 && edge_cycle < 0; j++) begin
+      real offset_ns;
+      real periods;
+      offset_ns = phase_ns + PCLK_PERIOD_NS * j;
+      periods = $floor(offset_ns / core_period_ns);
+      if (offset_ns - periods * core_period_ns >= 5.0 && offset_ns - periods * core_period_ns < 5.6 &&
+          start_cycle + longint'(periods) >= earliest) begin
+        edge_ns = start_ns + PCLK_PERIOD_NS * j;
+        edge_cycle = start_cycle + longint'(periods);
+      end
+    end
+    check(edge_cycle >= 0, "no pclk edge found for the enable");
+  endtask
+
+  task clear_enable(real edge_ns, longint edge_cycle, output longint clear_cycle);
+    int clears;
+    while ($realtime < edge_ns - 0.001) @(posedge vif.pclk);
+    clears = clear_cycles.size();
+    clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(1), "enable");
+    wait_cycles(4);
+    clear_cycle = edge_cycle + clear_lead;
+    if (clear_watched) begin
+      check(clear_cycles.size() == clears + 1, $sformatf("enable of circuit %0d sent %0d clears", clear_circuit,
+                                                         clear_cycles.size() - clears));
+      if (clear_cycles.size() > clears) clear_cycle = clear_cycles[clear_cycles.size() - 1];
+    end
+  endtask
+
+  function void clear_new_sequences();
+    for (int i = 0; i < 4; i++) clear_sequences[i] = clear_next + 16'(i);
+    clear_next = clear_next + 16'd4;
+  endfunction
+
+  // Packets A to N2 by index, back to back
+  task clear_send(int from, int to, int first_beat);
+    beat_t beats[$];
+    @(negedge vif.clk_core);
+    for (int i = from; i <= to; i++) begin
+      make_packet(beats, clear_circuit, bench_ssrc_base, clear_sequences[i], clear_stamp(clear_sequences[i]), 40,
+                  clear_circuit);
+      if (i == from) beats[0].pause = 2;
+      foreach (beats[j]) in_queue.push_back(beats[j]);
+    end
+    clear_wait_beats(first_beat + 7 * (to - from + 1));
+    for (int i = from; i <= to; i++) begin
+      clear_headers[i] = unmodelled_beats[first_beat + 7 * (i - from) + 1];
+      clear_lasts[i] = unmodelled_beats[first_beat + 7 * (i - from) + 6];
+    end
+  endtask
+
+  function string clear_counts_text(int counts[6]);
+    string names[6] = '{"RX_ACCEPTED", "RX_LOST", "RX_LATE", "RX_DUPLICATE", "RX_MISORDERED", "RX_DROPPED"};
+    string text;
+    text = "";
+    for (int k = 0; k < 6; k++) begin
+      if (counts[k] != 0 || k == RX_ACCEPTED || k == RX_DROPPED) begin
+        if (text != "") text = {text, " "};
+        text = {text, $sformatf("%s +%0d", names[k], counts[k])};
+      end
+    end
+    return text;
+  endfunction
+
+  function string clear_words_text(int first, bit sent[4], bit [31:0] words[4]);
+    string names[4] = '{"A", "B", "N", "N2"};
+    string text;
+    text = "";
+    for (int i = first; i < 4; i++) begin
+      if (i > first) text = {text, " "};
+      if (sent[i]) text = {text, names[i], $sformatf(" 0x%08h", words[i])};
+      else text = {text, names[i], " none"};
+    end
+    return text;
+  endfunction
+
+  // Every re-centre here is the first packet after an enable, which has set I = 0
+  function void clear_expect(int first, clear_outcome_t outcomes[4], inout acr_state_t state, output bit sent[4],
+                             output bit [31:0] words[4], output int counts[6]);
+    foreach (counts[k]) counts[k] = 0;
+    for (int i = 0; i < 4; i++) begin
+      sent[i] = 0;
+      words[i] = 0;
+      if (i >= first) begin
+        if (outcomes[i] == CLEAR_DROPPED) begin
+          counts[RX_DROPPED]++;
+        end else begin
+          acr_result_t result;
+          bit [31:0] delay;
+          counts[RX_ACCEPTED]++;
+          if (outcomes[i] == CLEAR_RECENTRE) state.integrator = 0;
+          delay = 32'(clear_headers[i]) - clear_stamp(clear_sequences[i]);
+          result = acr_step(state, delay[23:0], outcomes[i] == CLEAR_RECENTRE, model.kp(), model.ki(),
+                            model.acr_window(), 10, model.freq_nominal);
+          sent[i] = result.send;
+          words[i] = result.word;
+        end
+      end
+    end
+  endfunction
+
+  // A word goes to the packet whose window holds it, from 9 cycles after the second header beat to 3 cycles after
+  // the later of that and the last beat. Where B's outcome is open both are allowed, and N re-centres unless B did.
+  task clear_judge(int first, int offset, string place, clear_outcome_t a_outcome, clear_outcome_t b_outcome,
+                   bit b_open);
+    int after[6];
+    int seen_counts[6];
+    bit seen_sent[4];
+    bit [31:0] seen_words[4];
+    int strays;
+    bit matched;
+    acr_state_t start_state;
+    string expected_text;
+    string seen_text;
+    string line;
+
+    // Counters and words
+    wait_cycles(140);
+    clear_read_counts(after);
+    foreach (after[k]) begin
+      seen_counts[k] = after[k] - clear_counts[k];
+      clear_counts[k] = after[k];
+    end
+    foreach (seen_sent[i]) begin
+      seen_sent[i] = 0;
+      seen_words[i] = 0;
+    end
+    strays = 0;
+    foreach (exact_words[w]) begin
+      bit placed;
+      placed = 0;
+      for (int i = first; i < 4; i++) begin
+        longint latest;
+        latest = (clear_headers[i] + 9 > clear_lasts[i] ? clear_headers[i] + 9 : clear_lasts[i]) + 3;
+        if (!placed && !seen_sent[i] && exact_word_cycles[w] >= clear_headers[i] + 9 &&
+            exact_word_cycles[w] <= latest) begin
+          seen_sent[i] = 1;
+          seen_words[i] = exact_words[w];
+          placed = 1;
+        end
+      end
+      if (!placed) begin
+        strays++;
+        fail($sformatf("offset %0d: frequency word 0x%08h in cycle %0d outside every packet's window", offset,
+                       exact_words[w], exact_word_cycles[w]));
+      end
+    end
+    exact_words.delete();
+    exact_word_cycles.delete();
+    seen_text = {clear_counts_text(seen_counts), ", words ", clear_words_text(first, seen_sent, seen_words)};
+
+    // Allowed outcomes
+    matched = 0;
+    expected_text = "";
+    start_state = clear_acr;
+    for (int choice = 0; choice < (b_open ? 2 : 1); choice++) begin
+      clear_outcome_t outcomes[4];
+      acr_state_t state;
+      bit sent[4];
+      bit [31:0] words[4];
+      int counts[6];
+      bit same;
+      outcomes[0] = a_outcome;
+      outcomes[1] = choice == 0 ? b_outcome : (b_outcome == CLEAR_DROPPED ? CLEAR_RECENTRE : CLEAR_DROPPED);
+      outcomes[2] = (first <= 1 && outcomes[1] == CLEAR_RECENTRE) ? CLEAR_ACCEPTED : CLEAR_RECENTRE;
+      outcomes[3] = CLEAR_ACCEPTED;
+      state = start_state;
+      clear_expect(first, outcomes, state, sent, words, counts);
+      same = strays == 0;
+      foreach (counts[k]) if (counts[k] != seen_counts[k]) same = 0;
+      for (int i = first; i < 4; i++) begin
+        if (sent[i] != seen_sent[i] || (sent[i] && words[i] != seen_words[i])) same = 0;
+      end
+      if (expected_text != "") expected_text = {expected_text, " or "};
+      expected_text = {expected_text, clear_counts_text(counts), ", words ", clear_words_text(first, sent, words)};
+      if (choice == 0 || (same && !matched)) clear_acr = state;
+      matched = matched || same;
+    end
+
+    // Result line
+    if (first == 0) line = {"CLEAR OFFSET ", clear_offset_text(offset)};
+    else line = "CLEAR START";
+    line = {line, " (", place, "): seen ", seen_text, "; expected ", expected_text};
+    if (matched) line = {line, "; PASS"};
+    else line = {line, "; MISS"};
+    $display("%s", line);
+    if (!matched) begin
+      fail({"clear at offset ", clear_offset_text(offset), ": seen ", seen_text});
+      if (first == 0) clear_missed = {clear_missed, " ", clear_offset_text(offset)};
+    end
+  endtask
+
+  function string clear_offset_text(int offset);
+    if (offset > 0) return $sformatf("+%0d", offset);
+    return $sformatf("%0d", offset);
+  endfunction
+
+  function string clear_place(int offset);
+    string text;
+    string cycles;
+    cycles = "cycles";
+    if (offset == 1 || offset == -1) cycles = "cycle";
+    if (offset == 0) text = "clear with A's last beat";
+    else if (offset < 0) text = $sformatf("clear %0d %s before A's last beat", -offset, cycles);
+    else text = $sformatf("clear %0d %s after A's last beat", offset, cycles);
+    case (offset)
+      0: text = {text, ", B's first header beat at the port"};
+      1: text = {text, ", B's second header beat at the port"};
+      2: text = {text, ", B's header check"};
+      3, 4, 5, 6: text = {text, ", B arriving"};
+      7: text = {text, ", B's last beat"};
+      default: ;
+    endcase
+    return text;
+  endfunction
+
+  // One offset of the sweep
+  task clear_round(int aim, output int offset);
+    beat_t a_beats[$];
+    beat_t b_beats[$];
+    real edge_ns;
+    longint edge_cycle;
+    longint clear_cycle;
+    int first_beat;
+    int pause;
+    clear_outcome_t a_outcome;
+    clear_outcome_t b_outcome;
+
+    clear_new_sequences();
+    make_packet(a_beats, clear_circuit, bench_ssrc_base, clear_sequences[0], clear_stamp(clear_sequences[0]), 40,
+                clear_circuit);
+    make_packet(b_beats, clear_circuit, bench_ssrc_base, clear_sequences[1], clear_stamp(clear_sequences[1]), 40,
+                clear_circuit);
+    first_beat = unmodelled_beats.size();
+
+    // A's header, and the disable once A's update has written its state
+    @(negedge vif.clk_core);
+    a_beats[0].pause = 2;
+    in_queue.push_back(a_beats[0]);
+    in_queue.push_back(a_beats[1]);
+    clear_wait_beats(first_beat + 2);
+    clear_headers[0] = unmodelled_beats[first_beat + 1];
+    wait_cycles(12);
+    clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(0), "disable");
+    wait_cycles(30);
+
+    // A's payload and B on the predicted clear, judged where the clear falls
+    clear_find_edge(cycle + 12 + aim - clear_lead, edge_ns, edge_cycle);
+    pause = int'(edge_cycle + clear_lead - aim - 1 - 4 - cycle - 2);
+    check(pause >= 0, $sformatf("offset %0d cannot be placed", aim));
+    a_beats[2].pause = pause < 0 ? 0 : pause;
+    for (int i = 2; i < 7; i++) in_queue.push_back(a_beats[i]);
+    foreach (b_beats[i]) in_queue.push_back(b_beats[i]);
+    clear_enable(edge_ns, edge_cycle, clear_cycle);
+    clear_wait_beats(first_beat + 14);
+    clear_lasts[0] = unmodelled_beats[first_beat + 6];
+    clear_headers[1] = unmodelled_beats[first_beat + 8];
+    clear_lasts[1] = unmodelled_beats[first_beat + 13];
+    offset = int'(clear_cycle - clear_lasts[0] - 1);
+    if (offset != aim) note($sformatf("clear aimed at offset %0d fell at %0d", aim, offset));
+
+    // N and N2
+    wait_cycles(20);
+    clear_send(2, 3, first_beat + 14);
+
+    // A is still in flight up to the cycle after the reassembler takes its last beat. B is classified at its header
+    // check, which meets the clear at offset 2.
+    a_outcome = offset <= 1 ? CLEAR_DROPPED : CLEAR_ACCEPTED;
+    b_outcome = offset <= 2 ? CLEAR_RECENTRE : CLEAR_DROPPED;
+    clear_judge(0, offset, clear_place(offset), a_outcome, b_outcome, offset == 2);
+  endtask
+
+  // A and B, 7 cycles apart, both end before the disable
+  task clear_control_round();
+    real edge_ns;
+    longint edge_cycle;
+    longint clear_cycle;
+    int first_beat;
+
+    clear_new_sequences();
+    first_beat = unmodelled_beats.size();
+    clear_send(0, 1, first_beat);
+    clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(0), "disable");
+    clear_find_edge(cycle + 1, edge_ns, edge_cycle);
+    clear_enable(edge_ns, edge_cycle, clear_cycle);
+    wait_cycles(20);
+    clear_send(2, 3, first_beat + 14);
+    clear_judge(0, int'(clear_cycle - clear_lasts[0] - 1), "A and B end before the disable", CLEAR_ACCEPTED,
+                CLEAR_ACCEPTED, 0);
+  endtask
+
+  task test_clear_packet();
+    int pending[$];
+    int leads[2];
+    int rounds;
+    real edge_ns;
+    longint edge_cycle;
+    longint clear_cycle;
+
+    clear_circuit = 5;
+    unmodelled_circuit = clear_circuit;
+    exact_circuit = clear_circuit;
+    clear_missed = "";
+    fork
+      forever begin
+        @(posedge vif.clk_core);
+        clear_core_edge_ns = $realtime;
+      end
+    join_none
+
+    set_ssrc_base(32'h6C1E_A500);
+    set_acr(10, 6, 0, 32'h4000_0000);
+    clear_stamp_base = rng.next();
+    clear_next = 16'(rng.next());
+    clear_acr.minimum = 0;
+    clear_acr.count = 0;
+    clear_acr.reference = 0;
+    clear_acr.integrator = 0;
+    clear_write(circuit_register(clear_circuit, OFFSET_PLAYOUT), 32'h0000_025C, "PLAYOUT_CONFIG");
+    clear_read_counts(clear_counts);
+
+    // Lead from the chosen pclk edge to the clear, taken twice
+    clear_lead = CLEAR_LEAD;
+    for (int i = 0; i < 2; i++) begin
+      if (i > 0) clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(0), "disable");
+      clear_find_edge(cycle + 1, edge_ns, edge_cycle);
+      clear_enable(edge_ns, edge_cycle, clear_cycle);
+      leads[i] = int'(clear_cycle - edge_cycle);
+    end
+    if (clear_watched) begin
+      check(leads[0] == CLEAR_LEAD && leads[1] == CLEAR_LEAD,
+            $sformatf("clear came %0d and %0d cycles after the pclk edge, not %0d", leads[0], leads[1], CLEAR_LEAD));
+      note($sformatf("clear watched, %0d cycles after the pclk edge of the enable", leads[1]));
+      clear_lead = leads[1];
+    end else begin
+      note($sformatf("clear not watched in this build, taken as %0d cycles after the pclk edge", CLEAR_LEAD));
+    end
+
+    // First pair, so that the integrator is not zero when the first A arrives
+    clear_new_sequences();
+    clear_send(2, 3, unmodelled_beats.size());
+    clear_judge(2, 0, "N and N2 after the first enable", CLEAR_DROPPED, CLEAR_DROPPED, 0);
+
+    // Sweep
+    for (int k = -9; k <= 8; k++) pending.push_back(k);
+    rounds = 0;
+    while (pending.size() > 0 && rounds < 40) begin
+      int offset;
+      int found[$];
+      clear_round(pending[0], offset);
+      found = pending.find_first_index(x) with (x == offset);
+      if (found.size() > 0) pending.delete(found[0]);
+      rounds++;
+    end
+    foreach (pending[i]) fail($sformatf("clear never placed at offset %0d", pending[i]));
+
+    // Control and totals
+    clear_control_round();
+    read_expect(REG_HEADER_ERRORS, 0, '1, "packets of the clear sweep");
+    if (clear_missed == "") clear_missed = " none";
+    $display("CLEAR SUMMARY: %0d rounds, misses at offsets:%s", rounds + 1, clear_missed);
+    unmodelled_circuit = -1;
+    exact_circuit = -1;
+  endtask
