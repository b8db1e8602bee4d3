// Queue of complete halves and the packet stream toward the fabric.
module ces_packetizer #(
  parameter int CIRCUITS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_ready,
  input  logic [CIRCUITS-1:0][6:0] cfg_payload,
  input  logic [CIRCUITS-1:0][3:0] cfg_words,
  input  logic [CIRCUITS-1:0][6:0] cfg_payload_type,
  input  logic [25:0]              cfg_ssrc_base,
  input  logic [CIRCUITS-1:0]      circuit_discard,
  output logic [CIRCUITS-1:0]      circuit_busy,
  input  logic                     half_done_valid,
  input  logic [4:0]               half_done_circuit,
  input  logic                     half_done_half,
  output logic                     half_free_valid,
  output logic [4:0]               half_free_circuit,
  output logic                     half_free_half,
  output logic [4:0]               header_circuit,
  output logic                     header_half,
  input  logic [15:0]              header_sequence,
  input  logic [31:0]              header_stamp,
  output logic                     pack_read_enable,
  output logic [8:0]               pack_read_row,
  input  logic [63:0]              pack_read_data,
  output logic [63:0]              psn_out_data,
  output logic [7:0]               psn_out_keep,
  output logic                     psn_out_last,
  output logic                     psn_out_valid,
  input  logic                     psn_out_ready
);

  localparam int DEPTH = 2 * CIRCUITS;

  localparam logic [1:0] KIND_HEADER0 = 2'd0;
  localparam logic [1:0] KIND_HEADER1 = 2'd1;
  localparam logic [1:0] KIND_PAYLOAD = 2'd2;

  // Beats issued and not yet taken by the fabric: address, macro, capture and three output entries
  localparam logic [2:0] CREDITS = 3'd4;

  // HALF QUEUE
  // Entries are {circuit, half}, oldest at index 0. Valid entries form a run from index 0.
  logic [DEPTH-1:0][5:0]    queue_entry;
  logic [DEPTH-1:0]         queue_valid;
  logic [CIRCUITS-1:0][1:0] queued;
  logic [DEPTH-1:0]         shift;
  logic [DEPTH-1:0][5:0]    shifted_entry;
  logic [DEPTH-1:0]         shifted_valid;
  logic [DEPTH-1:0]         push_here;
  logic                     pop;
  logic                     start;
  logic                     staged_valid;      // oldest half, out of the queue and not yet started
  logic [5:0]               staged_entry;

  assign header_circuit = staged_entry[5:1];
  assign header_half    = staged_entry[0];

  // DISCARD
  // One circuit at a time and one half per step. The entry is found in one cycle and removed in the next, which
  // keeps the compare apart from the shift. Nothing moves in between, because the queue and the staged half wait
  // while a discard is pending.
  localparam int LEVELS = $clog2(CIRCUITS);

  logic [CIRCUITS-1:0] discard_pending;
  logic                discard_key_valid;
  logic [4:0]          discard_circuit;
  logic                discard_half;
  logic                pending_found;
  logic [4:0]          pending_circuit;
  logic [DEPTH-1:0]    match;
  logic                match_found;
  logic                staged_match;
  logic [5:0]          match_index;
  logic                found_valid;        // match result held for the removal
  logic                found_entry;
  logic                found_staged;
  logic [5:0]          found_index;
  logic                discard_remove;
  logic                discard_step;
  logic                discard_busy;
  logic                completion_pending;

  // Lowest pending circuit by a balanced tree
  always_comb begin
    logic [(1 << LEVELS)-1:0]      level_found;
    logic [(1 << LEVELS)-1:0][4:0] level_circuit;
    level_found = '0;
    level_found[CIRCUITS-1:0] = discard_pending;
    for (int i = 0; i < (1 << LEVELS); i++) begin
      level_circuit[i] = 5'(i);
    end
    for (int s = 0; s < LEVELS; s++) begin
      for (int i = 0; i < (1 << (LEVELS - s - 1)); i++) begin
        level_circuit[i] = level_found[2*i] ? level_circuit[2*i] : level_circuit[2*i+1];
        level_found[i]   = level_found[2*i] || level_found[2*i+1];
      end
    end
    pending_found   = level_found[0];
    pending_circuit = level_circuit[0];
  end

  // A half is queued at most once, so at most one entry matches
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = queue_valid[i] && (queue_entry[i] == {discard_circuit, discard_half});
  end

  assign staged_match = staged_valid && (staged_entry == {discard_circuit, discard_half});

  always_comb begin
    match_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match_index = match_index | ({6{match[i]}} & 6'(i));
    end
  end

  assign match_found    = (|match) || staged_match;
  assign discard_remove = found_valid && found_entry && !completion_pending;
  assign discard_step   = found_valid && !(found_entry && completion_pending);
  assign discard_busy   = (|discard_pending) || (|circuit_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_pending   <= '0;
      discard_key_valid <= 1'b0;
      found_valid       <= 1'b0;
    end else begin
      for (int c = 0; c < CIRCUITS; c++) begin
        if (circuit_discard[c]) begin
          discard_pending[c] <= 1'b1;
        end else if (discard_step && discard_half && discard_circuit == 5'(c)) begin
          discard_pending[c] <= 1'b0;
        end
      end
      if (!discard_key_valid) begin
        discard_key_valid <= pending_found;
      end else if (discard_step && discard_half) begin
        discard_key_valid <= 1'b0;
      end
      if (discard_step) begin
        found_valid <= 1'b0;
      end else if (discard_key_valid && !found_valid) begin
        found_valid <= 1'b1;
      end
    end
    if (!discard_key_valid) begin
      discard_circuit <= pending_circuit;
      discard_half    <= 1'b0;
    end else if (discard_step) begin
      discard_half <= 1'b1;
    end
    if (!found_valid) begin
      found_entry  <= match_found;
      found_staged <= staged_match;
      found_index  <= match_index;
    end
  end

  // QUEUE UPDATE
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    if (i == DEPTH - 1) begin : g_top
      assign shift[i]         = pop || (discard_remove && !found_staged);
      assign shifted_entry[i] = queue_entry[i];
      assign shifted_valid[i] = shift[i] ? 1'b0 : queue_valid[i];
    end else begin : g_below
      assign shift[i]         = pop || (discard_remove && !found_staged && found_index <= 6'(i));
      assign shifted_entry[i] = shift[i] ? queue_entry[i+1] : queue_entry[i];
      assign shifted_valid[i] = shift[i] ? queue_valid[i+1] : queue_valid[i];
    end
    if (i == 0) begin : g_bottom
      assign push_here[i] = half_done_valid && !shifted_valid[i];
    end else begin : g_above
      assign push_here[i] = half_done_valid && !shifted_valid[i] && shifted_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | push_here;
    end
    for (int i = 0; i < DEPTH; i++) begin
      queue_entry[i] <= push_here[i] ? {half_done_circuit, half_done_half} : shifted_entry[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CIRCUITS; c++) begin
      for (int h = 0; h < 2; h++) begin
        if (!rst_n) begin
          queued[c][h] <= 1'b0;
        end else if (half_done_valid && half_done_circuit == 5'(c) && half_done_half == 1'(h)) begin
          queued[c][h] <= 1'b1;
        end else if (start && staged_entry == {5'(c), 1'(h)}) begin
          queued[c][h] <= 1'b0;
        end else if (discard_remove && discard_circuit == 5'(c) && discard_half == 1'(h)) begin
          queued[c][h] <= 1'b0;
        end
      end
    end
  end

  // SENDER
  logic        active;
  logic [3:0]  beat;                // 0 and 1 are the header beats
  logic [4:0]  current_circuit;
  logic        current_half;
  logic [15:0] current_sequence;
  logic [31:0] current_stamp;
  logic [6:0]  current_type;
  logic [3:0]  current_words;
  logic [7:0]  current_keep;
  logic [2:0]  outstanding;
  logic        transfer;
  logic        issue;
  logic        last_beat;
  logic [2:0]  word;
  logic [4:0]  staged_circuit;
  logic [6:0]  last_bytes;
  logic [7:0]  staged_keep;

  assign transfer  = psn_out_valid && psn_out_ready;
  assign issue     = active && (outstanding != CREDITS || transfer);
  assign last_beat = (beat == current_words + 4'd1);
  assign word      = 3'(beat - 4'd2);

  // The staged half is taken from the queue independently of psn_out_ready, which keeps the port off the shift.
  // A half starts only while the port moves or is empty, so under back pressure a disable still finds the next half
  // staged and discards it, rather than sending a packet that was never offered.
  assign pop   = queue_valid[0] && !staged_valid && !discard_busy;
  assign start = staged_valid && core_ready && !discard_busy && (!active || (issue && last_beat)) &&
                 (transfer || outstanding == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (pop) begin
      staged_valid <= 1'b1;
    end else if (start || (discard_remove && found_staged)) begin
      staged_valid <= 1'b0;
    end
    if (pop) begin
      staged_entry <= queue_entry[0];
    end
  end

  // Bytes in the last payload beat of the staged half
  assign staged_circuit = staged_entry[5:1];
  assign last_bytes     = cfg_payload[staged_circuit] - {cfg_words[staged_circuit] - 4'd1, 3'd0};

  for (genvar b = 0; b < 8; b++) begin : g_keep
    assign staged_keep[b] = (last_bytes > 7'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (issue && last_beat) begin
        active <= 1'b0;
      end
      outstanding <= outstanding + 3'(issue) - 3'(transfer);
    end
    if (start) begin
      beat             <= 4'd0;
      current_circuit  <= staged_circuit;
      current_half     <= staged_entry[0];
      current_sequence <= header_sequence;
      current_stamp    <= header_stamp;
      current_type     <= cfg_payload_type[staged_circuit];
      current_words    <= cfg_words[staged_circuit];
      current_keep     <= staged_keep;
    end else if (issue) begin
      beat <= beat + 4'd1;
    end
  end

  // LEAVING HALF
  // The half is handed back only when its last beat has left the port, not when its last word is read, because a
  // first byte that arrives while that beat waits for the fabric must still find the half busy.
  logic       tail_valid;
  logic [4:0] tail_circuit;
  logic       tail_half;
  logic [7:0] tail_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid         <= 1'b0;
      completion_pending <= 1'b0;
      half_free_valid    <= 1'b0;
    end else begin
      if (issue && last_beat) begin
        tail_valid <= 1'b1;
      end else if (transfer && psn_out_last) begin
        tail_valid <= 1'b0;
      end
      completion_pending <= transfer && psn_out_last;
      half_free_valid    <= completion_pending || discard_remove;
    end
    if (issue && last_beat) begin
      tail_circuit <= current_circuit;
      tail_half    <= current_half;
      tail_keep    <= current_keep;
    end
    if (completion_pending) begin
      half_free_circuit <= tail_circuit;
      half_free_half    <= tail_half;
    end else begin
      half_free_circuit <= discard_circuit;
      half_free_half    <= discard_half;
    end
  end

  for (genvar c = 0; c < CIRCUITS; c++) begin : g_busy
    assign circuit_busy[c] = (queued[c] != 2'b00) || (active && current_circuit == 5'(c))
                          || (tail_valid && tail_circuit == 5'(c));
  end

  // READ PIPELINE
  // Issue, macro access and capture, in step with the packing read port
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic       issue_last;
  logic       access_valid;
  logic [1:0] access_kind;
  logic       access_last;
  logic       capture_valid;
  logic [1:0] capture_kind;
  logic       capture_last;
  logic       capture_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      pack_read_enable <= 1'b0;
      access_valid     <= 1'b0;
      capture_valid    <= 1'b0;
    end else begin
      issue_valid      <= issue;
      pack_read_enable <= issue && (beat >= 4'd2);
      access_valid     <= issue_valid;
      if (access_valid) begin
        capture_valid <= 1'b1;
      end else if (capture_take) begin
        capture_valid <= 1'b0;
      end
    end
    if (beat == 4'd0) begin
      issue_kind <= KIND_HEADER0;
    end else if (beat == 4'd1) begin
      issue_kind <= KIND_HEADER1;
    end else begin
      issue_kind <= KIND_PAYLOAD;
    end
    issue_last    <= last_beat;
    pack_read_row <= {current_circuit, current_half, word};
    access_kind   <= issue_kind;
    access_last   <= issue_last;
    if (access_valid) begin
      capture_kind <= access_kind;
      capture_last <= access_last;
    end
  end

  // BEAT ASSEMBLY
  logic [63:0] header0;
  logic [63:0] header1;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;

  assign header0 = {current_sequence[7:0], current_sequence[15:8], 1'b0, current_type, 8'h80,
                    current_sequence[7:0], current_sequence[15:8], 16'h0000};
  assign header1 = {cfg_ssrc_base[1:0], 1'b0, current_circuit, cfg_ssrc_base[9:2], cfg_ssrc_base[17:10],
                    cfg_ssrc_base[25:18], current_stamp[7:0], current_stamp[15:8], current_stamp[23:16],
                    current_stamp[31:24]};

  always_comb begin
    case (capture_kind)
      KIND_HEADER0: beat_data = header0;
      KIND_HEADER1: beat_data = header1;
      default:      beat_data = pack_read_data;
    endcase
  end

  assign beat_keep = (capture_kind == KIND_PAYLOAD && capture_last) ? tail_keep : 8'hff;

  // OUTPUT QUEUE
  // Entry 0 drives the port and entries 1 and 2 are the skid buffer.
  logic [2:0]       out_valid;
  logic [2:0][63:0] out_data;
  logic [2:0][7:0]  out_keep;
  logic [2:0]       out_last;
  logic [2:0]       kept_valid;
  logic [2:0]       load_here;

  assign capture_take = capture_valid && (transfer || !out_valid[2]);

  for (genvar j = 0; j < 3; j++) begin : g_out
    if (j == 2) begin : g_top
      assign kept_valid[j] = transfer ? 1'b0 : out_valid[j];
    end else begin : g_below
      assign kept_valid[j] = transfer ? out_valid[j+1] : out_valid[j];
    end
    if (j == 0) begin : g_bottom
      assign load_here[j] = capture_take && !kept_valid[j];
    end else begin : g_above
      assign load_here[j] = capture_take && !kept_valid[j] && kept_valid[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= kept_valid | load_here;
    end
  end

  // Keep and last are control outputs, so they are reset and never shift in
  // an unknown value; the data needs no reset.
  for (genvar j = 0; j < 3; j++) begin : g_entry
    always_ff @(posedge clk) begin
      if (load_here[j]) begin
        out_data[j] <= beat_data;
      end else if (transfer && j < 2) begin
        out_data[j] <= out_data[(j+1)%3];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_keep[j] <= '0;
        out_last[j] <= 1'b0;
      end else if (load_here[j]) begin
        out_keep[j] <= beat_keep;
        out_last[j] <= capture_last;
      end else if (transfer && j < 2) begin
        out_keep[j] <= out_keep[(j+1)%3];
        out_last[j] <= out_last[(j+1)%3];
      end
    end
  end

  assign psn_out_data  = out_data[0];
  assign psn_out_keep  = out_keep[0];
  assign psn_out_last  = out_last[0];
  assign psn_out_valid = out_valid[0];

endmodule
