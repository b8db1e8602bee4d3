// Timeslot intake, frame alignment and byte packing of the ingress path.
module ces_segmenter #(
  parameter int CIRCUITS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      core_ready,
  input  logic [7:0]                ts_in_data,
  input  logic [5:0]                ts_in_circuit,
  input  logic                      ts_in_fsync,
  input  logic                      ts_in_valid,
  input  logic [CIRCUITS-1:0]       cfg_enable,
  input  logic [CIRCUITS-1:0][5:0]  cfg_timeslots,
  input  logic [CIRCUITS-1:0][6:0]  cfg_frames,
  input  logic [CIRCUITS-1:0][6:0]  cfg_payload,
  input  logic [CIRCUITS-1:0]       circuit_clear,
  input  logic [31:0]               time_count,
  output logic                      pack_write_enable,
  output logic [7:0]                pack_write_mask,
  output logic [8:0]                pack_write_row,
  output logic [63:0]               pack_write_data,
  output logic                      half_done_valid,
  output logic [4:0]                half_done_circuit,
  output logic                      half_done_half,
  input  logic                      half_free_valid,
  input  logic [4:0]                half_free_circuit,
  input  logic                      half_free_half,
  input  logic [4:0]                header_circuit,
  input  logic                      header_half,
  output logic [15:0]               header_sequence,
  output logic [31:0]               header_stamp,
  output logic [CIRCUITS-1:0][15:0] tx_sequence,
  output logic                      tx_overflow
);

  // PER-CIRCUIT STATE
  logic [CIRCUITS-1:0]            aligned;
  logic [CIRCUITS-1:0][1:0]       free;
  logic [CIRCUITS-1:0][5:0]       position;        // bytes gathered in the packet
  logic [CIRCUITS-1:0][4:0]       slot;            // timeslot within the frame
  logic [CIRCUITS-1:0]            half;            // half being filled
  logic [CIRCUITS-1:0]            dropping;        // packet has no half
  logic [CIRCUITS-1:0][15:0]      next_sequence;
  logic [CIRCUITS-1:0][31:0]      next_stamp;
  logic [CIRCUITS-1:0][1:0][15:0] half_sequence;
  logic [CIRCUITS-1:0][1:0][31:0] half_stamp;

  // INPUT REGISTER
  logic       in_valid;
  logic [4:0] in_circuit;
  logic [7:0] in_data;
  logic       in_fsync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ts_in_valid && core_ready && (ts_in_circuit < 6'(CIRCUITS));
    end
    in_circuit <= ts_in_circuit[4:0];
    in_data    <= ts_in_data;
    in_fsync   <= ts_in_fsync;
  end

  // CIRCUIT LOOKUP
  logic        sel_enable;
  logic        sel_clear;
  logic        sel_aligned;
  logic [1:0]  sel_free;
  logic [5:0]  sel_position;
  logic [4:0]  sel_slot;
  logic        sel_half;
  logic        sel_dropping;
  logic [5:0]  sel_timeslots;
  logic [6:0]  sel_frames;
  logic [6:0]  sel_payload;
  logic [15:0] sel_sequence;
  logic [31:0] sel_stamp;

  logic [CIRCUITS-1:0] in_select;

  // One-hot selection maps onto AND-OR cells better than a mux tree.
  always_comb begin
    for (int c = 0; c < CIRCUITS; c++) begin
      in_select[c] = (in_circuit == 5'(c));
    end
    sel_enable    = 1'b0;
    sel_clear     = 1'b0;
    sel_aligned   = 1'b0;
    sel_free      = '0;
    sel_position  = '0;
    sel_slot      = '0;
    sel_half      = 1'b0;
    sel_dropping  = 1'b0;
    sel_timeslots = '0;
    sel_frames    = '0;
    sel_payload   = '0;
    sel_sequence  = '0;
    sel_stamp     = '0;
    for (int c = 0; c < CIRCUITS; c++) begin
      sel_enable    = sel_enable    | (in_select[c] & cfg_enable[c]);
      sel_clear     = sel_clear     | (in_select[c] & circuit_clear[c]);
      sel_aligned   = sel_aligned   | (in_select[c] & aligned[c]);
      sel_free      = sel_free      | ({2{in_select[c]}} & free[c]);
      sel_position  = sel_position  | ({6{in_select[c]}} & position[c]);
      sel_slot      = sel_slot      | ({5{in_select[c]}} & slot[c]);
      sel_half      = sel_half      | (in_select[c] & half[c]);
      sel_dropping  = sel_dropping  | (in_select[c] & dropping[c]);
      sel_timeslots = sel_timeslots | ({6{in_select[c]}} & cfg_timeslots[c]);
      sel_frames    = sel_frames    | ({7{in_select[c]}} & cfg_frames[c]);
      sel_payload   = sel_payload   | ({7{in_select[c]}} & cfg_payload[c]);
      sel_sequence  = sel_sequence  | ({16{in_select[c]}} & next_sequence[c]);
      sel_stamp     = sel_stamp     | ({32{in_select[c]}} & next_stamp[c]);
    end
  end

  // BYTE POSITION
  logic       live;
  logic       accept;
  logic       start;
  logic       first;
  logic       holding;
  logic       allocate;
  logic       any_free;
  logic       pick;
  logic       use_half;
  logic       use_dropping;
  logic       load;
  logic       complete;
  logic [5:0] index;
  logic [6:0] count;
  logic [5:0] new_position;
  logic [4:0] slot_base;
  logic [5:0] slot_count;
  logic [4:0] new_slot;

  // A clear in this cycle wins over a byte of the same circuit.
  assign live     = in_valid && sel_enable && !sel_clear;
  assign accept   = live && (sel_aligned || in_fsync);
  assign start    = in_fsync && (!sel_aligned || sel_slot != 5'd0);
  assign holding  = sel_aligned && (sel_position != 6'd0) && !sel_dropping;
  assign first    = start || (sel_aligned && sel_position == 6'd0);
  assign allocate = first && !holding;
  assign any_free = |sel_free;
  assign pick     = !sel_free[0];

  assign use_half     = allocate ? pick : sel_half;
  assign use_dropping = allocate ? !any_free : sel_dropping;
  assign load         = accept && allocate && any_free;

  assign index        = start ? 6'd0 : sel_position;
  assign count        = {1'b0, index} + 7'd1;
  assign complete     = (count == sel_payload);
  assign new_position = complete ? 6'd0 : count[5:0];

  assign slot_base  = start ? 5'd0 : sel_slot;
  assign slot_count = {1'b0, slot_base} + 6'd1;
  assign new_slot   = (slot_count == sel_timeslots) ? 5'd0 : slot_count[4:0];

  // Frames x 9720 as (1215 x frames) x 8, with 1215 = 1024 + 128 + 64 - 1
  logic [16:0] frame_product;

  assign frame_product = {sel_frames, 10'd0} + {3'd0, sel_frames, 7'd0} + {4'd0, sel_frames, 6'd0}
                       - {10'd0, sel_frames};

  // WRITE STAGE
  logic        stage_load;
  logic [4:0]  stage_circuit;
  logic        stage_half;
  logic [15:0] stage_sequence;
  logic [31:0] stage_stamp;
  logic [16:0] stage_product;
  logic [7:0]  write_byte;
  logic        advance;
  logic [15:0] advanced_sequence;
  logic [31:0] advanced_stamp;

  // The sequence and stamp taken here serve only a byte that completes a packet. Such a byte never follows another
  // completion of its circuit in the next cycle, because a packet has at least 40 bytes, so no forwarding is needed.
  assign advance           = half_done_valid || tx_overflow;
  assign advanced_sequence = stage_sequence + 16'd1;
  assign advanced_stamp    = stage_stamp + {12'd0, stage_product, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_write_enable <= 1'b0;
      stage_load        <= 1'b0;
      half_done_valid   <= 1'b0;
      tx_overflow       <= 1'b0;
    end else begin
      pack_write_enable <= accept && !use_dropping;
      stage_load        <= load;
      half_done_valid   <= accept && complete && !use_dropping;
      tx_overflow       <= accept && complete && use_dropping;
    end
    pack_write_row <= {in_circuit, use_half, index[5:3]};
    pack_write_mask <= 8'd1 << index[2:0];
    write_byte <= in_data;
    stage_circuit <= in_circuit;
    stage_half <= use_half;
    stage_product <= frame_product;
    stage_sequence <= sel_sequence;
    stage_stamp <= sel_stamp;
  end

  assign pack_write_data   = {8{write_byte}};
  assign half_done_circuit = stage_circuit;
  assign half_done_half    = stage_half;

  // ALIGNMENT AND FREE HALVES
  always_ff @(posedge clk) begin
    for (int c = 0; c < CIRCUITS; c++) begin
      if (!rst_n || circuit_clear[c] || !cfg_enable[c]) begin
        aligned[c] <= 1'b0;
      end else if (accept && in_circuit == 5'(c)) begin
        aligned[c] <= 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        if (!rst_n || circuit_clear[c]) begin
          free[c][h] <= 1'b1;
        end else if (half_free_valid && half_free_circuit == 5'(c) && half_free_half == 1'(h)) begin
          free[c][h] <= 1'b1;
        end else if (load && in_circuit == 5'(c) && pick == 1'(h)) begin
          free[c][h] <= 1'b0;
        end
      end
    end
  end

  // GATED BANKS
  for (genvar c = 0; c < CIRCUITS; c++) begin : g_circuit
    logic        state_clock;
    logic        next_clock;
    logic        next_reset;
    logic [5:0]  position_q;
    logic [4:0]  slot_q;
    logic        half_q;
    logic        dropping_q;
    logic [15:0] sequence_q;
    logic [31:0] stamp_q;

    // The core reset opens the gate too, so that no register of the bank is unknown after reset, even where a
    // mapping does not keep the start and allocation selects ahead of the old value.
    ces_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (!rst_n || (accept && in_circuit == 5'(c))),
      .test_enable (scan_en),
      .gated_clock (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (!rst_n) begin
        position_q <= '0;
        slot_q     <= '0;
        half_q     <= 1'b0;
        dropping_q <= 1'b0;
      end else begin
        position_q <= new_position;
        slot_q     <= new_slot;
        half_q     <= use_half;
        dropping_q <= use_dropping;
      end
    end

    // Sequence and stamp of the next packet
    assign next_reset = !rst_n || circuit_clear[c];

    ces_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_reset || (advance && stage_circuit == 5'(c))),
      .test_enable (scan_en),
      .gated_clock (next_clock)
    );

    always_ff @(posedge next_clock) begin
      sequence_q <= next_reset ? 16'd0 : advanced_sequence;
      stamp_q    <= circuit_clear[c] ? time_count : advanced_stamp;
    end

    assign position[c]      = position_q;
    assign slot[c]          = slot_q;
    assign half[c]          = half_q;
    assign dropping[c]      = dropping_q;
    assign next_sequence[c] = sequence_q;
    assign next_stamp[c]    = stamp_q;
    assign tx_sequence[c]   = sequence_q;

    // Header of each half, taken when the half starts to fill
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_clock;
      logic [15:0] half_sequence_q;
      logic [31:0] half_stamp_q;

      ces_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (stage_load && stage_circuit == 5'(c) && stage_half == 1'(h)),
        .test_enable (scan_en),
        .gated_clock (half_clock)
      );

      always_ff @(posedge half_clock) begin
        half_sequence_q <= sequence_q;
        half_stamp_q    <= stamp_q;
      end

      assign half_sequence[c][h] = half_sequence_q;
      assign half_stamp[c][h]    = half_stamp_q;
    end
  end

  // HEADER READ
  logic [CIRCUITS-1:0][1:0] header_select;

  always_comb begin
    header_sequence = '0;
    header_stamp    = '0;
    for (int c = 0; c < CIRCUITS; c++) begin
      for (int h = 0; h < 2; h++) begin
        header_select[c][h] = (header_circuit == 5'(c)) && (header_half == 1'(h));
        header_sequence = header_sequence | ({16{header_select[c][h]}} & half_sequence[c][h]);
        header_stamp    = header_stamp    | ({32{header_select[c][h]}} & half_stamp[c][h]);
      end
    end
  end

endmodule
