// Register file of the CES block and core side of the APB handshake.
module ces_regs #(
  parameter int CIRCUITS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // APB HANDSHAKE
  input  logic                       apb_request,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                apb_address,   // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       apb_write,
  input  logic [31:0]                apb_wdata,
  output logic                       core_ack,
  output logic [31:0]                core_rdata,
  output logic                       core_error,
  output logic                       core_ready,

  // CONFIGURATION
  output logic [CIRCUITS-1:0]        cfg_enable,
  output logic [CIRCUITS-1:0][5:0]   cfg_timeslots,
  output logic [CIRCUITS-1:0][6:0]   cfg_frames,
  output logic [CIRCUITS-1:0][6:0]   cfg_payload,
  output logic [CIRCUITS-1:0][3:0]   cfg_words,
  output logic [CIRCUITS-1:0][3:0]   cfg_slots,
  output logic [CIRCUITS-1:0][6:0]   cfg_payload_type,
  output logic [CIRCUITS-1:0][7:0]   cfg_idle,
  output logic [CIRCUITS-1:0][3:0]   cfg_target,
  output logic [CIRCUITS-1:0]        circuit_clear,
  output logic [CIRCUITS-1:0]        circuit_discard,
  output logic [25:0]                cfg_ssrc_base,
  output logic [31:0]                cfg_freq_nominal,
  output logic [4:0]                 cfg_kp,
  output logic [4:0]                 cfg_ki,
  output logic [2:0]                 cfg_acr_window,
  output logic [3:0]                 cfg_playout_window,
  output logic                       cfg_adapt,
  output logic                       clear_active,
  output logic [7:0]                 clear_row,

  // STATUS
  input  logic [CIRCUITS-1:0]        acquired,
  input  logic [CIRCUITS-1:0]        playing,
  input  logic [CIRCUITS-1:0][15:0]  play_sequence,
  input  logic [CIRCUITS-1:0][15:0]  tx_sequence,
  input  logic [CIRCUITS-1:0]        circuit_busy,
  input  logic                       header_error,
  input  logic                       tx_overflow,
  output logic                       counter_read_request,
  output logic [7:0]                 counter_read_row,
  input  logic                       counter_read_done,
  input  logic [31:0]                counter_read_data
);

  localparam int DEPTH = ces_pkg::jitter_depth(CIRCUITS);
  localparam logic [31:0] ID_VALUE = {16'hCE50, 8'(CIRCUITS), 8'h01};

  // MEMORY CLEAR
  // The sweep starts in the first cycle after reset and core_ready rises when it ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_row    <= '0;
      core_ready   <= 1'b0;
    end else begin
      if (clear_active) begin
        clear_active <= (clear_row != 8'hFF);
      end else begin
        clear_active <= !core_ready;
      end
      if (clear_active) begin
        clear_row <= clear_row + 8'd1;
      end
      if (clear_active && (clear_row == 8'hFF)) begin
        core_ready <= 1'b1;
      end
    end
  end

  // REQUEST SYNCHRONIZER
  logic request_seen;

  ces_sync u_request_sync (
    .clk      (clk),
    .data_in  (apb_request),
    .data_out (request_seen)
  );

  // HANDSHAKE STATE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    GATHER,
    CHECK,
    COMMIT,
    COUNTER,
    ACK
  } access_state_t;

  access_state_t access_state;
  logic          access_start;
  logic          access_withdrawn;   // request fell during a counter read

  assign access_start = (access_state == IDLE) && request_seen && core_ready;

  // CAPTURED ACCESS
  // The held address, write flag and write data reach the core within one period of the request, which needs two more
  // edges through its ces_sync, so they are stable when taken here. Only these flops see the crossing, and every
  // later cycle decodes the local copy.
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_word  <= apb_address[11:2];
      access_write <= apb_write;
      access_wdata <= apb_wdata;
    end
  end

  // ADDRESS DECODE
  logic       per_circuit;
  logic [4:0] circuit;
  logic [3:0] offset;
  logic [2:0] global_index;
  logic       global_mapped;
  logic       circuit_mapped;

  assign per_circuit    = access_word[9];
  assign circuit        = access_word[8:4];
  assign offset         = access_word[3:0];
  assign global_index   = access_word[2:0];
  assign global_mapped  = (access_word[8:3] == 6'd0);
  assign circuit_mapped = (32'(circuit) < CIRCUITS);

  logic is_circuit_config;
  logic is_playout_config;
  logic is_circuit_status;
  logic is_tx_sequence;
  logic is_counter;
  logic is_global_rw;
  logic is_global_ro;
  logic mapped;

  assign is_circuit_config = per_circuit && circuit_mapped && (offset == 4'd0);
  assign is_playout_config = per_circuit && circuit_mapped && (offset == 4'd1);
  assign is_circuit_status = per_circuit && circuit_mapped && (offset == 4'd2);
  assign is_tx_sequence    = per_circuit && circuit_mapped && (offset == 4'd3);
  assign is_counter        = per_circuit && circuit_mapped && (offset >= 4'd8) && (offset <= 4'd13);
  assign is_global_rw      = !per_circuit && global_mapped && (global_index >= 3'd2) && (global_index <= 3'd5);
  assign is_global_ro      = !per_circuit && global_mapped && !is_global_rw;
  assign mapped = is_circuit_config || is_playout_config || is_circuit_status || is_tx_sequence || is_counter
               || is_global_rw || is_global_ro;

  // WRITTEN SHAPE
  logic [5:0]  written_timeslots;
  logic [6:0]  written_frames;
  logic [12:0] written_product;
  logic        written_enable;

  assign written_timeslots = {1'b0, access_wdata[12:8]} + 6'd1;
  assign written_frames    = {1'b0, access_wdata[21:16]} + 7'd1;
  assign written_product   = 13'(written_timeslots) * 13'(written_frames);
  assign written_enable    = access_wdata[0];

  // DECODE REGISTERS
  // The circuit is decoded to one bit per bank and the payload product of the written shape is formed in the
  // cycle after the capture.
  logic [CIRCUITS-1:0] circuit_select;
  logic [6:0]          product_payload;
  logic                product_legal;

  always_ff @(posedge clk) begin
    if (access_state == DECODE) begin
      for (int c = 0; c < CIRCUITS; c++) begin
        circuit_select[c] <= per_circuit && (circuit == 5'(c));
      end
      product_payload <= written_product[6:0];
      product_legal   <= (written_product >= 13'd40) && (written_product <= 13'd64);
    end
  end

  // SELECTED CIRCUIT
  logic        selected_enable;
  logic [5:0]  selected_timeslots;
  logic [6:0]  selected_frames;
  logic [6:0]  selected_payload_type;
  logic [7:0]  selected_idle;
  logic [3:0]  selected_target;
  logic [3:0]  selected_slots;
  logic        selected_acquired;
  logic        selected_playing;
  logic [15:0] selected_play_sequence;
  logic [15:0] selected_tx_sequence;
  logic        selected_busy;

  always_comb begin
    selected_enable        = 1'b0;
    selected_timeslots     = '0;
    selected_frames        = '0;
    selected_payload_type  = '0;
    selected_idle          = '0;
    selected_target        = '0;
    selected_slots         = '0;
    selected_acquired      = 1'b0;
    selected_playing       = 1'b0;
    selected_play_sequence = '0;
    selected_tx_sequence   = '0;
    selected_busy          = 1'b0;
    for (int c = 0; c < CIRCUITS; c++) begin
      selected_enable        |= circuit_select[c] && cfg_enable[c];
      selected_timeslots     |= {6{circuit_select[c]}} & cfg_timeslots[c];
      selected_frames        |= {7{circuit_select[c]}} & cfg_frames[c];
      selected_payload_type  |= {7{circuit_select[c]}} & cfg_payload_type[c];
      selected_idle          |= {8{circuit_select[c]}} & cfg_idle[c];
      selected_target        |= {4{circuit_select[c]}} & cfg_target[c];
      selected_slots         |= {4{circuit_select[c]}} & cfg_slots[c];
      selected_acquired      |= circuit_select[c] && acquired[c];
      selected_playing       |= circuit_select[c] && playing[c];
      selected_play_sequence |= {16{circuit_select[c]}} & play_sequence[c];
      selected_tx_sequence   |= {16{circuit_select[c]}} & tx_sequence[c];
      selected_busy          |= circuit_select[c] && circuit_busy[c];
    end
  end

  // GROUP READ WORD
  logic [31:0] header_errors;
  logic [31:0] tx_overflows;
  logic [31:0] global_rdata;
  logic [31:0] circuit_rdata;

  always_comb begin
    case (global_index)
      3'd0:    global_rdata = ID_VALUE;
      3'd1:    global_rdata = {31'd0, core_ready};
      3'd2:    global_rdata = {cfg_ssrc_base, 6'd0};
      3'd3:    global_rdata = cfg_freq_nominal;
      3'd4:    global_rdata = {13'd0, cfg_acr_window, 3'd0, cfg_ki, 3'd0, cfg_kp};
      3'd5:    global_rdata = {27'd0, cfg_adapt, cfg_playout_window};
      3'd6:    global_rdata = header_errors;
      default: global_rdata = tx_overflows;
    endcase
  end

  // TIMESLOTS and FRAMES are gathered as stored (1 to 32 and 1 to 64) and turned into their fields only in the check
  // cycle, which keeps the subtraction out of the selection cycle.
  always_comb begin
    case (offset[1:0])
      2'd0: circuit_rdata = {1'b0, selected_payload_type, 1'b0, selected_frames, 2'd0, selected_timeslots, 7'd0,
                             selected_enable};
      2'd1: circuit_rdata = {20'd0, selected_target, selected_idle};
      2'd2: circuit_rdata = {selected_play_sequence, 8'd0, selected_slots, 1'b0, selected_playing,
                             selected_acquired, selected_enable};
      default: circuit_rdata = {16'd0, selected_tx_sequence};
    endcase
  end

  // Slot size and ring length of the written payload, zero where it cannot be enabled
  logic [3:0] written_words;
  logic [3:0] written_slots;

  always_comb begin
    written_words = product_payload[6:3] + {3'd0, (product_payload[2:0] != 3'd0)};
    case (written_words)
      4'd5:    written_slots = 4'(DEPTH / 5);
      4'd6:    written_slots = 4'(DEPTH / 6);
      4'd7:    written_slots = 4'(DEPTH / 7);
      4'd8:    written_slots = 4'(DEPTH / 8);
      default: written_slots = 4'd0;
    endcase
    if (!product_legal) begin
      written_words = 4'd0;
      written_slots = 4'd0;
    end
  end

  // GATHER REGISTERS
  // The selected circuit's state, the read word and the ring of the written shape are registered in the cycle
  // after the decode, and the checks use these copies in the next cycle.
  logic [31:0] read_word;
  logic        gathered_enable;
  logic [3:0]  gathered_target;
  logic [3:0]  gathered_slots;
  logic        gathered_busy;
  logic        shape_changed;
  logic [3:0]  product_words;
  logic [3:0]  product_slots;

  always_ff @(posedge clk) begin
    if (access_state == GATHER) begin
      read_word       <= per_circuit ? circuit_rdata : global_rdata;
      gathered_enable <= selected_enable;
      gathered_target <= selected_target;
      gathered_slots  <= selected_slots;
      gathered_busy   <= selected_busy;
      shape_changed   <= (written_timeslots != selected_timeslots) || (written_frames != selected_frames);
      product_words   <= written_words;
      product_slots   <= written_slots;
    end
  end

  // WRITE CHECKS
  logic enable_allowed;
  logic config_allowed;
  logic playout_allowed;

  assign enable_allowed = product_legal && (gathered_target != 4'd0) && (gathered_target < product_slots)
                       && !gathered_busy;

  always_comb begin
    if (gathered_enable && written_enable) begin
      config_allowed = !shape_changed;
    end else if (written_enable) begin
      config_allowed = enable_allowed;
    end else begin
      config_allowed = 1'b1;
    end
  end

  assign playout_allowed = !gathered_enable
                        || ((access_wdata[11:8] != 4'd0) && (access_wdata[11:8] < gathered_slots));

  // ACCESS OUTCOME
  logic access_error;

  always_comb begin
    if (!mapped) begin
      access_error = 1'b1;
    end else if (access_write) begin
      if (is_circuit_config) begin
        access_error = !config_allowed;
      end else if (is_playout_config) begin
        access_error = !playout_allowed;
      end else begin
        access_error = !is_global_rw;
      end
    end else begin
      access_error = 1'b0;
    end
  end

  // READ RESULT
  logic [31:0] read_result;

  always_comb begin
    read_result = read_word;
    if (is_circuit_config) begin
      read_result[13:8]  = {1'b0, 5'(read_word[13:8] - 6'd1)};
      read_result[22:16] = {1'b0, 6'(read_word[22:16] - 7'd1)};
    end
    if (access_write || access_error) begin
      read_result = 32'd0;
    end
  end

  // Read data and error are final at the end of the check cycle, one cycle before the acknowledge.
  logic write_pending;

  always_ff @(posedge clk) begin
    if (access_state == CHECK) begin
      core_rdata    <= read_result;
      core_error    <= access_error;
      write_pending <= access_write && !access_error;
    end else if ((access_state == COUNTER) && counter_read_done) begin
      core_rdata <= counter_read_data;
      core_error <= 1'b0;
    end
  end

  // A write is performed in the commit cycle only while the request is still up, and the acknowledge rises at the
  // same edge.
  logic perform;
  logic config_write;
  logic playout_write;
  logic global_write;
  logic counter_start;

  assign perform       = (access_state == COMMIT) && request_seen;
  assign config_write  = perform && write_pending && per_circuit && (offset[1:0] == 2'd0);
  assign playout_write = perform && write_pending && per_circuit && (offset[1:0] == 2'd1);
  assign global_write  = perform && write_pending && !per_circuit;
  assign counter_start = (access_state == DECODE) && !access_write && is_counter;

  // HANDSHAKE
  // A counter read goes to the context from the decode cycle. Other accesses gather the circuit's state, are
  // checked, and are performed in the commit cycle. A request that falls before it is performed, or during a
  // counter read, is dropped without an acknowledge, so a reset of the pclk side leaves no stale acknowledge for its
  // next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state         <= IDLE;
      access_withdrawn     <= 1'b0;
      core_ack             <= 1'b0;
      counter_read_request <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          access_withdrawn <= 1'b0;
          if (access_start) begin
            access_state <= DECODE;
          end
        end
        DECODE: begin
          if (counter_start) begin
            access_state         <= COUNTER;
            counter_read_request <= 1'b1;
          end else begin
            access_state <= GATHER;
          end
        end
        GATHER: begin
          access_state <= CHECK;
        end
        CHECK: begin
          access_state <= COMMIT;
        end
        COMMIT: begin
          if (perform) begin
            access_state <= ACK;
            core_ack     <= 1'b1;
          end else begin
            access_state <= IDLE;
          end
        end
        COUNTER: begin
          if (!request_seen) begin
            access_withdrawn <= 1'b1;
          end
          if (counter_read_done) begin
            counter_read_request <= 1'b0;
            if (access_withdrawn || !request_seen) begin
              access_state <= IDLE;
            end else begin
              access_state <= ACK;
              core_ack     <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            access_state <= IDLE;
            core_ack     <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (counter_start) begin
      counter_read_row <= {circuit, offset[2:0] + 3'd2};
    end
  end

  // GLOBAL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ssrc_base      <= '0;
      cfg_freq_nominal   <= '0;
      cfg_kp             <= '0;
      cfg_ki             <= '0;
      cfg_acr_window     <= '0;
      cfg_playout_window <= '0;
      cfg_adapt          <= 1'b0;
    end else if (global_write) begin
      case (global_index)
        3'd2: cfg_ssrc_base <= access_wdata[31:6];
        3'd3: cfg_freq_nominal <= access_wdata;
        3'd4: begin
          cfg_kp         <= access_wdata[4:0];
          cfg_ki         <= access_wdata[12:8];
          cfg_acr_window <= access_wdata[18:16];
        end
        default: begin
          cfg_playout_window <= access_wdata[3:0];
          cfg_adapt          <= access_wdata[4];
        end
      endcase
    end
  end

  // GLOBAL COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_errors <= '0;
      tx_overflows  <= '0;
    end else begin
      if (header_error) begin
        header_errors <= header_errors + 32'd1;
      end
      if (tx_overflow) begin
        tx_overflows <= tx_overflows + 32'd1;
      end
    end
  end

  // ENABLE AND DISABLE PULSES
  // The circuit select of the access still holds in the cycle of the pulse, because only the next access loads it.
  logic clear_pulse;
  logic discard_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pulse   <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      clear_pulse   <= config_write && !gathered_enable && written_enable;
      discard_pulse <= config_write && gathered_enable && !written_enable;
    end
  end

  for (genvar c = 0; c < CIRCUITS; c++) begin : g_event
    assign circuit_clear[c]   = clear_pulse && circuit_select[c];
    assign circuit_discard[c] = discard_pulse && circuit_select[c];
  end

  // CIRCUIT BANK DATA
  // Every bank loads from these shared buses through its own clock gate. In reset all gates open and the buses carry
  // the reset values, so the bank flops need no reset logic of their own.
  logic       bus_enable;
  logic [5:0] bus_timeslots;
  logic [6:0] bus_frames;
  logic [6:0] bus_payload;
  logic [3:0] bus_words;
  logic [3:0] bus_slots;
  logic [6:0] bus_payload_type;
  logic [7:0] bus_idle;
  logic [3:0] bus_target;

  always_comb begin
    if (!rst_n) begin
      bus_enable       = 1'b0;
      bus_timeslots    = 6'd1;
      bus_frames       = 7'd1;
      bus_payload      = 7'd0;
      bus_words        = 4'd0;
      bus_slots        = 4'd0;
      bus_payload_type = 7'd0;
      bus_idle         = 8'hFF;
      bus_target       = 4'd1;
    end else begin
      bus_enable       = written_enable;
      bus_timeslots    = written_timeslots;
      bus_frames       = written_frames;
      bus_payload      = product_legal ? product_payload : 7'd0;
      bus_words        = product_words;
      bus_slots        = product_slots;
      bus_payload_type = access_wdata[30:24];
      bus_idle         = access_wdata[7:0];
      bus_target       = access_wdata[11:8];
    end
  end

  // CIRCUIT BANKS
  for (genvar c = 0; c < CIRCUITS; c++) begin : g_circuit
    logic config_clock;
    logic playout_clock;
    logic config_load;
    logic playout_load;

    assign config_load  = !rst_n || (config_write && circuit_select[c]);
    assign playout_load = !rst_n || (playout_write && circuit_select[c]);

    ces_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load),
      .test_enable (scan_en),
      .gated_clock (config_clock)
    );

    ces_clock_gate u_playout_gate (
      .clk         (clk),
      .enable      (playout_load),
      .test_enable (scan_en),
      .gated_clock (playout_clock)
    );

    logic       enable;
    logic [5:0] timeslots;
    logic [6:0] frames;
    logic [6:0] payload;
    logic [3:0] words;
    logic [3:0] slots;
    logic [6:0] payload_type;
    logic [7:0] idle;
    logic [3:0] target;

    always_ff @(posedge config_clock) begin
      enable       <= bus_enable;
      timeslots    <= bus_timeslots;
      frames       <= bus_frames;
      payload      <= bus_payload;
      words        <= bus_words;
      slots        <= bus_slots;
      payload_type <= bus_payload_type;
    end

    always_ff @(posedge playout_clock) begin
      idle   <= bus_idle;
      target <= bus_target;
    end

    assign cfg_enable[c]       = enable;
    assign cfg_timeslots[c]    = timeslots;
    assign cfg_frames[c]       = frames;
    assign cfg_payload[c]      = payload;
    assign cfg_words[c]        = words;
    assign cfg_slots[c]        = slots;
    assign cfg_payload_type[c] = payload_type;
    assign cfg_idle[c]         = idle;
    assign cfg_target[c]       = target;
  end

endmodule
