// Egress header checks, sequence classification, jitter writes and receive counters.
module ces_reassembler #(
  parameter int CIRCUITS = 32,
  localparam int SLOTS = ces_pkg::max_slots(CIRCUITS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              core_ready,

  input  logic [63:0]                       psn_in_data,
  input  logic [7:0]                        psn_in_keep,
  input  logic                              psn_in_last,
  input  logic                              psn_in_valid,
  output logic                              psn_in_ready,
  input  logic [31:0]                       time_count,

  input  logic [CIRCUITS-1:0]               cfg_enable,
  input  logic [CIRCUITS-1:0][6:0]          cfg_payload,
  input  logic [CIRCUITS-1:0][3:0]          cfg_words,
  input  logic [CIRCUITS-1:0][3:0]          cfg_slots,
  input  logic [25:0]                       cfg_ssrc_base,
  input  logic [CIRCUITS-1:0]               circuit_clear,
  input  logic                              clear_active,
  input  logic [7:0]                        clear_row,

  input  logic [CIRCUITS-1:0][15:0]         play_sequence,
  input  logic [CIRCUITS-1:0][3:0]          play_slot,
  input  logic [CIRCUITS-1:0][SLOTS-1:0][1:0] slot_state,
  output logic                              mark_valid,
  output logic [4:0]                        mark_circuit,
  output logic [3:0]                        mark_slot,
  output logic                              finish_valid,
  output logic [4:0]                        finish_circuit,
  output logic [3:0]                        finish_slot,
  output logic                              finish_good,
  output logic                              recentre_valid,
  output logic [4:0]                        recentre_circuit,
  output logic [3:0]                        recentre_slot,
  output logic [15:0]                       recentre_sequence,
  input  logic                              lost_valid,
  input  logic [4:0]                        lost_circuit,

  output logic [CIRCUITS-1:0]               acquired,
  output logic                              header_error,
  input  logic                              counter_read_request,
  input  logic [7:0]                        counter_read_row,
  output logic                              counter_read_done,
  output logic [31:0]                       counter_read_data,

  output logic                              context_p0_enable,
  output logic                              context_p0_write,
  output logic [7:0]                        context_p0_row,
  output logic [31:0]                       context_p0_wdata,
  input  logic [31:0]                       context_p0_rdata,
  output logic                              context_p1_enable,
  output logic [7:0]                        context_p1_row,
  input  logic [31:0]                       context_p1_rdata,

  output logic [2:0]                        jitter_write_enable,
  output logic [2:0][8:0]                   jitter_write_row,
  output logic [2:0][63:0]                  jitter_write_data,

  output logic                              acr_start,
  output logic [4:0]                        acr_circuit,
  output logic [31:0]                       acr_arrival,
  output logic [31:0]                       acr_stamp,
  output logic                              acr_verdict,
  output logic                              acr_accept,
  output logic                              acr_recentre,
  output logic                              acr_end,
  output logic                              acr_end_good
);

  localparam int DEPTH = ces_pkg::jitter_depth(CIRCUITS);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;

  localparam logic [2:0] CLASS_ACCEPTED = 3'd0;
  localparam logic [2:0] CLASS_RECENTRE = 3'd1;
  localparam logic [2:0] CLASS_LATE = 3'd2;
  localparam logic [2:0] CLASS_OUTSIDE = 3'd3;
  localparam logic [2:0] CLASS_DUPLICATE = 3'd4;

  localparam logic [2:0] WORD_ACCEPTED = 3'd2;
  localparam logic [2:0] WORD_LATE = 3'd4;
  localparam logic [2:0] WORD_DUPLICATE = 3'd5;
  localparam logic [2:0] WORD_DROPPED = 3'd7;

  // PER-CIRCUIT VIEWS
  // Widened to 32 entries so that a five-bit circuit selects without a range check.
  logic [31:0]                  enable_by_circuit;
  logic [31:0]                  clear_by_circuit;
  logic [31:0]                  acquired_by_circuit;
  logic [31:0][6:0]             payload_by_circuit;
  logic [31:0][3:0]             words_by_circuit;
  logic [31:0][3:0]             slots_by_circuit;
  logic [31:0][15:0]            sequence_by_circuit;
  logic [31:0][3:0]             play_slot_by_circuit;
  logic [31:0][SLOTS-1:0][1:0]  slots_state_by_circuit;

  always_comb begin
    enable_by_circuit = '0;
    clear_by_circuit = '0;
    acquired_by_circuit = '0;
    payload_by_circuit = '0;
    words_by_circuit = '0;
    slots_by_circuit = '0;
    sequence_by_circuit = '0;
    play_slot_by_circuit = '0;
    slots_state_by_circuit = '0;
    enable_by_circuit[CIRCUITS-1:0] = cfg_enable;
    clear_by_circuit[CIRCUITS-1:0] = circuit_clear;
    acquired_by_circuit[CIRCUITS-1:0] = acquired;
    payload_by_circuit[CIRCUITS-1:0] = cfg_payload;
    words_by_circuit[CIRCUITS-1:0] = cfg_words;
    slots_by_circuit[CIRCUITS-1:0] = cfg_slots;
    sequence_by_circuit[CIRCUITS-1:0] = play_sequence;
    play_slot_by_circuit[CIRCUITS-1:0] = play_slot;
    slots_state_by_circuit[CIRCUITS-1:0] = slot_state;
  end

  // BEAT INTAKE
  logic [1:0]  position;             // 0 first header beat, 1 second, 2 payload
  logic [15:0] sequence_q;
  logic        first_header_good;
  logic        beat;
  logic        header_beat;
  logic        payload_beat;
  logic        last_beat;

  // The unit's reset stage acts one edge before core_ready falls, so the port closes on the reset itself.
  assign psn_in_ready = core_ready && rst_n;
  assign beat = psn_in_valid && psn_in_ready;
  assign header_beat = beat && position == 2'd1;
  assign payload_beat = beat && position == 2'd2;
  assign last_beat = payload_beat && psn_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (beat) begin
      if (psn_in_last) begin
        position <= 2'd0;
      end else if (position != 2'd2) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat && position == 2'd0) begin
      sequence_q <= {psn_in_data[23:16], psn_in_data[31:24]};
      first_header_good <= psn_in_keep == 8'hff;
    end
  end

  // HEADER CHECKS
  wire [5:0]  ssrc_circuit = psn_in_data[61:56];
  wire [25:0] ssrc_base = {psn_in_data[39:32], psn_in_data[47:40], psn_in_data[55:48], psn_in_data[63:62]};
  wire        in_range = ssrc_circuit < 6'(CIRCUITS);
  wire        header_good = first_header_good && psn_in_keep == 8'hff && !psn_in_last &&
                            ssrc_base == cfg_ssrc_base && in_range;
  wire        header_live = header_good && enable_by_circuit[ssrc_circuit[4:0]];

  logic [4:0]  circuit_q;
  logic [31:0] circuit_select;       // one-hot copy of circuit_q for the wide selects
  logic        live_q;               // passed the checks, has an ACR update
  logic        disabled_q;           // passed the checks but its circuit is off
  logic        killed_q;             // its circuit was cleared meanwhile
  logic        ended_q;
  logic        parity_q;             // tells this packet's beats from the previous one's
  logic [2:0]  age_q;                // edges since the second header beat, up to 7
  logic [3:0]  payload_count;
  logic        body_good;
  logic [63:0] line_data [1:3];      // payload delay line, loaded every cycle
  logic        line_valid [1:3];
  logic        line_parity [1:3];
  logic [3:0]  line_index [1:3];

  wire clear_hit = |(clear_by_circuit & circuit_select);
  wire killed_now = killed_q || (live_q && clear_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= 1'b0;
      disabled_q <= 1'b0;
      killed_q <= 1'b0;
      ended_q <= 1'b0;
      parity_q <= 1'b0;
      age_q <= 3'd7;
      header_error <= 1'b0;
      acr_start <= 1'b0;
    end else begin
      header_error <= (beat && position == 2'd0 && psn_in_last) || (header_beat && !header_good);
      acr_start <= header_beat && header_live;
      if (header_beat) begin
        live_q <= header_live;
        disabled_q <= header_good && !header_live;
        killed_q <= 1'b0;
        ended_q <= psn_in_last;
        parity_q <= !parity_q;
        age_q <= 3'd0;
      end else begin
        killed_q <= killed_now;
        if (last_beat) begin
          ended_q <= 1'b1;
        end
        if (age_q != 3'd7) begin
          age_q <= age_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      circuit_q <= ssrc_circuit[4:0];
      circuit_select <= 32'd1 << ssrc_circuit[4:0];
      acr_arrival <= time_count;
      payload_count <= '0;
      body_good <= 1'b1;
    end else if (payload_beat) begin
      if (payload_count != 4'd15) begin
        payload_count <= payload_count + 4'd1;
      end
      body_good <= body_good && psn_in_keep == 8'hff;
    end
  end

  // The second header beat sits in the first line stage during cycle 0, so the stamp needs no register.
  assign acr_circuit = circuit_q;
  assign acr_stamp = {line_data[1][7:0], line_data[1][15:8], line_data[1][23:16], line_data[1][31:24]};

  // PAYLOAD CHECK AT THE LAST BEAT
  wire [2:0] payload_tail = payload_by_circuit[circuit_q][2:0];
  wire [3:0] words = words_by_circuit[circuit_q];
  wire [3:0] slots = slots_by_circuit[circuit_q];
  wire [7:0] last_keep = payload_tail == 3'd0 ? 8'hff : 8'((9'd1 << payload_tail) - 9'd1);
  wire       well_formed = live_q && !killed_now && body_good && payload_count == words - 4'd1 &&
                           psn_in_keep == last_keep;

  // CONTEXT READ
  assign context_p1_enable = live_q && age_q == 3'd0;
  assign context_p1_row = {circuit_q, 3'd0};

  // PLAYOUT VIEW OF THE CIRCUIT
  logic [15:0]           play_sequence_now;
  logic [3:0]            play_slot_now;
  logic [SLOTS-1:0][1:0] slots_now;
  logic                  acquired_now;

  always_comb begin
    play_sequence_now = '0;
    play_slot_now = '0;
    slots_now = '0;
    acquired_now = 1'b0;
    for (int c = 0; c < 32; c++) begin
      play_sequence_now = play_sequence_now | (sequence_by_circuit[c] & {16{circuit_select[c]}});
      play_slot_now = play_slot_now | (play_slot_by_circuit[c] & {4{circuit_select[c]}});
      slots_now = slots_now | (slots_state_by_circuit[c] & {(2 * SLOTS){circuit_select[c]}});
      acquired_now = acquired_now | (acquired_by_circuit[c] && circuit_select[c]);
    end
  end

  function automatic logic [3:0] ring_add(logic [3:0] base, logic [4:0] step, logic [3:0] ring);
    logic [5:0] sum;
    sum = 6'(base) + 6'(step);
    if (sum >= 6'({ring, 1'b0})) begin
      sum = sum - 6'({ring, 1'b0});
    end else if (sum >= 6'(ring)) begin
      sum = sum - 6'(ring);
    end
    return sum[3:0];
  endfunction

  // SEQUENCE DISTANCE, CYCLE 1
  // The distance d = q - v is taken against the playout state sampled in cycle 0. Turns last at least 40
  // requests, so the playout moves at most once, by one slot or by two for a skip, before the classification
  // in cycle 2. The range checks are prepared for each case and cycle 2 picks one from the live playing slot.
  logic [15:0]      sampled_sequence;
  logic [3:0]       sampled_slot;

  logic [2:0]       late_by_step;    // d <= step
  logic [2:0]       outside_by_step; // d >= K + step
  logic [3:0]       accept_slot;
  logic [2:0][3:0]  recentre_slot_by_step;
  logic [3:0]       seen_slot;
  logic [3:0]       seen_slot_next;
  logic [3:0]       slots_q;
  logic [3:0]       words_q;
  logic             forward_hit;

  logic             forward_valid;
  logic [4:0]       forward_circuit;
  logic [20:0]      forward_word;

  always_ff @(posedge clk) begin
    if (age_q == 3'd0) begin
      sampled_sequence <= play_sequence_now;
      sampled_slot <= play_slot_now;
      slots_q <= slots;
      words_q <= words;
    end
  end

  wire [15:0] distance = sequence_q - sampled_sequence;
  wire        distance_small = distance[15:4] == 12'd0;

  always_ff @(posedge clk) begin
    if (age_q == 3'd1) begin
      for (int step = 0; step < 3; step++) begin
        late_by_step[step] <= distance[15] || (distance_small && distance[3:0] <= 4'(step));
        outside_by_step[step] <= !distance[15] && (!distance_small || 5'(distance[3:0]) >= 5'(slots_q) + 5'(step));
        recentre_slot_by_step[step] <= ring_add(sampled_slot, 5'(step + 2), slots_q);
      end
      accept_slot <= ring_add(sampled_slot, distance[4:0], slots_q);
      seen_slot <= sampled_slot;
      seen_slot_next <= ring_add(sampled_slot, 5'd1, slots_q);
      forward_hit <= forward_valid && forward_circuit == circuit_q;
    end
  end

  // CLASSIFICATION, CYCLE 2
  // The mark leaves in the cycle of the decision, taken against the live playing slot and slot states, so an
  // advance of the playout at the previous edge is seen. A turn that begins at the next edge is on the playing
  // slot, which an accepted packet never marks.
  // Context bits 31:21 are always zero.
  wire [20:0] context_word = forward_hit ? forward_word : context_p1_rdata[20:0];
  wire        unused_context = ^context_p1_rdata[31:21];
  wire [15:0] expected = context_word[15:0];
  wire [3:0]  late_run = context_word[19:16];
  wire        outside_flag = context_word[20];

  logic [1:0] step;
  logic       late_now;
  logic       outside_now;
  logic       recentre_now;
  logic       busy_now;
  logic [2:0] class_now;
  logic [3:0] slot_now;
  logic       classify;

  always_comb begin
    if (play_slot_now == seen_slot) begin
      step = 2'd0;
    end else if (play_slot_now == seen_slot_next) begin
      step = 2'd1;
    end else begin
      step = 2'd2;
    end
  end

  // The late run is compared with "at least K - 1", because a packet taken by the playout also counts late
  // and can carry the run past K - 1.
  always_comb begin
    late_now = late_by_step[step];
    outside_now = outside_by_step[step];
    recentre_now = !acquired_now || (late_now && 5'(late_run) + 5'd1 >= 5'(slots_q)) ||
                   (outside_now && outside_flag);
    busy_now = slots_now[accept_slot] != EMPTY;
    if (recentre_now) begin
      class_now = CLASS_RECENTRE;
    end else if (late_now) begin
      class_now = CLASS_LATE;
    end else if (outside_now) begin
      class_now = CLASS_OUTSIDE;
    end else if (busy_now) begin
      class_now = CLASS_DUPLICATE;
    end else begin
      class_now = CLASS_ACCEPTED;
    end
    slot_now = recentre_now ? recentre_slot_by_step[step] : accept_slot;
  end

  assign classify = age_q == 3'd2 && live_q && !ended_q && !killed_now;
  assign mark_valid = classify && (class_now == CLASS_ACCEPTED || class_now == CLASS_RECENTRE);
  assign mark_circuit = circuit_q;
  assign mark_slot = slot_now;

  logic        classified_q;
  logic        marked_q;
  logic [2:0]  class_q;
  logic [3:0]  slot_q;
  logic        misordered_q;
  logic [19:0] context_q;
  logic [1:0]  write_allowed;        // per packet parity

  wire        behind = 1'((sequence_q - expected) >> 15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classified_q <= 1'b0;
      marked_q <= 1'b0;
      write_allowed <= '0;
      acr_verdict <= 1'b0;
    end else begin
      acr_verdict <= classify;
      if (header_beat) begin
        classified_q <= 1'b0;
        marked_q <= 1'b0;
        write_allowed[!parity_q] <= 1'b0;
      end else if (classify) begin
        classified_q <= 1'b1;
        marked_q <= mark_valid;
        write_allowed[parity_q] <= mark_valid;
      end else if (killed_now) begin
        write_allowed[parity_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (classify) begin
      class_q <= class_now;
      slot_q <= slot_now;
      misordered_q <= behind;
      context_q <= context_word[19:0];
      acr_accept <= mark_valid;
      acr_recentre <= class_now == CLASS_RECENTRE;
    end
  end

  // JITTER WRITES
  // The fourth stage of the line is the write register in the south band, with its word address. The first
  // payload word reaches it at edge 4 at the earliest, one cycle after the slot is known.
  logic        write_valid;
  logic [10:0] write_word;
  logic [63:0] write_data;
  logic [10:0] slot_base_q;

  wire [10:0] slot_base = 11'(circuit_q) * 11'(DEPTH) + 11'(slot_q) * 11'(words_q);
  wire        line_write = line_valid[3] && write_allowed[line_parity[3]] && line_index[3] < words_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid[1] <= 1'b0;
      line_valid[2] <= 1'b0;
      line_valid[3] <= 1'b0;
      write_valid <= 1'b0;
      jitter_write_enable <= '0;
    end else begin
      line_valid[1] <= payload_beat;
      line_valid[2] <= line_valid[1];
      line_valid[3] <= line_valid[2];
      write_valid <= line_write;
      for (int pair = 0; pair < 3; pair++) begin
        jitter_write_enable[pair] <= write_valid && write_word[10:9] == 2'(pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    line_data[1] <= psn_in_data;
    line_data[2] <= line_data[1];
    line_data[3] <= line_data[2];
    line_parity[1] <= parity_q;
    line_parity[2] <= line_parity[1];
    line_parity[3] <= line_parity[2];
    line_index[1] <= payload_count;
    line_index[2] <= line_index[1];
    line_index[3] <= line_index[2];
    write_data <= line_data[3];
    if (age_q == 3'd3) begin
      slot_base_q <= slot_base;
    end
    if (line_write) begin
      write_word <= (age_q == 3'd3 ? slot_base : slot_base_q) + 11'(line_index[3]);
    end
    for (int pair = 0; pair < 3; pair++) begin
      jitter_write_row[pair] <= write_word[8:0];
      jitter_write_data[pair] <= write_data;
    end
  end

  // COMMANDS AT THE LAST BEAT
  // A packet that ends with its classification in cycle 2 is too short to be well formed, so only its finish
  // needs the mark of that cycle.
  wire marked_any = marked_q || mark_valid;
  wire recentre_any = classify ? class_now == CLASS_RECENTRE : class_q == CLASS_RECENTRE;
  wire accepted_q = classified_q && class_q == CLASS_ACCEPTED;
  wire still_filling = slots_now[slot_q] == FILLING;

  logic [CIRCUITS-1:0] acquired_q;
  logic                end_q;
  logic                end_good_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      recentre_valid <= 1'b0;
      acr_end <= 1'b0;
      end_q <= 1'b0;
    end else begin
      finish_valid <= last_beat && marked_any && !killed_now && !(recentre_any && well_formed);
      recentre_valid <= last_beat && marked_any && !killed_now && recentre_any && well_formed;
      acr_end <= last_beat && live_q;
      end_q <= last_beat && (live_q || disabled_q);
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      finish_circuit <= circuit_q;
      finish_slot <= marked_q ? slot_q : slot_now;
      finish_good <= well_formed;
      recentre_circuit <= circuit_q;
      recentre_slot <= marked_q ? slot_q : slot_now;
      recentre_sequence <= sequence_q;
      // Only a malformed end undoes the ACR update. A packet whose slot the playout takes after it was accepted
      // is still a true sample of the network delay, so its update stands although it counts late.
      acr_end_good <= well_formed;
      end_good_q <= well_formed;
    end
  end

  // ACQUISITION
  always_ff @(posedge clk) begin
    for (int c = 0; c < CIRCUITS; c++) begin
      if (!rst_n || circuit_clear[c]) begin
        acquired_q[c] <= 1'b0;
      end else if (recentre_valid && recentre_circuit == 5'(c)) begin
        acquired_q[c] <= 1'b1;
      end
    end
  end

  assign acquired = acquired_q;

  // OUTCOME, CYCLE AFTER THE LAST BEAT
  // The finish is presented in this cycle and lands before any turn that the playout begins at the next edge,
  // so a slot still filling now is played, and one that the playout emptied meanwhile makes the packet late.
  logic        taken;
  logic        counted;
  logic [2:0]  count_word;
  logic        count_misordered;
  logic [20:0] context_next;
  logic        write_back;

  wire [3:0] late_next = context_q[19:16] == 4'd15 ? 4'd15 : context_q[19:16] + 4'd1;
  wire [15:0] sequence_next = sequence_q + 16'd1;

  always_comb begin
    taken = accepted_q && !still_filling;
    counted = end_good_q && classified_q && !killed_now;
    count_word = WORD_DROPPED;
    count_misordered = 1'b0;
    context_next = {1'b0, 4'd0, context_q[15:0]};
    if (counted) begin
      case (class_q)
        CLASS_ACCEPTED: begin
          if (taken) begin
            count_word = WORD_LATE;
            context_next[19:16] = late_next;
          end else begin
            count_word = WORD_ACCEPTED;
            count_misordered = misordered_q;
            if (!misordered_q) begin
              context_next[15:0] = sequence_next;
            end
          end
        end
        CLASS_RECENTRE: begin
          count_word = WORD_ACCEPTED;
          context_next[15:0] = sequence_next;
        end
        CLASS_LATE: begin
          count_word = WORD_LATE;
          context_next[19:16] = late_next;
        end
        CLASS_OUTSIDE: begin
          count_word = WORD_DROPPED;
          context_next[20] = 1'b1;
        end
        default: begin
          count_word = WORD_DUPLICATE;
        end
      endcase
    end
  end

  assign write_back = end_q && counted;

  logic       event_valid;
  logic [4:0] event_circuit;
  logic [2:0] event_word;
  logic       event_misordered;
  logic       write_back_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      write_back_valid <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      event_valid <= end_q;
      write_back_valid <= write_back;
      if (write_back) begin
        forward_valid <= 1'b1;
      end
    end
  end

  // The forwarding register also holds the pending write-back, which the engine writes within three cycles.
  always_ff @(posedge clk) begin
    if (end_q) begin
      event_circuit <= circuit_q;
      event_word <= count_word;
      event_misordered <= count_misordered;
    end
    if (write_back) begin
      forward_circuit <= circuit_q;
      forward_word <= context_next;
    end
  end

  // COUNTERS AND CONTEXT PORT 0
  ces_counter_engine #(.CIRCUITS(CIRCUITS)) u_counters (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear_active         (clear_active),
    .clear_row            (clear_row),
    .event_valid          (event_valid),
    .event_circuit        (event_circuit),
    .event_word           (event_word),
    .event_misordered     (event_misordered),
    .lost_valid           (lost_valid),
    .lost_circuit         (lost_circuit),
    .write_back_valid     (write_back_valid),
    .write_back_row       ({forward_circuit, 3'd0}),
    .write_back_data      ({11'd0, forward_word}),
    .counter_read_request (counter_read_request),
    .counter_read_row     (counter_read_row),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data),
    .context_p0_enable    (context_p0_enable),
    .context_p0_write     (context_p0_write),
    .context_p0_row       (context_p0_row),
    .context_p0_wdata     (context_p0_wdata),
    .context_p0_rdata     (context_p0_rdata)
  );

endmodule
