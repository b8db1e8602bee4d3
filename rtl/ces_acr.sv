// ACR engine: packet delay, window minimum, PI loop filter and frequency words.
module ces_acr #(
  parameter int CIRCUITS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // CONFIGURATION
  input  logic [CIRCUITS-1:0][6:0]  cfg_frames,
  input  logic [31:0]               cfg_freq_nominal,
  input  logic [4:0]                cfg_kp,
  input  logic [4:0]                cfg_ki,
  input  logic [2:0]                cfg_acr_window,
  input  logic [CIRCUITS-1:0]       circuit_clear,
  input  logic                      clear_active,
  input  logic [7:0]                clear_row,

  // UPDATES FROM THE REASSEMBLER
  input  logic                      acr_start,
  input  logic [4:0]                acr_circuit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               acr_arrival,   // the delay keeps bits 23:0
  input  logic [31:0]               acr_stamp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      acr_verdict,
  input  logic                      acr_accept,
  input  logic                      acr_recentre,
  input  logic                      acr_end,
  input  logic                      acr_end_good,

  // ACR STATE MEMORY
  output logic                      acr_p0_enable,
  output logic                      acr_p0_write,
  output logic [7:0]                acr_p0_row,
  output logic [31:0]               acr_p0_wdata,
  input  logic [31:0]               acr_p0_rdata,
  output logic                      acr_p1_enable,
  output logic [7:0]                acr_p1_row,
  input  logic [31:0]               acr_p1_rdata,

  // FREQUENCY WORDS
  output logic [31:0]               freq_word,
  output logic [5:0]                freq_circuit,
  output logic                      freq_valid
);

  localparam logic [47:0] INTEGRATOR_MAX = {1'b0, {47{1'b1}}};
  localparam logic [47:0] INTEGRATOR_MIN = {1'b1, {47{1'b0}}};
  localparam logic [31:0] CONTROL_MAX    = {1'b0, {31{1'b1}}};
  localparam logic [31:0] CONTROL_MIN    = {1'b1, {31{1'b0}}};

  // State words: 0 count and minimum, 1 reference, 2 integrator low, 3 integrator high
  localparam logic [1:0] WORD_WINDOW    = 2'd0;
  localparam logic [1:0] WORD_REFERENCE = 2'd1;
  localparam logic [1:0] WORD_LOW       = 2'd2;
  localparam logic [1:0] WORD_HIGH      = 2'd3;

  // Gain shift of the 32-bit error, saturated to 48 bits
  function automatic logic [47:0] scale_error(input logic [31:0] error, input logic [4:0] shift);
    logic [62:0] wide;
    wide = {{31{error[31]}}, error} << shift;
    if ((&wide[62:47]) || !(|wide[62:47])) begin
      return wide[47:0];
    end
    return error[31] ? INTEGRATOR_MIN : INTEGRATOR_MAX;
  endfunction

  // Sum and carry vectors of three addends
  function automatic logic [99:0] carry_save(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
    logic [49:0] sum_bits;
    logic [48:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x[48:0] & y[48:0]) | (x[48:0] & z[48:0]) | (y[48:0] & z[48:0]);
    return {sum_bits, carry_bits, 1'b0};
  endfunction

  logic bad_end;
  logic good_end;
  logic commit;
  logic undo_start;

  assign bad_end  = acr_end && !acr_end_good;
  assign good_end = acr_end && acr_end_good;

  // UPDATE PIPELINE
  // stage[k] marks the live update k cycles after its acr_start. A bad end or a refused verdict stops it before
  // stage 4, and a bad end once the writes have begun cancels the write stages still to come.
  logic [7:1] stage;
  logic       committed;                // writes have begun and the end is still to come

  assign commit     = stage[3] && acr_verdict && acr_accept && !bad_end;
  assign undo_start = committed && bad_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage     <= '0;
      committed <= 1'b0;
    end else begin
      stage[1]  <= acr_start;
      stage[2]  <= stage[1] && !bad_end;
      stage[3]  <= stage[2] && !bad_end;
      stage[4]  <= commit;
      stage[5]  <= stage[4] && !undo_start;
      stage[6]  <= stage[5] && !undo_start;
      stage[7]  <= stage[6] && !undo_start;
      committed <= (commit || committed) && !acr_end;
    end
  end

  // FORWARDING REGISTER
  // Holds the newest state of one circuit, so it always matches what that circuit's rows will hold once the
  // writes in flight land. It is also the write data register of port 0.
  logic        forward_valid;
  logic [4:0]  forward_circuit;
  logic [7:0]  forward_count;
  logic [23:0] forward_minimum;
  logic [31:0] forward_reference;
  logic [47:0] forward_integrator;

  // HEADER STAGE
  logic [4:0]  circuit;
  logic [23:0] delay;                   // x, arrival minus stamp
  logic [6:0]  frames;
  logic        hit;

  always_ff @(posedge clk) begin
    if (acr_start) begin
      circuit <= acr_circuit;
      delay   <= acr_arrival[23:0] - acr_stamp[23:0];
      frames  <= cfg_frames[acr_circuit];
    end
    if (stage[1]) begin
      hit <= forward_valid && (forward_circuit == circuit);
    end
  end

  // WINDOW WORD
  logic [31:0] window_read;
  logic [7:0]  count_read;
  logic [23:0] minimum_read;
  logic        delay_below;             // x is below the stored minimum
  logic [7:0]  old_count;
  logic [23:0] old_minimum;
  logic        delay_kept;              // x is the new minimum unless the packet re-centres

  assign window_read  = hit ? {forward_count, forward_minimum} : acr_p1_rdata;
  assign count_read   = window_read[31:24];
  assign minimum_read = window_read[23:0];
  assign delay_below  = (24'(delay - minimum_read) >= 24'h80_0000);

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      old_count   <= count_read;
      old_minimum <= minimum_read;
      delay_kept  <= (count_read == 8'd0) || delay_below;
    end
  end

  // REFERENCE, LOW WORD AND GAINS
  // A re-centring packet makes m = x and r = x * 256, so its error is zero, and the error is formed from the
  // minimum kept without waiting for the verdict.
  logic [CIRCUITS-1:0] integrator_clear;  // set at enable, taken by the circuit's next update
  logic        clear_taken;
  logic [31:0] reference_read;
  logic [31:0] low_read;
  logic [31:0] integrator_low_read;
  logic [23:0] minimum_kept;
  logic [7:0]  count_next;
  logic        window_end;
  logic [31:0] error;                   // r - m * 256
  logic [23:0] minimum_next;
  logic [31:0] old_reference;
  logic [31:0] old_integrator_low;
  logic        recentre;
  logic        clear_pending;
  logic        window_done;
  logic [2:0]  window_shift;            // WINDOW of this update, taken with KP and KI
  logic [47:0] integral_step;           // sat48(E * 2^KI)
  logic [47:0] proportional_step;       // sat48(E * 2^KP)

  assign clear_taken         = integrator_clear[circuit];
  assign reference_read      = hit ? forward_reference : acr_p1_rdata;
  assign low_read            = hit ? forward_integrator[31:0] : acr_p0_rdata;
  assign integrator_low_read = clear_taken ? 32'd0 : low_read;
  assign minimum_kept        = delay_kept ? delay : old_minimum;
  assign count_next          = (acr_recentre ? 8'd0 : old_count) + 8'd1;
  assign window_end          = (count_next >> cfg_acr_window) != 8'd0;
  assign error               = reference_read - {minimum_kept, 8'h00};
  assign minimum_next        = acr_recentre ? delay : minimum_kept;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      old_reference      <= reference_read;
      old_integrator_low <= integrator_low_read;
      recentre           <= acr_recentre;
      clear_pending      <= clear_taken;
      window_done        <= window_end;
      window_shift       <= cfg_acr_window;
    end
    integral_step     <= (window_end && !acr_recentre) ? scale_error(error, cfg_ki) : 48'd0;
    proportional_step <= (window_end && !acr_recentre) ? scale_error(error, cfg_kp) : 48'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integrator_clear <= '0;
    end else begin
      for (int index = 0; index < CIRCUITS; index++) begin
        integrator_clear[index] <= circuit_clear[index] ||
                                   (integrator_clear[index] && !(commit && (circuit == 5'(index))));
      end
    end
  end

  // INTEGRATOR
  // The integrator sum and the control sum are formed side by side, so that u is ready with the new integrator.
  // Both gain steps take the sign of the error, so when I + Pi clamps, I + Pi + Pk clamps the same way and
  // sat48(I + Pi + Pk) equals sat48(sat48(I + Pi) + Pk).
  logic [15:0] high_read;
  logic [47:0] integrator;
  logic [48:0] integral_sum;
  logic [47:0] integrator_next;
  logic [99:0] control_vectors;
  // verilator lint_off UNUSEDSIGNAL
  logic [49:0] control_sum;             // only bits 49:16 reach u
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] control_next;
  logic [15:0] old_integrator_high;
  logic [31:0] control;                 // u

  assign high_read  = clear_pending ? 16'h0000 : (hit ? forward_integrator[47:32] : acr_p1_rdata[15:0]);
  assign integrator = {high_read, old_integrator_low};

  ces_acr_adder #(.WIDTH(49)) u_integral_adder (
    .a        ({integrator[47], integrator}),
    .b        ({integral_step[47], integral_step}),
    .carry_in (1'b0),
    .sum      (integral_sum)
  );

  assign integrator_next = (integral_sum[48] == integral_sum[47]) ? integral_sum[47:0] :
                           (integral_sum[48] ? INTEGRATOR_MIN : INTEGRATOR_MAX);

  assign control_vectors = carry_save({{2{integrator[47]}}, integrator},
                                      {{2{integral_step[47]}}, integral_step},
                                      {{2{proportional_step[47]}}, proportional_step});

  ces_acr_adder #(.WIDTH(50)) u_control_adder (
    .a        (control_vectors[99:50]),
    .b        (control_vectors[49:0]),
    .carry_in (1'b0),
    .sum      (control_sum)
  );

  assign control_next = ((&control_sum[49:47]) || !(|control_sum[49:47])) ? control_sum[47:16] :
                        (control_sum[49] ? CONTROL_MIN : CONTROL_MAX);

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      old_integrator_high <= high_read;
      control             <= control_next;
    end
  end

  // REFERENCE ADVANCE
  // u x frames is registered on its own, and the shift and subtraction follow in the next cycle.
  logic [6:0][49:0] partial;
  logic [99:0] level_a;
  logic [99:0] level_b;
  logic [99:0] level_c;
  logic [99:0] level_d;
  // verilator lint_off UNUSEDSIGNAL
  logic [99:0] level_e;                 // the product needs bits 38:0 of each vector
  // verilator lint_on UNUSEDSIGNAL
  logic [38:0] product_sum;
  logic [38:0] product;                 // u x frames
  logic [31:0] advance;                 // floor(u x frames x 2^WINDOW / 256)
  logic [31:0] reference_base;
  logic [31:0] reference_next;

  // u x frames in carry-save form
  always_comb begin
    for (int index = 0; index < 7; index++) begin
      partial[index] = frames[index] ? ({{18{control[31]}}, control} << index) : 50'd0;
    end
  end

  assign level_a = carry_save(partial[0], partial[1], partial[2]);
  assign level_b = carry_save(partial[3], partial[4], partial[5]);
  assign level_c = carry_save(level_a[99:50], level_a[49:0], level_b[99:50]);
  assign level_d = carry_save(level_c[99:50], level_c[49:0], level_b[49:0]);
  assign level_e = carry_save(level_d[99:50], level_d[49:0], partial[6]);

  ces_acr_adder #(.WIDTH(39)) u_product_adder (
    .a        (level_e[88:50]),
    .b        (level_e[38:0]),
    .carry_in (1'b0),
    .sum      (product_sum)
  );

  always_ff @(posedge clk) begin
    product <= product_sum;
  end

  assign advance        = 32'(({{8{product[38]}}, product} << window_shift) >> 8);
  assign reference_base = recentre ? {delay, 8'h00} : old_reference;
  assign reference_next = window_done ? (reference_base - advance) : reference_base;

  // FORWARDING AND UNDO
  // A bad end after the writes have begun reloads the old words, which the undo writes then copy back. The
  // high word may still be on the read port when that happens. The next update commits no earlier than 5 cycles
  // after the bad end, so the restored words stay here until the last undo write, even one held by a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (clear_active) begin
      forward_valid <= 1'b0;
    end else if (commit) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (undo_start) begin
      forward_count      <= old_count;
      forward_minimum    <= old_minimum;
      forward_reference  <= old_reference;
      forward_integrator <= {stage[4] ? high_read : old_integrator_high, old_integrator_low};
    end else begin
      if (commit) begin
        forward_circuit <= circuit;
        forward_count   <= window_end ? 8'd0 : count_next;
        forward_minimum <= minimum_next;
      end
      if (stage[4]) begin
        forward_integrator <= integrator_next;
      end
      if (stage[6]) begin
        forward_reference <= reference_next;
      end
    end
  end

  // PORT 0
  // Stages 4 to 7 write the window word, the low and high integrator words and the reference, so the last lands
  // at edge 8. The low word read of stage 1 wins the port over an undo write, which waits a cycle.
  logic       low_read_request;
  logic       undo_active;
  logic [1:0] undo_word;
  logic       undo_write;
  logic       write_enable;
  logic [1:0] write_word;
  logic [31:0] write_data;

  assign low_read_request = stage[1];
  assign undo_write       = undo_active && !low_read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undo_active <= 1'b0;
      undo_word   <= WORD_WINDOW;
    end else if (undo_start) begin
      undo_active <= 1'b1;
      undo_word   <= WORD_WINDOW;
    end else if (undo_write) begin
      undo_active <= (undo_word != WORD_HIGH);
      undo_word   <= undo_word + 2'd1;
    end
  end

  assign write_enable = undo_write || stage[4] || stage[5] || stage[6] || stage[7];

  always_comb begin
    if (undo_active) begin
      write_word = undo_word;
    end else if (stage[4]) begin
      write_word = WORD_WINDOW;
    end else if (stage[5]) begin
      write_word = WORD_LOW;
    end else if (stage[6]) begin
      write_word = WORD_HIGH;
    end else begin
      write_word = WORD_REFERENCE;
    end
  end

  always_comb begin
    case (write_word)
      WORD_WINDOW:    write_data = {forward_count, forward_minimum};
      WORD_REFERENCE: write_data = forward_reference;
      WORD_LOW:       write_data = forward_integrator[31:0];
      default:        write_data = {16'h0000, forward_integrator[47:32]};
    endcase
  end

  assign acr_p0_enable = clear_active || low_read_request || write_enable;
  assign acr_p0_write  = !low_read_request;
  assign acr_p0_row    = clear_active     ? clear_row :
                         low_read_request ? {circuit, 1'b0, WORD_LOW} :
                         write_enable     ? {forward_circuit, 1'b0, write_word} : 8'd0;
  assign acr_p0_wdata  = (write_enable && !clear_active) ? write_data : 32'd0;

  // PORT 1
  // The window word leaves from the header, the reference with the low word, and the high word last.
  assign acr_p1_enable = acr_start || stage[1] || stage[2];
  assign acr_p1_row    = acr_start ? {acr_circuit, 1'b0, WORD_WINDOW} :
                         (acr_p1_enable ? {circuit, 1'b0, (stage[1] ? WORD_REFERENCE : WORD_HIGH)} : 8'd0);

  // FREQUENCY WORDS
  // A word leaves at the later of the ninth edge after acr_start and the edge after the good end. A good end
  // before stage 8 arms a short countdown, because the next packet's acr_start can come before the word leaves.
  // An enable's clear of the circuit in the cycle of the good end drops the packet, so it neither strobes nor arms.
  // Its word may still load the output registers, which are valid only with freq_valid. The update's writes stand,
  // because the clear restarts the circuit and its next update re-centres with I = 0.
  logic       send;
  logic       send_early;
  logic       send_now;
  logic       send_armed;
  logic [1:0] send_wait;
  logic       end_cleared;
  logic       send_kept;
  logic       strobe_now;

  assign send        = committed && good_end && window_done;
  assign send_early  = stage[5] || stage[6] || stage[7];
  assign send_now    = (send && !send_early) || (send_armed && (send_wait == 2'd0));
  assign end_cleared = circuit_clear[circuit];
  assign send_kept   = send && !end_cleared;
  assign strobe_now  = (send_kept && !send_early) || (send_armed && (send_wait == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_armed <= 1'b0;
      send_wait  <= 2'd0;
    end else if (send_kept && send_early) begin
      send_armed <= 1'b1;
      send_wait  <= stage[5] ? 2'd2 : (stage[6] ? 2'd1 : 2'd0);
    end else if (send_armed) begin
      send_armed <= (send_wait != 2'd0);
      send_wait  <= send_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq_valid   <= 1'b0;
      freq_word    <= 32'd0;
      freq_circuit <= 6'd0;
    end else begin
      freq_valid <= strobe_now;
      if (send_now) begin
        freq_word    <= cfg_freq_nominal + control;
        freq_circuit <= {1'b0, forward_circuit};
      end
    end
  end

  // ASSERTIONS
  // The age of the live update is counted apart from the stage pipeline. Every write that an update makes before
  // its end is presented at most 7 cycles after its acr_start, so the last lands at edge 8. A well-formed payload
  // has at least five beats, so a good end never comes before stage 5.
  logic [3:0] update_age;
  logic       update_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_age <= 4'hF;
    end else begin
      update_age <= acr_start ? 4'd1 : (update_age + {3'd0, update_age != 4'hF});
    end
  end

  assign update_write = acr_p0_enable && acr_p0_write && !clear_active && !undo_active;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!update_write || ((update_age >= 4'd4) && (update_age <= 4'd7)))
        else $error("ACR state write lands more than 8 cycles after its acr_start");
      assert (!(committed && good_end && stage[4]))
        else $error("ACR good end before stage 5");
    end
  end

endmodule
