// Blackcap-RMS top-level testbench

`timescale 1ns/1ps

module bc_tb;

  // case file limits
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_FRAMES = 8192;
  localparam int MAX_MARKERS = 4096;

  // check limits
  localparam int LATENCY_LIMIT = 150;
  localparam int QUIET_CYCLES = 2;
  localparam int RING_QUIET_CYCLES = 1;
  localparam int STALL_CYCLES = 5000;
  localparam int RING_TIMEOUT_CYCLES = 150;
  localparam int DRAIN_CYCLES = 400;
  localparam int STEADY_SKIP = 3;

  // reset lengths
  localparam int INITIAL_RESET_CYCLES = 30;
  localparam int TRIG_RESET_MIN = 20;
  localparam int RING_RESET_MIN = 3;

  // clocks
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam real RESET_PHASE = 0.3;

  // pacing defaults
  localparam int PACED_INTERVAL = 160;
  localparam int SKEW_DELAY = 300;
  localparam int RANDOM_GAP_MAX = 200;

  // command opcodes
  localparam logic [3:0] CMD_HIT = 4'h1;
  localparam logic [3:0] CMD_FRAME = 4'h2;
  localparam logic [3:0] CMD_BARRIER = 4'h3;
  localparam logic [3:0] CMD_RESET = 4'h4;
  localparam logic [3:0] CMD_END = 4'h5;

  // expectation kinds
  localparam logic [7:0] EXP_RECORD = 8'h01;
  localparam logic [7:0] EXP_BARRIER = 8'h02;
  localparam logic [7:0] EXP_RESET = 8'h03;
  localparam logic [7:0] EXP_FRAME = 8'h04;
  localparam logic [7:0] EXP_FRAME_MAYBE = 8'h05;
  localparam logic [7:0] EXP_END = 8'h06;

  // pacing modes
  typedef enum int {PACE_PACED, PACE_SATURATED, PACE_SKEW, PACE_RANDOM} pace_t;

  // design ports
  logic trig_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic trig_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [2:0] hit_valid = 3'b000;
  logic [23:0] hit_data [3];
  wire [2:0] hit_ready;
  wire dec_valid;
  wire [39:0] dec_record;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = 9'h000;
  wire [8:0] scan_out;

  blackcap_rms dut (
    .trig_clk(trig_clk),
    .trig_rst_n(trig_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .hit_inner_valid(hit_valid[0]),
    .hit_inner_data(hit_data[0]),
    .hit_inner_ready(hit_ready[0]),
    .hit_middle_valid(hit_valid[1]),
    .hit_middle_data(hit_data[1]),
    .hit_middle_ready(hit_ready[1]),
    .hit_outer_valid(hit_valid[2]),
    .hit_outer_data(hit_data[2]),
    .hit_outer_ready(hit_ready[2]),
    .dec_valid(dec_valid),
    .dec_record(dec_record),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real trig_period_ns = 8.70;
  string test_name = "";
  string case_dir = "tests/cases";
  string pace_name = "paced";
  pace_t pace = PACE_PACED;
  int skew_layer = 0;
  int paced_interval = PACED_INTERVAL;
  int skew_delay = SKEW_DELAY;
  int seed = 1;
  int watchdog_cycles = 0;
  bit verbose = 1'b0;
  bit loaded = 1'b0;

  // case contents
  logic [63:0] cmd_mem [MAX_WORDS];
  logic [63:0] exp_mem [MAX_WORDS];
  int cmd_count = 0;
  logic [39:0] rec_value [MAX_WORDS];
  int rec_command [MAX_WORDS];
  int rec_count = 0;
  logic [7:0] marker_kind [MAX_MARKERS];
  int marker_records [MAX_MARKERS];
  int marker_count = 0;
  logic [55:0] frame_expected [MAX_FRAMES];
  logic [7:0] frame_kind [MAX_FRAMES];
  int frame_exp_count = 0;

  // hit queues, holding command indices
  int layer_queue [3][MAX_WORDS];
  int queue_head [3];
  int queue_tail [3];
  bit offer_active [3];
  int offer_generation [3];
  int drop_generation = 0;
  logic [23:0] offer_word [3];

  // pacing state
  int layer_events [3];
  int paced_event = 0;
  int paced_start = 0;
  int random_hold [3];

  // transfer and latency bookkeeping
  int transfer_cycle [MAX_WORDS];
  int close_cycle [3][64];
  int max_latency = 0;
  int latency_checks = 0;

  // record checking
  int rec_ptr = 0;
  int marker_ptr = 0;
  int records_seen = 0;
  int record_cycle [MAX_WORDS];

  // ring master state
  int ring_cmd [MAX_FRAMES];
  int ring_frame_number [MAX_FRAMES];
  int ring_first_cycle [MAX_FRAMES];
  int ring_last_cycle [MAX_FRAMES];
  bit ring_dropped [MAX_FRAMES];
  int ring_tail = 0;
  int ring_send_ptr = 0;
  int ring_return_ptr = 0;
  int frames_queued = 0;
  bit ring_sending = 1'b0;
  int ring_byte_index = 0;
  int ring_gap = 0;
  int ring_quiet_left = 0;
  logic [55:0] ring_collect = '0;
  int ring_collect_count = 0;
  int frames_returned = 0;
  int frames_lost = 0;

  // clocks, resets and progress
  int cycle = 0;
  int ring_cycle = 0;
  bit reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;
  int quiet_left = 0;
  realtime last_progress = 0.0;
  bit failed = 1'b0;
  bit finished = 1'b0;
  event never;

  // random sources: one per layer, ring, scan
  logic [31:0] random_state [5];

  // draw from one random source
  function automatic int unsigned draw(input int source, input int unsigned range);
    logic [31:0] x;
    x = random_state[source];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[source] = x;
    return (range == 0) ? 0 : (x % range);
  endfunction

  // decode a command word
  // The opcode is taken from the top hex digit (bits 63:60), because the
  // layer, pass and reset fields at bits 58:56 share the opcode byte.
  function automatic logic [3:0] opcode(input logic [63:0] word);
    return word[63:60];
  endfunction

  // name a layer
  function automatic string layer_name(input int layer);
    case (layer)
      0: return "inner";
      1: return "middle";
      default: return "outer";
    endcase
  endfunction

  // end the run with a failure
  task automatic fail(input string reason);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("tb: failed at %0t, trig cycle %0d", $realtime, cycle);
      $display("BENCH FAIL %s", reason);
      $finish;
    end

    // stop the calling process until the run ends
    @(never);
  endtask

  // end the run on a mismatch
  task automatic mismatch(input string reason);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("tb: mismatch at %0t, trig cycle %0d", $realtime, cycle);
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
    @(never);
  endtask

  // generate the trigger clock
  initial begin
    if ($value$plusargs("period_ns=%f", trig_period_ns)) begin
      if (trig_period_ns <= 0.0) begin
        trig_period_ns = 8.70;
      end
    end
    forever begin
      #(trig_period_ns / 2.0);
      trig_clk = ~trig_clk;
    end
  end

  // generate the ring clock
  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    repeat (watchdog_cycles) @(posedge trig_clk);
    fail($sformatf("watchdog: the run did not finish in %0d trig_clk cycles (record %0d of %0d, command queues %0d/%0d/%0d)",
                   watchdog_cycles, rec_ptr, rec_count,
                   queue_tail[0] - queue_head[0], queue_tail[1] - queue_head[1], queue_tail[2] - queue_head[2]));
  end

  // read the run settings
  task automatic read_settings();
    int value;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("pace=%s", pace_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("interval=%d", value)) begin
      paced_interval = value;
    end
    if ($value$plusargs("skew=%d", value)) begin
      skew_delay = value;
    end
    // compare with if, since Icarus cannot take a string case
    if (pace_name == "paced") begin
      pace = PACE_PACED;
    end else if (pace_name == "saturated") begin
      pace = PACE_SATURATED;
    end else if (pace_name == "skew_inner") begin
      pace = PACE_SKEW;
      skew_layer = 0;
    end else if (pace_name == "skew_middle") begin
      pace = PACE_SKEW;
      skew_layer = 1;
    end else if (pace_name == "skew_outer") begin
      pace = PACE_SKEW;
      skew_layer = 2;
    end else if (pace_name == "random") begin
      pace = PACE_RANDOM;
    end else begin
      fail($sformatf("unknown +pace=%s", pace_name));
    end
    for (int i = 0; i < 5; i++) begin
      random_state[i] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(i + 1) << 20);
      if (random_state[i] == 0) begin
        random_state[i] = 32'h1234_5678;
      end
    end
  endtask

  // clear the bench state
  task automatic clear_state();
    for (int i = 0; i < MAX_WORDS; i++) begin
      cmd_mem[i] = '0;
      exp_mem[i] = '0;
      transfer_cycle[i] = -1;
    end
    for (int l = 0; l < 3; l++) begin
      queue_head[l] = 0;
      queue_tail[l] = 0;
      offer_active[l] = 1'b0;
      offer_generation[l] = 0;
      offer_word[l] = '0;
      hit_data[l] = '0;
      layer_events[l] = 0;
      random_hold[l] = 0;
      for (int t = 0; t < 64; t++) begin
        close_cycle[l][t] = -1;
      end
    end
  endtask

  // load and index the case files
  task automatic load_case();
    string cmd_path;
    string exp_path;
    int frames_in_cmd;
    int markers_in_cmd;
    bit cmd_ended;
    cmd_path = {case_dir, "/", test_name, ".cmd"};
    exp_path = {case_dir, "/", test_name, ".exp"};
    $readmemh(cmd_path, cmd_mem);
    $readmemh(exp_path, exp_mem);

    // a missing file leaves the cleared memory, whose first word is zero
    if (cmd_mem[0] == '0) begin
      fail($sformatf("cannot read %s (missing or empty)", cmd_path));
    end
    if (exp_mem[0] == '0) begin
      fail($sformatf("cannot read %s (missing or empty)", exp_path));
    end
    index_expectations();

    // index the commands
    cmd_ended = 1'b0;
    frames_in_cmd = 0;
    markers_in_cmd = 0;
    for (int i = 0; i < MAX_WORDS && !cmd_ended; i++) begin
      case (opcode(cmd_mem[i]))
        CMD_HIT: begin
          if (cmd_mem[i][57:56] == 2'd3) begin
            fail($sformatf("%s line %0d: hit word for layer 3", cmd_path, i));
          end
        end
        CMD_FRAME: frames_in_cmd++;
        CMD_BARRIER: begin
          if (markers_in_cmd >= MAX_MARKERS) begin
            fail("too many barriers and resets");
          end
          if (marker_kind[markers_in_cmd] != EXP_BARRIER) begin
            fail($sformatf("%s line %0d: barrier %0d has no barrier marker in %s", cmd_path, i, markers_in_cmd, exp_path));
          end
          markers_in_cmd++;
        end
        CMD_RESET: begin
          if (cmd_mem[i][57:56] == 2'd0) begin
            fail($sformatf("%s line %0d: reset of neither domain", cmd_path, i));
          end
          if (markers_in_cmd >= MAX_MARKERS) begin
            fail("too many barriers and resets");
          end
          if (marker_kind[markers_in_cmd] != EXP_RESET) begin
            fail($sformatf("%s line %0d: reset %0d has no reset marker in %s", cmd_path, i, markers_in_cmd, exp_path));
          end
          markers_in_cmd++;
        end
        CMD_END: begin
          cmd_ended = 1'b1;
          cmd_count = i + 1;
        end
        default: fail($sformatf("%s line %0d: unknown opcode in %016h", cmd_path, i, cmd_mem[i]));
      endcase
    end
    if (!cmd_ended) begin
      fail($sformatf("%s has no end command", cmd_path));
    end
    if (markers_in_cmd != marker_count) begin
      fail($sformatf("%s has %0d barriers and resets, %s has %0d markers", cmd_path, markers_in_cmd, exp_path, marker_count));
    end
    if (frames_in_cmd != frame_exp_count) begin
      fail($sformatf("%s has %0d ring frames, %s expects %0d", cmd_path, frames_in_cmd, exp_path, frame_exp_count));
    end
    if (frames_in_cmd > MAX_FRAMES) begin
      fail("too many ring frames");
    end
  endtask

  // index the expectations
  task automatic index_expectations();
    bit exp_ended;
    logic [7:0] kind;
    exp_ended = 1'b0;
    for (int i = 0; i < MAX_WORDS && !exp_ended; i++) begin
      kind = exp_mem[i][63:56];
      case (kind)
        EXP_RECORD: begin
          rec_value[rec_count] = exp_mem[i][39:0];
          rec_command[rec_count] = (exp_mem[i][55:40] == 16'hFFFF) ? -1 : int'(exp_mem[i][55:40]);
          rec_count++;
        end
        EXP_BARRIER, EXP_RESET: begin
          if (marker_count >= MAX_MARKERS) begin
            fail("too many markers");
          end
          marker_kind[marker_count] = kind;
          marker_records[marker_count] = rec_count;
          marker_count++;
        end
        EXP_FRAME, EXP_FRAME_MAYBE: begin
          if (frame_exp_count >= MAX_FRAMES) begin
            fail("too many expected ring frames");
          end
          frame_expected[frame_exp_count] = exp_mem[i][55:0];
          frame_kind[frame_exp_count] = kind;
          frame_exp_count++;
        end
        EXP_END: exp_ended = 1'b1;
        default: fail($sformatf("%s/%s.exp line %0d: unknown kind %02h", case_dir, test_name, i, kind));
      endcase
    end
    if (!exp_ended) begin
      fail($sformatf("%s/%s.exp has no end word", case_dir, test_name));
    end
  endtask

  // size the watchdog from the case
  task automatic size_watchdog();
    int value;
    longint total;
    total = 20000;
    for (int i = 0; i < cmd_count; i++) begin
      case (opcode(cmd_mem[i]))
        CMD_HIT: total += 8;
        CMD_FRAME: total += 1500;
        CMD_BARRIER: total += 2000 + longint'(cmd_mem[i][31:0]);
        CMD_RESET: total += 3000 + longint'(cmd_mem[i][15:0]) * 6 + longint'(cmd_mem[i][31:16]) * 6;
        default: total += 0;
      endcase
    end
    if (total > 64'd2000000000) begin
      total = 2000000000;
    end
    watchdog_cycles = int'(total);
    if ($value$plusargs("watchdog=%d", value)) begin
      watchdog_cycles = value;
    end
  endtask

  // limit of records that may arrive now
  function automatic int record_limit();
    return (marker_ptr < marker_count) ? marker_records[marker_ptr] : rec_count;
  endfunction

  // check one arriving record
  task automatic check_record(input logic [39:0] got);
    int command;
    int transfer;
    int latency;
    logic [5:0] tag;
    if (rec_ptr >= record_limit()) begin
      mismatch($sformatf("unexpected record %010h (tag %0d) after %0d expected records", got, got[5:0], rec_ptr));
      return;
    end
    if (verbose) begin
      $display("tb: record %0d %010h at cycle %0d", rec_ptr, got, cycle);
    end
    if (got !== rec_value[rec_ptr]) begin
      mismatch($sformatf("record %0d: got %010h, expected %010h (tag %0d)", rec_ptr, got, rec_value[rec_ptr], rec_value[rec_ptr][5:0]));
      return;
    end

    // measure the latency from the event's last closing word
    command = rec_command[rec_ptr];
    if (command >= 0) begin
      if (command >= cmd_count || transfer_cycle[command] < 0) begin
        mismatch($sformatf("record %0d (tag %0d) names command %0d, which has not transferred", rec_ptr, got[5:0], command));
        return;
      end
      transfer = transfer_cycle[command];
      tag = got[5:0];
      for (int l = 0; l < 3; l++) begin
        if (close_cycle[l][tag] > transfer) begin
          transfer = close_cycle[l][tag];
        end
      end
      latency = cycle - 1 - transfer;
      latency_checks++;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        mismatch($sformatf("record %0d (tag %0d): decision latency %0d cycles, above %0d", rec_ptr, tag, latency, LATENCY_LIMIT));
        return;
      end
    end
    record_cycle[records_seen] = cycle;
    records_seen++;
    rec_ptr++;
    last_progress = $realtime;
  endtask

  // decide whether a layer may offer a word
  function automatic bit stepped_allowed(input int layer);
    if (layer_events[layer] < paced_event) begin
      return 1'b1;
    end
    return (layer_events[layer] == paced_event) && (cycle >= paced_start);
  endfunction

  function automatic bit layer_idle(input int layer);
    return (queue_head[layer] == queue_tail[layer]) && !offer_active[layer];
  endfunction

  function automatic bit layer_allowed(input int layer);
    case (pace)
      PACE_SATURATED: return 1'b1;
      PACE_PACED: return stepped_allowed(layer);
      PACE_SKEW: return (layer == skew_layer) || stepped_allowed(layer);
      default: return (cycle >= random_hold[layer]) && (draw(layer, 4) != 0);
    endcase
  endfunction

  // advance the common event schedule
  task automatic advance_pacing();
    bit all_done;
    bit any_advanced;
    bit idle;
    if (pace != PACE_PACED && pace != PACE_SKEW) begin
      return;
    end
    all_done = 1'b1;
    any_advanced = 1'b0;

    // hold the other layers back after each idle spell
    if (pace == PACE_SKEW) begin
      idle = 1'b1;
      for (int l = 0; l < 3; l++) begin
        if (l != skew_layer && !layer_idle(l)) begin
          idle = 1'b0;
        end
      end
      if (idle && paced_start < cycle + skew_delay) begin
        paced_start = cycle + skew_delay;
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (pace == PACE_SKEW && l == skew_layer) begin
        continue;
      end
      if (layer_events[l] > paced_event) begin
        any_advanced = 1'b1;
      end else if (!layer_idle(l)) begin
        all_done = 1'b0;
      end
    end
    if (all_done && any_advanced) begin
      paced_event++;
      paced_start = paced_start + paced_interval;
      if (paced_start <= cycle) begin
        paced_start = cycle + 1;
      end
    end
  endtask

  // check the outputs that reset governs
  task automatic check_reset_outputs();
    if (!reset_acted) begin
      return;
    end
    if (!trig_rst_n || quiet_left > 0) begin
      for (int l = 0; l < 3; l++) begin
        if (hit_ready[l] !== 1'b0) begin
          fail($sformatf("hit_%s_ready is %b in reset or in the two cycles after its release", layer_name(l), hit_ready[l]));
        end
      end
      if (dec_valid !== 1'b0) begin
        fail($sformatf("dec_valid is %b in reset or in the two cycles after its release", dec_valid));
      end
    end
    if (!trig_rst_n) begin
      quiet_left = QUIET_CYCLES;
    end else if (quiet_left > 0) begin
      quiet_left--;
    end
    if ($isunknown(dec_valid)) begin
      fail("dec_valid is unknown after reset");
    end
    if ($isunknown(hit_ready)) begin
      fail($sformatf("hit ready is unknown after reset (%b)", hit_ready));
    end
  endtask

  // drive one layer's channel
  task automatic drive_layer(input int layer);
    int index;
    logic [23:0] word;

    // forget a word dropped at a reset release
    if (offer_active[layer] && offer_generation[layer] != drop_generation) begin
      offer_active[layer] = 1'b0;
    end

    // take a transfer at this edge
    if (offer_active[layer] && hit_ready[layer] === 1'b1) begin
      index = layer_queue[layer][queue_head[layer]];
      word = cmd_mem[index][23:0];
      transfer_cycle[index] = cycle;
      if (word[22] || word[23]) begin
        close_cycle[layer][word[21:16]] = cycle;
        layer_events[layer]++;
        if (pace == PACE_RANDOM && draw(layer, 4) == 0) begin
          random_hold[layer] = cycle + 1 + int'(draw(layer, RANDOM_GAP_MAX));
        end
      end
      queue_head[layer]++;
      offer_active[layer] = 1'b0;
      last_progress = $realtime;
    end

    // offer the next word
    if (!offer_active[layer] && queue_head[layer] != queue_tail[layer] && layer_allowed(layer)) begin
      index = layer_queue[layer][queue_head[layer]];
      offer_active[layer] = 1'b1;
      offer_generation[layer] = drop_generation;
      offer_word[layer] = cmd_mem[index][23:0];
    end

    // hold the word until it transfers
    hit_valid[layer] <= offer_active[layer];
    if (offer_active[layer]) begin
      hit_data[layer] <= offer_word[layer];
    end else if (pace == PACE_RANDOM) begin
      hit_data[layer] <= 24'(draw(layer, 32'hFFFF_FFFF));
    end
  endtask

  // trigger-domain checks and drivers
  always @(posedge trig_clk) begin
    if (loaded && !failed) begin
      check_reset_outputs();

      // check each record
      if (reset_acted && dec_valid === 1'b1 && trig_rst_n && quiet_left == 0) begin
        check_record(dec_record);
      end

      // drive the hit channels
      for (int l = 0; l < 3; l++) begin
        drive_layer(l);
      end
      advance_pacing();

      // toggle the unused scan inputs
      scan_in <= 9'(draw(4, 32'hFFFF_FFFF));
    end
    cycle = cycle + 1;
  end

  // decide whether the next frame may start
  function automatic bit frame_may_start();
    if (ring_send_ptr >= ring_tail) begin
      return 1'b0;
    end
    if (cmd_mem[ring_cmd[ring_send_ptr]][56]) begin
      return 1'b1;
    end
    return ring_return_ptr == ring_send_ptr;
  endfunction

  function automatic bit frame_optional(input int position);
    return ring_dropped[position] || frame_kind[ring_frame_number[position]] == EXP_FRAME_MAYBE;
  endfunction

  // check one returned frame
  task automatic check_frame(input logic [55:0] got);
    int position;
    int number;
    logic [55:0] sent;
    logic [55:0] expected;
    if (ring_return_ptr >= ring_send_ptr) begin
      mismatch($sformatf("unexpected ring frame %014h", got));
      return;
    end
    position = ring_return_ptr;
    number = ring_frame_number[position];
    sent = cmd_mem[ring_cmd[position]][55:0];
    expected = frame_expected[number];
    if (!frame_optional(position) || got[55]) begin
      if (got !== expected) begin
        mismatch($sformatf("ring frame %0d: got %014h, expected %014h (sent %014h)", number, got, expected, sent));
        return;
      end
    end else if (got[54:32] !== sent[54:32]) begin
      mismatch($sformatf("ring frame %0d came back not done as %014h, sent %014h", number, got, sent));
      return;
    end
    if (verbose) begin
      $display("tb: ring frame %0d returned as %014h at ring cycle %0d", number, got, ring_cycle);
    end
    frames_returned++;
    ring_return_ptr++;
    last_progress = $realtime;
  endtask

  // drive the next ring byte
  task automatic send_ring_byte();
    logic [55:0] frame;
    int position;
    position = ring_send_ptr - 1;
    frame = cmd_mem[ring_cmd[position]][55:0];
    ring_in_valid <= 1'b1;
    ring_in_data <= frame[55 - 8 * ring_byte_index -: 8];
    if (ring_byte_index == 0) begin
      ring_first_cycle[position] = ring_cycle + 1;
      if (verbose) begin
        $display("tb: ring frame %0d (%014h) starts at ring cycle %0d", ring_frame_number[position], frame, ring_cycle + 1);
      end
    end
    ring_byte_index++;
    if (ring_byte_index == 7) begin
      ring_sending = 1'b0;
      ring_last_cycle[position] = ring_cycle + 1;
    end else if (pace == PACE_RANDOM && !cmd_mem[ring_cmd[position]][56] && draw(3, 4) == 0) begin
      ring_gap = 1 + int'(draw(3, 3));
    end
    last_progress = $realtime;
  endtask

  // ring master
  always @(posedge ring_clk) begin
    if (loaded && !failed) begin
      if (!ring_rst_n) begin

        // hold the master in ring reset
        ring_sending = 1'b0;
        ring_in_valid <= 1'b0;
        ring_collect_count = 0;
        ring_quiet_left = RING_QUIET_CYCLES;
      end else if (ring_reset_acted) begin

        // collect returned bytes
        if ($isunknown(ring_out_valid)) begin
          fail("ring_out_valid is unknown after reset");
        end else if (ring_out_valid) begin
          ring_collect = {ring_collect[47:0], ring_out_data};
          ring_collect_count++;
          last_progress = $realtime;
          if (ring_collect_count == 7) begin
            ring_collect_count = 0;
            check_frame(ring_collect);
          end
        end else if (ring_collect_count > 0) begin
          mismatch($sformatf("ring_out_valid fell after %0d bytes of a frame", ring_collect_count));
        end

        // time out a frame that does not return
        if (ring_return_ptr < ring_send_ptr && ring_last_cycle[ring_return_ptr] >= 0
            && ring_cycle - ring_last_cycle[ring_return_ptr] > RING_TIMEOUT_CYCLES && ring_collect_count == 0) begin
          if (frame_optional(ring_return_ptr)) begin
            $display("tb: ring frame %0d did not return (allowed)", ring_frame_number[ring_return_ptr]);
            frames_lost++;
            ring_return_ptr++;
          end else begin
            fail($sformatf("ring frame %0d (%014h) did not return within %0d ring_clk cycles",
                           ring_frame_number[ring_return_ptr], cmd_mem[ring_cmd[ring_return_ptr]][55:0], RING_TIMEOUT_CYCLES));
          end
        end

        // send bytes
        if (ring_sending) begin
          if (ring_gap > 0) begin
            ring_gap--;
            ring_in_valid <= 1'b0;
          end else begin
            send_ring_byte();
          end
        end else if (ring_quiet_left > 0) begin

          // wait until the ring reset has ended inside the block
          ring_quiet_left--;
          ring_in_valid <= 1'b0;
        end else if (frame_may_start()) begin
          ring_send_ptr++;
          ring_sending = 1'b1;
          ring_byte_index = 0;
          ring_gap = 0;
          send_ring_byte();
        end else begin
          ring_in_valid <= 1'b0;
        end
      end
    end
    ring_cycle = ring_cycle + 1;
  end

  // describe what a wait is stuck on
  function automatic string stuck_reason();
    string layers;
    layers = "";
    for (int l = 0; l < 3; l++) begin
      if (!layer_idle(l)) begin
        layers = {layers, $sformatf("layer %s holds %0d words (word %06h offered %0d, ready %b); ", layer_name(l),
                                    queue_tail[l] - queue_head[l], offer_word[l], offer_active[l], hit_ready[l])};
      end
    end
    if (layers != "") begin
      return layers;
    end
    if (ring_send_ptr < ring_tail || ring_sending) begin
      return $sformatf("ring frames wait to be sent (%0d queued)", ring_tail - ring_send_ptr);
    end
    if (ring_return_ptr < ring_send_ptr) begin
      return $sformatf("ring frame %0d has not returned", ring_frame_number[ring_return_ptr]);
    end
    if (rec_ptr < rec_count) begin
      return $sformatf("record %0d (%010h, tag %0d) has not arrived", rec_ptr, rec_value[rec_ptr], rec_value[rec_ptr][5:0]);
    end
    return "nothing";
  endfunction

  // wait until all traffic is done and the records are in
  task automatic wait_settled(input int records, input string what);
    bit settled;
    last_progress = $realtime;
    settled = 1'b0;
    while (!settled) begin
      @(negedge trig_clk);
      settled = layer_idle(0) && layer_idle(1) && layer_idle(2)
                && ring_send_ptr == ring_tail && !ring_sending && ring_return_ptr == ring_send_ptr
                && rec_ptr >= records;
      if (!settled && $realtime - last_progress > STALL_CYCLES * trig_period_ns) begin
        fail($sformatf("%s: no progress for %0d cycles: %s", what, STALL_CYCLES, stuck_reason()));
      end
    end
  endtask

  // queue one command word
  task automatic queue_command(input int index);
    logic [63:0] word;
    int layer;
    word = cmd_mem[index];
    case (opcode(word))
      CMD_HIT: begin
        layer = int'(word[57:56]);
        layer_queue[layer][queue_tail[layer]] = index;
        queue_tail[layer]++;
      end
      default: begin
        ring_cmd[ring_tail] = index;
        ring_frame_number[ring_tail] = frames_queued;
        ring_first_cycle[ring_tail] = -1;
        ring_last_cycle[ring_tail] = -1;
        ring_dropped[ring_tail] = 1'b0;
        ring_tail++;
        frames_queued++;
      end
    endcase
  endtask

  // run a barrier
  task automatic run_barrier(input int index);
    wait_settled(marker_records[marker_ptr], $sformatf("barrier %0d (command %0d)", marker_ptr, index));
    repeat (int'(cmd_mem[index][31:0])) @(posedge trig_clk);
    $display("tb: barrier %0d passed at cycle %0d, %0d records", marker_ptr, cycle, rec_ptr);
    marker_ptr++;

    // set scan_mode between two edges, with the traffic settled
    if (cmd_mem[index][56]) begin
      #(RESET_PHASE * trig_period_ns);
      scan_mode = cmd_mem[index][57];
      $display("tb: scan_mode %0b at cycle %0d", scan_mode, cycle);
    end
  endtask

  // run a reset
  task automatic run_reset(input int index);
    logic [63:0] word;
    int which;
    int length;
    int delay;
    int position;
    realtime duration;
    string reset_name;
    word = cmd_mem[index];
    which = int'(word[57:56]);
    length = int'(word[31:16]);
    delay = int'(word[15:0]);

    // wait for the moment of assertion
    if (word[58]) begin
      if (ring_tail == 0) begin
        fail($sformatf("reset at command %0d counts from a ring frame, but none was queued", index));
      end
      position = ring_tail - 1;
      last_progress = $realtime;
      while (ring_first_cycle[position] < 0) begin
        @(negedge ring_clk);
        if ($realtime - last_progress > STALL_CYCLES * trig_period_ns) begin
          fail($sformatf("reset at command %0d: ring frame %0d was never sent", index, ring_frame_number[position]));
        end
      end

      // count ring edges at the falling edge, where the counter is settled
      while (ring_cycle <= ring_first_cycle[position] + delay) begin
        @(negedge ring_clk);
      end
      #(RESET_PHASE * RING_PERIOD_NS);
    end else begin
      @(posedge trig_clk);
      repeat (delay) @(posedge trig_clk);
      #(RESET_PHASE * trig_period_ns);
    end

    // pulse trig_rst_n between two edges with the reset synchronizer bypassed
    if (word[59]) begin
      run_scan_pulse(which);
      return;
    end

    // size the pulse
    case (which)
      1: duration = trig_period_ns * ((length == 0) ? TRIG_RESET_MIN : length);
      2: duration = RING_PERIOD_NS * ((length == 0) ? RING_RESET_MIN : length);
      default: begin
        duration = trig_period_ns * ((length == 0) ? TRIG_RESET_MIN : length);
        if (duration < RING_PERIOD_NS * RING_RESET_MIN) begin
          duration = RING_PERIOD_NS * RING_RESET_MIN;
        end
      end
    endcase

    // assert
    case (which)
      1: reset_name = "trig_rst_n";
      2: reset_name = "ring_rst_n";
      default: reset_name = "both resets";
    endcase
    $display("tb: reset %0d (%s) asserted at cycle %0d for %0.1f ns, %0d of %0d records before it", marker_ptr,
             reset_name, cycle, duration,
             rec_ptr - ((marker_ptr > 0) ? marker_records[marker_ptr - 1] : 0),
             marker_records[marker_ptr] - ((marker_ptr > 0) ? marker_records[marker_ptr - 1] : 0));
    if ((which & 1) != 0) begin
      trig_rst_n = 1'b0;
      rec_ptr = marker_records[marker_ptr];
      for (int l = 0; l < 3; l++) begin
        for (int t = 0; t < 64; t++) begin
          close_cycle[l][t] = -1;
        end
      end
    end
    if ((which & 2) != 0) begin
      ring_rst_n = 1'b0;
    end
    marker_ptr++;
    #(duration);

    // release and drop what the reset cut off
    trig_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if ((which & 1) != 0) begin
      for (int l = 0; l < 3; l++) begin
        queue_head[l] = queue_tail[l];
        layer_events[l] = 0;
        random_hold[l] = 0;
      end
      drop_generation++;
      paced_event = 0;
      paced_start = cycle;
    end
    ring_tail = ring_send_ptr;
    if ((which & 2) != 0) begin
      ring_return_ptr = ring_send_ptr;
    end else begin
      for (int p = ring_return_ptr; p < ring_send_ptr; p++) begin
        ring_dropped[p] = 1'b1;
      end
    end
  endtask

  // run a trigger reset shorter than one trig_clk period, in scan mode
  // With scan_mode high the reset port acts on the trigger domain at once,
  // so no clock edge falls inside the reset. Every register with a reset must
  // clear without one. scan_mode stays high for three edges after the
  // release, while the synchronizer refills, so that it ends no second reset.
  task automatic run_scan_pulse(input int which);
    realtime duration;
    if (which != 1) begin
      fail("a scan-mode reset pulse is for trig_rst_n alone");
    end
    duration = (1.0 - 2.0 * RESET_PHASE) * trig_period_ns;
    $display("tb: reset %0d (trig_rst_n in scan mode) for %0.1f ns at cycle %0d, %0d of %0d records before it",
             marker_ptr, duration, cycle,
             rec_ptr - ((marker_ptr > 0) ? marker_records[marker_ptr - 1] : 0),
             marker_records[marker_ptr] - ((marker_ptr > 0) ? marker_records[marker_ptr - 1] : 0));
    scan_mode = 1'b1;
    trig_rst_n = 1'b0;
    rec_ptr = marker_records[marker_ptr];
    for (int l = 0; l < 3; l++) begin
      for (int t = 0; t < 64; t++) begin
        close_cycle[l][t] = -1;
      end
    end
    marker_ptr++;
    #(duration);

    // release and drop what the reset cut off
    trig_rst_n = 1'b1;
    for (int l = 0; l < 3; l++) begin
      queue_head[l] = queue_tail[l];
      layer_events[l] = 0;
      random_hold[l] = 0;
    end
    drop_generation++;
    ring_tail = ring_send_ptr;
    for (int p = ring_return_ptr; p < ring_send_ptr; p++) begin
      ring_dropped[p] = 1'b1;
    end
    repeat (3) @(posedge trig_clk);
    #(RESET_PHASE * trig_period_ns);
    scan_mode = 1'b0;
    paced_event = 0;
    paced_start = cycle;
  endtask

  // print the run's figures
  task automatic print_figures();
    real interval;
    $display("FIGURE engines %0d", bc_pkg::NUM_ENGINES);
    $display("FIGURE decision_latency %0d", max_latency);
    $display("FIGURE cycles %0d", cycle);
    if (pace == PACE_SATURATED) begin
      if (records_seen >= STEADY_SKIP + 2) begin
        interval = real'(record_cycle[records_seen - 1] - record_cycle[STEADY_SKIP]) / real'(records_seen - 1 - STEADY_SKIP);
        $display("FIGURE event_interval %0.2f", interval);
      end else begin
        fail($sformatf("saturated run has %0d records, too few for the event interval", records_seen));
      end
    end
  endtask

  // sequence the case
  initial begin
    read_settings();
    clear_state();
    load_case();
    if (failed) begin
      @(never);
    end
    size_watchdog();
    $display("tb: case %s, pace %s, %0d commands, %0d records, %0d ring frames, %0d markers, trig_clk %0.3f ns",
             test_name, pace_name, cmd_count, rec_count, frame_exp_count, marker_count, trig_period_ns);
    loaded = 1'b1;

    // reset both domains from the random start
    #1.0;
    trig_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_acted = 1'b1;
    ring_reset_acted = 1'b1;
    repeat (INITIAL_RESET_CYCLES) @(posedge trig_clk);
    #(RESET_PHASE * trig_period_ns);
    trig_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    paced_start = cycle;
    $display("tb: initial reset released at cycle %0d", cycle);

    // run the commands
    for (int i = 0; i < cmd_count; i++) begin
      case (opcode(cmd_mem[i]))
        CMD_HIT, CMD_FRAME: queue_command(i);
        CMD_BARRIER: run_barrier(i);
        CMD_RESET: run_reset(i);
        default: begin
          wait_settled(rec_count, "end of case");
          repeat (DRAIN_CYCLES) @(posedge trig_clk);
          if (rec_ptr != rec_count) begin
            fail($sformatf("%0d of %0d records arrived", rec_ptr, rec_count));
          end
          $display("tb: %0d records checked, %0d with latency, %0d ring frames returned, %0d lost as allowed",
                   records_seen, latency_checks, frames_returned, frames_lost);
          print_figures();
          if (!failed) begin
            finished = 1'b1;
            $display("BENCH PASS");
          end
          $finish;
          @(never);
        end
      endcase
    end
    fail("the command list ended without an end command");
  end

endmodule
