`timescale 1ns / 1ps

module ces_xcheck_tb;

  localparam real CORE_PERIOD_NS = 12.86;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS  = 3.0;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  APB_RESET_CYCLES  = 6;
  localparam int  SYNC_STAGES = 2;
  localparam int  SETTLE_CYCLES = 3;
  localparam int  READY_CYCLES = 270;
  localparam int  QUIET_CYCLES = 300;

  // Test circuit: 8 timeslots, 5 frames, so P = 40 bytes in 5 payload beats
  localparam int        CIRCUIT = 0;
  localparam int        TIMESLOTS = 8;
  localparam int        FRAMES = 5;
  localparam int        PAYLOAD = TIMESLOTS * FRAMES;
  localparam bit [31:0] SSRC_BASE = 32'h5EC0_0040;

  // PORTS
  logic        clk_core;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  ts_in_data;
  logic [5:0]  ts_in_circuit;
  logic        ts_in_fsync;
  logic        ts_in_valid;
  logic [63:0] psn_out_data;
  logic [7:0]  psn_out_keep;
  logic        psn_out_last;
  logic        psn_out_valid;
  logic        psn_out_ready;
  logic [63:0] psn_in_data;
  logic [7:0]  psn_in_keep;
  logic        psn_in_last;
  logic        psn_in_valid;
  logic        psn_in_ready;
  logic [31:0] freq_word;
  logic [5:0]  freq_circuit;
  logic        freq_valid;
  logic        ts_out_req;
  logic [5:0]  ts_out_circuit;
  logic        ts_out_fsync;
  logic [7:0]  ts_out_data;

  ces_top dut (
    .clk_core       (clk_core),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .ts_in_data     (ts_in_data),
    .ts_in_circuit  (ts_in_circuit),
    .ts_in_fsync    (ts_in_fsync),
    .ts_in_valid    (ts_in_valid),
    .psn_out_data   (psn_out_data),
    .psn_out_keep   (psn_out_keep),
    .psn_out_last   (psn_out_last),
    .psn_out_valid  (psn_out_valid),
    .psn_out_ready  (psn_out_ready),
    .psn_in_data    (psn_in_data),
    .psn_in_keep    (psn_in_keep),
    .psn_in_last    (psn_in_last),
    .psn_in_valid   (psn_in_valid),
    .psn_in_ready   (psn_in_ready),
    .freq_word      (freq_word),
    .freq_circuit   (freq_circuit),
    .freq_valid     (freq_valid),
    .ts_out_req     (ts_out_req),
    .ts_out_circuit (ts_out_circuit),
    .ts_out_fsync   (ts_out_fsync),
    .ts_out_data    (ts_out_data)
  );

  // REPORTING
  localparam int OUTPUTS = 7;

  function automatic string output_name(int index);
    case (index)
      0: return "psn_in_ready";
      1: return "psn_out_valid";
      2: return "psn_out_last";
      3: return "psn_out_keep";
      4: return "freq_valid";
      5: return "pready";
      default: return "pslverr";
    endcase
  endfunction

  int  failures;
  int  unknown_count [OUTPUTS];
  real unknown_first [OUTPUTS];
  real unknown_last [OUTPUTS];
  int  core_cycle;
  bit  core_checking;
  bit  apb_checking;

  task automatic fail(string text);
    failures++;
    $display("XCHECK FAIL %s (%0.2f ns, clk_core cycle %0d)", text, $realtime, core_cycle);
  endtask

  // Only the first unknown sample of each output is printed, and a summary at the end.
  task automatic check_known(int index, logic [7:0] value, int width);
    bit unknown;
    unknown = 1'b0;
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) unknown = 1'b1;
    end
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        unknown_first[index] = $realtime;
        if (width == 1) fail($sformatf("%s is %b after reset", output_name(index), value[0]));
        else fail($sformatf("%s is %b after reset", output_name(index), value));
      end
      unknown_count[index]++;
      unknown_last[index] = $realtime;
    end
  endtask

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // UNKNOWN CONTROL OUTPUTS
  // Outputs are sampled in the middle of their own clock's cycle. scan_out is left out because in functional mode
  // it shows the last flop of a chain, which may be a data register without a reset.
  always @(negedge clk_core) begin
    if (core_checking) begin
      check_known(0, psn_in_ready, 1);
      check_known(1, psn_out_valid, 1);
      check_known(2, psn_out_last, 1);
      check_known(3, psn_out_keep, 8);
      check_known(4, freq_valid, 1);
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      check_known(5, pready, 1);
      check_known(6, pslverr, 1);
    end
  end

  // Data that a strobe qualifies must be known too
  int       out_beats;
  logic [7:0] data_byte;
  int       out_packets;
  int       freq_words;

  always @(posedge clk_core) begin
    if (core_checking && psn_out_valid === 1'b1 && psn_out_ready === 1'b1) begin
      out_beats++;
      if (psn_out_last === 1'b1) out_packets++;
      // A reduction, because Icarus 13 gives $isunknown of an indexed part-select as 1
      for (int k = 0; k < 8; k++) begin
        data_byte = psn_out_data >> (8 * k);
        if (psn_out_keep[k] === 1'b1 && (^data_byte) === 1'bx) begin
          fail($sformatf("psn_out_data byte %0d is %b on a beat that keeps it", k, data_byte));
        end
      end
    end
    if (core_checking && freq_valid === 1'b1) begin
      freq_words++;
      if ((^{freq_word, freq_circuit}) === 1'bx) begin
        fail($sformatf("freq_word %h or freq_circuit %h unknown with freq_valid", freq_word, freq_circuit));
      end
    end
  end

  task automatic report_and_finish();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("XCHECK FAIL %s unknown in %0d samples from %0.2f ns to %0.2f ns", output_name(i),
                 unknown_count[i], unknown_first[i], unknown_last[i]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS after %0d clk_core cycles", core_cycle);
    end else begin
      $display("XCHECK FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // APB ACCESS
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 64);
    if (pready !== 1'b1) fail($sformatf("APB access to 0x%03h got no pready in 64 pclk cycles", address));
    if (!write && (^prdata) === 1'bx) begin
      fail($sformatf("prdata is %h at the end of a read of 0x%03h", prdata, address));
    end
    read_data = prdata;
    error = (pslverr === 1'b1);
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write of %h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  // PACKET BEATS
  task automatic send_beat(input bit [63:0] data, input bit last);
    psn_in_data  <= data;
    psn_in_keep  <= 8'hFF;
    psn_in_last  <= last;
    psn_in_valid <= 1'b1;
    do @(posedge clk_core); while (psn_in_ready !== 1'b1);
    psn_in_valid <= 1'b0;
    psn_in_last  <= 1'b0;
  endtask

  // SEQUENCE
  bit [31:0] value;
  bit [7:0][7:0] bytes;                  // byte k of a beat
  int        waited;

  initial begin
    rst_n          = 1'b0;
    presetn        = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = '0;
    pwdata         = '0;
    ts_in_data     = '0;
    ts_in_circuit  = '0;
    ts_in_fsync    = 1'b0;
    ts_in_valid    = 1'b0;
    psn_out_ready  = 1'b1;
    psn_in_data    = '0;
    psn_in_keep    = '0;
    psn_in_last    = 1'b0;
    psn_in_valid   = 1'b0;
    ts_out_req     = 1'b0;
    ts_out_circuit = '0;
    ts_out_fsync   = 1'b0;
    failures       = 0;
    for (int i = 0; i < OUTPUTS; i++) unknown_count[i] = 0;
    core_cycle     = 0;
    core_checking  = 1'b0;
    apb_checking   = 1'b0;
  end

  // Each reset is held for its minimum length and released between edges.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // Checking starts once each synchronized reset has acted and settled.
  initial begin
    repeat (SYNC_STAGES + 1 + SETTLE_CYCLES) @(posedge clk_core);
    core_checking = 1'b1;
  end

  initial begin
    repeat (SYNC_STAGES + 1 + SETTLE_CYCLES) @(posedge pclk);
    apb_checking = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1);
    waited = 0;
    while (psn_in_ready !== 1'b1 && waited < READY_CYCLES + 10) begin
      @(posedge clk_core);
      waited++;
    end
    if (psn_in_ready !== 1'b1) fail("psn_in_ready did not rise after the memory clear");
    $display("XCHECK NOTE core ready %0d cycles after rst_n rose", waited);
    repeat (QUIET_CYCLES) @(posedge clk_core);

    // Registers
    apb_read(12'h000, value);
    $display("XCHECK NOTE ID reads %h", value);
    apb_read(12'h004, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS reads %h without READY", value));
    apb_write(12'h008, SSRC_BASE);
    apb_write(12'h00C, 32'h4000_0000);
    apb_write(12'h010, 32'h0000_0000);
    apb_write(12'h800 + 12'h40 * CIRCUIT, {1'b0, 7'h05, 2'b00, 6'(FRAMES - 1), 3'b000, 5'(TIMESLOTS - 1), 7'h00, 1'b1});
    apb_read(12'h808 + 12'h40 * CIRCUIT, value);
    $display("XCHECK NOTE CIRCUIT_STATUS reads %h", value);

    // Ingress packet
    @(posedge clk_core);
    for (int k = 0; k < PAYLOAD; k++) begin
      ts_in_valid   <= 1'b1;
      ts_in_circuit <= 6'(CIRCUIT);
      ts_in_fsync   <= (k % TIMESLOTS == 0);
      ts_in_data    <= 8'(k + 1);
      @(posedge clk_core);
    end
    ts_in_valid <= 1'b0;
    ts_in_fsync <= 1'b0;
    waited = 0;
    while (out_packets == 0 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (out_packets == 0) fail("no packet left on psn_out within 200 cycles of its last byte");
    else $display("XCHECK NOTE ingress packet left in %0d beats", out_beats);

    // Egress packet: control word and RTP header, then the payload
    bytes = {8'h00, 8'h01, 8'h05, 8'h80, 8'h00, 8'h01, 8'h00, 8'h00};
    send_beat(bytes, 1'b0);
    bytes = {SSRC_BASE[7:6], 6'(CIRCUIT), SSRC_BASE[15:8], SSRC_BASE[23:16], SSRC_BASE[31:24],
             8'h00, 8'h10, 8'h00, 8'h00};
    send_beat(bytes, 1'b0);
    for (int j = 0; j < PAYLOAD / 8; j++) begin
      for (int k = 0; k < 8; k++) bytes[k] = 8'(8 * j + k);
      send_beat(bytes, j == PAYLOAD / 8 - 1);
    end
    waited = 0;
    while (freq_words == 0 && waited < 64) begin
      @(posedge clk_core);
      waited++;
    end
    if (freq_words == 0) fail("no frequency word within 64 cycles of the egress packet's last beat");
    else $display("XCHECK NOTE frequency word %h for circuit %0d", freq_word, freq_circuit);

    // Counter read after the packet has settled
    repeat (40) @(posedge clk_core);
    apb_read(12'h820 + 12'h40 * CIRCUIT, value);
    $display("XCHECK NOTE RX_ACCEPTED reads %0d", value);
    repeat (100) @(posedge clk_core);

    report_and_finish();
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD_NS * 5000);
    fail("watchdog expired at 5000 clk_core cycles");
    report_and_finish();
  end

endmodule
