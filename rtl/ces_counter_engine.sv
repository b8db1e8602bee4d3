// Read-modify-write of the receive counters and context write-back on context port 0.
module ces_counter_engine #(
  parameter int CIRCUITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_active,
  input  logic [7:0]  clear_row,

  input  logic        event_valid,         // one packet's counters
  input  logic [4:0]  event_circuit,
  input  logic [2:0]  event_word,
  input  logic        event_misordered,    // RX_MISORDERED as a second increment

  input  logic        lost_valid,
  input  logic [4:0]  lost_circuit,

  input  logic        write_back_valid,    // data and row hold until the next request
  input  logic [7:0]  write_back_row,
  input  logic [31:0] write_back_data,

  input  logic        counter_read_request,
  input  logic [7:0]  counter_read_row,
  output logic        counter_read_done,
  output logic [31:0] counter_read_data,

  output logic        context_p0_enable,
  output logic        context_p0_write,
  output logic [7:0]  context_p0_row,
  output logic [31:0] context_p0_wdata,
  input  logic [31:0] context_p0_rdata
);

  localparam int DEPTH = 4;
  localparam logic [2:0] WORD_LOST = 3'd3;
  localparam logic [2:0] WORD_MISORDERED = 3'd6;

  // EVENT QUEUE
  // A packet ends at most every third cycle and needs at most two increments, which the engine serves in four
  // port cycles, so four entries never fill.
  logic [DEPTH-1:0][8:0] queue;
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;
  logic                  queue_second;     // head's RX_MISORDERED increment is next
  logic                  queue_pop;
  logic                  queue_take;

  wire [4:0] head_circuit = queue[queue_head][8:4];
  wire [2:0] head_word = queue[queue_head][3:1];
  wire       head_misordered = queue[queue_head][0];
  wire       queue_ready = queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (event_valid) begin
      queue[queue_tail] <= {event_circuit, event_word, event_misordered};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_second <= 1'b0;
    end else begin
      if (event_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(event_valid) - 3'(queue_pop);
      if (queue_take) begin
        queue_second <= head_misordered && !queue_second;
      end
    end
  end

  assign queue_pop = queue_take && (queue_second || !head_misordered);

  // LOST EVENTS
  // Turn begins of many circuits can fall in consecutive cycles, so each circuit keeps a small count that one
  // increment of the counter takes whole.
  logic [CIRCUITS-1:0][2:0] lost_count;
  logic [CIRCUITS-1:0]      lost_pending;
  logic [4:0]               lost_pick;
  logic                     lost_ready;
  logic                     lost_take;

  always_comb begin
    lost_pick = '0;
    lost_ready = 1'b0;
    for (int c = CIRCUITS - 1; c >= 0; c--) begin
      lost_pending[c] = lost_count[c] != 3'd0;
      if (lost_pending[c]) begin
        lost_pick = 5'(c);
        lost_ready = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else begin
      for (int c = 0; c < CIRCUITS; c++) begin
        if (lost_take && lost_pick == 5'(c)) begin
          lost_count[c] <= 3'(lost_valid && lost_circuit == 5'(c));
        end else if (lost_valid && lost_circuit == 5'(c) && lost_count[c] != 3'd7) begin
          lost_count[c] <= lost_count[c] + 3'd1;
        end
      end
    end
  end

  // PORT 0 SCHEDULE
  // A counter read in cycle t owns the port in cycle t + 2 for its write, when its data sits in the capture
  // register. Two reads may run back to back; the second of one row takes the first one's written value.
  logic        first_valid;          // read issued one cycle ago
  logic [7:0]  first_row;
  logic [2:0]  first_amount;
  logic        first_forward;
  logic        second_valid;         // read issued two cycles ago, written now
  logic [7:0]  second_row;
  logic [2:0]  second_amount;
  logic        second_forward;
  logic [31:0] last_wdata;
  logic        write_back_pending;
  logic        apb_busy;
  logic        apb_first;
  logic        apb_second;

  logic        do_clear;
  logic        do_count_write;
  logic        do_write_back;
  logic        do_apb_read;
  logic        do_count_read;
  logic [7:0]  read_row;
  logic [2:0]  read_amount;
  logic [31:0] count_sum;

  assign do_clear = clear_active;
  assign do_count_write = !do_clear && second_valid;
  assign do_write_back = !do_clear && !do_count_write && write_back_pending;
  assign do_apb_read = !do_clear && !do_count_write && !do_write_back && counter_read_request && !apb_busy &&
                       !counter_read_done;
  assign do_count_read = !do_clear && !do_count_write && !do_write_back && !do_apb_read &&
                         (queue_ready || lost_ready);
  assign queue_take = do_count_read && queue_ready;
  assign lost_take = do_count_read && !queue_ready;

  always_comb begin
    if (queue_ready) begin
      read_row = {head_circuit, queue_second ? WORD_MISORDERED : head_word};
      read_amount = 3'd1;
    end else begin
      read_row = {lost_pick, WORD_LOST};
      read_amount = lost_count[lost_pick];
    end
  end

  // The amount is added to the low three bits and the carry runs through a prefix AND of the others, because
  // the sum goes from the capture register back to the macro in one cycle.
  logic [31:0] count_base;
  logic [3:0]  count_low;
  logic [28:0] count_carry;

  always_comb begin
    count_base = second_forward ? last_wdata : context_p0_rdata;
    count_low = 4'(count_base[2:0]) + 4'(second_amount);
    for (int i = 0; i < 29; i++) begin
      count_carry[i] = count_low[3];
      for (int j = 0; j < i; j++) begin
        count_carry[i] = count_carry[i] && count_base[3 + j];
      end
    end
  end

  assign count_sum = {count_base[31:3] ^ count_carry, count_low[2:0]};



  always_comb begin
    context_p0_enable = do_clear || do_count_write || do_write_back || do_apb_read || do_count_read;
    context_p0_write = do_clear || do_count_write || do_write_back;
    context_p0_row = read_row;
    context_p0_wdata = count_sum;
    if (do_clear) begin
      context_p0_row = clear_row;
      context_p0_wdata = '0;
    end else if (do_count_write) begin
      context_p0_row = second_row;
    end else if (do_write_back) begin
      context_p0_row = write_back_row;
      context_p0_wdata = write_back_data;
    end else if (do_apb_read) begin
      context_p0_row = counter_read_row;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      write_back_pending <= 1'b0;
      apb_busy <= 1'b0;
      apb_first <= 1'b0;
      apb_second <= 1'b0;
      counter_read_done <= 1'b0;
    end else begin
      first_valid <= do_count_read;
      second_valid <= first_valid;
      write_back_pending <= write_back_valid || (write_back_pending && !do_write_back);
      apb_first <= do_apb_read;
      apb_second <= apb_first;
      counter_read_done <= apb_second;
      apb_busy <= do_apb_read || (apb_busy && !apb_second);
    end
  end

  always_ff @(posedge clk) begin
    first_row <= read_row;
    first_amount <= read_amount;
    first_forward <= first_valid && first_row == read_row;
    second_row <= first_row;
    second_amount <= first_amount;
    second_forward <= first_forward;
    if (do_count_write) begin
      last_wdata <= count_sum;
    end
    if (apb_second) begin
      counter_read_data <= context_p0_rdata;
    end
  end

endmodule
