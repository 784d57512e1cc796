// Scan chain flush on the netlist

`timescale 1ns/1ps

module chain_flush_tb;

  localparam int CHAIN_COUNT = 9;
  localparam int RING_CHAIN = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 64;
  localparam int MARGIN_CYCLES = 64;
  localparam int MAX_LENGTH = 8192;
  localparam int MAX_CYCLES = MAX_LENGTH + PATTERN_BITS + MARGIN_CYCLES;
  localparam int MAX_WORDS = 65536;
  localparam int PRINTED_MISMATCHES = 3;

  // design ports, held as in shift mode
  logic trig_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = 9'h000;
  wire [8:0] scan_out;
  wire [2:0] hit_ready;
  wire dec_valid;
  wire [39:0] dec_record;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  blackcap_rms dut (
    .trig_clk(trig_clk),
    .trig_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .hit_inner_valid(1'b0),
    .hit_inner_data(24'h0),
    .hit_inner_ready(hit_ready[0]),
    .hit_middle_valid(1'b0),
    .hit_middle_data(24'h0),
    .hit_middle_ready(hit_ready[1]),
    .hit_outer_valid(1'b0),
    .hit_outer_data(24'h0),
    .hit_outer_ready(hit_ready[2]),
    .dec_valid(dec_valid),
    .dec_record(dec_record),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // probes of every scan flip-flop: FLOP_COUNT, flop_q, flop_load and
  // the tasks that force and release their data inputs
  `include "chain_flush_probes.svh"

  // chain list
  logic [31:0] words [MAX_WORDS];
  bit chain_listed [CHAIN_COUNT];
  int chain_clock [CHAIN_COUNT];
  int chain_length [CHAIN_COUNT];
  int chain_first [CHAIN_COUNT];

  // shift records
  logic [FLOP_COUNT-1:0] state_before;
  logic [FLOP_COUNT-1:0] state_after;
  bit pattern [CHAIN_COUNT][MAX_CYCLES];
  logic observed [CHAIN_COUNT][MAX_CYCLES];
  bit chain_failed [CHAIN_COUNT];
  int measured_length [CHAIN_COUNT];
  string chain_notes [CHAIN_COUNT];

  int seed = 1;
  logic [31:0] random_state = 32'h1;
  int failures = 0;
  string chains_path = "";
  event never;

  // draw one pattern bit
  function automatic bit draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7];
  endfunction

  function automatic string clock_name(input int clock);
    return (clock == 0) ? "trig_clk" : "ring_clk";
  endfunction

  // probe number of position m of chain c, counted from scan_in
  function automatic int probe(input int chain, input int position);
    return int'(words[chain_first[chain] + position]);
  endfunction

  // note one failure of a chain
  task automatic chain_fault(input int chain, input string note);
    chain_failed[chain] = 1'b1;
    if (chain_notes[chain] == "") begin
      chain_notes[chain] = note;
    end else begin
      chain_notes[chain] = {chain_notes[chain], "; ", note};
    end
  endtask

  // stop on a fault of the inputs
  task automatic input_fault(input string note);
    $display("chain_flush: %s", note);
    $display("chain_flush: FAIL");
    $finish;
    @(never);
  endtask

  // read and check the chain list
  task automatic read_chain_list();
    int count;
    int position;
    int index;
    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = 32'hFFFF_FFFF;
    end
    $readmemh(chains_path, words);
    count = int'(words[0]);
    if (words[0] == 32'hFFFF_FFFF || count == 0) begin
      input_fault($sformatf("cannot read the chain list %s", chains_path));
    end
    position = 1;
    for (int n = 0; n < count; n++) begin
      index = int'(words[position]);
      if (index < 0 || index >= CHAIN_COUNT) begin
        input_fault($sformatf("the chain list names chain %0d; the block has scan ports 0 to %0d", index, CHAIN_COUNT - 1));
      end
      if (chain_listed[index]) begin
        input_fault($sformatf("the chain list names chain %0d twice", index));
      end
      chain_listed[index] = 1'b1;
      chain_clock[index] = int'(words[position + 1]);
      chain_length[index] = int'(words[position + 2]);
      chain_first[index] = position + 3;
      if (chain_length[index] < 1 || chain_length[index] > MAX_LENGTH) begin
        input_fault($sformatf("chain %0d has length %0d, outside 1 to %0d", index, chain_length[index], MAX_LENGTH));
      end
      position += 3 + chain_length[index];
      if (position > MAX_WORDS) begin
        input_fault("the chain list is too long");
      end
    end
  endtask

  // shift every chain of one clock and record its scan outputs
  task automatic shift_clock(input int clock, output int cycles);
    int longest;
    longest = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (chain_listed[c] && chain_clock[c] == clock && chain_length[c] > longest) begin
        longest = chain_length[c];
      end
    end
    cycles = longest + PATTERN_BITS + MARGIN_CYCLES;
    $display("chain_flush: shifting the %s chains for %0d cycles at %0.1f ns, the other clock stopped",
             clock_name(clock), cycles, SHIFT_PERIOD_NS);
    state_before = flop_q;
    for (int n = 0; n < cycles; n++) begin

      // sample the outputs and drive the next bit between edges
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        observed[c][n] = scan_out[c];
        scan_in[c] = pattern[c][n];
      end
      #(SHIFT_PERIOD_NS / 2.0);
      if (clock == 0) begin
        trig_clk = 1'b1;
      end else begin
        ring_clk = 1'b1;
      end
      #(SHIFT_PERIOD_NS / 2.0);
      trig_clk = 1'b0;
      ring_clk = 1'b0;
    end
    #(SHIFT_PERIOD_NS / 4.0);
    state_after = flop_q;
  endtask

  // check one chain that was shifted
  task automatic check_shifted(input int c, input int cycles);
    int length;
    int wrong;
    int first_wrong;
    bit found;
    length = chain_length[c];

    // the start contents leave in chain order, the last flip-flop first
    wrong = 0;
    first_wrong = -1;
    for (int k = 0; k < length && k < cycles; k++) begin
      if (observed[c][k] !== state_before[probe(c, length - 1 - k)]) begin
        if (first_wrong < 0) begin
          first_wrong = k;
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      chain_fault(c, $sformatf("%0d start bits left wrong, the first at shift %0d (flip-flop %0d from scan_in)",
                               wrong, first_wrong, length - 1 - first_wrong));
    end

    // the pattern arrives after exactly the length
    wrong = 0;
    first_wrong = -1;
    for (int k = length; k < cycles; k++) begin
      if (observed[c][k] !== pattern[c][k - length]) begin
        if (first_wrong < 0) begin
          first_wrong = k;
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      chain_fault(c, $sformatf("%0d pattern bits wrong, the first at shift %0d", wrong, first_wrong));
    end

    // find where the pattern arrived
    measured_length[c] = -1;
    for (int d = 0; d + PATTERN_BITS <= cycles && measured_length[c] < 0; d++) begin
      found = 1'b1;
      for (int k = 0; k < PATTERN_BITS && found; k++) begin
        if (observed[c][d + k] !== pattern[c][k]) begin
          found = 1'b0;
        end
      end
      if (found) begin
        measured_length[c] = d;
      end
    end
    if (measured_length[c] < 0) begin
      chain_fault(c, "the pattern never arrived");
    end else if (measured_length[c] != length) begin
      chain_fault(c, $sformatf("the pattern arrived after %0d cycles", measured_length[c]));
    end

    // the chain now holds the pattern in chain order
    wrong = 0;
    for (int m = 0; m < length; m++) begin
      if (state_after[probe(c, m)] !== pattern[c][cycles - 1 - m]) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      chain_fault(c, $sformatf("%0d flip-flops hold the wrong pattern bit after the shift", wrong));
    end
  endtask

  // check one chain that must have held its state
  task automatic check_held(input int c, input int clock);
    int changed;
    changed = 0;
    for (int m = 0; m < chain_length[c]; m++) begin
      if (state_after[probe(c, m)] !== state_before[probe(c, m)]) begin
        changed++;
      end
    end
    if (changed > 0) begin
      chain_fault(c, $sformatf("%0d flip-flops changed while only %s ran", changed, clock_name(clock)));
    end
  endtask

  // load a random state into every scan flip-flop with one edge of each clock
  task automatic load_random_state();
    int loaded;
    for (int i = 0; i < FLOP_COUNT; i++) begin
      flop_load[i] = draw();
    end
    force_flop_inputs();
    #(SHIFT_PERIOD_NS / 2.0);
    trig_clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0);
    trig_clk = 1'b0;
    ring_clk = 1'b0;
    release_flop_inputs();
    #(SHIFT_PERIOD_NS / 4.0);
    loaded = 0;
    for (int i = 0; i < FLOP_COUNT; i++) begin
      loaded += int'(flop_q[i] === flop_load[i]);
    end
    $display("chain_flush: random start state loaded into %0d of %0d scan flip-flops, %0d at 1",
             loaded, FLOP_COUNT, $countones(flop_load));
    if (loaded != FLOP_COUNT) begin
      input_fault("the random start state did not load into every scan flip-flop");
    end
  endtask

  initial begin
    int cycles;
    string measured;
    if (!$value$plusargs("chains=%s", chains_path)) begin
      input_fault("no +chains=FILE given");
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
    $display("chain_flush: seed %0d, %0d scan flip-flops probed", seed, FLOP_COUNT);
    read_chain_list();

    // every scan port needs its chain, on the clock of the specification
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      chain_notes[c] = "";
      chain_failed[c] = 1'b0;
      measured_length[c] = -1;
      if (!chain_listed[c]) begin
        $display("chain_flush: chain %0d: missing from the chain list: FAIL", c);
        failures++;
      end else if (chain_clock[c] != ((c == RING_CHAIN) ? 1 : 0)) begin
        chain_fault(c, $sformatf("listed on %s, specified on %s", clock_name(chain_clock[c]),
                                 clock_name((c == RING_CHAIN) ? 1 : 0)));
      end
    end

    // draw the start state, then the patterns
    load_random_state();
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      for (int n = 0; n < MAX_CYCLES; n++) begin
        pattern[c][n] = draw();
      end
    end

    // shift the trig_clk chains, then the ring_clk chain
    for (int clock = 0; clock < 2; clock++) begin
      shift_clock(clock, cycles);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (chain_listed[c]) begin
          if (chain_clock[c] == clock) begin
            check_shifted(c, cycles);
          end else begin
            check_held(c, clock);
          end
        end
      end
    end

    // report one line a chain
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (chain_listed[c]) begin
        measured = "none";
        if (measured_length[c] >= 0) begin
          measured = $sformatf("%0d", measured_length[c]);
        end
        if (chain_failed[c]) begin
          failures++;
          $display("chain_flush: chain %0d on %s: length %0d in the file, %s measured: FAIL (%s)", c,
                   clock_name(chain_clock[c]), chain_length[c], measured, chain_notes[c]);
        end else begin
          $display("chain_flush: chain %0d on %s: length %0d in the file, %s measured: PASS", c,
                   clock_name(chain_clock[c]), chain_length[c], measured);
        end
      end
    end
    if (failures == 0) begin
      $display("chain_flush: PASS");
    end else begin
      $display("chain_flush: FAIL (%0d of %0d chains)", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
