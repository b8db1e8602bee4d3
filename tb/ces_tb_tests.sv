  // COMMON SET-UP
  task set_ssrc_base(bit [31:0] base);
    write_expect(REG_SSRC_BASE, base, 0, "SSRC_BASE");
    bench_ssrc_base = {base[31:6], 6'b0};
  endtask

  task set_acr(int kp, int ki, int window, bit [31:0] nominal);
    write_expect(REG_ACR_CONTROL, {13'b0, 3'(window), 3'b0, 5'(ki), 3'b0, 5'(kp)}, 0, "ACR_CONTROL");
    write_expect(REG_FREQ_NOMINAL, nominal, 0, "FREQ_NOMINAL");
  endtask

  task set_playout_control(int window, bit adapt);
    write_expect(REG_PLAYOUT_CONTROL, {27'b0, adapt, 4'(window)}, 0, "PLAYOUT_CONTROL");
  endtask

  function bit [31:0] config_value(int timeslots, int frames, bit [6:0] payload_type, bit enable);
    return {1'b0, payload_type, 2'b0, 6'(frames - 1), 3'b0, 5'(timeslots - 1), 7'b0, enable};
  endfunction

  function bit [11:0] circuit_register(int c, bit [5:0] offset);
    return CIRCUIT_BASE + 12'(c * 64) + 12'(offset);
  endfunction

  // Enables a circuit with the bench's generators lined up on its frames
  task open_circuit(int c, int timeslots, int frames, int target, bit [7:0] idle, bit [6:0] payload_type);
    write_expect(circuit_register(c, OFFSET_PLAYOUT), {20'b0, 4'(target), idle}, 0,
                 $sformatf("PLAYOUT_CONFIG of circuit %0d", c));
    ingress_sent[c] = 0;
    ingress_timeslots[c] = timeslots;
    ingress_payload[c] = timeslots * frames;
    request_position[c] = 0;
    request_timeslots[c] = timeslots;
    request_until[c] = -1;
    far_payload[c] = timeslots * frames;
    far_payload_type[c] = payload_type;
    far_stamp_step[c] = frames * FRAME_CYCLES;
    write_expect(circuit_register(c, OFFSET_CONFIG), config_value(timeslots, frames, payload_type, 1), 0,
                 $sformatf("enable of circuit %0d", c));
  endtask

  task close_circuit(int c);
    circuit_model cm;
    cm = model.circuit[c];
    write_expect(circuit_register(c, OFFSET_CONFIG), config_value(cm.timeslots, cm.frames, cm.payload_type, 0), 0,
                 $sformatf("disable of circuit %0d", c));
  endtask

  // PACKETS FROM THE FAR END
  function void make_packet(ref beat_t beats[$], input int circuit_field, input bit [31:0] base,
                                      input bit [15:0] sequence_number, input bit [31:0] stamp, input int payload,
                                      input int tag);
    bit [31:0] ssrc;
    beat_t beat;
    int words;

    beats.delete();
    ssrc = {base[31:6], 6'(circuit_field)};
    beat.pause = 0;
    beat.circuit = tag;
    beat.keep = 8'hFF;
    beat.last = 0;

    // Bytes 0, 1 and 4 to 7 are ignored by the receiver, so they carry noise
    beat.data = {rng.next(), rng.next()};
    beat.data[23:16] = sequence_number[15:8];
    beat.data[31:24] = sequence_number[7:0];
    beats.push_back(beat);

    beat.data = {ssrc[7:0], ssrc[15:8], ssrc[23:16], ssrc[31:24], stamp[7:0], stamp[15:8], stamp[23:16],
                 stamp[31:24]};
    beats.push_back(beat);

    words = (payload + 7) / 8;
    for (int j = 0; j < words; j++) begin
      int count;
      count = payload - 8 * j;
      if (count > 8) count = 8;
      beat.data = {rng.next(), rng.next()};
      beat.keep = 8'((16'h1 << count) - 1);
      beat.last = (j == words - 1);
      beats.push_back(beat);
    end
  endfunction

  // A packet starts no sooner than the race guard after it is queued, so that the request generator, which looks
  // ahead in the queue, has already kept requests of its circuit away.
  task push_beats(ref beat_t beats[$]);
    int ahead;
    ahead = 0;
    foreach (in_queue[i]) ahead += in_queue[i].pause + 1;
    if (ahead < RACE_GUARD + 4) beats[0].pause += RACE_GUARD + 4 - ahead;
    foreach (beats[i]) in_queue.push_back(beats[i]);
    packets_queued++;
  endtask

  function bit [31:0] far_stamp(int c, bit [15:0] sequence_number);
    bit [15:0] steps;
    steps = sequence_number - far_sequence_base[c];
    return far_stamp_base[c] + 32'(steps) * 32'(far_stamp_step[c]);
  endfunction

  // A good packet of circuit c, with an optional pause before every beat after the first header beat
  task send(int c, bit [15:0] sequence_number, int pause = 0);
    beat_t beats[$];
    make_packet(beats, c, bench_ssrc_base, sequence_number, far_stamp(c, sequence_number), far_payload[c], c);
    for (int i = 1; i < beats.size(); i++) beats[i].pause = pause;
    push_beats(beats);
  endtask

  // WAITING
  task wait_egress_empty();
    int guard;
    guard = 0;
    while (in_queue.size() > 0 && guard < 100000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    repeat (RACE_GUARD + 4) @(posedge vif.clk_core);
  endtask

  task wait_queue_below(int beats);
    while (in_queue.size() >= beats) @(posedge vif.clk_core);
  endtask

  // Returns in the cycle that ends with edge target, after that cycle's inputs are driven
  task wait_for_cycle(longint target);
    while (cycle < target) @(negedge vif.clk_core);
  endtask

  function int lag(int c, bit [15:0] sequence_number);
    circuit_model cm;
    cm = model.circuit[c];
    return int'($signed(sequence_number - cm.playing_sequence));
  endfunction

  // Holds a packet until the playout of its circuit is within lead packets of it
  // Loops that wait on a clock leave by their condition, never by break.
  function bit near(int c, bit [15:0] sequence_number, int lead);
    circuit_model cm;
    cm = model.circuit[c];
    return cm.acquired && cm.play_state == PLAY_RUNNING && lag(c, sequence_number) <= lead;
  endfunction

  task pace(int c, bit [15:0] sequence_number, int lead);
    int guard;
    guard = 0;
    while (guard < 200000 && !near(c, sequence_number, lead)) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(guard < 200000, $sformatf("circuit %0d never reached sequence %0d", c, sequence_number));
    wait_queue_below(24);
  endtask

  task wait_played(int c, bit [15:0] sequence_number);
    int guard;
    guard = 0;
    while (guard < 200000 && !(model.circuit[c].acquired && lag(c, sequence_number) < 0)) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(guard < 200000, $sformatf("circuit %0d never played past sequence %0d", c, sequence_number));
  endtask

  task wait_playing(int c);
    int guard;
    guard = 0;
    while (model.circuit[c].play_state != PLAY_RUNNING && guard < 200000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(guard < 200000, $sformatf("circuit %0d never started to play", c));
  endtask

  // Stops the requests of a circuit once the given packet has been played out whole
  task stop_after(int c, bit [15:0] sequence_number);
    request_until[c] = int'(sequence_number + 16'd1);
    wait_played(c, sequence_number);
    while (model.circuit[c].byte_index != 0) @(posedge vif.clk_core);
    repeat (2) @(posedge vif.clk_core);
    request_enable[c] = 0;
    request_until[c] = -1;
  endtask

  // Stops every generator, lets the block empty its queues and compares every register of the circuits in use
  function bit ingress_busy();
    for (int c = 0; c < 64; c++) begin
      if (ingress_enable[c] && ingress_sent[c] % ingress_payload[c] != 0) return 1;
    end
    return 0;
  endfunction

  task quiesce();
    int guard;
    ingress_drain = 1;
    guard = 0;
    while (guard < 20000 && ingress_busy()) begin
      @(posedge vif.clk_core);
      guard++;
    end
    for (int c = 0; c < 64; c++) ingress_enable[c] = 0;
    ingress_drain = 0;
    request_rate = 0;
    wait_egress_empty();
    out_ready_percent = 100;
    guard = 0;
    while ((model.out_queue.size() > 0 || model.out_current != null || model.freq_queue.size() > 0 ||
            model.answers.size() > 0) && guard < 20000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(model.out_queue.size() == 0 && model.out_current == null,
          $sformatf("%0d ingress packets never left on psn_out", model.out_queue.size()));
    check(model.freq_queue.size() == 0, "frequency words never sent");
    repeat (COUNTER_LATENCY + 8) @(posedge vif.clk_core);
  endtask

  task check_registers(int circuits[$], output longint accepted_total);
    bit [31:0] data;
    accepted_total = 0;
    for (int a = 0; a <= 'h1C; a += 4) begin
      if (a != 'h4) read_value(12'(a), data);
    end
    foreach (circuits[i]) begin
      int c;
      c = circuits[i];
      read_value(circuit_register(c, OFFSET_CONFIG), data);
      read_value(circuit_register(c, OFFSET_PLAYOUT), data);
      read_value(circuit_register(c, OFFSET_STATUS), data);
      read_value(circuit_register(c, OFFSET_TX_SEQUENCE), data);
      for (int k = 0; k < 6; k++) begin
        read_value(circuit_register(c, OFFSET_COUNTERS + 6'(4 * k)), data);
        if (k == RX_ACCEPTED) accepted_total += longint'(data);
      end
    end
  endtask

  task expect_counter(int c, int which, int value, string why);
    bit [31:0] data;
    read_value(circuit_register(c, OFFSET_COUNTERS + 6'(4 * which)), data);
    check(data == 32'(value), $sformatf("%s: counter 0x%02h of circuit %0d is %0d, expected %0d", why,
                                        'h20 + 4 * which, c, data, value));
  endtask

  // Counters of a circuit that the model does not follow, read past the model's checks
  task read_counts_unmodelled(int c, output int counts[6]);
    for (int k = 0; k < 6; k++) begin
      bit [31:0] rdata;
      bit refused;
      bit aborted;
      longint setup;
      longint done;
      apb_transfer(0, circuit_register(c, OFFSET_COUNTERS + 6'(4 * k)), 0, rdata, refused, setup, done, aborted);
      check(!refused && !aborted, $sformatf("read of counter 0x%02h of circuit %0d ended with pslverr", 'h20 + 4 * k,
                                            c));
      counts[k] = int'(rdata);
    end
  endtask

  function int freq_words_of(int c);
    return model.circuit[c].words_sent;
  endfunction

  // Packets that left on psn_out for a circuit, in order
  function int sequence_gaps(int c);
    int previous;
    int gaps;
    previous = -1;
    gaps = 0;
    foreach (seen_circuits[i]) begin
      if (seen_circuits[i] == c) begin
        if (previous >= 0 && seen_sequences[i] != ((previous + 1) & 16'hFFFF)) gaps++;
        previous = seen_sequences[i];
      end
    end
    return gaps;
  endfunction

  // WORKLOAD
  // Every circuit carries 40-byte payloads, so each packet is 7 beats, and egress packets follow each other with
  // psn_in_valid held high. Once a ring holds as much as it can, its slots are offered copies, which keep the rate
  // without changing what plays.
  bit work_jump;
  bit work_jumped[CIRCUITS];

  task workload_packet();
    for (int tries = 0; tries < CIRCUITS; tries++) begin
      int c;
      circuit_model cm;
      bit [15:0] playing;
      int ahead;
      c = work_pointer;
      work_pointer = (work_pointer + 1) % CIRCUITS;
      cm = model.circuit[c];
      if (!work_started[c]) begin
        work_started[c] = 1;
        send(c, work_next[c]);
        work_next[c]++;
        return;
      end
      // Late in the run every circuit jumps ahead once, so that it re-centres at whatever slot it has reached
      if (work_jump && !work_jumped[c] && cm.acquired) begin
        work_jumped[c] = 1;
        send(c, work_next[c] + 16'd100);
        send(c, work_next[c] + 16'd101);
        work_next[c] = work_next[c] + 16'd102;
        return;
      end
      playing = cm.acquired ? cm.playing_sequence : work_first[c];
      ahead = int'($signed(work_next[c] - playing));
      if (ahead <= cm.slots - 2) begin
        send(c, work_next[c]);
        if (rng.chance(15)) send(c, work_next[c]);
        work_next[c]++;
        return;
      end
      if (ahead >= 3) begin
        send(c, playing + 16'(rng.range(2, ahead - 1)));
        return;
      end
    end
    begin
      beat_t beats[$];
      make_packet(beats, 0, ~bench_ssrc_base, 0, 0, 40, -1);
      push_beats(beats);
    end
  endtask

  task test_workload();
    int timeslot_choices[7] = '{1, 2, 4, 5, 8, 10, 20};
    int circuits[$];
    longint stop_cycle;
    longint accepted_total;
    real egress_pct;
    real acr_pct;
    bit [31:0] data;

    set_ssrc_base(32'h5A5A_1C40);
    set_acr(12, 6, 0, 32'h4000_0000);
    for (int c = 0; c < CIRCUITS; c++) begin
      int timeslots;
      timeslots = timeslot_choices[c % 7];
      open_circuit(c, timeslots, 40 / timeslots, 3, 8'(8'h40 + c), 7'(c));
      far_stamp_base[c] = rng.next();
      work_first[c] = 16'(rng.next());
      far_sequence_base[c] = work_first[c];
      far_stamp_step[c] = 1280;
      work_next[c] = work_first[c];
      work_started[c] = 0;
      work_jumped[c] = 0;
      circuits.push_back(c);
      ingress_enable[c] = 1;
    end
    work_pointer = 0;
    work_jump = 0;
    out_ready_percent = 100;
    ingress_rate = 100;
    request_burst = 4;
    measure = 1;
    stop_cycle = cycle + 26000;

    // Egress at one beat per cycle from the start; requests once every ring has reached its target
    while (cycle < stop_cycle) begin
      if (cycle > stop_cycle - 9000) work_jump = 1;
      while (in_queue.size() < 28) workload_packet();
      if (request_rate == 0) begin
        bit all_filled;
        all_filled = 1;
        for (int c = 0; c < CIRCUITS; c++) begin
          if (model.circuit[c].full_slots() < 3) all_filled = 0;
        end
        if (all_filled) begin
          for (int c = 0; c < CIRCUITS; c++) request_enable[c] = 1;
          request_rate = 100;
        end
      end
      @(posedge vif.clk_core);
    end
    wait_egress_empty();
    measure = 0;

    quiesce();
    check_registers(circuits, accepted_total);
    egress_pct = offered_beats == 0 ? 0.0 : 100.0 * real'(accepted_beats) / real'(offered_beats);
    acr_pct = accepted_total == 0 ? 0.0 : 100.0 * real'(freq_words) / real'(accepted_total);
    check(offered_beats > 20000, $sformatf("only %0d egress beats offered", offered_beats));
    check(accepted_total > 500, $sformatf("only %0d packets accepted", accepted_total));
    check(requests_made > 15000, $sformatf("only %0d playout requests", requests_made));
    check(model.packets_checked_out > 400, $sformatf("only %0d ingress packets checked", model.packets_checked_out));
    note($sformatf("%0d of %0d beats accepted, %0d words for %0d accepted packets", accepted_beats, offered_beats,
                   freq_words, accepted_total));
    $display("FIGURE egress_accept_pct %0.2f", egress_pct);
    $display("FIGURE acr_update_pct %0.2f", acr_pct);
    $display("FIGURE cycles %0d", cycle);

    // Circuits disabled in mid-turn answer with their idle pattern
    for (int c = 0; c < CIRCUITS; c++) close_circuit(c);
    request_rate = 100;
    wait_cycles(600);
    quiesce();
    for (int c = 0; c < CIRCUITS; c += 5) read_value(circuit_register(c, OFFSET_STATUS), data);
  endtask

  // EGRESS CLASSIFICATION
  // Circuit 1 carries every kind of sequence event, circuit 13 shares its low SSRC bits with out-of-range packets,
  // circuit 2 carries 64-byte payloads and circuit 20 stays disabled.
  task egress_circuit_1();
    int c;
    c = 1;
    for (int q = 1000; q <= 1004; q++) send(c, 16'(q));
    for (int q = 1005; q <= 1040; q++) begin
      case (q)
        1011: ;
        1013: begin
          pace(c, 16'd1014, 4);
          send(c, 16'd1014);
          send(c, 16'd1013);
        end
        1014: ;
        1016: begin
          fork
            begin
              wait_played(c, 16'd1016);
              wait_queue_below(8);
              send(c, 16'd1016);
            end
          join_none
        end
        1020: begin
          pace(c, 16'd1020, 4);
          send(c, 16'd1020);
          send(c, 16'd1020);
        end
        1022: begin
          pace(c, 16'd1022, 4);
          send(c, 16'd1020);
          send(c, 16'd1022);
          send(c, 16'd1021);
        end
        1024: begin
          pace(c, 16'd1024, 4);
          send(c, 16'd1024);
          send(c, 16'd1025);
        end
        1025: ;
        default: begin
          pace(c, 16'(q), 4);
          send(c, 16'(q));
        end
      endcase
    end
    stop_after(c, 16'd1040);
  endtask

  task egress_circuit_13();
    int c;
    c = 13;
    for (int q = 2000; q <= 2002; q++) send(c, 16'(q));
    for (int q = 2003; q <= 2020; q++) begin
      beat_t beats[$];
      pace(c, 16'(q), 3);

      // Same sequence number under SSRC low bits 45, 32 to 63 and CIRCUITS to 31, and under a foreign base
      make_packet(beats, 45, bench_ssrc_base, 16'(q), far_stamp(c, 16'(q)) + 32'h1000, far_payload[c], c);
      push_beats(beats);
      if (CIRCUITS < 32) begin
        make_packet(beats, CIRCUITS + q % (32 - CIRCUITS), bench_ssrc_base, 16'(q), far_stamp(c, 16'(q)),
                    far_payload[c], c);
        push_beats(beats);
      end
      if (q % 3 == 0) begin
        make_packet(beats, 32 + q % 32, bench_ssrc_base, 16'(q), 0, far_payload[c], c);
        push_beats(beats);
        make_packet(beats, c, bench_ssrc_base ^ 32'h0000_4000, 16'(q), 0, far_payload[c], c);
        push_beats(beats);
      end
      send(c, 16'(q));
    end
    stop_after(c, 16'd2020);
  endtask

  task egress_circuit_2();
    int c;
    c = 2;
    for (int q = 3000; q <= 3002; q++) send(c, 16'(q));
    for (int q = 3003; q <= 3012; q++) begin
      pace(c, 16'(q), 3);
      send(c, 16'(q));
    end
    stop_after(c, 16'd3012);
  endtask

  task test_egress();
    int circuits[$] = '{1, 2, 13, 20};
    longint accepted_total;
    int header_errors;

    set_ssrc_base(32'h0BAD_CE00);
    set_acr(14, 7, 0, 32'h2000_0000);
    open_circuit(1, 4, 10, 3, 8'h7E, 7'd96);
    open_circuit(13, 5, 8, 2, 8'hD5, 7'd97);
    open_circuit(2, 8, 8, 2, 8'h55, 7'd98);
    far_stamp_base[1] = 32'h1111_0000;
    far_sequence_base[1] = 16'd1000;
    far_stamp_base[13] = 32'hF000_0000;
    far_sequence_base[13] = 16'd2000;
    far_stamp_base[2] = 32'h0000_1000;
    far_sequence_base[2] = 16'd3000;
    request_enable[1] = 1;
    request_enable[13] = 1;
    request_enable[2] = 1;
    request_rate = 100;

    // A disabled circuit counts its packets as dropped
    far_payload[20] = 40;
    for (int q = 0; q < 3; q++) send(20, 16'(q));

    fork
      egress_circuit_1();
      egress_circuit_13();
      egress_circuit_2();
    join

    quiesce();
    check_registers(circuits, accepted_total);
    header_errors = 18 + 2 * 6 + (CIRCUITS < 32 ? 18 : 0);
    read_expect(REG_HEADER_ERRORS, 32'(header_errors), '1,
                "packets with SSRC bits 45, 32 to 63, CIRCUITS to 31 or a foreign base");
    expect_counter(1, RX_LOST, 2, "gap at 1011 and 1016 delayed past its turn");
    expect_counter(1, RX_LATE, 1, "1016 delayed past its turn");
    expect_counter(1, RX_MISORDERED, 1, "1013 swapped with 1014");
    expect_counter(1, RX_DUPLICATE, 3, "copies of 1020 and 1021");
    expect_counter(1, RX_ACCEPTED, 39, "1000 to 1040 without 1011 and 1016");
    expect_counter(1, RX_DROPPED, 0, "no packet of circuit 1 dropped");
    expect_counter(13, RX_ACCEPTED, 21, "aliases of circuit 13 have no effect");
    expect_counter(13, RX_LOST, 0, "aliases of circuit 13 have no effect");
    expect_counter(2, RX_ACCEPTED, 13, "64-byte payloads");
    expect_counter(20, RX_DROPPED, 3, "packets of a disabled circuit");
    check(freq_words_of(1) == 39 && freq_words_of(13) == 21 && freq_words_of(2) == 13,
          $sformatf("frequency words %0d, %0d, %0d", freq_words_of(1), freq_words_of(13), freq_words_of(2)));
    check(model.circuit[1].turns_lost == 2, "circuit 1 should lose exactly two turns");
  endtask

  // ACQUISITION
  task acquire_gap(int c, int start, int jump, int after, bit new_far_end);
    int last;
    for (int q = start; q < start + 3; q++) send(c, 16'(q));
    for (int q = start + 3; q <= start + 10; q++) begin
      pace(c, 16'(q), 3);
      send(c, 16'(q));
    end
    wait_played(c, 16'(start + 8));
    if (new_far_end) begin
      far_stamp_base[c] = rng.next();
      far_sequence_base[c] = 16'(start + 11 + jump);
    end
    for (int q = start + 11 + jump; q < start + 11 + jump + 5; q++) send(c, 16'(q));
    last = start + 11 + jump + after;
    for (int q = start + 11 + jump + 5; q <= last; q++) begin
      pace(c, 16'(q), 4);
      send(c, 16'(q));
    end
    stop_after(c, 16'(last));
  endtask

  task acquire_stray(int c);
    for (int q = 100; q < 103; q++) send(c, 16'(q));
    for (int q = 103; q <= 115; q++) begin
      pace(c, 16'(q), 3);
      if (q == 108) send(c, 16'd9999);
      send(c, 16'(q));
    end
    stop_after(c, 16'd115);
  endtask

  task test_acquire();
    int circuits[$] = '{3, 4, 5, 6, 7, 8};
    longint accepted_total;

    set_ssrc_base(32'h7700_0040);
    set_acr(10, 4, 0, 32'h1234_5678);
    open_circuit(3, 4, 10, 3, 8'h13, 7'd3);
    open_circuit(4, 5, 8, 3, 8'h14, 7'd4);
    open_circuit(5, 10, 4, 3, 8'h15, 7'd5);
    open_circuit(6, 6, 8, 3, 8'h16, 7'd6);
    open_circuit(7, 2, 20, 2, 8'h17, 7'd7);
    open_circuit(8, 8, 5, 2, 8'h18, 7'd8);
    for (int c = 3; c <= 8; c++) begin
      far_stamp_base[c] = rng.next();
      request_enable[c] = 1;
    end
    far_sequence_base[3] = 100;
    far_sequence_base[4] = 500;
    far_sequence_base[5] = 700;
    far_sequence_base[6] = 5000;
    far_sequence_base[7] = 100;
    far_sequence_base[8] = 65530;
    request_rate = 100;

    fork
      // A 200-packet gap, then two packets outside the ring re-centre the circuit
      acquire_gap(3, 100, 200, 12, 0);
      // A jump of 20,000
      acquire_gap(4, 500, 20000, 12, 0);
      // Far-end restart at a higher number with a new stamp
      acquire_gap(5, 700, 190, 12, 1);
      // Far-end restart at a lower number: the late run re-centres at the K-th packet
      acquire_gap(6, 5000, -5005, 14, 1);
      // One stray packet outside the ring is dropped alone
      acquire_stray(7);
      // Sequence numbers wrap through zero
      begin
        for (int q = 65530; q < 65533; q++) send(8, 16'(q));
        for (int q = 65533; q < 65536 + 8; q++) begin
          pace(8, 16'(q), 3);
          send(8, 16'(q));
        end
        stop_after(8, 16'd7);
      end
    join

    quiesce();
    check_registers(circuits, accepted_total);
    expect_counter(3, RX_DROPPED, 1, "first packet after a 200-packet gap is outside");
    expect_counter(3, RX_ACCEPTED, 11 + 12, "packets before the gap and from the re-centring one on");
    expect_counter(4, RX_ACCEPTED, 11 + 12, "packets before the jump and from the re-centring one on");
    expect_counter(5, RX_ACCEPTED, 11 + 12, "packets before the restart and from the re-centring one on");
    expect_counter(4, RX_DROPPED, 1, "first packet after a jump is outside");
    expect_counter(5, RX_DROPPED, 1, "first packet after a restart at a higher number is outside");
    expect_counter(6, RX_LATE, model.circuit[6].slots - 1, "restart at a lower number: late run of K - 1");
    expect_counter(6, RX_ACCEPTED, 11 + 15 - (model.circuit[6].slots - 1),
                   "restart at a lower number re-centres at the K-th packet");
    expect_counter(7, RX_DROPPED, 1, "a single stray packet is dropped");
    expect_counter(7, RX_ACCEPTED, 16, "a single stray packet leaves the ring alone");
    expect_counter(7, RX_LOST, 0, "a single stray packet leaves the ring alone");
    expect_counter(8, RX_ACCEPTED, 14, "sequence numbers through zero");
    expect_counter(8, RX_LOST, 0, "sequence numbers through zero");
    for (int c = 3; c <= 6; c++) begin
      check(model.circuit[c].turns_played >= 15, $sformatf("circuit %0d played only %0d turns", c,
                                                            model.circuit[c].turns_played));
    end
  endtask

  // MALFORMED PACKETS
  // Each bad packet carries the sequence number of the good packet that follows it, so that any effect on the ring
  // would show in what plays.
  task push_malformed(int c, bit [15:0] sequence_number, int kind);
    beat_t beats[$];
    make_packet(beats, c, bench_ssrc_base, sequence_number, far_stamp(c, sequence_number) ^ 32'h00F0_0F00, far_payload[c], c);
    case (kind)
      1, 2, 3, 4, 5, 6: begin
        while (beats.size() > kind) void'(beats.pop_back());
        beats[kind - 1].last = 1;
        beats[kind - 1].keep = 8'hFF;
      end
      7: begin
        beat_t extra;
        extra = beats[beats.size() - 1];
        beats[beats.size() - 1].last = 0;
        beats[beats.size() - 1].keep = 8'hFF;
        extra.keep = 8'hFF;
        extra.data = {rng.next(), rng.next()};
        beats.push_back(extra);
        beats.push_back(extra);
        beats[beats.size() - 2].last = 0;
      end
      8: beats[2].keep = 8'hFE;
      9: beats[beats.size() - 1].keep = 8'h0D;
      10: beats[0].keep = 8'h7F;
      11: beats[beats.size() - 1].keep = beats[beats.size() - 1].keep >> 1;
      12: beats[1].keep = 8'hEF;
      default: ;
    endcase
    push_beats(beats);
  endtask

  function bit kind_is_header_error(int kind);
    return kind == 1 || kind == 2 || kind == 10 || kind == 12;
  endfunction

  task malformed_circuit(int c, int start, int count);
    // A bad first packet must not acquire the circuit
    push_malformed(c, 16'(start), 4);
    malformed_dropped[c]++;
    for (int q = start; q < start + 3; q++) send(c, 16'(q));
    for (int q = start + 3; q < start + count; q++) begin
      pace(c, 16'(q), 3);
      for (int run = 1; run <= 6; run++) begin
        push_malformed(c, 16'(q), run);
        if (kind_is_header_error(run)) malformed_header_errors++;
        else malformed_dropped[c]++;
      end
      send(c, 16'(q));
      push_malformed(c, 16'(q + 1), 7 + q % 6);
      if (kind_is_header_error(7 + q % 6)) malformed_header_errors++;
      else malformed_dropped[c]++;
    end
    // Once outside the ring, a bad second packet outside must not re-centre, though it gives up its slot
    pace(c, 16'(start + count + 20), 1000);
    send(c, 16'(start + count + 20));
    push_malformed(c, 16'(start + count + 21), 5);
    send(c, 16'(start + count));
    malformed_dropped[c] += 2;
    stop_after(c, 16'(start + count));
  endtask

  task test_malformed();
    int circuits[$] = '{9, 10};
    longint accepted_total;

    set_ssrc_base(32'hC0FF_EE00);
    set_acr(9, 3, 0, 32'h0800_0000);
    open_circuit(9, 4, 10, 2, 8'h99, 7'd9);
    open_circuit(10, 8, 8, 2, 8'hAA, 7'd10);
    far_sequence_base[9] = 16'd40;
    far_sequence_base[10] = 16'd65500;
    request_enable[9] = 1;
    request_enable[10] = 1;
    request_rate = 100;
    fork
      malformed_circuit(9, 40, 24);
      malformed_circuit(10, 65500, 20);
    join

    quiesce();
    check_registers(circuits, accepted_total);
    read_expect(REG_HEADER_ERRORS, 32'(malformed_header_errors), '1, "header errors");
    expect_counter(9, RX_DROPPED, malformed_dropped[9], "malformed packets of circuit 9");
    expect_counter(10, RX_DROPPED, malformed_dropped[10], "malformed packets of circuit 10");
    expect_counter(9, RX_ACCEPTED, 25, "good packets of circuit 9");
    expect_counter(10, RX_ACCEPTED, 21, "good packets of circuit 10");
    expect_counter(9, RX_DUPLICATE, 0, "malformed packets take no slot");
    expect_counter(10, RX_DUPLICATE, 0, "malformed packets take no slot");
    check(freq_words_of(9) == 25 && freq_words_of(10) == 21, "one frequency word for each good packet");

    // A misordered packet needs two counter increments, and a short packet right behind it a third. The two short
    // packets ahead keep RX_DROPPED apart from RX_MISORDERED.
    open_circuit(11, 4, 10, 2, 8'hBB, 7'd11);
    send(11, 16'd0);
    push_malformed(11, 16'd1, 3);
    push_malformed(11, 16'd1, 4);
    for (int q = 2; q <= 8; q += 2) begin
      send(11, 16'(q));
      send(11, 16'(q - 1));
      push_malformed(11, 16'(q + 1), 3);
    end
    quiesce();
    expect_counter(11, RX_ACCEPTED, 9, "swapped pairs behind a re-centre");
    expect_counter(11, RX_MISORDERED, 4, "swapped pairs behind a re-centre");
    expect_counter(11, RX_DROPPED, 6, "short packets right behind misordered ones");
  endtask

  // ACR
  task acr_loop_circuit(int c, int count);
    for (int q = 0; q < 4; q++) send(c, 16'(q));
    for (int q = 4; q < count; q++) begin
      pace(c, 16'(q), 4);
      repeat (rng.range(0, 6)) @(posedge vif.clk_core);
      send(c, 16'(q));
    end
    stop_after(c, 16'(count - 1));
  endtask

  // The loop must settle where the reference falls as fast as the measured delay
  int acr_window_of_test;

  task check_loop(int c, int windows, string direction);
    circuit_model cm;
    real drift;
    real settled;
    real target_offset;
    real mean;
    longint worst;
    int n;
    int first;

    cm = model.circuit[c];
    n = cm.acr_offsets.size();
    check(n >= windows, $sformatf("circuit %0d sent %0d words, expected at least %0d", c, n, windows));
    if (n < 16 || cm.acr_packets < 2) return;
    // Over the later half of the words, the correction that the sent offsets build up must match the drift of the
    // measured delay. Word j closes the window of packets 2^W x j to 2^W x (j + 1) - 1.
    first = n / 2;
    begin
      int from_packet;
      int to_packet;
      from_packet = (first << acr_window_of_test) - 1;
      to_packet = (n << acr_window_of_test) - 1;
      if (to_packet >= cm.acr_packets) to_packet = cm.acr_packets - 1;
      drift = real'(cm.acr_delays[to_packet] - cm.acr_delays[from_packet]) / real'(to_packet - from_packet);
    end
    target_offset = -drift * 65536.0 / real'(cm.frames);
    mean = 0.0;
    for (int i = first; i < n; i++) mean += real'(cm.acr_offsets[i]);
    mean = mean / real'(n - first);
    settled = mean - target_offset;
    if (settled < 0.0) settled = -settled;
    worst = 0;
    for (int i = first; i < n; i++) begin
      longint magnitude;
      magnitude = cm.acr_errors[i] < 0 ? -cm.acr_errors[i] : cm.acr_errors[i];
      if (magnitude > worst) worst = magnitude;
    end
    note($sformatf("circuit %0d (%s): delay drift %0.2f cycles a packet, offset %0.0f settled at %0.0f, worst error %0d/256",
                   c, direction, drift, target_offset, mean, worst));
    check(settled <= 0.15 * (target_offset < 0 ? -target_offset : target_offset) + 20000.0,
          $sformatf("circuit %0d: frequency offset %0.0f does not cancel the drift (%0.0f)", c, mean,
                    target_offset));
    check(worst < 256 * 256, $sformatf("circuit %0d: error %0d/256 cycles not bounded", c, worst));
    if (direction == "fast") check(mean > 0.0, $sformatf("circuit %0d: fast far end needs a higher word", c));
    if (direction == "slow") check(mean < 0.0, $sformatf("circuit %0d: slow far end needs a lower word", c));
  endtask

  task test_acr();
    int circuits[$] = '{11, 12, 14, 15, 16, 17};
    longint accepted_total;
    bit [31:0] delays[$];

    set_ssrc_base(32'h3C3C_3C00);

    // Closed loop with the far ends fast and slow by 30 and 24 cycles a packet
    acr_window_of_test = 1;
    set_acr(20, 18, 1, 32'h3000_0000);
    open_circuit(11, 10, 4, 3, 8'h11, 7'd11);
    open_circuit(12, 10, 4, 3, 8'h12, 7'd12);
    open_circuit(14, 8, 8, 3, 8'h14, 7'd14);
    far_stamp_base[11] = rng.next();
    far_stamp_base[12] = rng.next();
    far_stamp_base[14] = rng.next();
    far_stamp_step[11] = 3 * 40 + 30;
    far_stamp_step[12] = 3 * 40 - 24;
    far_stamp_step[14] = 3 * 64 + 5;
    request_enable[11] = 1;
    request_enable[12] = 1;
    request_enable[14] = 1;
    request_rate = 100;
    fork
      acr_loop_circuit(11, 110);
      acr_loop_circuit(12, 110);
      acr_loop_circuit(14, 80);
    join
    wait_egress_empty();
    repeat (40) @(posedge vif.clk_core);
    check_loop(11, 50, "fast");
    check_loop(12, 50, "slow");
    check_loop(14, 35, "fast");
    check(model.circuit[14].words_sent * 2 == 80, "64-byte payloads: one word every two packets");

    // Saturation with the largest gains, back-to-back packets of one circuit and wild stamps
    set_acr(31, 31, 0, 32'h8000_0000);
    open_circuit(15, 4, 10, 2, 8'h15, 7'd15);
    for (int q = 0; q < 8; q++) begin
      beat_t beats[$];
      make_packet(beats, 15, bench_ssrc_base, 16'(q), rng.next(), 40, 15);
      push_beats(beats);
    end
    wait_egress_empty();

    // Window minimum across half the delay range, with a paused last beat
    set_acr(3, 1, 2, 32'h0000_0100);
    open_circuit(16, 5, 8, 2, 8'h16, 7'd16);
    delays = '{32'h000100, 32'h7FFF80, 32'h800120, 32'h000090, 32'hFFFF00, 32'h7FFE00, 32'h000010, 32'h400000};
    for (int q = 0; q < 8; q++) begin
      beat_t beats[$];
      longint arrival;
      arrival = cycle + 7 * (q + 1) + RACE_GUARD + 6;
      make_packet(beats, 16, bench_ssrc_base, 16'(q), 32'(arrival) - delays[q], 40, 16);
      push_beats(beats);
    end
    wait_egress_empty();
    far_stamp_base[17] = 32'hFFFF_F000;
    open_circuit(17, 4, 10, 2, 8'h17, 7'd17);
    for (int q = 0; q < 8; q++) send(17, 16'(q), q % 3 == 0 ? 0 : 3 * q);
    wait_egress_empty();
    window_write_case();

    quiesce();
    check_registers(circuits, accepted_total);
    check(freq_words_of(15) == 8, $sformatf("circuit 15 sent %0d words, expected 8", freq_words_of(15)));
    check(freq_words_of(16) == 2, $sformatf("circuit 16 sent %0d words, expected 2", freq_words_of(16)));
    check(freq_words_of(17) == 2, $sformatf("circuit 17 sent %0d words, expected 2", freq_words_of(17)));
  endtask

  // ACR_CONTROL WRITE DURING AN UPDATE
  // WINDOW rises from 0 to 1 at a swept point of the update of every other packet, and falls back to 0 well ahead
  // of the next packet. One update uses one WINDOW, so the bench follows the ACR state under both values and every
  // word must fit one of them. The telling case is a rise that meets a window end with c = 0. The window test then
  // passes under WINDOW 0, so the reference must fall by u x frames / 256 and not by twice that, and the next word
  // shows which. The delay alternates by 3,000 cycles so that u is large.
  localparam int WINDOW_CIRCUIT = 18;
  localparam bit [31:0] WINDOW_NOMINAL = 32'h1000_0000;
  localparam int WINDOW_LEAD = 11;        // chosen pclk edge to the first cycle with the new WINDOW, as on the RTL

  acr_state_t window_states[$];           // ACR states that fit every word so far
  bit         window_judged;
  string      window_missed;

  function bit [31:0] window_control(int window);
    return {13'b0, 3'(window), 3'b0, 5'd6, 3'b0, 5'd12};
  endfunction

  function bit same_acr(acr_state_t a, acr_state_t b);
    return a.minimum == b.minimum && a.count == b.count && a.reference == b.reference &&
           a.integrator == b.integrator;
  endfunction

  // With rise, the write that takes WINDOW to 1 starts from a pclk edge chosen so that the first cycle with the new
  // value comes offset cycles after the cycle in which the port takes the second header beat.
  task window_packet(bit [15:0] sequence_number, int index, bit recentre, bit rise, int offset);
    beat_t beats[$];
    real edge_ns;
    longint edge_cycle;
    longint header;
    longint seen_header;
    longint last;
    longint latest;
    bit [31:0] stamp;
    bit [31:0] delay;
    int first_beat;
    int windows[$];
    acr_state_t next_states[$];
    bit sent;
    bit [31:0] word;
    string fits;
    string place;
    string line;
    int guard;

    // Packet, and the write that meets it
    exact_words.delete();
    exact_word_cycles.delete();
    first_beat = unmodelled_beats.size();
    header = 0;
    if (rise) begin
      clear_find_edge(cycle + 30, edge_ns, edge_cycle);
      header = edge_cycle + WINDOW_LEAD - offset;
    end
    @(negedge vif.clk_core);
    if (!rise) header = cycle + 3;
    check(header >= cycle + 3 && in_queue.size() == 0, $sformatf("packet %0d cannot be placed", sequence_number));
    stamp = 32'(header) - (32'h0040_0000 + (index % 2 == 1 ? 32'd3000 : 32'd0));
    make_packet(beats, WINDOW_CIRCUIT, bench_ssrc_base, sequence_number, stamp, 40, WINDOW_CIRCUIT);
    beats[0].pause = header >= cycle + 3 ? int'(header - cycle - 3) : 0;
    foreach (beats[i]) in_queue.push_back(beats[i]);
    if (rise) begin
      while ($realtime < edge_ns - 0.001) @(posedge vif.pclk);
      write_expect(REG_ACR_CONTROL, window_control(1), 0, "WINDOW 1 during an update");
    end

    // Its word
    guard = 0;
    while (unmodelled_beats.size() < first_beat + 7 && guard < 2000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    if (unmodelled_beats.size() < first_beat + 7) begin
      fail($sformatf("packet %0d never taken", sequence_number));
      window_judged = 0;
      return;
    end
    seen_header = unmodelled_beats[first_beat + 1];
    last = unmodelled_beats[first_beat + 6];
    check(seen_header == header, $sformatf("header of packet %0d taken in cycle %0d, not %0d", sequence_number,
                                           seen_header, header));
    latest = (seen_header + 9 > last ? seen_header + 9 : last) + 3;
    wait_for_cycle(latest + 2);
    sent = 0;
    word = 0;
    foreach (exact_words[w]) begin
      if (!sent && exact_word_cycles[w] >= seen_header + 9 && exact_word_cycles[w] <= latest) begin
        sent = 1;
        word = exact_words[w];
      end else begin
        fail($sformatf("frequency word 0x%08h in cycle %0d, outside the window of packet %0d", exact_words[w],
                       exact_word_cycles[w], sequence_number));
      end
    end
    if (rise) begin
      wait_cycles(4);
      write_expect(REG_ACR_CONTROL, window_control(0), 0, "WINDOW back to 0");
      wait_cycles(12);
    end

    // States that fit the word, under each WINDOW that the update may use
    delay = 32'(seen_header) - stamp;
    windows.push_back(0);
    if (rise) windows.push_back(1);
    fits = "";
    foreach (window_states[i]) begin
      foreach (windows[w]) begin
        acr_state_t state;
        acr_result_t result;
        bit known;
        state = window_states[i];
        result = acr_step(state, delay[23:0], recentre, 12, 6, windows[w], 40, WINDOW_NOMINAL);
        if (result.send == sent && (!sent || result.word == word)) begin
          known = 0;
          foreach (next_states[k]) if (same_acr(next_states[k], state)) known = 1;
          if (!known) next_states.push_back(state);
          fits = {fits, $sformatf(" %0d", windows[w])};
        end
      end
    end

    if (rise) place = $sformatf("WINDOW 1 from header + %0d", offset);
    else if (recentre) place = "re-centre";
    else place = "WINDOW 0 well ahead";
    line = $sformatf("WINDOW packet %0d (%s): ", sequence_number, place);
    if (sent) line = {line, $sformatf("word 0x%08h", word)};
    else line = {line, "no word"};
    if (!window_judged) begin
      line = {line, ", not judged after an earlier miss"};
    end else if (next_states.size() > 0) begin
      line = {line, ", fits WINDOW", fits, "; PASS"};
      window_states = next_states;
    end else begin
      line = {line, ", fits no WINDOW; MISS"};
      fail($sformatf("packet %0d (%s): %s fits no WINDOW", sequence_number, place,
                     sent ? $sformatf("word 0x%08h", word) : "no word"));
      window_missed = {window_missed, $sformatf(" %0d", sequence_number)};
      window_judged = 0;
    end
    $display("%s", line);
  endtask

  // On the RTL the window test reads WINDOW in the fifth cycle after the header and the reference advance in the
  // eighth, so offsets 6 to 8 fall between the two. A miss ends the judging of its round, so each round ends on one
  // of them.
  task window_write_case();
    int offsets[3][5] = '{'{0, 1, 2, 3, 6}, '{4, 5, 9, 10, 7}, '{11, 12, 13, 2, 8}};
    acr_state_t zero;
    bit [15:0] first;

    zero.minimum = 0;
    zero.count = 0;
    zero.reference = 0;
    zero.integrator = 0;
    window_missed = "";
    set_acr(12, 6, 0, WINDOW_NOMINAL);
    first = 16'd4000;
    for (int round = 0; round < 3; round++) begin
      open_circuit(WINDOW_CIRCUIT, 1, 40, 1, 8'h18, 7'(WINDOW_CIRCUIT));
      unmodelled_circuit = WINDOW_CIRCUIT;
      exact_circuit = WINDOW_CIRCUIT;
      window_states.delete();
      window_states.push_back(zero);
      window_judged = 1;
      window_packet(first, 0, 1, 0, 0);
      for (int pair = 0; pair < 5; pair++) begin
        window_packet(first + 16'(1 + 2 * pair), 1 + 2 * pair, 0, 1, offsets[round][pair]);
        window_packet(first + 16'(2 + 2 * pair), 2 + 2 * pair, 0, 0, 0);
      end
      wait_egress_empty();
      close_circuit(WINDOW_CIRCUIT);
      first = first + 16'd100;
    end
    unmodelled_circuit = -1;
    exact_circuit = -1;
    exact_words.delete();
    exact_word_cycles.delete();
    if (window_missed == "") window_missed = " none";
    $display("WINDOW SUMMARY: misses at packets:%s", window_missed);
  endtask

  // INGRESS
  task test_ingress();
    int circuits[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 17, CIRCUITS - 2, CIRCUITS - 1};
    longint accepted_total;
    int timeslots[6] = '{1, 3, 7, 32, 6, 13};
    int frames[6] = '{40, 15, 9, 2, 7, 4};
    bit [31:0] data;
    bit [31:0] overflows_before;
    int guard;
    int next_in_line;
    int drained_off[$];
    circuit_model cm;

    set_ssrc_base(32'h1357_9BC0);

    // Six payload shapes, fabric ready at random, and bytes of a disabled circuit and of the out-of-range numbers
    // CIRCUITS to 31, 37 and 45, of which 37 shares its low five bits with the enabled circuit 5
    for (int c = 0; c < 6; c++) begin
      open_circuit(c, timeslots[c], frames[c], 2, 8'hFF, 7'(c + 40));
      ingress_enable[c] = 1;
    end
    for (int c = 6; c < 64; c++) begin
      if (c == 6 || c == 37 || c == 45 || (c >= CIRCUITS && c < 32)) begin
        ingress_enable[c] = 1;
        ingress_timeslots[c] = 4;
        ingress_payload[c] = 40;
      end
    end
    ingress_rate = 100;
    out_ready_percent = 60;
    wait_cycles(1500);

    // A frame sync inside a frame restarts the packet
    ingress_force_fsync[2] = 1;
    wait_cycles(600);
    ingress_force_fsync[4] = 1;
    wait_cycles(1500);
    ingress_rate = 90;
    out_ready_percent = 30;
    wait_cycles(1200);
    quiesce();
    for (int c = 0; c < 6; c++) read_value(circuit_register(c, OFFSET_TX_SEQUENCE), data);

    // A new payload type shows in the next headers
    write_expect(circuit_register(3, OFFSET_CONFIG), config_value(32, 2, 7'h7F, 1), 0, "payload type while enabled");

    // Long back pressure: two halves queue, later packets are dropped and counted, and the sequence jumps
    seen_circuits.delete();
    seen_sequences.delete();
    for (int c = 0; c < 4; c++) begin
      close_circuit(c);
      open_circuit(c, 4, 10, 2, 8'hFF, 7'(c + 60));
      ingress_enable[c] = 1;
    end
    ingress_rate = 100;
    ingress_avoid_races = 0;
    out_ready_percent = 0;
    wait_cycles(2200);
    guard = 0;
    while (ingress_sent[0] % 40 != 6 && guard < 1000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    // The fabric drains from here and halves come free, so first bytes keep clear of the race guard again
    out_ready_percent = 100;
    ingress_avoid_races = 1;
    wait_cycles(900);
    quiesce();
    read_value(REG_TX_OVERFLOWS, data);
    check(data >= 32'd16, $sformatf("TX_OVERFLOWS is %0d after long back pressure", data));
    for (int c = 0; c < 4; c++) begin
      check(sequence_gaps(c) == 1, $sformatf("circuit %0d shows %0d sequence gaps, expected 1", c,
                                             sequence_gaps(c)));
    end

    // Disable with a half leaving and one queued, then re-enable with a new shape
    open_circuit(7, 4, 10, 2, 8'hFF, 7'd77);
    out_ready_percent = 0;
    ingress_avoid_races = 0;
    ingress_enable[7] = 1;
    ingress_rate = 100;
    guard = 0;
    while (model.circuit[7].packets_out == 0 && model.out_queue.size() < 2 && guard < 2000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    wait_cycles(60);
    ingress_drain = 1;
    while (ingress_sent[7] % 40 != 0) @(posedge vif.clk_core);
    ingress_enable[7] = 0;
    ingress_drain = 0;
    wait_cycles(4);
    check(vif.psn_out_valid === 1'b1, "first packet of circuit 7 is not offered while psn_out_ready is low");
    close_circuit(7);
    write_expect(circuit_register(7, OFFSET_CONFIG), config_value(8, 6, 7'd78, 1), 1,
                 "enable while a half is still leaving");
    out_ready_percent = 100;
    wait_cycles(40);
    check(model.out_queue.size() == 0 && model.out_current == null, "queued half of circuit 7 was not discarded");
    open_circuit(7, 8, 6, 2, 8'hFF, 7'd78);
    ingress_avoid_races = 1;
    ingress_enable[7] = 1;
    out_ready_percent = 80;
    wait_cycles(2000);

    // Every circuit overflows behind a stalled fabric, and every third one is disabled with halves queued
    quiesce();
    for (int c = 0; c < CIRCUITS; c++) begin
      if (model.circuit[c].enable) close_circuit(c);
      open_circuit(c, 4, 10, 2, 8'hFF, 7'(c));
      ingress_enable[c] = 1;
    end
    seen_circuits.delete();
    seen_sequences.delete();
    ingress_avoid_races = 0;
    out_ready_percent = 0;
    ingress_rate = 100;
    wait_cycles(3 * 1280 + 300);
    ingress_drain = 1;
    while (ingress_busy()) @(posedge vif.clk_core);
    ingress_rate = 0;
    ingress_drain = 0;
    // The packet next in line behind the stalled one is of a circuit that is disabled too
    next_in_line = model.out_queue.size() > 0 ? model.out_queue[0].circuit : 0;
    if (next_in_line % 3 != 0) close_circuit(next_in_line);
    for (int c = 0; c < CIRCUITS; c += 3) close_circuit(c);
    out_ready_percent = 100;

    // Disables while the fabric drains, so that the removal of queued halves meets the last beats of leaving packets
    for (int c = CIRCUITS - 1; c > 0 && drained_off.size() < 8; c--) begin
      int position;
      position = -1;
      foreach (model.out_queue[i]) begin
        if (position < 0 && model.out_queue[i].circuit == c) position = i;
      end
      if (c % 3 != 0 && c != next_in_line && position >= 6) begin
        close_circuit(c);
        drained_off.push_back(c);
      end
    end
    check(drained_off.size() >= 6, $sformatf("only %0d circuits disabled while the fabric drained",
                                             drained_off.size()));
    wait_cycles(800);
    check(model.out_queue.size() == 0, "queued halves left after the fabric drained");

    // Each disabled circuit is enabled again while its own bytes, without frame sync, arrive in every cycle
    for (int c = 0; c < 64; c++) ingress_enable[c] = 0;
    ingress_rate = 100;
    ingress_avoid_races = 1;
    for (int c = 0; c < CIRCUITS; c++) begin
      if (!model.circuit[c].enable) begin
        ingress_unaligned[c] = 1;
        ingress_enable[c] = 1;
        wait_cycles(8);
        open_circuit(c, 5, 8, 2, 8'hFF, 7'(c + 1));
        wait_cycles(RACE_GUARD + 4);
        ingress_enable[c] = 0;
      end
    end
    for (int c = 0; c < CIRCUITS; c++) begin
      ingress_unaligned[c] = 0;
      ingress_sent[c] = 0;
      ingress_enable[c] = 1;
    end
    out_ready_percent = 90;
    wait_cycles(2 * 1280 + 200);

    quiesce();
    for (int c = 1; c < CIRCUITS; c++) begin
      if (c % 3 != 0 && c != next_in_line && !(c inside {drained_off})) check(sequence_gaps(c) == 1, $sformatf("circuit %0d shows %0d sequence gaps after overflow, expected 1", c,
                                             sequence_gaps(c)));
    end

    // A packet stalled part way out holds its half until its last beat leaves
    close_circuit(20);
    open_circuit(20, 4, 10, 2, 8'hFF, 7'd20);
    cm = model.circuit[20];
    seen_circuits.delete();
    seen_sequences.delete();
    read_value(REG_TX_OVERFLOWS, overflows_before);
    out_ready_percent = 100;
    ingress_avoid_races = 0;
    ingress_rate = 100;
    ingress_enable[20] = 1;
    guard = 0;
    while (!(model.out_current != null && model.out_current.circuit == 20 && model.out_beat == 3) && guard < 400) begin
      @(posedge vif.clk_core);
      guard++;
    end
    out_ready_percent = 0;
    guard = 0;
    while (!(cm.gather_drop && cm.gather_count >= 9 && cm.gather_count % 4 == 1) && guard < 200) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(cm.tx_sequence == 2 && cm.gather_drop && model.out_current != null && model.out_current.circuit == 20 &&
          model.out_beat >= 3, "third packet of circuit 20 is not dropped behind a packet stalled part way out");

    // A frame sync inside a dropped packet restarts it, still without a half, and counts it once
    ingress_force_fsync[20] = 1;
    wait_cycles(4);
    check(cm.gather_drop && cm.gather_count < 5 && cm.tx_sequence == 2,
          "misplaced frame sync did not restart the dropped packet of circuit 20");
    guard = 0;
    while (!(cm.tx_sequence == 3 && cm.gather_drop && cm.gather_count >= 9 && cm.gather_count % 4 == 1) &&
           guard < 200) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(cm.tx_sequence == 3 && cm.gather_drop, "fourth packet of circuit 20 is not dropped");

    // Once the fabric drains, a restart of a dropped packet finds a free half and is sent
    ingress_avoid_races = 1;
    out_ready_percent = 100;
    ingress_force_fsync[20] = 1;
    guard = 0;
    while (ingress_force_fsync[20] && guard < 400) begin
      @(posedge vif.clk_core);
      guard++;
    end
    wait_cycles(2);
    check(!cm.gather_drop && cm.gather_half >= 0 && cm.gather_sequence == 3 && cm.gather_count < 5,
          "restart of the dropped fourth packet of circuit 20 found no free half");
    ingress_drain = 1;
    while (ingress_busy()) @(posedge vif.clk_core);
    ingress_drain = 0;
    wait_cycles(40);
    read_value(REG_TX_OVERFLOWS, data);
    check(data - overflows_before == 1, $sformatf("TX_OVERFLOWS rose by %0d for one dropped and restarted packet",
                                                  data - overflows_before));
    check(sequence_gaps(20) == 1 && seen_sequences.size() >= 3 && seen_sequences[2] == 3,
          "circuit 20 did not send sequence numbers 0, 1, 3 around its dropped packet");

    // A dropped packet that a disable cuts short is neither counted nor advanced
    out_ready_percent = 0;
    ingress_avoid_races = 0;
    guard = 0;
    while (!(cm.gather_drop && cm.gather_count >= 9) && guard < 400) begin
      @(posedge vif.clk_core);
      guard++;
    end
    ingress_enable[20] = 0;
    check(cm.gather_drop, "circuit 20 is not dropping a packet before its disable");
    wait_cycles(4);
    read_value(REG_TX_OVERFLOWS, overflows_before);
    close_circuit(20);
    out_ready_percent = 100;
    ingress_avoid_races = 1;
    wait_cycles(60);
    read_value(REG_TX_OVERFLOWS, data);
    check(data == overflows_before, "a dropped packet cut short by a disable was counted");
    read_value(circuit_register(20, OFFSET_TX_SEQUENCE), data);
    quiesce();

    check_registers(circuits, accepted_total);
    for (int c = 0; c < CIRCUITS; c++) begin
      check(model.circuit[c].tx_sequence >= 2, $sformatf("circuit %0d built %0d packets after its last enable", c,
                                                          model.circuit[c].tx_sequence));
    end
  endtask

  // REGISTERS
  task config_traffic(int c, bit [15:0] start, int count);
    for (int q = start; q < start + 3; q++) send(c, 16'(q));
    for (int q = start + 3; q < start + count; q++) begin
      pace(c, 16'(q), 3);
      send(c, 16'(q));
    end
    stop_after(c, 16'(start + count - 1));
  endtask

  task test_config();
    int last = CIRCUITS - 1;
    int circuits[$] = '{0, 4, 5, 17, last};
    longint accepted_total;
    bit [31:0] data;
    bit refused;
    int unmapped_offsets[6] = '{'h10, 'h14, 'h18, 'h1C, 'h38, 'h3C};
    int mapped_offsets[10] = '{'h00, 'h04, 'h08, 'h0C, 'h20, 'h24, 'h28, 'h2C, 'h30, 'h34};
    int slots_40 = ring_slots(40);
    int slots_50 = ring_slots(50);
    int slots_56 = ring_slots(56);
    int slots_64 = ring_slots(64);

    // Reset values of every register
    read_expect(REG_ID, ID_VALUE, '1, "ID");
    read_expect(REG_STATUS, 32'h1, '1, "STATUS");
    for (int a = 'h8; a <= 'h1C; a += 4) read_expect(12'(a), 0, '1, "global reset value");
    for (int c = 0; c < CIRCUITS; c++) begin
      read_expect(circuit_register(c, OFFSET_CONFIG), 0, '1, "CIRCUIT_CONFIG reset value");
      read_expect(circuit_register(c, OFFSET_PLAYOUT), PLAYOUT_CONFIG_RESET, '1, "PLAYOUT_CONFIG reset value");
      read_expect(circuit_register(c, OFFSET_STATUS), 0, '1, "CIRCUIT_STATUS reset value");
      read_expect(circuit_register(c, OFFSET_TX_SEQUENCE), 0, '1, "TX_SEQUENCE reset value");
      if (c % 8 == 0 || c == CIRCUITS - 1) begin
        for (int k = 0; k < 6; k++) read_expect(circuit_register(c, OFFSET_COUNTERS + 6'(4 * k)), 0, '1,
                                                "counter reset value");
      end
    end

    // Every configuration bit of every circuit reads back while the circuit is disabled
    for (int c = 0; c < CIRCUITS; c++) begin
      write_expect(circuit_register(c, OFFSET_CONFIG), config_value(32, 64, 7'h7F, 0), 0, "CIRCUIT_CONFIG ones");
      read_expect(circuit_register(c, OFFSET_CONFIG), config_value(32, 64, 7'h7F, 0), '1, "CIRCUIT_CONFIG ones");
      write_expect(circuit_register(c, OFFSET_CONFIG), 0, 0, "CIRCUIT_CONFIG back to zero");
    end

    // Unmapped addresses
    foreach (unmapped_offsets[i]) begin
      for (int c = 0; c < CIRCUITS; c += 15) begin
        reg_read(circuit_register(c, 6'(unmapped_offsets[i])), data, refused);
        reg_write(circuit_register(c, 6'(unmapped_offsets[i])), 32'hFFFF_FFFF, refused);
      end
    end
    for (int i = 0; i < 12; i++) begin
      bit [11:0] address;
      address = i < 4 ? 12'('h20 + 4 * i) : (i == 4 ? 12'h7FC : 12'(rng.range('h20, 'h7FF)));
      reg_read(address, data, refused);
      check(refused && data == 0, $sformatf("unmapped 0x%03h: pslverr %0d data 0x%08h", address, refused, data));
      write_expect(address, 32'hA5A5_A5A5, 1, "unmapped global address");
    end

    // Circuits from CIRCUITS to 31 have no registers, and their writes reach no circuit in range
    for (int c = CIRCUITS; c < 32; c++) begin
      foreach (mapped_offsets[i]) begin
        reg_read(circuit_register(c, 6'(mapped_offsets[i])), data, refused);
        check(refused && data == 0, $sformatf("circuit %0d out of range, offset 0x%02h: pslverr %0d data 0x%08h", c,
                                              mapped_offsets[i], refused, data));
      end
      write_expect(circuit_register(c, OFFSET_PLAYOUT), 32'h0000_0233, 1, "PLAYOUT_CONFIG of a circuit out of range");
      write_expect(circuit_register(c, OFFSET_CONFIG), config_value(4, 10, 7'h2A, 1), 1,
                   "enable of a circuit out of range");
      write_expect(circuit_register(c, OFFSET_STATUS), 32'hFFFF_FFFF, 1, "CIRCUIT_STATUS of a circuit out of range");
    end
    for (int c = 0; c < CIRCUITS; c++) begin
      read_expect(circuit_register(c, OFFSET_CONFIG), 0, '1, "CIRCUIT_CONFIG after writes out of range");
      read_expect(circuit_register(c, OFFSET_PLAYOUT), PLAYOUT_CONFIG_RESET, '1,
                  "PLAYOUT_CONFIG after writes out of range");
      read_expect(circuit_register(c, OFFSET_STATUS), 0, '1, "CIRCUIT_STATUS after writes out of range");
    end

    // Read-only registers
    write_expect(REG_ID, 32'h0, 1, "ID is read-only");
    write_expect(REG_STATUS, 32'h0, 1, "STATUS is read-only");
    write_expect(REG_HEADER_ERRORS, 32'h5, 1, "HEADER_ERRORS is read-only");
    write_expect(REG_TX_OVERFLOWS, 32'h5, 1, "TX_OVERFLOWS is read-only");
    for (int k = 0; k < 6; k++) write_expect(circuit_register(17, OFFSET_COUNTERS + 6'(4 * k)), 32'h9, 1,
                                             "counters are read-only");
    write_expect(circuit_register(17, OFFSET_STATUS), 32'hFFFF_FFFF, 1, "CIRCUIT_STATUS is read-only");
    write_expect(circuit_register(17, OFFSET_TX_SEQUENCE), 32'hFFFF_FFFF, 1, "TX_SEQUENCE is read-only");
    read_expect(REG_ID, ID_VALUE, '1, "ID after a refused write");

    // Reserved bits, and address bits 1:0
    write_expect(REG_SSRC_BASE, 32'hFFFF_FFFF, 0, "SSRC_BASE");
    read_expect(REG_SSRC_BASE, 32'hFFFF_FFC0, '1, "SSRC_BASE reserved bits");
    write_expect(REG_ACR_CONTROL | 12'h3, 32'hFFFF_FFFF, 0, "ACR_CONTROL through byte address 0x013");
    read_expect(REG_ACR_CONTROL, 32'h0007_1F1F, '1, "ACR_CONTROL reserved bits");
    read_expect(REG_ACR_CONTROL | 12'h2, 32'h0007_1F1F, '1, "ACR_CONTROL through byte address 0x012");
    write_expect(REG_PLAYOUT_CONTROL, 32'hFFFF_FFFF, 0, "PLAYOUT_CONTROL");
    read_expect(REG_PLAYOUT_CONTROL, 32'h0000_001F, '1, "PLAYOUT_CONTROL reserved bits");
    write_expect(REG_FREQ_NOMINAL, 32'hFFFF_FFFF, 0, "FREQ_NOMINAL");
    read_expect(REG_FREQ_NOMINAL, 32'hFFFF_FFFF, '1, "FREQ_NOMINAL");
    write_expect(circuit_register(last, OFFSET_PLAYOUT), 32'hFFFF_FFFF, 0, "PLAYOUT_CONFIG of a disabled circuit");
    read_expect(circuit_register(last, OFFSET_PLAYOUT), 32'h0000_0FFF, '1, "PLAYOUT_CONFIG reserved bits");
    write_expect(circuit_register(last, OFFSET_CONFIG), 32'hFFFF_FFFE, 0, "CIRCUIT_CONFIG of a disabled circuit");
    read_expect(circuit_register(last, OFFSET_CONFIG), 32'h7F3F_1F00, '1, "CIRCUIT_CONFIG reserved bits");
    write_expect(REG_PLAYOUT_CONTROL, 32'h0, 0, "PLAYOUT_CONTROL");
    write_expect(REG_ACR_CONTROL, 32'h0000_0305, 0, "ACR_CONTROL");

    // Enable rules, with K from the circuit count
    write_expect(circuit_register(last, OFFSET_PLAYOUT), 32'h0000_0122, 0, "PLAYOUT_CONFIG");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(1, 39, 0, 1), 1, "enable with 39-byte payload");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(8, 9, 0, 1), 1, "enable with 72-byte payload");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(32, 32, 0, 1), 1,
                 "enable with 1024-byte payload");
    write_expect(circuit_register(last, OFFSET_PLAYOUT), 32'h0000_0022, 0, "TARGET 0 while disabled");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(4, 10, 0, 1), 1, "enable with TARGET 0");
    write_expect(circuit_register(last, OFFSET_PLAYOUT), {20'h0, 4'(slots_40), 8'h22}, 0, "TARGET K while disabled");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(4, 10, 0, 1), 1, "enable with TARGET K");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(8, 7, 0, 1), 1, "enable with TARGET above K");
    check(slots_40 > slots_56, "a 40-byte ring should be longer than a 56-byte one");
    write_expect(circuit_register(last, OFFSET_PLAYOUT), {20'h0, 4'(slots_64 - 1), 8'h22}, 0,
                 "TARGET K - 1 while disabled");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(8, 8, 0, 1), 0, "enable with TARGET K - 1");
    read_expect(circuit_register(last, OFFSET_STATUS), {24'h0, 4'(slots_64), 4'h1}, 32'h0000_00F3,
                "enabled with a 64-byte ring");
    write_expect(circuit_register(last, OFFSET_PLAYOUT), {20'h0, 4'(slots_64), 8'h22}, 1, "TARGET K while enabled");
    write_expect(circuit_register(last, OFFSET_PLAYOUT), 32'h0000_0022, 1, "TARGET 0 while enabled");
    write_expect(circuit_register(last, OFFSET_PLAYOUT), 32'h0000_0133, 0, "TARGET 1 while enabled");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(8, 8, 7'h33, 1), 0, "payload type while enabled");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(4, 16, 7'h33, 1), 1, "new shape while enabled");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(5, 10, 0, 0), 0, "disable with a new shape");
    write_expect(circuit_register(last, OFFSET_CONFIG), config_value(5, 10, 0, 1), 0, "enable with 50-byte payload");
    read_expect(circuit_register(last, OFFSET_STATUS), {24'h0, 4'(slots_50), 4'h1}, 32'h0000_00F3,
                "enabled with a 50-byte ring");
    close_circuit(last);

    // Shape writes to a running circuit are refused while it and its neighbor carry traffic
    set_ssrc_base(32'h4444_4440);
    set_acr(12, 5, 0, 32'h0101_0101);
    open_circuit(4, 4, 10, 3, 8'h44, 7'd4);
    open_circuit(5, 10, 6, 2, 8'h55, 7'd5);
    ingress_enable[4] = 1;
    ingress_enable[5] = 1;
    ingress_rate = 50;
    request_enable[4] = 1;
    request_enable[5] = 1;
    request_rate = 60;
    fork
      config_traffic(4, 16'd300, 30);
      config_traffic(5, 16'd900, 25);
      begin
        wait_playing(4);
        wait_playing(5);
        wait_cycles(300);
        write_expect(circuit_register(4, OFFSET_CONFIG), config_value(4, 16, 7'd4, 1), 1, "FRAMES of a running circuit");
        wait_cycles(200);
        write_expect(circuit_register(4, OFFSET_CONFIG), config_value(5, 10, 7'd4, 1), 1,
                     "TIMESLOTS of a running circuit");
        write_expect(circuit_register(5, OFFSET_CONFIG), config_value(10, 5, 7'd5, 1), 1, "FRAMES of a running circuit");
        wait_cycles(200);
        write_expect(circuit_register(4, OFFSET_PLAYOUT), {20'h0, 4'(slots_40), 8'h44}, 1,
                     "TARGET K of a running circuit");
        read_expect(circuit_register(4, OFFSET_CONFIG), config_value(4, 10, 7'd4, 1), '1, "shape unchanged");
        read_expect(circuit_register(4, OFFSET_STATUS), {24'h0, 4'(slots_40), 4'h7}, 32'h0000_00F7,
                    "circuit 4 still plays");
      end
    join

    quiesce();
    check_registers(circuits, accepted_total);
    expect_counter(4, RX_ACCEPTED, 30, "circuit 4 traffic unchanged");
    expect_counter(5, RX_ACCEPTED, 25, "circuit 5 traffic unchanged");
    expect_counter(4, RX_LOST, 0, "circuit 4 traffic unchanged");
    expect_counter(5, RX_LOST, 0, "circuit 5 traffic unchanged");
  endtask

  // PLAYOUT
  task test_playout();
    int circuits[$] = '{19, 20, 21, 22, 23};
    longint accepted_total;
    bit [31:0] data;
    beat_t beats[$];
    int guard;

    set_ssrc_base(32'h0F0F_0F00);
    set_acr(8, 2, 0, 32'h0000_8000);

    // Idle pattern of a disabled circuit, and 0xFF for circuits out of range
    write_expect(circuit_register(20, OFFSET_PLAYOUT), 32'h0000_0181, 0, "IDLE of a disabled circuit");
    request_enable[20] = 1;
    for (int c = CIRCUITS; c < 32; c++) request_enable[c] = 1;
    request_enable[32] = 1;
    request_enable[45] = 1;
    request_enable[63] = 1;
    request_rate = 100;
    request_burst = 3;
    wait_cycles(400);

    // Requests for CIRCUITS to 31 stop here, because the late packet of circuit 21 below is timed for a request
    // stream shared by six circuits
    for (int c = CIRCUITS; c < 32; c++) request_enable[c] = 0;

    // Start at a frame sync once the target is full
    open_circuit(21, 5, 8, 4, 8'h3C, 7'd21);
    open_circuit(22, 4, 10, 2, 8'hC3, 7'd22);
    far_sequence_base[21] = 16'd10;
    request_enable[21] = 1;
    request_enable[22] = 1;
    for (int q = 10; q < 13; q++) send(21, 16'(q));
    wait_egress_empty();
    wait_cycles(800);
    read_expect(circuit_register(21, OFFSET_STATUS), {24'h0, 4'(ring_slots(40)), 4'h3}, 32'h0000_00F7,
                "waiting below the target");
    check(model.circuit[21].play_state == PLAY_WAITING, "circuit 21 should wait below its target");
    send(21, 16'd13);
    wait_playing(21);
    read_expect(circuit_register(21, OFFSET_STATUS), {16'd10, 8'h0, 4'(ring_slots(40)), 4'h7}, 32'hFFFF_00F7,
                "playing from sequence 10");

    // IDLE takes effect at once, here on a circuit that is enabled but not acquired
    request_enable[22] = 0;
    wait_cycles(RACE_GUARD + 12);
    write_expect(circuit_register(22, OFFSET_PLAYOUT), 32'h0000_025A, 0, "new IDLE");
    wait_cycles(RACE_GUARD + 12);
    request_enable[22] = 1;

    // A lost turn plays the idle pattern
    for (int q = 14; q <= 20; q++) begin
      pace(21, 16'(q), 3);
      if (q != 17) send(21, 16'(q));
    end

    // A packet still arriving when its turn begins: the turn is lost and the packet ends late. Its header is taken
    // near the end of the turn before, its payload waits 120 cycles, and the requests of the circuit stop at the
    // turn boundary until the header is well behind.
    pace(21, 16'd21, 3);
    send(21, 16'd21);
    request_until[21] = 22;
    guard = 0;
    while (!(model.circuit[21].playing_sequence == 21 && model.circuit[21].byte_index >= 30) && guard < 20000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    make_packet(beats, 21, bench_ssrc_base, 16'd22, far_stamp(21, 16'd22), 40, 21);
    beats[2].pause = 120;
    push_beats(beats);
    guard = 0;
    while (!(model.circuit[21].playing_sequence == 22 && model.circuit[21].byte_index == 0 &&
             cycle - beat_seen[21] > RACE_GUARD + 4) && guard < 20000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(model.circuit[21].slot_state[model.circuit[21].playing_slot] == SLOT_FILLING,
          "packet 22 should still be arriving when its turn begins");
    request_until[21] = -1;
    wait_egress_empty();
    for (int q = 23; q <= 30; q++) begin
      pace(21, 16'(q), 3);
      send(21, 16'(q));
    end
    stop_after(21, 16'd30);
    expect_counter(21, RX_LOST, 2, "gap at 17 and the turn of 22");
    expect_counter(21, RX_LATE, 1, "22 arrived into the turn that began");
    check(freq_words_of(21) == 20, $sformatf("circuit 21 sent %0d words, expected 20 with the update of 22",
                                             freq_words_of(21)));

    // Depth adaptation over windows of two turns, on circuits enabled after it is set
    request_enable[21] = 0;
    request_enable[22] = 0;
    wait_cycles(RACE_GUARD + 12);
    close_circuit(21);
    close_circuit(22);
    set_playout_control(1, 1);
    open_circuit(23, 4, 10, 2, 8'h23, 7'd23);
    open_circuit(19, 8, 5, 6, 8'h19, 7'd19);
    request_enable[23] = 1;
    request_enable[19] = 1;
    fork
      begin
        for (int q = 0; q < 7; q++) send(23, 16'(q));
        for (int q = 7; q < 40; q++) begin
          pace(23, 16'(q), 6);
          send(23, 16'(q));
        end
        stop_after(23, 16'd39);
      end
      begin
        // The ring runs dry until a window ends on a zero fill, and refills during the last lost turn, so that the
        // pause is the only decision and every later window is quiet
        bit [15:0] resume;
        for (int q = 0; q < 6; q++) send(19, 16'(q));
        for (int q = 6; q < 12; q++) begin
          pace(19, 16'(q), 3);
          send(19, 16'(q));
        end
        guard = 0;
        while (!model.circuit[19].pause_pending && guard < 20000) begin
          @(posedge vif.clk_core);
          guard++;
        end
        resume = model.circuit[19].playing_sequence + 16'd1;
        for (int q = 0; q < 4; q++) send(19, resume + 16'(q));
        for (int q = 4; q < 20; q++) begin
          pace(19, resume + 16'(q), 3);
          send(19, resume + 16'(q));
        end
        stop_after(19, resume + 16'd19);
      end
    join
    check(model.circuit[23].turns_skipped > 0, "circuit 23 never skipped a turn with a deep ring");
    check(model.circuit[19].turns_paused == 1, $sformatf("circuit 19 paused %0d times, expected once",
                                                         model.circuit[19].turns_paused));
    expect_counter(19, RX_LOST, model.circuit[19].turns_lost, "lost turns while the ring ran dry");
    set_playout_control(0, 0);

    late_turn_cases();
    meet_adapt_case();
    meet_recentre_case();

    quiesce();
    circuits.push_back(7);
    check_registers(circuits, accepted_total);
  endtask

  // LATE PACKET AT ITS TURN
  // Packet q = v + 1 is accepted while v plays. The first request of its own turn comes lead cycles before its last
  // beat, which is span cycles after its second header beat, and the last request of the turn of v comes gap cycles
  // before that. A turn that begins before the last beat is lost and one that begins in its cycle or later is
  // played. Kind 1 spoils the last keep and kind 2 leaves the payload one byte short.
  bit [15:0] late_next;
  int        late_counts[6];

  task read_late_counts(int c);
    bit [31:0] data;
    for (int k = 0; k < 6; k++) begin
      read_value(circuit_register(c, OFFSET_COUNTERS + 6'(4 * k)), data);
      late_counts[k] = int'(data);
    end
  endtask

  function bit [31:0] late_word(int c, inout acr_state_t state, input longint arrival, input bit [31:0] stamp,
                                input bit recentre);
    acr_result_t result;
    bit [31:0] delay;
    delay = 32'(arrival) - stamp;
    result = acr_step(state, delay[23:0], recentre, model.kp(), model.ki(), model.acr_window(),
                      model.circuit[c].frames, model.freq_nominal);
    return result.word;
  endfunction

  task wait_plan_done();
    int guard;
    guard = 0;
    while ((plan_cycles.size() > 0 || plan_offsets.size() > 0) && guard < 5000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(guard < 5000, "planned requests were never all driven");
  endtask

  // Plays the circuit from the generator, then stops its requests just before the turn of the last packet sent
  task late_settle(int c, output bit [15:0] v);
    int guard;
    exact_circuit = -1;
    request_enable[c] = 1;
    request_rate = 100;
    if (model.circuit[c].play_state != PLAY_RUNNING) begin
      for (int i = 0; i < 3; i++) begin
        send(c, late_next);
        late_next++;
      end
      wait_playing(c);
    end
    for (int i = 0; i < 2; i++) begin
      pace(c, late_next, 3);
      send(c, late_next);
      late_next++;
    end
    v = late_next - 16'd1;
    request_until[c] = int'(v);
    guard = 0;
    while (!(model.circuit[c].playing_sequence == v && model.circuit[c].byte_index == 0) && guard < 20000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(guard < 20000, $sformatf("circuit %0d never reached the turn of %0d", c, v));
    wait_egress_empty();
    request_enable[c] = 0;
    request_until[c] = -1;
    wait_cycles(140);
  endtask

  task late_turn_case(string name, int c, int lead, int span, int gap, int kind, bit late_run);
    circuit_model cm;
    beat_t beats[$];
    bit [15:0] v;
    bit [15:0] q;
    int first_counts[6];
    int case_counts[6];
    int expected[6];
    acr_state_t saved;
    acr_state_t stepped;
    acr_state_t state_expected;
    acr_state_t state_other;
    bit [31:0] stamp;
    bit [31:0] word;
    bit [31:0] word_other;
    longint arrival;
    longint last_beat;
    longint first_request;
    longint latest;
    int payload;
    int first_offset;
    int mismatches;
    bit played;
    bit good;
    int guard;

    cm = model.circuit[c];
    payload = cm.payload;
    good = kind == 0;
    played = good && lead <= 0;
    first_offset = span - lead;
    check(first_offset - gap >= 1 && span >= slot_words(payload), $sformatf("%s: case cannot be placed", name));

    late_settle(c, v);
    q = v + 16'd1;
    read_late_counts(c);
    first_counts = late_counts;
    saved = cm.acr;
    stepped = cm.acr;
    exact_circuit = c;
    exact_arrivals.delete();
    exact_answers.delete();
    exact_word_cycles.delete();
    exact_words.delete();

    // All but the last byte of the turn of v, well ahead of the header
    for (int i = 0; i < payload - 1; i++) plan_cycles.push_back(cycle + 3 + i);
    wait_plan_done();

    // Packet q, then the last byte of v and the whole turn of q from its second header beat on
    stamp = far_stamp(c, q);
    make_packet(beats, c, bench_ssrc_base, q, stamp, payload, c);
    beats[beats.size() - 1].pause = span - slot_words(payload);
    if (kind == 1) beats[beats.size() - 1].keep = 8'hFB;
    if (kind == 2) beats[beats.size() - 1].keep = beats[beats.size() - 1].keep >> 1;
    plan_offsets.push_back(first_offset - gap);
    for (int i = 0; i < payload; i++) plan_offsets.push_back(first_offset + i);
    push_beats(beats);
    guard = 0;
    while (exact_arrivals.size() == 0 && guard < 1000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    if (exact_arrivals.size() == 0) begin
      fail($sformatf("%s: header of packet %0d never taken", name, q));
      return;
    end
    arrival = exact_arrivals[0];
    last_beat = arrival + span;
    first_request = arrival + first_offset;
    check(model.parse != null && model.parse.klass == CLASS_ACCEPTED,
          $sformatf("%s: packet %0d should be accepted at its header", name, q));
    wait_plan_done();
    wait_cycles(140);

    // Counters
    read_late_counts(c);
    case_counts = late_counts;
    foreach (expected[k]) expected[k] = 0;
    if (!good) begin
      expected[RX_DROPPED] = 1;
      expected[RX_LOST] = 1;
    end else if (played) begin
      expected[RX_ACCEPTED] = 1;
    end else begin
      expected[RX_LOST] = 1;
      expected[RX_LATE] = 1;
    end
    foreach (expected[k]) begin
      check(case_counts[k] - first_counts[k] == expected[k],
            $sformatf("%s: counter 0x%02h of circuit %0d rose by %0d, expected %0d", name, 'h20 + 4 * k, c,
                      case_counts[k] - first_counts[k], expected[k]));
    end

    // Answers of the turn of q
    mismatches = 0;
    for (int i = 0; i < payload; i++) begin
      longint due;
      bit [7:0] value;
      due = first_request + ANSWER_LATENCY + i;
      value = played ? beats[2 + i / 8].data[8 * (i % 8) +: 8] : cm.idle;
      if (!exact_answers.exists(due) || exact_answers[due] != value) mismatches++;
    end
    check(mismatches == 0, $sformatf("%s: %0d of the %0d answers of the turn of %0d are not %s", name, mismatches,
                                     payload, q, played ? "its payload" : "the idle pattern"));
    note($sformatf("%s: header %0d, first request %0d, last beat %0d, accepted +%0d lost +%0d late +%0d dropped +%0d",
                   name, arrival, first_request, last_beat, case_counts[RX_ACCEPTED] - first_counts[RX_ACCEPTED],
                   case_counts[RX_LOST] - first_counts[RX_LOST], case_counts[RX_LATE] - first_counts[RX_LATE],
                   case_counts[RX_DROPPED] - first_counts[RX_DROPPED]));

    // Frequency word of q
    word = late_word(c, stepped, arrival, stamp, 0);
    state_expected = good ? stepped : saved;
    state_other = good ? saved : stepped;
    latest = (arrival + 9 > last_beat ? arrival + 9 : last_beat) + 3;
    if (good) begin
      check(exact_words.size() == 1, $sformatf("%s: %0d frequency words for packet %0d, expected 1", name,
                                                exact_words.size(), q));
      if (exact_words.size() > 0) begin
        check(exact_words[0] == word, $sformatf("%s: frequency word 0x%08h, expected 0x%08h", name, exact_words[0],
                                                word));
        check(exact_word_cycles[0] >= arrival + 9 && exact_word_cycles[0] <= latest,
              $sformatf("%s: frequency word in cycle %0d, expected from %0d to %0d", name, exact_word_cycles[0],
                        arrival + 9, latest));
      end
    end else begin
      check(exact_words.size() == 0, $sformatf("%s: %0d frequency words for malformed packet %0d", name,
                                                exact_words.size(), q));
    end

    // The ACR state as the next accepted packet finds it
    exact_arrivals.delete();
    exact_words.delete();
    exact_word_cycles.delete();
    if (late_run) begin
      // K - 1 further late packets, of which the last re-centres only if q added to the late run
      for (int j = 0; j < cm.slots - 1; j++) send(c, q - 16'(cm.slots - 2 - j));
      wait_egress_empty();
      wait_cycles(140);
      read_late_counts(c);
      check(late_counts[RX_LATE] - case_counts[RX_LATE] == cm.slots - 2 &&
            late_counts[RX_ACCEPTED] - case_counts[RX_ACCEPTED] == 1,
            $sformatf("%s: late run of %0d packets counted %0d late and %0d accepted, expected %0d and 1", name,
                      cm.slots - 1, late_counts[RX_LATE] - case_counts[RX_LATE],
                      late_counts[RX_ACCEPTED] - case_counts[RX_ACCEPTED], cm.slots - 2));
      read_expect(circuit_register(c, OFFSET_STATUS), {q, 8'h0, 4'(cm.slots), 4'h3}, 32'hFFFF_00F7,
                  $sformatf("%s: re-centred at %0d by the late run", name, q));
      if (exact_arrivals.size() == cm.slots - 1) begin
        word = late_word(c, state_expected, exact_arrivals[cm.slots - 2], far_stamp(c, q), 1);
        word_other = late_word(c, state_other, exact_arrivals[cm.slots - 2], far_stamp(c, q), 1);
      end
      late_next = q + 16'd1;
    end else begin
      send(c, q + 16'd2);
      wait_egress_empty();
      if (exact_arrivals.size() == 1) begin
        word = late_word(c, state_expected, exact_arrivals[0], far_stamp(c, q + 16'd2), 0);
        word_other = late_word(c, state_other, exact_arrivals[0], far_stamp(c, q + 16'd2), 0);
      end
      late_next = q + 16'd3;
    end
    check(word != word_other, $sformatf("%s: the next word cannot tell whether packet %0d updated the ACR", name,
                                        q));
    check(exact_words.size() == 1 && exact_words[0] == word,
          $sformatf("%s: next frequency word 0x%08h (%0d words), expected 0x%08h %s", name,
                    exact_words.size() > 0 ? exact_words[0] : 0, exact_words.size(), word,
                    good ? $sformatf("after the update of %0d", q) : "from the restored state"));
    exact_circuit = -1;
  endtask

  task late_turn_cases();
    int c;
    c = 7;
    for (int other = 0; other < 64; other++) request_enable[other] = 0;
    set_acr(6, 4, 0, 32'h2000_0000);
    open_circuit(c, 4, 10, 2, 8'hA7, 7'd7);
    far_stamp_base[c] = rng.next();
    far_sequence_base[c] = 0;
    late_next = 0;

    // Well-formed packets, with the turn beginning up to the last beat and from it on
    late_turn_case("turn one cycle before the last beat", c, 1, 45, 1, 0, 1);
    late_turn_case("turn one cycle before the last beat, apart from the turn before", c, 1, 45, 6, 0, 0);
    late_turn_case("turn one cycle before a last beat 8 cycles after the header", c, 1, 8, 1, 0, 0);
    late_turn_case("turn two cycles before the last beat", c, 2, 45, 1, 0, 1);
    late_turn_case("turn three cycles before the last beat", c, 3, 45, 1, 0, 0);
    late_turn_case("turn right after classification", c, 42, 45, 1, 0, 0);
    late_turn_case("turn in the cycle of the last beat", c, 0, 45, 1, 0, 0);
    late_turn_case("turn in the cycle of the last beat, apart from the turn before", c, 0, 45, 6, 0, 0);
    late_turn_case("turn one cycle after the last beat", c, -1, 45, 1, 0, 0);

    // Malformed packets
    late_turn_case("turn one cycle before the last beat, bad last keep", c, 1, 45, 1, 1, 0);
    late_turn_case("turn two cycles before the last beat, payload one byte short", c, 2, 45, 1, 2, 0);
    late_turn_case("turn three cycles before the last beat, bad last keep", c, 3, 45, 1, 1, 0);

    request_enable[c] = 0;
    wait_cycles(RACE_GUARD + 12);
  endtask

  // ORDERS AT A TURN BEGIN
  // One circuit of one timeslot and 40 frames is requested in every cycle, so its turns are 40 cycles long and begin
  // at known cycles. The model does not follow this circuit. Each case accepts every order that the interface allows
  // where a packet's last beat meets a turn begin, and nothing else.
  localparam int MEET_CIRCUIT = 10;
  localparam bit [7:0] MEET_IDLE = 8'hA5;

  bit [319:0] meet_payload[int];     // payload bytes by sequence number
  int         meet_firsts[$];        // index of a train's first beat among the circuit's beats
  int         meet_beats[$];
  longint     meet_lasts[$];

  task meet_open(bit adapt);
    set_playout_control(0, adapt);
    open_circuit(MEET_CIRCUIT, 1, 40, 1, MEET_IDLE, 7'(MEET_CIRCUIT));
    far_stamp_base[MEET_CIRCUIT] = rng.next();
    far_sequence_base[MEET_CIRCUIT] = 0;
    unmodelled_circuit = MEET_CIRCUIT;
    exact_circuit = MEET_CIRCUIT;
    exact_answers.delete();
    meet_payload.delete();
    meet_firsts.delete();
    meet_beats.delete();
    meet_lasts.delete();
  endtask

  task meet_close();
    stream_circuit = -1;
    wait_egress_empty();
    close_circuit(MEET_CIRCUIT);
    set_playout_control(0, 0);
    unmodelled_circuit = -1;
    exact_circuit = -1;
    exact_words.delete();
    exact_word_cycles.delete();
  endtask

  // Packets with consecutive sequence numbers, back to back, so that the port takes the last beat of the last one
  // in the given cycle
  task meet_place(bit [15:0] first_sequence, int count, longint last_cycle);
    beat_t train[$];
    for (int n = 0; n < count; n++) begin
      beat_t beats[$];
      bit [15:0] sequence_number;
      bit [319:0] bytes;
      sequence_number = first_sequence + 16'(n);
      make_packet(beats, MEET_CIRCUIT, bench_ssrc_base, sequence_number, far_stamp(MEET_CIRCUIT, sequence_number), 40,
                  MEET_CIRCUIT);
      for (int i = 0; i < 40; i++) bytes[8 * i +: 8] = beats[2 + i / 8].data[8 * (i % 8) +: 8];
      meet_payload[int'(sequence_number)] = bytes;
      foreach (beats[i]) train.push_back(beats[i]);
    end
    check(cycle < last_cycle - train.size() - 1, $sformatf("packet %0d cannot end in cycle %0d", first_sequence,
                                                           last_cycle));
    wait_for_cycle(last_cycle - train.size() - 1);
    check(in_queue.size() == 0, $sformatf("packet %0d placed behind other beats", first_sequence));
    meet_firsts.push_back(unmodelled_beats.size());
    meet_beats.push_back(train.size());
    meet_lasts.push_back(last_cycle);
    foreach (train[i]) in_queue.push_back(train[i]);
  endtask

  function bit meet_placed();
    bit placed;
    placed = 1;
    foreach (meet_lasts[i]) begin
      int last;
      last = meet_firsts[i] + meet_beats[i] - 1;
      if (unmodelled_beats.size() <= last || unmodelled_beats[last] != meet_lasts[i]) begin
        fail($sformatf("a last beat meant for cycle %0d was not taken then", meet_lasts[i]));
        placed = 0;
      end
    end
    return placed;
  endfunction

  // Expected answers: count bytes of a packet from byte first, or of the idle pattern for sequence number -1
  function void meet_append(ref bit [7:0] expected[$], input int sequence_number, input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      if (sequence_number >= 0 && meet_payload.exists(sequence_number)) begin
        expected.push_back(meet_payload[sequence_number][8 * i +: 8]);
      end else begin
        expected.push_back(MEET_IDLE);
      end
    end
  endfunction

  function int meet_mismatches(longint first_request, bit [7:0] expected[$]);
    int misses;
    misses = 0;
    foreach (expected[i]) begin
      longint due;
      due = first_request + ANSWER_LATENCY + i;
      if (!exact_answers.exists(due) || exact_answers[due] != expected[i]) misses++;
    end
    return misses;
  endfunction

  // The packet whose bytes answer the 40 requests from first_request, or idle, or other
  function string meet_label(longint first_request);
    bit idle;
    idle = 1;
    foreach (meet_payload[q]) begin
      bit [7:0] expected[$];
      if (q >= 0) begin
        meet_append(expected, q, 0, 40);
        if (meet_mismatches(first_request, expected) == 0) return $sformatf("%0d", q);
      end
    end
    for (int i = 0; i < 40; i++) begin
      longint due;
      due = first_request + ANSWER_LATENCY + i;
      if (!exact_answers.exists(due) || exact_answers[due] != MEET_IDLE) idle = 0;
    end
    return idle ? "idle" : "other";
  endfunction

  function bit same_counts(int seen[6], int expected[6]);
    foreach (seen[k]) if (seen[k] != expected[k]) return 0;
    return 1;
  endfunction

  // Every turn closes a window. The port takes the last beat of q + 3 in the cycle of its turn begin, and the other
  // packets 20 cycles ahead of their turns. Either the turn plays q + 3, with a fill of at least the target, or the
  // turn is lost, its fill of 0 makes the next turn a pause, and q + 4 plays one turn later.
  task meet_adapt_case();
    bit [15:0] q;
    longint t0;
    int counts_before[6];
    int counts_after[6];
    int seen[6];
    int played_counts[6];
    int paused_counts[6];
    bit [7:0] played[$];
    bit [7:0] paused[$];
    bit matched;
    string seen_text;
    string line;

    q = 16'd500;
    meet_open(1);
    read_counts_unmodelled(MEET_CIRCUIT, counts_before);
    meet_place(q, 1, cycle + 20);
    wait_cycles(20);
    wait_for_cycle(cycle + 1);
    stream_circuit = MEET_CIRCUIT;
    t0 = cycle + 2;
    meet_place(q + 16'd1, 1, t0 + 20);
    meet_place(q + 16'd2, 1, t0 + 60);
    meet_place(q + 16'd3, 1, t0 + 120);
    meet_place(q + 16'd4, 1, t0 + 140);
    meet_place(q + 16'd5, 1, t0 + 180);
    wait_for_cycle(t0 + 238);
    stream_circuit = -1;
    wait_cycles(200);
    read_counts_unmodelled(MEET_CIRCUIT, counts_after);
    foreach (seen[k]) seen[k] = counts_after[k] - counts_before[k];

    // Outcomes
    for (int j = 0; j < 6; j++) meet_append(played, int'(q) + j, 0, 40);
    for (int j = 0; j < 3; j++) meet_append(paused, int'(q) + j, 0, 40);
    meet_append(paused, -1, 0, 80);
    meet_append(paused, int'(q) + 4, 0, 40);
    foreach (played_counts[k]) begin
      played_counts[k] = 0;
      paused_counts[k] = 0;
    end
    played_counts[RX_ACCEPTED] = 6;
    paused_counts[RX_ACCEPTED] = 5;
    paused_counts[RX_LOST] = 1;
    paused_counts[RX_LATE] = 1;
    matched = meet_placed() &&
              ((meet_mismatches(t0, played) == 0 && same_counts(seen, played_counts)) ||
               (meet_mismatches(t0, paused) == 0 && same_counts(seen, paused_counts)));

    seen_text = "turns";
    for (int j = 0; j < 6; j++) seen_text = {seen_text, " ", meet_label(t0 + 40 * j)};
    seen_text = {seen_text, ", ", clear_counts_text(seen)};
    line = $sformatf("MEET ADAPT (last beat of %0d with its turn begin): seen %s; expected turns %0d to %0d, %s or turns %0d %0d %0d idle idle %0d, %s; %s",
                     q + 16'd3, seen_text, q, q + 16'd5, clear_counts_text(played_counts), q, q + 16'd1, q + 16'd2,
                     q + 16'd4, clear_counts_text(paused_counts), matched ? "PASS" : "MISS");
    $display("%s", line);
    if (!matched) fail({"played turn and window end of a packet that meets its turn begin: seen ", seen_text});
    meet_close();
  endtask

  // Without adaptation, the fourth turn has no packet, and the port takes the last beat of a re-centring packet in
  // the cycle of that turn's first request. Either the turn comes first, is lost and counted, and the circuit then
  // starts on the next request, or the re-centre comes first and that request already takes byte 0.
  task meet_recentre_case();
    bit [15:0] v;
    longint t0;
    longint turn_begin;
    int counts_before[6];
    int counts_after[6];
    int seen[6];
    int turn_counts[6];
    int recentre_counts[6];
    bit [7:0] turn_first[$];
    bit [7:0] recentre_first[$];
    bit matched;
    string seen_text;
    string line;

    v = 16'd900;
    meet_open(0);
    read_counts_unmodelled(MEET_CIRCUIT, counts_before);
    meet_place(v, 3, cycle + 40);
    wait_cycles(20);
    wait_for_cycle(cycle + 1);
    stream_circuit = MEET_CIRCUIT;
    t0 = cycle + 2;
    turn_begin = t0 + 120;

    // v + 999 ends outside the ring, v + 1000 re-centres
    meet_place(v + 16'd999, 2, turn_begin);
    meet_place(v + 16'd1001, 1, turn_begin + 20);
    wait_for_cycle(turn_begin + 39);
    stream_circuit = -1;
    wait_for_cycle(turn_begin + 200);
    read_counts_unmodelled(MEET_CIRCUIT, counts_after);
    foreach (seen[k]) seen[k] = counts_after[k] - counts_before[k];

    // Outcomes of the requests from t0 to turn_begin + 40
    for (int j = 0; j < 3; j++) begin
      meet_append(turn_first, int'(v) + j, 0, 40);
      meet_append(recentre_first, int'(v) + j, 0, 40);
    end
    meet_append(turn_first, -1, 0, 1);
    meet_append(turn_first, int'(v) + 1000, 0, 40);
    meet_append(recentre_first, int'(v) + 1000, 0, 40);
    meet_append(recentre_first, int'(v) + 1001, 0, 1);
    foreach (turn_counts[k]) begin
      turn_counts[k] = 0;
      recentre_counts[k] = 0;
    end
    turn_counts[RX_ACCEPTED] = 5;
    turn_counts[RX_DROPPED] = 1;
    turn_counts[RX_LOST] = 1;
    recentre_counts[RX_ACCEPTED] = 5;
    recentre_counts[RX_DROPPED] = 1;
    matched = meet_placed() &&
              ((meet_mismatches(t0, turn_first) == 0 && same_counts(seen, turn_counts)) ||
               (meet_mismatches(t0, recentre_first) == 0 && same_counts(seen, recentre_counts)));

    seen_text = $sformatf("turns %s %s %s, then", meet_label(t0), meet_label(t0 + 40), meet_label(t0 + 80));
    for (int i = 0; i < 3; i++) begin
      longint due;
      due = turn_begin + ANSWER_LATENCY + i;
      seen_text = {seen_text, $sformatf(" 0x%02h", exact_answers.exists(due) ? exact_answers[due] : 8'h00)};
    end
    seen_text = {seen_text, $sformatf(" (byte 0 of %0d is 0x%02h), ", v + 16'd1000,
                                      meet_payload[int'(v) + 1000][7:0]), clear_counts_text(seen)};
    line = $sformatf("MEET RECENTRE (last beat of %0d with the fourth turn begin): seen %s; expected idle then %0d, %s or %0d at once, %s; %s",
                     v + 16'd1000, seen_text, v + 16'd1000, clear_counts_text(turn_counts), v + 16'd1000,
                     clear_counts_text(recentre_counts), matched ? "PASS" : "MISS");
    $display("%s", line);
    if (!matched) fail({"lost turn that meets a re-centre: seen ", seen_text});
    meet_close();
  endtask

  // RESETS
  // Random circuits, settings and traffic, so that a reset starts from an arbitrary state
  bit traffic_running;
  longint last_setup;
  longint last_done;

  // The first packets fill the ring up to its target, so that the circuit starts to play
  task random_traffic_circuit(int c, int count);
    bit [15:0] start;
    int first;
    int guard;
    start = 16'(rng.next());
    far_sequence_base[c] = start;
    first = model.circuit[c].target + 1 > 3 ? model.circuit[c].target + 1 : 3;
    for (int q = 0; q < first && traffic_running; q++) send(c, start + 16'(q));
    for (int q = first; q < count && traffic_running && model.circuit[c].enable; q++) begin
      guard = 0;
      while (traffic_running && guard < 20000 && model.circuit[c].enable && !near(c, start + 16'(q), 3)) begin
        @(posedge vif.clk_core);
        guard++;
      end
      if (traffic_running && model.circuit[c].enable) begin
        if (rng.chance(10)) send(c, start + 16'(q + 1));
        send(c, start + 16'(q));
        if (rng.chance(5)) push_malformed(c, start + 16'(q + 1), rng.range(1, 12));
      end
    end
  endtask

  task random_start(int circuits[$]);
    int shapes[5][2] = '{'{4, 10}, '{8, 8}, '{5, 9}, '{3, 15}, '{2, 28}};
    set_ssrc_base(rng.next());
    set_acr(rng.range(0, 31), rng.range(0, 31), rng.range(0, 3), rng.next());
    set_playout_control(rng.range(0, 3), rng.chance(30));
    foreach (circuits[i]) begin
      int shape;
      int slots;
      shape = rng.range(0, 4);
      slots = ring_slots(shapes[shape][0] * shapes[shape][1]);
      open_circuit(circuits[i], shapes[shape][0], shapes[shape][1], rng.range(1, slots - 1), 8'(rng.next()),
                   7'(rng.next()));
      far_stamp_base[circuits[i]] = rng.next();
      ingress_enable[circuits[i]] = 1;
      request_enable[circuits[i]] = 1;
    end
    ingress_rate = rng.range(50, 100);
    request_rate = rng.range(50, 100);
    out_ready_percent = rng.range(20, 100);
    traffic_running = 1;
    foreach (circuits[i]) begin
      fork
        automatic int c = circuits[i];
        random_traffic_circuit(c, 60);
      join_none
    end
  endtask

  task stop_generators();
    traffic_running = 0;
    out_ready_percent = 100;
    in_queue.delete();
    vif.psn_in_valid = 0;
    request_rate = 0;
    ingress_rate = 0;
    for (int c = 0; c < 64; c++) begin
      ingress_enable[c] = 0;
      request_enable[c] = 0;
      ingress_sent[c] = 0;
      request_position[c] = 0;
      request_until[c] = -1;
    end
  endtask

  // Every register reads its reset value once the core is ready
  task check_reset_values(string why);
    read_expect(REG_ID, ID_VALUE, '1, why);
    read_expect(REG_STATUS, 32'h1, '1, why);
    for (int a = 'h8; a <= 'h1C; a += 4) read_expect(12'(a), 0, '1, why);
    for (int c = 0; c < CIRCUITS; c += 3) begin
      read_expect(circuit_register(c, OFFSET_CONFIG), 0, '1, why);
      read_expect(circuit_register(c, OFFSET_PLAYOUT), PLAYOUT_CONFIG_RESET, '1, why);
      read_expect(circuit_register(c, OFFSET_STATUS), 0, '1, why);
      read_expect(circuit_register(c, OFFSET_TX_SEQUENCE), 0, '1, why);
      for (int k = 0; k < 6; k++) read_expect(circuit_register(c, OFFSET_COUNTERS + 6'(4 * k)), 0, '1, why);
    end
  endtask

  // Short traffic on fresh circuits after a reset
  task traffic_after_reset(int c, string why);
    int circuits[$];
    longint accepted_total;
    circuits.push_back(c);
    set_ssrc_base(32'h2468_ACE0);
    set_acr(10, 4, 0, 32'h0300_0000);
    open_circuit(c, 4, 10, 2, 8'h5C, 7'd1);
    far_stamp_base[c] = rng.next();
    far_sequence_base[c] = 16'd77;
    ingress_enable[c] = 1;
    ingress_rate = 100;
    request_enable[c] = 1;
    request_rate = 100;
    config_traffic(c, 16'd77, 8);
    quiesce();
    check_registers(circuits, accepted_total);
    expect_counter(c, RX_ACCEPTED, 8, why);
    check(model.circuit[c].packets_out >= 2, $sformatf("%s: no ingress packets after the reset", why));
  endtask

  // APB access whose setup phase is the first pclk cycle after the current time
  task access_now(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit refused, output bit aborted);
    apb_transfer(write, address, wdata, rdata, refused, last_setup, last_done, aborted);
  endtask

  // PORT CLOSED IN RESET
  // The far end holds psn_in_valid high while rst_n falls between two clk_core edges. Edges 1 and 2 after the fall
  // take it through the synchronizer and edge 3 through the reset stages, so from the cycle ending with edge 4 the
  // reassembler is held in reset and must take no beat.
  task reset_port_case(real fraction);
    beat_t beats[$];
    bit ready_seen[12];
    bit valid_seen[12];
    longint fall;
    string pattern;
    bit closed;

    for (int n = 0; n < 4; n++) begin
      make_packet(beats, 0, ~bench_ssrc_base, 16'(n), 0, 40, -1);
      foreach (beats[i]) in_queue.push_back(beats[i]);
    end
    wait_cycles(8);
    @(posedge vif.clk_core);
    #(fraction * core_period_ns);
    fall = cycle;
    fork
      core_reset_pulse(core_reset_ns, 1);
      for (int k = 1; k <= 12; k++) begin
        wait_for_cycle(fall + k - 1);
        ready_seen[k - 1] = vif.psn_in_ready === 1'b1;
        valid_seen[k - 1] = vif.psn_in_valid;
      end
    join
    in_queue.delete();

    closed = 1;
    pattern = "";
    for (int k = 1; k <= 12; k++) begin
      pattern = {pattern, ready_seen[k - 1] ? " 1" : " 0"};
      if (k >= 4 && (ready_seen[k - 1] || !valid_seen[k - 1])) closed = 0;
    end
    $display("RESET PORT (rst_n fell %0.2f ns after an edge): psn_in_ready in the cycles ending with edges 1 to 12 after the fall:%s; expected 0 from edge 4 with psn_in_valid high; %s",
             fraction * core_period_ns, pattern, closed ? "PASS" : "MISS");
    if (!closed) fail($sformatf("psn_in_ready after rst_n fell %0.2f ns after an edge:%s", fraction * core_period_ns,
                                pattern));
    stop_generators();
    wait_ready();
  endtask

  task test_reset_core();
    int circuits[$] = '{0, 6, 11, 19, CIRCUITS - 2, CIRCUITS - 1};
    bit [31:0] rdata;
    bit refused;
    bit aborted;

    // Reset in mid-traffic from a random state
    random_start(circuits);
    wait_cycles(rng.range(1500, 2500));
    #(rng.range(0, 1200) / 100.0);
    core_reset_pulse(core_reset_ns);
    stop_generators();
    access_now(0, REG_ID, 0, rdata, refused, aborted);
    check(refused && rdata == 0, $sformatf("read in the first pclk cycle after rst_n: pslverr %0d data 0x%08h",
                                           refused, rdata));
    access_now(1, REG_SSRC_BASE, 32'hFFFF_FFC0, rdata, refused, aborted);
    check(refused, "write in the core's memory clear should end with pslverr");
    wait_ready();
    check_reset_values("after rst_n in mid-traffic");
    traffic_after_reset(9, "traffic after rst_n");

    // rst_n in each pclk cycle of an APB access, from its setup phase until the handshake is back at rest
    for (int edge_number = 0; edge_number < 16; edge_number++) begin
      bit [11:0] address;
      bit write;
      write = edge_number % 2;
      address = write ? REG_FREQ_NOMINAL : REG_ID;
      fork
        begin
          access_now(write, address, 32'h1357_2468, rdata, refused, aborted);
          check(!aborted, $sformatf("access with rst_n at pclk edge %0d never ended", edge_number));
          if (!refused && !write) begin
            check(rdata == ID_VALUE, $sformatf("read of ID completed across rst_n with 0x%08h", rdata));
          end
          if (refused && !write) check(rdata == 0, "refused read returned data");
        end
        begin
          repeat (edge_number + 1) @(posedge vif.pclk);
          #(rng.range(0, 1900) / 100.0);
          core_reset_pulse(core_reset_ns);
        end
      join
      access_now(0, REG_SSRC_BASE, 0, rdata, refused, aborted);
      check(refused, "read in the first pclk cycle after rst_n should end with pslverr");
      wait_ready();
      read_expect(REG_FREQ_NOMINAL, 0, '1, $sformatf("FREQ_NOMINAL after rst_n at pclk edge %0d", edge_number));
      read_expect(REG_ID, ID_VALUE, '1, $sformatf("ID after rst_n at pclk edge %0d", edge_number));
    end
    traffic_after_reset(CIRCUITS - 3, "traffic after rst_n during APB accesses");

    // Port closed from the first cycle of reset, with rst_n falling early, midway and late in the cycle
    reset_port_case(0.1);
    reset_port_case(0.5);
    reset_port_case(0.9);
  endtask

  task test_reset_apb();
    int circuits[$] = '{3, 12, CIRCUITS - 1};
    longint accepted_total;
    bit [31:0] rdata;
    bit refused;
    bit aborted;
    bit [31:0] old_idle;
    int spare = CIRCUITS - 2;
    int last = CIRCUITS - 1;
    int random_circuits[$] = '{5, 9, 16};
    bit [11:0] counter_address;
    longint accepted_at_reset;

    set_ssrc_base(32'h0ACE_0000);
    set_acr(11, 5, 0, 32'h0055_0000);
    open_circuit(3, 4, 10, 3, 8'h33, 7'd3);
    open_circuit(12, 8, 8, 2, 8'hCC, 7'd12);
    open_circuit(last, 5, 9, 3, 8'h66, 7'd26);
    foreach (circuits[i]) begin
      far_stamp_base[circuits[i]] = rng.next();
      ingress_enable[circuits[i]] = 1;
      request_enable[circuits[i]] = 1;
    end
    ingress_rate = 100;
    request_rate = 100;
    out_ready_percent = 80;

    fork
      config_traffic(3, 16'd4000, 60);
      config_traffic(12, 16'd100, 45);
      config_traffic(last, 16'd65000, 60);
      begin
        wait_playing(3);
        for (int edge_number = 0; edge_number < 20; edge_number++) begin
          bit write;
          bit [31:0] value;
          bit [11:0] address;
          write = edge_number % 4 != 3;
          value = {20'b0, 4'h1, 8'(edge_number * 7 + 1)};
          address = write ? circuit_register(spare, OFFSET_PLAYOUT) : circuit_register(3, OFFSET_COUNTERS);
          old_idle = model.circuit[spare].playout_word();
          fork
            access_now(write, address, value, rdata, refused, aborted);
            begin
              repeat (edge_number + 1) @(posedge vif.pclk);
              #(rng.range(0, 1900) / 100.0);
              apb_reset_pulse();
            end
          join
          // An access cut by the reset may still have been carried out by the core
          if (!aborted && !write) model.apb_access(write, address, value, rdata, refused, last_setup, last_done);
          drain_model_findings();
          access_now(0, circuit_register(spare, OFFSET_PLAYOUT), 0, rdata, refused, aborted);
          check(!refused && !aborted, "read of PLAYOUT_CONFIG after presetn ended with pslverr");
          if (write) begin
            check(rdata == old_idle || rdata == value,
                  $sformatf("PLAYOUT_CONFIG 0x%08h after an access cut by presetn, neither 0x%08h nor 0x%08h", rdata,
                            old_idle, value));
            model.circuit[spare].idle = rdata[7:0];
            model.circuit[spare].target = int'(rdata[11:8]);
          end
          read_expect(REG_SSRC_BASE, 32'h0ACE_0000, '1, $sformatf("access after presetn at pclk edge %0d",
                                                                   edge_number));
          wait_cycles(rng.range(20, 200));
        end
      end
    join

    // An access in the first pclk cycle after presetn rises is served normally, with the rise at eight places
    // in the pclk cycle
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge vif.pclk);
      #(0.25 + 2.75 * phase);
      apb_reset_pulse();
      access_now(0, REG_SSRC_BASE, 0, rdata, refused, aborted);
      check(!refused && !aborted && rdata == 32'h0ACE_0000,
            $sformatf("first access after presetn rose %0.2f ns after a pclk edge: pslverr %0d data 0x%08h",
                      0.25 + 2.75 * phase, refused, rdata));
    end

    quiesce();
    check_registers(circuits, accepted_total);
    expect_counter(3, RX_ACCEPTED, 60, "traffic carried on through presetn");
    expect_counter(12, RX_ACCEPTED, 45, "traffic carried on through presetn");
    expect_counter(last, RX_ACCEPTED, 60, "traffic carried on through presetn");
    expect_counter(3, RX_LOST, 0, "traffic carried on through presetn");

    // presetn alone in mid-traffic from a random state, with a counter read in flight
    random_start(random_circuits);
    wait_cycles(rng.range(1000, 2000));
    counter_address = circuit_register(random_circuits[0], OFFSET_COUNTERS);
    fork
      access_now(0, counter_address, 0, rdata, refused, aborted);
      begin
        repeat (rng.range(1, 12)) @(posedge vif.pclk);
        #(rng.range(0, 1900) / 100.0);
        apb_reset_pulse();
      end
    join
    accepted_at_reset = 0;
    foreach (random_circuits[i]) accepted_at_reset += model.counter_value(random_circuits[i], RX_ACCEPTED);
    if (!aborted) model.apb_access(0, counter_address, 0, rdata, refused, last_setup, last_done);
    drain_model_findings();
    access_now(0, REG_SSRC_BASE, 0, rdata, refused, aborted);
    check(!refused && !aborted, "first access after presetn in random traffic ended with pslverr");
    if (!aborted) model.apb_access(0, REG_SSRC_BASE, 0, rdata, refused, last_setup, last_done);
    drain_model_findings();
    wait_cycles(rng.range(800, 1500));
    traffic_running = 0;
    quiesce();
    check_registers(random_circuits, accepted_total);
    check(accepted_total > accepted_at_reset, $sformatf("no packet accepted after presetn, %0d before it",
                                                        accepted_at_reset));
  endtask

  task test_reset_both();
    int circuits[$] = '{1, 8, 15, 22, CIRCUITS - 1};
    bit [31:0] rdata;
    bit refused;
    bit aborted;

    for (int round = 0; round < 3; round++) begin
      random_start(circuits);
      wait_cycles(rng.range(800, 2000));

      // Both resets at their minimum lengths, from the same instant or apart by a few cycles
      fork
        begin
          #(rng.range(0, 1300) / 100.0);
          core_reset_pulse(core_reset_ns);
        end
        begin
          if (round == 2) #(rng.range(0, 4000) / 100.0);
          apb_reset_pulse();
        end
      join
      stop_generators();
      access_now(0, REG_STATUS, 0, rdata, refused, aborted);
      check(refused && rdata == 0, $sformatf("access in the first pclk cycle after both resets: pslverr %0d data 0x%08h",
                                             refused, rdata));
      wait_ready();
      check_reset_values($sformatf("after both resets, round %0d", round));
    end

    // Both resets in each pclk cycle of an APB access, from its setup phase until the handshake is back at rest
    for (int edge_number = 0; edge_number < 16; edge_number++) begin
      bit [11:0] address;
      bit write;
      write = edge_number % 2;
      address = write ? REG_FREQ_NOMINAL : REG_ID;
      fork
        begin
          access_now(write, address, 32'h2468_1357, rdata, refused, aborted);
          if (!aborted && !refused && !write) begin
            check(rdata == ID_VALUE, $sformatf("read of ID completed across both resets with 0x%08h", rdata));
          end
          if (!aborted && refused && !write) check(rdata == 0, "refused read returned data");
        end
        begin
          repeat (edge_number + 1) @(posedge vif.pclk);
          #(rng.range(0, 1900) / 100.0);
          fork
            core_reset_pulse(core_reset_ns);
            apb_reset_pulse();
          join
        end
      join
      access_now(0, REG_SSRC_BASE, 0, rdata, refused, aborted);
      check(refused && rdata == 0,
            $sformatf("access in the first pclk cycle after both resets at pclk edge %0d: pslverr %0d data 0x%08h",
                      edge_number, refused, rdata));
      wait_ready();
      read_expect(REG_FREQ_NOMINAL, 0, '1, $sformatf("FREQ_NOMINAL after both resets at pclk edge %0d",
                                                     edge_number));
      read_expect(REG_ID, ID_VALUE, '1, $sformatf("ID after both resets at pclk edge %0d", edge_number));
    end
    traffic_after_reset(20, "traffic after both resets");
  endtask

  // CLEAR OF A PACKET IN FLIGHT
  // Packet A is accepted at its header, then its circuit is disabled and enabled again, with the enable's clear at
  // a swept offset from A's last beat. B follows A's last beat at once, and N and N2 come after the enable, N2 7 cycles
  // behind N. An offset counts from the edge at which the reassembler takes A's last beat, one edge after the port,
  // to the edge at which the units take the clear. The model applies a configuration write when its access ends,
  // not at the clear, so this circuit is kept away from the model and checked here.
  typedef enum int {CLEAR_DROPPED, CLEAR_RECENTRE, CLEAR_ACCEPTED} clear_outcome_t;

  // Lead from the chosen pclk edge to the clear, measured on the RTL with the clear watched. A build that does not
  // watch the clear places it by this figure, and one that does fails if the figure has moved.
  localparam int CLEAR_LEAD = 11;

  int         clear_circuit;
  int         clear_lead;
  bit [15:0]  clear_next;
  bit [31:0]  clear_stamp_base;
  acr_state_t clear_acr;
  int         clear_counts[6];
  bit [15:0]  clear_sequences[4];   // A, B, N, N2
  longint     clear_headers[4];     // second header beats at the port
  longint     clear_lasts[4];
  string      clear_missed;

  function bit [31:0] clear_stamp(bit [15:0] sequence_number);
    return clear_stamp_base + 32'(sequence_number) * 32'd1000;
  endfunction

  function bit [31:0] clear_config(bit enable);
    return config_value(4, 10, 7'd5, enable);
  endfunction

  task clear_write(bit [11:0] address, bit [31:0] data, string why);
    bit [31:0] rdata;
    bit refused;
    bit aborted;
    longint setup;
    longint done;
    apb_transfer(1, address, data, rdata, refused, setup, done, aborted);
    check(!refused && !aborted, $sformatf("%s: write 0x%08h to 0x%03h ended with pslverr %0d", why, data, address,
                                          refused));
  endtask

  task clear_read_counts(output int counts[6]);
    read_counts_unmodelled(clear_circuit, counts);
  endtask

  task clear_wait_beats(int count);
    int guard;
    guard = 0;
    while (unmodelled_beats.size() < count && guard < 5000) begin
      @(negedge vif.clk_core);
      guard++;
    end
    check(unmodelled_beats.size() >= count, $sformatf("only %0d of %0d beats of circuit %0d taken",
                                                      unmodelled_beats.size(), count, clear_circuit));
  endtask

  // The clear comes a fixed number of cycles after the pclk edge from which the enable is written, as long as that
  // edge falls at the same point of the core period. The write therefore starts from an edge 5.0 to 5.6 ns after a
  // core edge, found ahead from the two periods.
  task clear_find_edge(longint earliest, output real edge_ns, output longint edge_cycle);
    real start_ns;
    real phase_ns;
    longint start_cycle;
    @(posedge vif.pclk);
    start_ns = $realtime;
    start_cycle = cycle;
    phase_ns = start_ns - core_edge_ns;
    edge_ns = start_ns;
    edge_cycle = -1;
    for (int j = 0; j < 2000 && edge_cycle < 0; j++) begin
      real offset_ns;
      real periods;
      offset_ns = phase_ns + PCLK_PERIOD_NS * j;
      periods = $floor(offset_ns / core_period_ns);
      if (offset_ns - periods * core_period_ns >= 5.0 && offset_ns - periods * core_period_ns < 5.6 &&
          start_cycle + longint'(periods) >= earliest) begin
        edge_ns = start_ns + PCLK_PERIOD_NS * j;
        edge_cycle = start_cycle + longint'(periods);
      end
    end
    check(edge_cycle >= 0, "no pclk edge found for the enable");
  endtask

  task clear_enable(real edge_ns, longint edge_cycle, output longint clear_cycle);
    int clears;
    while ($realtime < edge_ns - 0.001) @(posedge vif.pclk);
    clears = clear_cycles.size();
    clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(1), "enable");
    wait_cycles(4);
    clear_cycle = edge_cycle + clear_lead;
    if (clear_watched) begin
      check(clear_cycles.size() == clears + 1, $sformatf("enable of circuit %0d sent %0d clears", clear_circuit,
                                                         clear_cycles.size() - clears));
      if (clear_cycles.size() > clears) clear_cycle = clear_cycles[clear_cycles.size() - 1];
    end
  endtask

  function void clear_new_sequences();
    for (int i = 0; i < 4; i++) clear_sequences[i] = clear_next + 16'(i);
    clear_next = clear_next + 16'd4;
  endfunction

  // Packets A to N2 by index, back to back
  task clear_send(int from, int to, int first_beat);
    beat_t beats[$];
    @(negedge vif.clk_core);
    for (int i = from; i <= to; i++) begin
      make_packet(beats, clear_circuit, bench_ssrc_base, clear_sequences[i], clear_stamp(clear_sequences[i]), 40,
                  clear_circuit);
      if (i == from) beats[0].pause = 2;
      foreach (beats[j]) in_queue.push_back(beats[j]);
    end
    clear_wait_beats(first_beat + 7 * (to - from + 1));
    for (int i = from; i <= to; i++) begin
      clear_headers[i] = unmodelled_beats[first_beat + 7 * (i - from) + 1];
      clear_lasts[i] = unmodelled_beats[first_beat + 7 * (i - from) + 6];
    end
  endtask

  function string clear_counts_text(int counts[6]);
    string names[6] = '{"RX_ACCEPTED", "RX_LOST", "RX_LATE", "RX_DUPLICATE", "RX_MISORDERED", "RX_DROPPED"};
    string text;
    text = "";
    for (int k = 0; k < 6; k++) begin
      if (counts[k] != 0 || k == RX_ACCEPTED || k == RX_DROPPED) begin
        if (text != "") text = {text, " "};
        text = {text, $sformatf("%s +%0d", names[k], counts[k])};
      end
    end
    return text;
  endfunction

  function string clear_words_text(int first, bit sent[4], bit [31:0] words[4]);
    string names[4] = '{"A", "B", "N", "N2"};
    string text;
    text = "";
    for (int i = first; i < 4; i++) begin
      if (i > first) text = {text, " "};
      if (sent[i]) text = {text, names[i], $sformatf(" 0x%08h", words[i])};
      else text = {text, names[i], " none"};
    end
    return text;
  endfunction

  // Every re-centre here is the first packet after an enable, which has set I = 0
  function void clear_expect(int first, clear_outcome_t outcomes[4], inout acr_state_t state, output bit sent[4],
                             output bit [31:0] words[4], output int counts[6]);
    foreach (counts[k]) counts[k] = 0;
    for (int i = 0; i < 4; i++) begin
      sent[i] = 0;
      words[i] = 0;
      if (i >= first) begin
        if (outcomes[i] == CLEAR_DROPPED) begin
          counts[RX_DROPPED]++;
        end else begin
          acr_result_t result;
          bit [31:0] delay;
          counts[RX_ACCEPTED]++;
          if (outcomes[i] == CLEAR_RECENTRE) state.integrator = 0;
          delay = 32'(clear_headers[i]) - clear_stamp(clear_sequences[i]);
          result = acr_step(state, delay[23:0], outcomes[i] == CLEAR_RECENTRE, model.kp(), model.ki(),
                            model.acr_window(), 10, model.freq_nominal);
          sent[i] = result.send;
          words[i] = result.word;
        end
      end
    end
  endfunction

  // A word goes to the packet whose window holds it, from 9 cycles after the second header beat to 3 cycles after
  // the later of that and the last beat. Where B's outcome is open both are allowed, and N re-centres unless B did.
  task clear_judge(int first, int offset, string place, clear_outcome_t a_outcome, clear_outcome_t b_outcome,
                   bit b_open);
    int after[6];
    int seen_counts[6];
    bit seen_sent[4];
    bit [31:0] seen_words[4];
    int strays;
    bit matched;
    acr_state_t start_state;
    string expected_text;
    string seen_text;
    string line;

    // Counters and words
    wait_cycles(140);
    clear_read_counts(after);
    foreach (after[k]) begin
      seen_counts[k] = after[k] - clear_counts[k];
      clear_counts[k] = after[k];
    end
    foreach (seen_sent[i]) begin
      seen_sent[i] = 0;
      seen_words[i] = 0;
    end
    strays = 0;
    foreach (exact_words[w]) begin
      bit placed;
      placed = 0;
      for (int i = first; i < 4; i++) begin
        longint latest;
        latest = (clear_headers[i] + 9 > clear_lasts[i] ? clear_headers[i] + 9 : clear_lasts[i]) + 3;
        if (!placed && !seen_sent[i] && exact_word_cycles[w] >= clear_headers[i] + 9 &&
            exact_word_cycles[w] <= latest) begin
          seen_sent[i] = 1;
          seen_words[i] = exact_words[w];
          placed = 1;
        end
      end
      if (!placed) begin
        strays++;
        fail($sformatf("offset %0d: frequency word 0x%08h in cycle %0d outside every packet's window", offset,
                       exact_words[w], exact_word_cycles[w]));
      end
    end
    exact_words.delete();
    exact_word_cycles.delete();
    seen_text = {clear_counts_text(seen_counts), ", words ", clear_words_text(first, seen_sent, seen_words)};

    // Allowed outcomes
    matched = 0;
    expected_text = "";
    start_state = clear_acr;
    for (int choice = 0; choice < (b_open ? 2 : 1); choice++) begin
      clear_outcome_t outcomes[4];
      acr_state_t state;
      bit sent[4];
      bit [31:0] words[4];
      int counts[6];
      bit same;
      outcomes[0] = a_outcome;
      outcomes[1] = choice == 0 ? b_outcome : (b_outcome == CLEAR_DROPPED ? CLEAR_RECENTRE : CLEAR_DROPPED);
      outcomes[2] = (first <= 1 && outcomes[1] == CLEAR_RECENTRE) ? CLEAR_ACCEPTED : CLEAR_RECENTRE;
      outcomes[3] = CLEAR_ACCEPTED;
      state = start_state;
      clear_expect(first, outcomes, state, sent, words, counts);
      same = strays == 0;
      foreach (counts[k]) if (counts[k] != seen_counts[k]) same = 0;
      for (int i = first; i < 4; i++) begin
        if (sent[i] != seen_sent[i] || (sent[i] && words[i] != seen_words[i])) same = 0;
      end
      if (expected_text != "") expected_text = {expected_text, " or "};
      expected_text = {expected_text, clear_counts_text(counts), ", words ", clear_words_text(first, sent, words)};
      if (choice == 0 || (same && !matched)) clear_acr = state;
      matched = matched || same;
    end

    // Result line
    if (first == 0) line = {"CLEAR OFFSET ", clear_offset_text(offset)};
    else line = "CLEAR START";
    line = {line, " (", place, "): seen ", seen_text, "; expected ", expected_text};
    if (matched) line = {line, "; PASS"};
    else line = {line, "; MISS"};
    $display("%s", line);
    if (!matched) begin
      fail({"clear at offset ", clear_offset_text(offset), ": seen ", seen_text});
      if (first == 0) clear_missed = {clear_missed, " ", clear_offset_text(offset)};
    end
  endtask

  function string clear_offset_text(int offset);
    if (offset > 0) return $sformatf("+%0d", offset);
    return $sformatf("%0d", offset);
  endfunction

  function string clear_place(int offset);
    string text;
    string cycles;
    cycles = "cycles";
    if (offset == 1 || offset == -1) cycles = "cycle";
    if (offset == 0) text = "clear with A's last beat";
    else if (offset < 0) text = $sformatf("clear %0d %s before A's last beat", -offset, cycles);
    else text = $sformatf("clear %0d %s after A's last beat", offset, cycles);
    case (offset)
      0: text = {text, ", B's first header beat at the port"};
      1: text = {text, ", B's second header beat at the port"};
      2: text = {text, ", B's header check"};
      3, 4, 5, 6: text = {text, ", B arriving"};
      7: text = {text, ", B's last beat"};
      default: ;
    endcase
    return text;
  endfunction

  // One offset of the sweep
  task clear_round(int aim, output int offset);
    beat_t a_beats[$];
    beat_t b_beats[$];
    real edge_ns;
    longint edge_cycle;
    longint clear_cycle;
    int first_beat;
    int pause;
    clear_outcome_t a_outcome;
    clear_outcome_t b_outcome;

    clear_new_sequences();
    make_packet(a_beats, clear_circuit, bench_ssrc_base, clear_sequences[0], clear_stamp(clear_sequences[0]), 40,
                clear_circuit);
    make_packet(b_beats, clear_circuit, bench_ssrc_base, clear_sequences[1], clear_stamp(clear_sequences[1]), 40,
                clear_circuit);
    first_beat = unmodelled_beats.size();

    // A's header, and the disable once A's update has written its state
    @(negedge vif.clk_core);
    a_beats[0].pause = 2;
    in_queue.push_back(a_beats[0]);
    in_queue.push_back(a_beats[1]);
    clear_wait_beats(first_beat + 2);
    clear_headers[0] = unmodelled_beats[first_beat + 1];
    wait_cycles(12);
    clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(0), "disable");
    wait_cycles(30);

    // A's payload and B on the predicted clear, judged where the clear falls
    clear_find_edge(cycle + 12 + aim - clear_lead, edge_ns, edge_cycle);
    pause = int'(edge_cycle + clear_lead - aim - 1 - 4 - cycle - 2);
    check(pause >= 0, $sformatf("offset %0d cannot be placed", aim));
    a_beats[2].pause = pause < 0 ? 0 : pause;
    for (int i = 2; i < 7; i++) in_queue.push_back(a_beats[i]);
    foreach (b_beats[i]) in_queue.push_back(b_beats[i]);
    clear_enable(edge_ns, edge_cycle, clear_cycle);
    clear_wait_beats(first_beat + 14);
    clear_lasts[0] = unmodelled_beats[first_beat + 6];
    clear_headers[1] = unmodelled_beats[first_beat + 8];
    clear_lasts[1] = unmodelled_beats[first_beat + 13];
    offset = int'(clear_cycle - clear_lasts[0] - 1);
    if (offset != aim) note($sformatf("clear aimed at offset %0d fell at %0d", aim, offset));

    // N and N2
    wait_cycles(20);
    clear_send(2, 3, first_beat + 14);

    // A is still in flight up to the cycle after the reassembler takes its last beat. B is classified at its header
    // check, which meets the clear at offset 2.
    a_outcome = offset <= 1 ? CLEAR_DROPPED : CLEAR_ACCEPTED;
    b_outcome = offset <= 2 ? CLEAR_RECENTRE : CLEAR_DROPPED;
    clear_judge(0, offset, clear_place(offset), a_outcome, b_outcome, offset == 2);
  endtask

  // A and B, 7 cycles apart, both end before the disable
  task clear_control_round();
    real edge_ns;
    longint edge_cycle;
    longint clear_cycle;
    int first_beat;

    clear_new_sequences();
    first_beat = unmodelled_beats.size();
    clear_send(0, 1, first_beat);
    clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(0), "disable");
    clear_find_edge(cycle + 1, edge_ns, edge_cycle);
    clear_enable(edge_ns, edge_cycle, clear_cycle);
    wait_cycles(20);
    clear_send(2, 3, first_beat + 14);
    clear_judge(0, int'(clear_cycle - clear_lasts[0] - 1), "A and B end before the disable", CLEAR_ACCEPTED,
                CLEAR_ACCEPTED, 0);
  endtask

  task test_clear_packet();
    int pending[$];
    int leads[2];
    int rounds;
    real edge_ns;
    longint edge_cycle;
    longint clear_cycle;

    clear_circuit = 5;
    unmodelled_circuit = clear_circuit;
    exact_circuit = clear_circuit;
    clear_missed = "";

    set_ssrc_base(32'h6C1E_A500);
    set_acr(10, 6, 0, 32'h4000_0000);
    clear_stamp_base = rng.next();
    clear_next = 16'(rng.next());
    clear_acr.minimum = 0;
    clear_acr.count = 0;
    clear_acr.reference = 0;
    clear_acr.integrator = 0;
    clear_write(circuit_register(clear_circuit, OFFSET_PLAYOUT), 32'h0000_025C, "PLAYOUT_CONFIG");
    clear_read_counts(clear_counts);

    // Lead from the chosen pclk edge to the clear, taken twice
    clear_lead = CLEAR_LEAD;
    for (int i = 0; i < 2; i++) begin
      if (i > 0) clear_write(circuit_register(clear_circuit, OFFSET_CONFIG), clear_config(0), "disable");
      clear_find_edge(cycle + 1, edge_ns, edge_cycle);
      clear_enable(edge_ns, edge_cycle, clear_cycle);
      leads[i] = int'(clear_cycle - edge_cycle);
    end
    if (clear_watched) begin
      check(leads[0] == CLEAR_LEAD && leads[1] == CLEAR_LEAD,
            $sformatf("clear came %0d and %0d cycles after the pclk edge, not %0d", leads[0], leads[1], CLEAR_LEAD));
      note($sformatf("clear watched, %0d cycles after the pclk edge of the enable", leads[1]));
      clear_lead = leads[1];
    end else begin
      note($sformatf("clear not watched in this build, taken as %0d cycles after the pclk edge", CLEAR_LEAD));
    end

    // First pair, so that the integrator is not zero when the first A arrives
    clear_new_sequences();
    clear_send(2, 3, unmodelled_beats.size());
    clear_judge(2, 0, "N and N2 after the first enable", CLEAR_DROPPED, CLEAR_DROPPED, 0);

    // Sweep
    for (int k = -9; k <= 8; k++) pending.push_back(k);
    rounds = 0;
    while (pending.size() > 0 && rounds < 40) begin
      int offset;
      int found[$];
      clear_round(pending[0], offset);
      found = pending.find_first_index(x) with (x == offset);
      if (found.size() > 0) pending.delete(found[0]);
      rounds++;
    end
    foreach (pending[i]) fail($sformatf("clear never placed at offset %0d", pending[i]));

    // Control and totals
    clear_control_round();
    read_expect(REG_HEADER_ERRORS, 0, '1, "packets of the clear sweep");
    if (clear_missed == "") clear_missed = " none";
    $display("CLEAR SUMMARY: %0d rounds, misses at offsets:%s", rounds + 1, clear_missed);
    unmodelled_circuit = -1;
    exact_circuit = -1;
  endtask

  // LOST TURNS
  // Circuit 0 and the two highest circuits get their rings before the first request, and the requests then visit
  // them in turn, so their turns begin in consecutive cycles. Each ring misses one packet and later runs dry.
  localparam int LOST_LAST_SENT = 10;
  localparam int LOST_GAP = 6;
  localparam int LOST_DRY_TURNS = 3;

  task test_lost_turns();
    int circuits[$] = '{0, CIRCUITS - 2, CIRCUITS - 1};
    int lost_turns = 1 + LOST_DRY_TURNS;
    longint accepted_total;

    set_ssrc_base(32'h3C3C_3C00);
    set_acr(8, 2, 0, 32'h0000_8000);
    foreach (circuits[i]) begin
      open_circuit(circuits[i], 4, 10, 2, 8'hA0 + 8'(i), 7'(circuits[i]));
      far_stamp_base[circuits[i]] = rng.next();
      far_sequence_base[circuits[i]] = 0;
    end

    // Rings filled ahead of the playout
    for (int q = 0; q <= LOST_LAST_SENT; q++) begin
      if (q != LOST_GAP) begin
        foreach (circuits[i]) send(circuits[i], 16'(q));
      end
    end
    wait_egress_empty();

    // Playout until the turns after the last packet have been lost
    foreach (circuits[i]) request_enable[circuits[i]] = 1;
    request_rate = 100;
    fork
      stop_after(circuits[0], 16'(LOST_LAST_SENT + LOST_DRY_TURNS));
      stop_after(circuits[1], 16'(LOST_LAST_SENT + LOST_DRY_TURNS));
      stop_after(circuits[2], 16'(LOST_LAST_SENT + LOST_DRY_TURNS));
    join

    // The case needs the lost turns of the three circuits within three cycles of each other
    foreach (circuits[i]) begin
      circuit_model cm;
      cm = model.circuit[circuits[i]];
      check(cm.turns_lost == lost_turns, $sformatf("circuit %0d lost %0d turns, the case needs %0d", circuits[i],
                                                   cm.turns_lost, lost_turns));
      check(cm.counter[RX_LOST].times.size() == lost_turns + 1,
            $sformatf("circuit %0d has %0d changes of RX_LOST", circuits[i], cm.counter[RX_LOST].times.size() - 1));
    end
    for (int k = 1; k <= lost_turns; k++) begin
      longint first;
      longint last;
      first = model.circuit[circuits[0]].counter[RX_LOST].times[k];
      last = first;
      foreach (circuits[i]) begin
        longint when;
        when = model.circuit[circuits[i]].counter[RX_LOST].times[k];
        if (when < first) first = when;
        if (when > last) last = when;
      end
      check(last - first <= 2, $sformatf("lost turn %0d spread over cycles %0d to %0d", k, first, last));
    end

    // Every lost turn is at least 128 cycles old when its counter is read
    wait_cycles(140);
    foreach (circuits[i]) begin
      expect_counter(circuits[i], RX_LOST, lost_turns,
                     $sformatf("gap at %0d and %0d turns of a dry ring", LOST_GAP, LOST_DRY_TURNS));
      expect_counter(circuits[i], RX_ACCEPTED, LOST_LAST_SENT,
                     $sformatf("0 to %0d without %0d", LOST_LAST_SENT, LOST_GAP));
    end

    quiesce();
    check_registers(circuits, accepted_total);
    check(accepted_total == 3 * LOST_LAST_SENT, $sformatf("%0d packets accepted in all, expected %0d",
                                                          accepted_total, 3 * LOST_LAST_SENT));
  endtask
