`timescale 1ns / 1ps

interface ces_tb_ports;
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

endinterface

import ces_model_pkg::*;

localparam real PCLK_PERIOD_NS = 20.0;

class ces_bench;
  // BENCH STATE
  virtual ces_tb_ports vif;
  ces_model  model;
  ces_random rng;
  real       core_period_ns;
  longint    cycle;
  string     test_name;
  int        seed;
  int        failures;
  int        races;
  string     first_failure;
  bit        bench_running;
  bit        finished;

  // Shortest resets: rst_n 4 clk_core cycles, presetn 3 pclk and 4 clk_core cycles in whole pclk cycles
  real    core_reset_ns;
  real    apb_reset_ns;

  // Core reset bookkeeping, in bench cycles
  longint reset_fall;
  longint reset_rise;
  bit     ready_late_reported;

  // APB
  bit     apb_abort;
  int     apb_accesses;

  // Workload figures
  bit     measure;
  longint offered_beats;
  longint accepted_beats;
  longint freq_words;

  typedef struct {
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    int        pause;
    int        circuit;
  } beat_t;

  // Egress driver
  beat_t  in_queue[$];
  longint beat_seen[64];
  int     packets_queued;

  // Playout requests
  bit       request_enable[64];
  int       request_rate;
  int       request_pointer;
  int       request_position[64];
  int       request_timeslots[64];
  int       request_until[64];
  int       request_burst;
  int       burst_circuit;
  int       burst_left;
  longint   requests_made;

  // Ingress bytes
  bit     ingress_enable[64];
  int     ingress_rate;
  int     ingress_pointer;
  int     ingress_sent[64];
  int     ingress_timeslots[64];
  int     ingress_payload[64];
  bit     ingress_force_fsync[64];
  bit     ingress_unaligned[64];
  bit     ingress_drain;
  bit     ingress_avoid_races;
  longint ingress_bytes;

  // Fabric side of psn_out
  int     out_ready_percent;

  // Far end of each circuit
  bit [31:0] bench_ssrc_base;
  bit [31:0] far_stamp_base[64];
  bit [15:0] far_sequence_base[64];
  int        far_stamp_step[64];
  int        far_payload[64];
  bit [6:0]  far_payload_type[64];

  // Observed packet stream, for the directed checks
  int        seen_sequences[$];
  int        seen_circuits[$];
  int        out_beats;
  int        out_sequence;

  // Requests that a directed test places to the cycle, on one circuit that the race guard then leaves alone
  int        exact_circuit;
  int        stream_circuit;        // requested in every cycle, each time with ts_out_fsync
  longint    plan_cycles[$];
  int        plan_offsets[$];        // cycles after the next second header beat of the circuit
  longint    exact_arrivals[$];
  bit [7:0]  exact_answers[longint];
  longint    exact_word_cycles[$];
  bit [31:0] exact_words[$];

  // Workload generator
  bit [15:0] work_next[CIRCUITS];
  bit [15:0] work_first[CIRCUITS];
  bit        work_started[CIRCUITS];
  int        work_pointer;

  // Counts of the malformed run
  int        malformed_header_errors;
  int        malformed_dropped[64];

  // Circuit that a directed test checks by itself, kept away from the model
  int        unmodelled_circuit;
  longint    unmodelled_beats[$];   // cycles in which its beats were taken
  bit        clear_watched;         // the build watches the enable's clear
  longint    clear_cycles[$];       // cycles of that circuit's clears
  real       core_edge_ns;          // time of the latest clk_core edge

  // REPORTING
  function void fail(string text);
    failures++;
    if (failures == 1) first_failure = text;
    if (failures <= 40) $display("ERROR (%s, cycle %0d): %s", test_name, cycle, text);
  endfunction

  function void check(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  function void note(string text);
    $display("NOTE (%s, cycle %0d): %s", test_name, cycle, text);
  endfunction

  function void drain_model_findings();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
    while (model.races.size() > 0) begin
      races++;
      fail(model.races.pop_front());
    end
  endfunction

  task finish_bench();
    if (finished) return;
    finished = 1;
    drain_model_findings();
    $display("SUMMARY %s: %0d cycles, %0d packets sent in, %0d bytes in, %0d packets out checked, %0d answers checked, %0d frequency words, %0d APB accesses, %0d failures (%0d stimulus races)",
             test_name, cycle, packets_queued, ingress_bytes, model.packets_checked_out, model.answers_checked,
             model.freq_words_seen, apb_accesses, failures, races);
    $display("SUMMARY %s: egress classes accepted %0d re-centre %0d duplicate %0d late %0d outside %0d malformed %0d disabled %0d header %0d",
             test_name, model.class_count[int'(CLASS_ACCEPTED)], model.class_count[int'(CLASS_RECENTRE)],
             model.class_count[int'(CLASS_DUPLICATE)], model.class_count[int'(CLASS_LATE)],
             model.class_count[int'(CLASS_OUTSIDE)], model.class_count[int'(CLASS_NONE)],
             model.class_count[int'(CLASS_DISABLED)], model.class_count[int'(CLASS_HEADER_ERROR)]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %s, first: %s", failures, test_name, first_failure);
    end
    $finish;
  endtask

  // EGRESS DRIVER
  task drive_egress();
    if (vif.psn_in_valid && vif.psn_in_ready && in_queue.size() > 0) void'(in_queue.pop_front());
    if (in_queue.size() > 0 && in_queue[0].pause > 0 && !(vif.psn_in_valid && !vif.psn_in_ready)) begin
      in_queue[0].pause = in_queue[0].pause - 1;
      vif.psn_in_valid = 0;
    end else if (in_queue.size() > 0) begin
      vif.psn_in_valid = 1;
      vif.psn_in_data = in_queue[0].data;
      vif.psn_in_keep = in_queue[0].keep;
      vif.psn_in_last = in_queue[0].last;
    end else begin
      vif.psn_in_valid = 0;
    end
  endtask

  // Circuits with a packet beat now or within the race guard, whose requests must wait
  function bit [63:0] blocked_circuits();
    bit [63:0] mask;
    int offset;
    mask = 0;
    offset = 0;
    foreach (in_queue[i]) begin
      offset += in_queue[i].pause + 1;
      if (offset > RACE_GUARD + 3) break;
      if (in_queue[i].circuit >= 0) mask[in_queue[i].circuit] = 1;
    end
    for (int c = 0; c < 64; c++) begin
      if (cycle - beat_seen[c] <= RACE_GUARD + 3) mask[c] = 1;
    end
    return mask;
  endfunction

  // PLAYOUT REQUESTS
  // The test fixes the order of this circuit's packets and requests to the cycle, so its events are kept out of
  // the model's race guard.
  function void forget_race_marks();
    if (exact_circuit < 0) return;
    model.circuit[exact_circuit].last_packet_event = FAR_PAST;
    model.circuit[exact_circuit].last_sensitive_request = FAR_PAST;
  endfunction

  function void note_exact_arrival();
    if (model.parse == null || model.parse.beats != 2 || model.parse.arrival != cycle) return;
    if (model.parse.circuit != exact_circuit) return;
    exact_arrivals.push_back(cycle);
    foreach (plan_offsets[i]) plan_cycles.push_back(cycle + plan_offsets[i]);
    plan_offsets.delete();
  endfunction

  function bit request_allowed(int c);
    circuit_model cm;
    if (!request_enable[c]) return 0;
    if (c >= CIRCUITS || request_until[c] < 0) return 1;
    cm = model.circuit[c];
    return !(cm.acquired && cm.play_state == PLAY_RUNNING && cm.byte_index == 0 &&
             int'(cm.playing_sequence) == request_until[c]);
  endfunction

  task drive_request(int c, bit fsync);
    vif.ts_out_req = 1;
    vif.ts_out_circuit = 6'(c);
    vif.ts_out_fsync = fsync;
  endtask

  task drive_requests();
    bit [63:0] blocked;
    vif.ts_out_req = 0;
    vif.ts_out_fsync = 0;
    if (plan_cycles.size() > 0 && plan_cycles[0] <= cycle) begin
      fail($sformatf("planned request of cycle %0d came too late to be driven", plan_cycles[0]));
      while (plan_cycles.size() > 0 && plan_cycles[0] <= cycle) void'(plan_cycles.pop_front());
    end
    if (plan_cycles.size() > 0 && plan_cycles[0] == cycle + 1) begin
      void'(plan_cycles.pop_front());
      drive_request(exact_circuit, 0);
      return;
    end
    if (stream_circuit >= 0) begin
      drive_request(stream_circuit, 1);
      return;
    end
    if (request_rate == 0) return;
    if (request_rate < 100 && !rng.chance(request_rate)) return;
    blocked = blocked_circuits();

    // A burst asks one circuit for up to request_burst timeslots in consecutive cycles
    if (burst_left > 0 && !blocked[burst_circuit] && request_allowed(burst_circuit)) begin
      burst_left--;
      drive_request(burst_circuit, request_position[burst_circuit] == 0);
      request_position[burst_circuit] = (request_position[burst_circuit] + 1) % request_timeslots[burst_circuit];
      return;
    end
    for (int k = 0; k < 64; k++) begin
      int c;
      c = (request_pointer + k) % 64;
      if (!blocked[c] && request_allowed(c)) begin
        drive_request(c, request_position[c] == 0);
        request_position[c] = (request_position[c] + 1) % request_timeslots[c];
        request_pointer = (c + 1) % 64;
        burst_circuit = c;
        burst_left = request_burst - 1;
        break;
      end
    end
  endtask

  // INGRESS BYTES
  // The first byte of a packet waits while a half of its circuit may come free within the race guard, because the
  // specification does not fix how soon a free half is seen.
  function bit first_byte_risky(int c);
    circuit_model cm;
    if (c >= CIRCUITS) return 0;
    cm = model.circuit[c];
    if (!cm.enable || cm.free_halves() == 2) return 0;
    if (cm.free_halves() == 1) return cycle - cm.last_half_free <= RACE_GUARD + 3;
    if (model.out_current != null && model.out_current.circuit == c) return 1;
    foreach (model.out_queue[i]) begin
      if (model.out_queue[i].circuit == c) return 1;
    end
    return 0;
  endfunction

  task drive_ingress();
    vif.ts_in_valid = 0;
    vif.ts_in_fsync = 0;
    if (ingress_rate == 0) return;
    if (ingress_rate < 100 && !rng.chance(ingress_rate)) return;
    for (int k = 0; k < 64; k++) begin
      int c;
      c = (ingress_pointer + k) % 64;
      if (ingress_enable[c] && (!ingress_drain || ingress_sent[c] % ingress_payload[c] != 0) &&
          !(ingress_avoid_races && (ingress_sent[c] % ingress_payload[c] == 0 || ingress_force_fsync[c]) &&
            first_byte_risky(c))) begin
        bit fsync;
        fsync = ingress_sent[c] % ingress_timeslots[c] == 0 && !ingress_unaligned[c];
        if (ingress_force_fsync[c]) begin
          fsync = 1;
          ingress_force_fsync[c] = 0;
          ingress_sent[c] = 0;
        end
        if (!ingress_unaligned[c]) ingress_sent[c]++;
        vif.ts_in_valid = 1;
        vif.ts_in_circuit = 6'(c);
        vif.ts_in_fsync = fsync;
        vif.ts_in_data = rng.next() & 8'hFF;
        ingress_pointer = (c + 1) % 64;
        break;
      end
    end
  endtask

  task drive_out_ready();
    if (out_ready_percent >= 100) vif.psn_out_ready = 1;
    else if (out_ready_percent <= 0) vif.psn_out_ready = 0;
    else vif.psn_out_ready = rng.chance(out_ready_percent);
  endtask

  // MONITOR
  // One block samples every port and then drives the next cycle, so that the model sees the events of an edge in a
  // fixed order.
  task monitor();
    bit in_reset_window;
    bit quiet_window;

    in_reset_window = cycle <= reset_fall + 5;

    // Readiness after a core reset
    if (!model.ready && !in_reset_window && cycle > reset_rise && vif.psn_in_ready === 1'b1) begin
      model.core_ready(cycle);
      check(cycle - reset_rise <= 271, $sformatf("core ready %0d cycles after rst_n rose", cycle - reset_rise));
    end
    if (!model.ready && !ready_late_reported && reset_rise > reset_fall && cycle > reset_rise + 271) begin
      ready_late_reported = 1;
      fail("psn_in_ready still low 270 cycles after rst_n rose");
    end

    quiet_window = !model.ready && !in_reset_window;
    if (quiet_window) begin
      check(vif.psn_in_ready !== 1'b1, "psn_in_ready high while the core is not ready");
      check(vif.psn_out_valid === 1'b0, "psn_out_valid high while the core is not ready");
      check(vif.freq_valid === 1'b0, "freq_valid high while the core is not ready");
    end
    if (model.ready) begin
      check(vif.psn_in_ready === 1'b1, "psn_in_ready low while the core is ready");
    end

    // Egress
    forget_race_marks();
    if (measure && vif.psn_in_valid) offered_beats++;
    if (vif.psn_in_valid && vif.psn_in_ready === 1'b1 && in_queue.size() > 0) begin
      if (measure) accepted_beats++;
      if (in_queue[0].circuit >= 0) beat_seen[in_queue[0].circuit] = cycle;
      if (in_queue[0].circuit >= 0 && in_queue[0].circuit == unmodelled_circuit) begin
        unmodelled_beats.push_back(cycle);
      end else if (model.ready) begin
        model.egress_beat(vif.psn_in_data, vif.psn_in_keep, vif.psn_in_last, cycle);
      end
    end
    if (exact_circuit >= 0) note_exact_arrival();

    // Playout
    forget_race_marks();
    if (vif.ts_out_req) begin
      bit [7:0] value;
      bit checked;
      requests_made++;
      value = model.request(int'(vif.ts_out_circuit), vif.ts_out_fsync, cycle);
      checked = !(cycle >= reset_fall - 12 && cycle <= reset_rise + 6) &&
                int'(vif.ts_out_circuit) != unmodelled_circuit;
      model.expect_answer(cycle + ANSWER_LATENCY, value, checked, int'(vif.ts_out_circuit));
    end
    if (exact_circuit >= 0 && model.answers.size() > 0 && model.answers[0].due == cycle &&
        model.answers[0].circuit == exact_circuit) begin
      exact_answers[cycle] = vif.ts_out_data;
    end
    model.answer_cycle(vif.ts_out_data, !(cycle >= reset_fall && cycle <= reset_rise + 20), cycle);

    // Ingress
    if (vif.ts_in_valid) begin
      ingress_bytes++;
      model.ingress_byte(int'(vif.ts_in_circuit), vif.ts_in_data, vif.ts_in_fsync, cycle);
    end
    if (model.ready) begin
      if (vif.psn_out_valid === 1'b1 && vif.psn_out_ready) begin
        if (out_beats == 0) out_sequence = int'({vif.psn_out_data[23:16], vif.psn_out_data[31:24]});
        if (out_beats == 1) begin
          seen_circuits.push_back(int'(vif.psn_out_data[61:56]));
          seen_sequences.push_back(out_sequence);
        end
        out_beats = vif.psn_out_last ? 0 : out_beats + 1;
      end
      model.psn_out_cycle(vif.psn_out_valid === 1'b1, vif.psn_out_ready, vif.psn_out_data, vif.psn_out_keep, vif.psn_out_last, cycle);
    end

    // Frequency words
    if (model.ready) begin
      if (vif.freq_valid === 1'b1) freq_words++;
      if (vif.freq_valid === 1'b1 && int'(vif.freq_circuit) == exact_circuit) begin
        exact_word_cycles.push_back(cycle);
        exact_words.push_back(vif.freq_word);
      end
      model.freq_cycle(vif.freq_valid === 1'b1 && int'(vif.freq_circuit) != unmodelled_circuit, vif.freq_word,
                       vif.freq_circuit, cycle);
    end

    drain_model_findings();
  endtask

  // The clear is sampled half a cycle ahead of the edge that takes it
  function void watch_clear(bit [63:0] clears);
    clear_watched = 1;
    if (unmodelled_circuit >= 0 && clears[unmodelled_circuit]) clear_cycles.push_back(cycle + 1);
  endfunction

  task clock_edge();
    cycle = cycle + 1;
    core_edge_ns = $realtime;
    if (bench_running) begin
      monitor();
      drive_egress();
      drive_requests();
      drive_ingress();
      drive_out_ready();
    end
  endtask

  // APB MASTER
  task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit refused, output longint setup,
                              output longint done, output bit aborted);
    int edges;
    bit was_ready;
    bit ended;

    aborted = 0;
    rdata = 0;
    refused = 0;
    @(posedge vif.pclk);
    vif.psel = 1;
    vif.penable = 0;
    vif.pwrite = write;
    vif.paddr = address;
    vif.pwdata = write ? wdata : rng.next();
    @(posedge vif.pclk);
    setup = cycle;
    was_ready = model.ready;
    vif.penable = 1;
    edges = 0;
    ended = 0;
    while (!ended) begin
      @(posedge vif.pclk);
      edges++;
      if (apb_abort) begin
        aborted = 1;
        ended = 1;
      end else if (vif.pready === 1'b1) begin
        ended = 1;
      end else if (edges >= 64) begin
        fail($sformatf("APB access to 0x%03h got no pready in 64 pclk cycles", address));
        aborted = 1;
        ended = 1;
      end
    end
    rdata = vif.prdata;
    refused = vif.pslverr;
    done = cycle;
    vif.psel = 0;
    vif.penable = 0;
    apb_accesses++;
    if (!aborted && was_ready && model.ready) begin
      check((edges + 1) * PCLK_PERIOD_NS <= 8.0 * PCLK_PERIOD_NS + 16.0 * core_period_ns,
            $sformatf("APB access to 0x%03h took %0d pclk cycles", address, edges + 1));
    end
  endtask

  task reg_write(input bit [11:0] address, input bit [31:0] data, output bit refused);
    bit [31:0] rdata;
    longint setup;
    longint done;
    bit aborted;
    apb_transfer(1, address, data, rdata, refused, setup, done, aborted);
    if (!aborted) model.apb_access(1, address, data, rdata, refused, setup, done);
    drain_model_findings();
  endtask

  task reg_read(input bit [11:0] address, output bit [31:0] data, output bit refused);
    longint setup;
    longint done;
    bit aborted;
    apb_transfer(0, address, 0, data, refused, setup, done, aborted);
    if (!aborted) model.apb_access(0, address, 0, data, refused, setup, done);
    drain_model_findings();
  endtask

  // Write that the test expects to succeed or to be refused
  task write_expect(bit [11:0] address, bit [31:0] data, bit refusal, string why);
    bit refused;
    reg_write(address, data, refused);
    check(refused == refusal, $sformatf("%s: write 0x%08h to 0x%03h ended with pslverr %0d", why, data, address,
                                        refused));
  endtask

  task read_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask, string why);
    bit [31:0] data;
    bit refused;
    reg_read(address, data, refused);
    check(!refused && ((data ^ value) & mask) == 0,
          $sformatf("%s: read 0x%03h gave 0x%08h (pslverr %0d), expected 0x%08h", why, address, data, refused,
                    value & mask));
  endtask

  task read_value(bit [11:0] address, output bit [31:0] data);
    bit refused;
    reg_read(address, data, refused);
    check(!refused, $sformatf("read 0x%03h ended with pslverr", address));
  endtask

  // RESETS
  // With hold_egress the far end keeps offering its beats while rst_n is low
  task core_reset_pulse(real length_ns, bit hold_egress = 0);
    vif.rst_n = 0;
    reset_fall = cycle;
    reset_rise = cycle + 1000000;
    if (!hold_egress) begin
      vif.psn_in_valid = 0;
      in_queue.delete();
    end
    out_beats = 0;
    model.core_reset(cycle);
    ready_late_reported = 0;
    #(length_ns);
    vif.rst_n = 1;
    reset_rise = cycle;
    model.core_reset_released(reset_rise);
  endtask

  // The APB master idles its bus for as long as presetn is low
  task apb_reset_pulse();
    vif.presetn = 0;
    apb_abort = 1;
    vif.psel = 0;
    vif.penable = 0;
    #(apb_reset_ns);
    vif.presetn = 1;
    apb_abort = 0;
  endtask

  task wait_cycles(int count);
    repeat (count) @(posedge vif.clk_core);
  endtask

  task wait_ready();
    int guard;
    guard = 0;
    while (!model.ready && guard < 2000) begin
      @(posedge vif.clk_core);
      guard++;
    end
    check(model.ready, "core never became ready");
    repeat (4) @(posedge vif.pclk);
  endtask

  `include "ces_tb_tests.sv"

  // MAIN
  function new(virtual ces_tb_ports ports);
    vif = ports;
    cycle = 0;
    failures = 0;
    races = 0;
    first_failure = "";
    bench_running = 0;
    finished = 0;
    reset_fall = 0;
    reset_rise = 1000000;
    ready_late_reported = 0;
    apb_abort = 0;
    apb_accesses = 0;
    measure = 0;
    offered_beats = 0;
    accepted_beats = 0;
    freq_words = 0;
    packets_queued = 0;
    out_beats = 0;
    out_sequence = 0;
    work_pointer = 0;
    malformed_header_errors = 0;
    exact_circuit = -1;
    stream_circuit = -1;
    unmodelled_circuit = -1;
    clear_watched = 0;
    for (int c = 0; c < CIRCUITS; c++) begin
      work_next[c] = 0;
      work_first[c] = 0;
      work_started[c] = 0;
    end
    request_rate = 0;
    request_burst = 1;
    burst_circuit = 0;
    burst_left = 0;
    request_pointer = 0;
    requests_made = 0;
    ingress_rate = 0;
    ingress_pointer = 0;
    ingress_drain = 0;
    ingress_avoid_races = 1;
    ingress_bytes = 0;
    out_ready_percent = 100;
    bench_ssrc_base = 0;
    for (int c = 0; c < 64; c++) begin
      beat_seen[c] = FAR_PAST;
      request_enable[c] = 0;
      request_position[c] = 0;
      request_timeslots[c] = 1;
      request_until[c] = -1;
      ingress_enable[c] = 0;
      ingress_sent[c] = 0;
      ingress_timeslots[c] = 1;
      ingress_payload[c] = 1;
      ingress_force_fsync[c] = 0;
      ingress_unaligned[c] = 0;
      malformed_dropped[c] = 0;
      far_stamp_base[c] = 0;
      far_sequence_base[c] = 0;
      far_stamp_step[c] = FRAME_CYCLES;
      far_payload[c] = 40;
      far_payload_type[c] = 0;
    end

    core_period_ns = 12.86;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    core_reset_ns = 4.0 * core_period_ns;
    apb_reset_ns = PCLK_PERIOD_NS * $ceil((3.0 * PCLK_PERIOD_NS + 4.0 * core_period_ns) / PCLK_PERIOD_NS);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()));
    model = new();
    if ($value$plusargs("trace=%d", model.trace_circuit)) begin
    end
  endfunction

  task run();
    int watchdog_us;

    // Ports at rest, both resets asserted
    vif.rst_n = 0;
    vif.presetn = 0;
    vif.scan_en = 0;
    vif.scan_in = 0;
    vif.psel = 0;
    vif.penable = 0;
    vif.pwrite = 0;
    vif.paddr = 0;
    vif.pwdata = 0;
    vif.ts_in_data = 0;
    vif.ts_in_circuit = 0;
    vif.ts_in_fsync = 0;
    vif.ts_in_valid = 0;
    vif.psn_out_ready = 1;
    vif.psn_in_data = 0;
    vif.psn_in_keep = 0;
    vif.psn_in_last = 0;
    vif.psn_in_valid = 0;
    vif.ts_out_req = 0;
    vif.ts_out_circuit = 0;
    vif.ts_out_fsync = 0;

    watchdog_us = 2000;
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) begin
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        finish_bench();
      end
    join_none

    repeat (8) @(posedge vif.clk_core);
    model.core_reset(cycle);
    reset_fall = cycle;
    bench_running = 1;
    repeat (12) @(posedge vif.clk_core);
    vif.presetn = 1;
    vif.rst_n = 1;
    reset_rise = cycle;
    model.core_reset_released(reset_rise);
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "egress": test_egress();
      "acquire": test_acquire();
      "malformed": test_malformed();
      "acr": test_acr();
      "ingress": test_ingress();
      "config": test_config();
      "playout": test_playout();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "clear_packet": test_clear_packet();
      "lost_turns": test_lost_turns();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  endtask

endclass

module ces_tb;
  ces_tb_ports ports ();

  // DUT INPUTS
  // The bench writes its interface at the rising edge and the inputs follow at the falling edge, so the design
  // always samples settled values. Resets and scan pins follow at once.
  logic [7:0] dut_ts_in_data;
  logic [5:0] dut_ts_in_circuit;
  logic dut_ts_in_fsync;
  logic dut_ts_in_valid;
  logic dut_psn_out_ready;
  logic [63:0] dut_psn_in_data;
  logic [7:0] dut_psn_in_keep;
  logic dut_psn_in_last;
  logic dut_psn_in_valid;
  logic dut_ts_out_req;
  logic [5:0] dut_ts_out_circuit;
  logic dut_ts_out_fsync;
  logic dut_psel;
  logic dut_penable;
  logic dut_pwrite;
  logic [11:0] dut_paddr;
  logic [31:0] dut_pwdata;
  logic dut_rst_n;
  logic dut_presetn;
  logic dut_scan_en;
  logic [7:0] dut_scan_in;

  always @(negedge ports.clk_core) begin
    dut_ts_in_data = ports.ts_in_data;
    dut_ts_in_circuit = ports.ts_in_circuit;
    dut_ts_in_fsync = ports.ts_in_fsync;
    dut_ts_in_valid = ports.ts_in_valid;
    dut_psn_out_ready = ports.psn_out_ready;
    dut_psn_in_data = ports.psn_in_data;
    dut_psn_in_keep = ports.psn_in_keep;
    dut_psn_in_last = ports.psn_in_last;
    dut_psn_in_valid = ports.psn_in_valid;
    dut_ts_out_req = ports.ts_out_req;
    dut_ts_out_circuit = ports.ts_out_circuit;
    dut_ts_out_fsync = ports.ts_out_fsync;
  end

  always @(negedge ports.pclk) begin
    dut_psel = ports.psel;
    dut_penable = ports.penable;
    dut_pwrite = ports.pwrite;
    dut_paddr = ports.paddr;
    dut_pwdata = ports.pwdata;
  end

  always @(ports.rst_n) dut_rst_n = ports.rst_n;
  always @(ports.presetn) dut_presetn = ports.presetn;
  always @(ports.scan_en) dut_scan_en = ports.scan_en;
  always @(ports.scan_in) dut_scan_in = ports.scan_in;

  ces_top dut (
    .clk_core       (ports.clk_core),
    .pclk           (ports.pclk),
    .rst_n          (dut_rst_n),
    .presetn        (dut_presetn),
    .scan_en        (dut_scan_en),
    .scan_in        (dut_scan_in),
    .scan_out       (ports.scan_out),
    .psel           (dut_psel),
    .penable        (dut_penable),
    .pwrite         (dut_pwrite),
    .paddr          (dut_paddr),
    .pwdata         (dut_pwdata),
    .prdata         (ports.prdata),
    .pready         (ports.pready),
    .pslverr        (ports.pslverr),
    .ts_in_data     (dut_ts_in_data),
    .ts_in_circuit  (dut_ts_in_circuit),
    .ts_in_fsync    (dut_ts_in_fsync),
    .ts_in_valid    (dut_ts_in_valid),
    .psn_out_data   (ports.psn_out_data),
    .psn_out_keep   (ports.psn_out_keep),
    .psn_out_last   (ports.psn_out_last),
    .psn_out_valid  (ports.psn_out_valid),
    .psn_out_ready  (dut_psn_out_ready),
    .psn_in_data    (dut_psn_in_data),
    .psn_in_keep    (dut_psn_in_keep),
    .psn_in_last    (dut_psn_in_last),
    .psn_in_valid   (dut_psn_in_valid),
    .psn_in_ready   (ports.psn_in_ready),
    .freq_word      (ports.freq_word),
    .freq_circuit   (ports.freq_circuit),
    .freq_valid     (ports.freq_valid),
    .ts_out_req     (dut_ts_out_req),
    .ts_out_circuit (dut_ts_out_circuit),
    .ts_out_fsync   (dut_ts_out_fsync),
    .ts_out_data    (ports.ts_out_data)
  );

  ces_bench bench;
  real core_period_ns;
  real pclk_phase_ns;

  // CLOCKS
  initial begin
    ports.clk_core = 0;
    core_period_ns = 12.86;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    forever #(core_period_ns / 2.0) ports.clk_core = ~ports.clk_core;
  end

  initial begin
    ports.pclk = 0;
    pclk_phase_ns = 3.3;
    if ($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
    end
    #(pclk_phase_ns);
    forever #(PCLK_PERIOD_NS / 2.0) ports.pclk = ~ports.pclk;
  end

  initial begin
    bench = new(ports);
    bench.run();
  end

  always @(posedge ports.clk_core) begin
    if (bench != null) bench.clock_edge();
  end

  // A test may place packets on the enable's clear inside the design. It is watched only in builds that define
  // CLEAR_PROBE, because sign-off runs the bench on netlists too and allows no reference inside the design.
`ifdef CLEAR_PROBE
  always @(negedge ports.clk_core) begin
    if (bench != null) bench.watch_clear(64'(dut.circuit_clear));
  end
`endif

endmodule
