// Playout of the jitter buffers onto the outgoing timeslot bus, with slot states and depth adaptation.
module ces_playout #(
  parameter int CIRCUITS = 32,
  localparam int SLOTS = ces_pkg::max_slots(CIRCUITS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                ts_out_req,
  input  logic [5:0]                          ts_out_circuit,
  input  logic                                ts_out_fsync,
  output logic [7:0]                          ts_out_data,

  input  logic [CIRCUITS-1:0]                 cfg_enable,
  input  logic [CIRCUITS-1:0][6:0]            cfg_payload,
  input  logic [CIRCUITS-1:0][3:0]            cfg_words,
  input  logic [CIRCUITS-1:0][3:0]            cfg_slots,
  input  logic [CIRCUITS-1:0][7:0]            cfg_idle,
  input  logic [CIRCUITS-1:0][3:0]            cfg_target,
  input  logic [3:0]                          cfg_playout_window,
  input  logic                                cfg_adapt,
  input  logic [CIRCUITS-1:0]                 circuit_clear,

  input  logic                                mark_valid,
  input  logic [4:0]                          mark_circuit,
  input  logic [3:0]                          mark_slot,
  input  logic                                finish_valid,
  input  logic [4:0]                          finish_circuit,
  input  logic [3:0]                          finish_slot,
  input  logic                                finish_good,
  input  logic                                recentre_valid,
  input  logic [4:0]                          recentre_circuit,
  input  logic [3:0]                          recentre_slot,
  input  logic [15:0]                         recentre_sequence,
  output logic                                lost_valid,
  output logic [4:0]                          lost_circuit,

  output logic [CIRCUITS-1:0][15:0]           play_sequence,
  output logic [CIRCUITS-1:0][3:0]            play_slot,
  output logic [CIRCUITS-1:0][SLOTS-1:0][1:0] slot_state,
  output logic [CIRCUITS-1:0]                 playing,

  output logic [2:0]                          jitter_read_enable,
  output logic [2:0][8:0]                     jitter_read_row,
  input  logic [2:0][63:0]                    jitter_read_data
);

  localparam int DEPTH = ces_pkg::jitter_depth(CIRCUITS);
  localparam int WORD_BITS = $clog2(DEPTH);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] PLAYING = 2'd2;

  // Turn state of a circuit, cleared by a re-centre through the fresh flag
  typedef struct packed {
    logic [5:0]  position;           // payload byte b of the turn
    logic        idle_turn;          // lost or paused turn, answered with the idle pattern
    logic        pause_turn;
    logic        skip_next;
    logic        pause_next;
    logic [14:0] window_count;
    logic [3:0]  window_fill;        // smallest fill of the window so far
  } turn_t;

  // PER-CIRCUIT VIEWS
  logic [31:0]                 enable_by_circuit;
  logic [31:0]                 clear_by_circuit;
  logic [31:0][6:0]            payload_by_circuit;
  logic [31:0][3:0]            words_by_circuit;
  logic [31:0][3:0]            slots_by_circuit;
  logic [31:0][7:0]            idle_by_circuit;
  logic [31:0][3:0]            target_by_circuit;
  logic [31:0][SLOTS-1:0][1:0] state_by_circuit;
  logic [31:0][15:0]           sequence_by_circuit;
  logic [31:0][3:0]            slot_by_circuit;
  logic [31:0][WORD_BITS-1:0]  word_by_circuit;
  logic [31:0][1:0]            mode_by_circuit;
  logic [31:0]                 fresh_by_circuit;
  turn_t [31:0]                turn_by_circuit;

  logic [CIRCUITS-1:0][WORD_BITS-1:0] word_bank;
  logic [CIRCUITS-1:0][1:0]           mode_bank;
  logic [CIRCUITS-1:0]                fresh_bank;
  turn_t [CIRCUITS-1:0]               turn_bank;

  always_comb begin
    enable_by_circuit = '0;
    clear_by_circuit = '0;
    payload_by_circuit = '0;
    words_by_circuit = '0;
    slots_by_circuit = '0;
    idle_by_circuit = '0;
    target_by_circuit = '0;
    state_by_circuit = '0;
    sequence_by_circuit = '0;
    slot_by_circuit = '0;
    word_by_circuit = '0;
    mode_by_circuit = '0;
    fresh_by_circuit = '0;
    turn_by_circuit = '0;
    enable_by_circuit[CIRCUITS-1:0] = cfg_enable;
    clear_by_circuit[CIRCUITS-1:0] = circuit_clear;
    payload_by_circuit[CIRCUITS-1:0] = cfg_payload;
    words_by_circuit[CIRCUITS-1:0] = cfg_words;
    slots_by_circuit[CIRCUITS-1:0] = cfg_slots;
    idle_by_circuit[CIRCUITS-1:0] = cfg_idle;
    target_by_circuit[CIRCUITS-1:0] = cfg_target;
    state_by_circuit[CIRCUITS-1:0] = slot_state;
    sequence_by_circuit[CIRCUITS-1:0] = play_sequence;
    slot_by_circuit[CIRCUITS-1:0] = play_slot;
    word_by_circuit[CIRCUITS-1:0] = word_bank;
    mode_by_circuit[CIRCUITS-1:0] = mode_bank;
    fresh_by_circuit[CIRCUITS-1:0] = fresh_bank;
    turn_by_circuit[CIRCUITS-1:0] = turn_bank;
  end

  function automatic logic [3:0] count_full(logic [SLOTS-1:0][1:0] row);
    logic [3:0] total;
    total = '0;
    for (int s = 0; s < SLOTS; s++) begin
      total = total + 4'(row[s] == FULL);
    end
    return total;
  endfunction

  // Prefix form, so that the carry of the sequence advance is a balanced AND tree
  function automatic logic [15:0] increment(logic [15:0] value);
    logic [15:0] carry;
    for (int i = 0; i < 16; i++) begin
      carry[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        carry[i] = carry[i] && value[j];
      end
    end
    return value ^ carry;
  endfunction

  // REQUEST, EDGE 0
  logic       request_valid;
  logic [5:0] request_circuit;
  logic       request_fsync;
  logic [31:0] request_select;       // one-hot copy of the circuit for the wide selects

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ts_out_req;
    end
  end

  always_ff @(posedge clk) begin
    request_circuit <= ts_out_circuit;
    request_fsync <= ts_out_fsync;
    request_select <= ts_out_circuit[5] ? 32'd0 : 32'd1 << ts_out_circuit[4:0];
  end

  // CIRCUIT STATE, CYCLE 0
  // The circuit's state and slot states are read in cycle 0. What edge 1 writes into them comes from the
  // commands of cycle 0 and from the update of the previous request. The finish and re-centre are applied
  // here; the mark, which the classifier decides late in its cycle, and the previous update are applied in
  // cycle 1.
  wire [4:0] request_index = request_circuit[4:0];

  logic [SLOTS-1:0][1:0] request_row;
  logic [SLOTS-1:0][1:0] landing_row;
  logic                  landing_gain;
  logic                  request_enable;
  logic [6:0]            request_payload;
  logic [3:0]            request_words;
  logic [3:0]            request_slots;
  logic [7:0]            request_idle;
  logic [3:0]            request_target;
  logic                  request_clear;
  logic [15:0]           request_sequence;
  logic [3:0]            request_slot;
  logic [WORD_BITS-1:0]  request_word;
  logic [1:0]            request_mode;
  logic                  request_fresh;
  turn_t                 request_turn;

  always_comb begin
    request_row = '0;
    request_enable = 1'b0;
    request_payload = '0;
    request_words = '0;
    request_slots = '0;
    request_idle = '0;
    request_target = '0;
    request_clear = 1'b0;
    request_sequence = '0;
    request_slot = '0;
    request_word = '0;
    request_mode = '0;
    request_fresh = 1'b0;
    request_turn = '0;
    for (int c = 0; c < 32; c++) begin
      if (request_select[c]) begin
        request_row = request_row | state_by_circuit[c];
        request_enable = request_enable | enable_by_circuit[c];
        request_payload = request_payload | payload_by_circuit[c];
        request_words = request_words | words_by_circuit[c];
        request_slots = request_slots | slots_by_circuit[c];
        request_idle = request_idle | idle_by_circuit[c];
        request_target = request_target | target_by_circuit[c];
        request_clear = request_clear | clear_by_circuit[c];
        request_sequence = request_sequence | sequence_by_circuit[c];
        request_slot = request_slot | slot_by_circuit[c];
        request_word = request_word | word_by_circuit[c];
        request_mode = request_mode | mode_by_circuit[c];
        request_fresh = request_fresh | fresh_by_circuit[c];
        request_turn = request_turn | turn_by_circuit[c];
      end
    end
  end

  wire                   request_reset = !rst_n || request_clear;
  wire                   request_recentre = recentre_valid && recentre_circuit == request_index;
  wire                   request_finish = finish_valid && finish_circuit == request_index;
  wire [WORD_BITS-1:0]   recentre_word = WORD_BITS'(7'(recentre_slot) * 7'(words_by_circuit[recentre_circuit]));

  always_comb begin
    landing_row = request_row;
    landing_gain = 1'b0;
    if (request_finish && request_row[finish_slot] == FILLING) begin
      landing_row[finish_slot] = finish_good ? FULL : EMPTY;
      landing_gain = finish_good;
    end
    if (request_recentre || request_reset) begin
      for (int s = 0; s < SLOTS; s++) begin
        landing_row[s] = request_recentre && !request_reset && recentre_slot == 4'(s) ? FULL : EMPTY;
      end
    end
  end

  logic        stage_valid;
  logic        stage_in_range;
  logic        stage_enabled;
  logic        stage_fsync;
  logic [4:0]  stage_circuit;
  logic [6:0]  stage_payload;
  logic [3:0]  stage_words;
  logic [3:0]  stage_slots;
  logic [7:0]  stage_idle;
  logic [3:0]  stage_target;
  logic [3:0]  stage_fill;           // full slots in cycle 0
  logic        stage_gain;           // and their change at edge 1 by a finish
  logic        stage_mark;           // mark of the circuit at edge 1
  logic [3:0]  stage_mark_slot;
  logic [10:0] stage_base;
  logic [SLOTS-1:0][1:0] stage_row;  // slot states after the commands of edge 1
  logic        stage_recentre;       // re-centre of the circuit at edge 1
  logic [15:0] stage_sequence;
  logic [3:0]  stage_slot;
  logic [WORD_BITS-1:0] stage_word;
  logic [1:0]  stage_mode;
  turn_t       stage_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_in_range <= request_circuit < 6'(CIRCUITS);
    stage_enabled <= request_enable;
    stage_fsync <= request_fsync;
    stage_circuit <= request_index;
    stage_payload <= request_payload;
    stage_words <= request_words;
    stage_slots <= request_slots;
    stage_idle <= request_idle;
    stage_target <= request_target;
    stage_fill <= count_full(request_row);
    stage_gain <= landing_gain;
    stage_mark <= mark_valid && mark_circuit == request_index && !request_reset && !request_recentre;
    stage_mark_slot <= mark_slot;
    stage_base <= 11'(request_index) * 11'(DEPTH);
    stage_row <= landing_row;
    // An enable's clear in the same cycle wins over a re-centre, so a cleared circuit never starts to play.
    stage_recentre <= request_recentre && !request_reset;
    if (request_recentre && !request_reset) begin
      stage_sequence <= recentre_sequence;
      stage_slot <= recentre_slot;
      stage_word <= recentre_word;
      stage_mode <= WAITING;
      stage_turn <= '0;
    end else begin
      stage_sequence <= request_sequence;
      stage_slot <= request_slot;
      stage_word <= request_word;
      stage_mode <= request_reset ? IDLE : request_mode;
      stage_turn <= request_fresh ? '0 : request_turn;
    end
  end

  // TURN UPDATE, CYCLE 1
  // A finish presented in this cycle counts before the turn begin, a mark after it, so the playout wins a race
  // with a mark and the finished packet is played.
  logic [SLOTS-1:0][1:0] row;
  logic [15:0]           sequence_now;
  logic [3:0]            slot_now;
  logic [WORD_BITS-1:0]  word_now;
  logic [1:0]            mode_now;
  turn_t                 turn_now;

  logic                  previous_same;      // request of the previous cycle updated this circuit at edge 1
  logic [1:0]            previous_emptied;   // full slots that it emptied
  logic [SLOTS-1:0]      previous_slots;     // slots that it emptied
  logic [15:0]           previous_sequence;
  logic [3:0]            previous_slot;
  logic [WORD_BITS-1:0]  previous_word;
  turn_t                 previous_turn;

  logic [3:0]            fill;
  logic                  full_now;
  logic                  start;
  logic                  active;
  logic                  turn_begin;
  logic                  turn_end;
  logic                  skip_now;
  logic                  lost_now;
  logic                  read_now;
  logic [15:0]           sequence_next;
  logic [3:0]            slot_next;
  logic [WORD_BITS-1:0]  word_next;
  turn_t                 turn_next;
  logic [SLOTS-1:0]      emptied;
  logic [1:0]            emptied_full;
  logic [3:0]            fill_new;
  logic [14:0]           window_mask;

  wire [15:0] sequence_two_step = increment({sequence_now[15:1], 1'b1}) | {15'd0, sequence_now[0]};
  wire        finish_here = finish_valid && finish_good && finish_circuit == stage_circuit;
  wire        recentre_here = recentre_valid && recentre_circuit == stage_circuit;
  wire        clear_here = clear_by_circuit[stage_circuit];
  wire [3:0]  slot_plus_one = slot_now + 4'd1 == stage_slots ? 4'd0 : slot_now + 4'd1;
  wire [3:0]  slot_plus_two = slot_plus_one + 4'd1 == stage_slots ? 4'd0 : slot_plus_one + 4'd1;

  always_comb begin
    row = stage_row;
    for (int s = 0; s < SLOTS; s++) begin
      if (stage_mark && stage_mark_slot == 4'(s)) begin
        row[s] = FILLING;
      end
    end
    sequence_now = stage_sequence;
    slot_now = stage_slot;
    word_now = stage_word;
    mode_now = stage_mode;
    turn_now = stage_turn;
    if (previous_same) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (previous_slots[s]) begin
          row[s] = EMPTY;
        end
      end
      sequence_now = previous_sequence;
      slot_now = previous_slot;
      word_now = previous_word;
      mode_now = PLAYING;
      turn_now = previous_turn;
    end
  end

  always_comb begin
    fill = stage_fill + 4'(stage_gain) - 4'(stage_mark && stage_row[stage_mark_slot] == FULL);
    if (previous_same) begin
      fill = fill - 4'(previous_emptied);
    end
    if (stage_recentre) begin
      fill = 4'd1;
    end
    fill = fill + 4'(finish_here && row[finish_slot] == FILLING);
  end

  assign full_now = row[slot_now] == FULL || (finish_here && finish_slot == slot_now && row[slot_now] == FILLING);
  assign start = mode_now == WAITING && stage_fsync && fill >= stage_target;
  assign active = stage_valid && stage_in_range && stage_enabled && (mode_now == PLAYING || start);
  assign window_mask = 15'((16'd1 << cfg_playout_window) - 16'd1);

  always_comb begin
    turn_next = turn_now;
    turn_begin = turn_now.position == 6'd0;
    turn_end = turn_now.position == 6'(stage_payload - 7'd1);
    lost_now = 1'b0;
    skip_now = 1'b0;
    sequence_next = sequence_now;
    slot_next = slot_now;
    word_next = word_now;
    emptied = '0;
    fill_new = fill;

    // Turn begin
    if (turn_begin) begin
      if (turn_now.pause_next) begin
        turn_next.pause_turn = 1'b1;
        turn_next.idle_turn = 1'b1;
        turn_next.pause_next = 1'b0;
      end else begin
        turn_next.pause_turn = 1'b0;
        turn_next.idle_turn = !full_now;
        lost_now = !full_now;
        if (cfg_adapt) begin
          if (turn_now.window_count != 15'd0 && turn_now.window_fill < fill) begin
            fill_new = turn_now.window_fill;
          end
          turn_next.window_fill = fill_new;
          if ((turn_now.window_count & window_mask) == window_mask) begin
            turn_next.window_count = '0;
            if (fill_new > stage_target) begin
              turn_next.skip_next = 1'b1;
            end else if (fill_new == 4'd0) begin
              turn_next.pause_next = 1'b1;
            end
          end else begin
            turn_next.window_count = turn_now.window_count + 15'd1;
          end
        end else begin
          turn_next.window_count = '0;
        end
      end
    end
    read_now = !turn_next.idle_turn;

    // Byte advance
    if (!turn_end) begin
      turn_next.position = turn_now.position + 6'd1;
      if (!turn_next.pause_turn && turn_now.position[2:0] == 3'd7) begin
        word_next = word_now + WORD_BITS'(1);
      end
    end else begin
      turn_next.position = '0;
      turn_next.idle_turn = 1'b0;
      if (turn_next.pause_turn) begin
        turn_next.pause_turn = 1'b0;
      end else if (turn_now.skip_next) begin
        skip_now = 1'b1;
        turn_next.skip_next = 1'b0;
        sequence_next = sequence_two_step;
        slot_next = slot_plus_two;
        if (slot_plus_two == 4'd0) begin
          word_next = '0;
        end else if (slot_plus_one == 4'd0) begin
          word_next = WORD_BITS'(stage_words);
        end else begin
          word_next = word_now + WORD_BITS'(1) + WORD_BITS'(stage_words);
        end
      end else begin
        sequence_next = increment(sequence_now);
        slot_next = slot_plus_one;
        word_next = slot_plus_one == 4'd0 ? '0 : word_now + WORD_BITS'(1);
      end
    end

    // Slots that the playout empties
    if (lost_now || (turn_end && !turn_next.pause_turn && !turn_now.pause_turn)) begin
      emptied[slot_now] = 1'b1;
    end
    if (skip_now) begin
      emptied[slot_plus_one] = 1'b1;
    end
    emptied_full = 2'(turn_end && !turn_now.pause_turn && row[slot_now] == FULL) +
                   2'(skip_now && row[slot_plus_one] == FULL);
  end

  // A re-centre or a clear of the circuit in the same cycle wins over its update. A re-centre comes after the turn,
  // which was answered from the old state, so a lost turn still counts.
  wire update = active && !recentre_here && !clear_here;

  // CIRCUIT BANKS
  logic [CIRCUITS-1:0] update_hit;
  logic [CIRCUITS-1:0] recentre_hit;
  logic [CIRCUITS-1:0] reset_hit;
  logic [CIRCUITS-1:0] mark_hit;
  logic [CIRCUITS-1:0] finish_hit;


  for (genvar c = 0; c < CIRCUITS; c++) begin : g_circuit
    logic state_clock;
    logic slot_clock;

    assign update_hit[c] = update && stage_circuit == 5'(c);
    assign recentre_hit[c] = recentre_valid && recentre_circuit == 5'(c);
    assign reset_hit[c] = !rst_n || circuit_clear[c];
    assign mark_hit[c] = mark_valid && mark_circuit == 5'(c);
    assign finish_hit[c] = finish_valid && finish_circuit == 5'(c);

    ces_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (update_hit[c] || recentre_hit[c] || reset_hit[c]),
      .test_enable (scan_en),
      .gated_clock (state_clock)
    );

    logic [15:0]          sequence_q;
    logic [3:0]           slot_q;
    logic [WORD_BITS-1:0] word_q;
    logic [1:0]           mode_q;
    logic                 fresh_q;
    turn_t                turn_q;

    always_ff @(posedge state_clock) begin
      if (reset_hit[c]) begin
        sequence_q <= '0;
        slot_q <= '0;
        word_q <= '0;
        mode_q <= IDLE;
        fresh_q <= 1'b0;
      end else if (recentre_hit[c]) begin
        sequence_q <= recentre_sequence;
        slot_q <= recentre_slot;
        word_q <= recentre_word;
        mode_q <= WAITING;
        fresh_q <= 1'b1;
      end else begin
        sequence_q <= sequence_next;
        slot_q <= slot_next;
        word_q <= word_next;
        mode_q <= PLAYING;
        fresh_q <= 1'b0;
      end
    end

    // Turn state is cleared with the circuit, so that none of it is unknown after reset, and takes the shared next
    // value at every other opening; after a re-centre the fresh flag hides it until the next update.
    always_ff @(posedge state_clock) begin
      if (reset_hit[c]) begin
        turn_q <= '0;
      end else begin
        turn_q <= turn_next;
      end
    end

    assign play_sequence[c] = sequence_q;
    assign play_slot[c] = slot_q;
    assign word_bank[c] = word_q;
    assign mode_bank[c] = mode_q;
    assign fresh_bank[c] = fresh_q;
    assign turn_bank[c] = turn_q;

    // Slot states
    ces_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (update_hit[c] || recentre_hit[c] || reset_hit[c] || mark_hit[c] || finish_hit[c]),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic [1:0] state_q;
      logic [1:0] state_next;

      always_comb begin
        state_next = state_q;
        if (mark_hit[c] && mark_slot == 4'(s)) begin
          state_next = FILLING;
        end
        if (finish_hit[c] && finish_slot == 4'(s) && state_q == FILLING) begin
          state_next = finish_good ? FULL : EMPTY;
        end
        if (update_hit[c] && emptied[s]) begin
          state_next = EMPTY;
        end
        if (recentre_hit[c]) begin
          state_next = recentre_slot == 4'(s) ? FULL : EMPTY;
        end
      end

      always_ff @(posedge slot_clock) begin
        if (reset_hit[c]) begin
          state_q <= EMPTY;
        end else begin
          state_q <= state_next;
        end
      end

      assign slot_state[c][s] = state_q;
    end

    assign playing[c] = cfg_enable[c] && mode_bank[c] == PLAYING;
  end

  // ANSWER PIPELINE
  // Edge 2 presents the word address to the pair, edge 4 captures the word beside it, edge 5 holds the
  // selected byte there, and edges 6 and 7 carry it to the south band.
  wire [10:0] read_word = stage_base + 11'(word_now);

  logic       answer_valid [2:6];
  logic       answer_idle [2:4];
  logic [7:0] answer_byte [2:6];     // idle pattern until edge 4, then the answer
  logic [2:0] answer_lane [2:4];
  logic [1:0] answer_pair [2:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 2; k <= 6; k++) begin
        answer_valid[k] <= 1'b0;
      end
      jitter_read_enable <= '0;
      lost_valid <= 1'b0;
      ts_out_data <= 8'hff;
    end else begin
      answer_valid[2] <= stage_valid;
      for (int k = 3; k <= 6; k++) begin
        answer_valid[k] <= answer_valid[k-1];
      end
      for (int pair = 0; pair < 3; pair++) begin
        jitter_read_enable[pair] <= active && read_now && read_word[10:9] == 2'(pair);
      end
      lost_valid <= active && !clear_here && lost_now;
      if (answer_valid[6]) begin
        ts_out_data <= answer_byte[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    answer_idle[2] <= !(active && read_now);
    answer_byte[2] <= stage_in_range ? stage_idle : 8'hff;
    answer_lane[2] <= turn_now.position[2:0];
    answer_pair[2] <= read_word[10:9];
    for (int k = 3; k <= 4; k++) begin
      answer_idle[k] <= answer_idle[k-1];
      answer_byte[k] <= answer_byte[k-1];
      answer_lane[k] <= answer_lane[k-1];
      answer_pair[k] <= answer_pair[k-1];
    end
    answer_byte[5] <= answer_idle[4] ? answer_byte[4] : jitter_read_data[answer_pair[4]][8*answer_lane[4] +: 8];
    answer_byte[6] <= answer_byte[5];
    for (int pair = 0; pair < 3; pair++) begin
      jitter_read_row[pair] <= read_word[8:0];
    end
    lost_circuit <= stage_circuit;
    previous_same <= update && stage_circuit == request_index;
    previous_emptied <= emptied_full;
    previous_slots <= emptied;
    previous_sequence <= sequence_next;
    previous_slot <= slot_next;
    previous_word <= word_next;
    previous_turn <= turn_next;
  end

endmodule
