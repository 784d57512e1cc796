// Engine latency on the netlist

`timescale 1ns/1ps

module netlist_latency_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int LONGEST_LATENCY = 32;
  localparam int SETTLE_CYCLES = 40;

  // the top-level bench drives the netlist through its case
  bc_tb bench ();

  // probes: ENGINE_COUNT, issue_valid, issue_pair, issue_last and engine_flag
  `include "netlist_latency_probes.svh"

  int expected_latency = 9;
  int cycle = 0;
  bit issued [MAX_CYCLES];
  bit flagged [ENGINE_COUNT][MAX_CYCLES];
  int seeds = 0;
  int events = 0;
  int flags [ENGINE_COUNT];
  int unknown_samples = 0;

  initial begin
    void'($value$plusargs("expect_latency=%d", expected_latency));
    for (int j = 0; j < ENGINE_COUNT; j++) begin
      flags[j] = 0;
    end
    $display("netlist_latency: %0d engines, expected latency %0d cycles from seed issue to flag",
             ENGINE_COUNT, expected_latency);
  end

  // sample the registers between trig_clk edges
  // Cycle n holds what the rising edge n loaded.
  always @(negedge bench.trig_clk) begin
    if (cycle < MAX_CYCLES) begin
      issued[cycle] = (issue_valid === 1'b1) && (issue_pair === 1'b1);
      seeds += int'(issued[cycle]);
      events += int'(issue_valid === 1'b1 && issue_last === 1'b1);
      for (int j = 0; j < ENGINE_COUNT; j++) begin
        flagged[j][cycle] = (engine_flag[j] === 1'b1);
        flags[j] += int'(flagged[j][cycle]);
      end

      // count unknown values once the initial reset has cleared them
      // The pair bit has no reset and counts only in a cycle with a seed.
      if (cycle > SETTLE_CYCLES && bench.trig_rst_n === 1'b1
          && ($isunknown(issue_valid) || $isunknown(issue_last) || $isunknown(engine_flag)
              || (issue_valid === 1'b1 && $isunknown(issue_pair)))) begin
        unknown_samples++;
        if (unknown_samples <= 3) begin
          $display("netlist_latency: unknown value at cycle %0d: issue valid %b, pair %b, last %b, flags %b",
                   cycle, issue_valid, issue_pair, issue_last, engine_flag);
        end
      end
    end
    cycle++;
  end

  // Tell whether every flag of engine j follows a seed issue by exactly l cycles
  function automatic bit explains(input int j, input int l);
    for (int n = l; n < cycle && n < MAX_CYCLES; n++) begin
      if (flagged[j][n] && !issued[n - l]) begin
        return 1'b0;
      end
    end
    for (int n = 0; n < l && n < MAX_CYCLES; n++) begin
      if (flagged[j][n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // judge at the end of the case
  final begin
    int measured;
    int candidates;
    string list;
    bit failed;
    failed = 1'b0;
    $display("netlist_latency: %0d cycles, %0d seeds with a pair issued, %0d events closed", cycle, seeds, events);
    if (cycle >= MAX_CYCLES) begin
      $display("netlist_latency: the case ran past %0d cycles, the recording limit", MAX_CYCLES);
      failed = 1'b1;
    end
    if (unknown_samples > 0) begin
      $display("netlist_latency: %0d cycles with an unknown issue or flag register after reset", unknown_samples);
      failed = 1'b1;
    end

    // find the latencies that explain every flag of each engine
    measured = 0;
    for (int j = 0; j < ENGINE_COUNT; j++) begin
      if (flags[j] == 0) begin
        $display("netlist_latency: engine %0d: no flag, no measurement", j);
        continue;
      end
      candidates = 0;
      list = "";
      for (int l = 1; l <= LONGEST_LATENCY; l++) begin
        if (explains(j, l)) begin
          candidates++;
          list = {list, $sformatf(" %0d", l)};
        end
      end
      if (candidates == 1 && list == $sformatf(" %0d", expected_latency)) begin
        measured++;
        $display("netlist_latency: engine %0d: %0d flag cycles, latency %0d cycles: PASS", j, flags[j],
                 expected_latency);
      end else if (candidates == 0) begin
        $display("netlist_latency: engine %0d: %0d flag cycles, no latency of 1 to %0d cycles explains them: FAIL",
                 j, flags[j], LONGEST_LATENCY);
        failed = 1'b1;
      end else if (candidates == 1) begin
        $display("netlist_latency: engine %0d: %0d flag cycles, latency%s cycles, expected %0d: FAIL", j, flags[j],
                 list, expected_latency);
        failed = 1'b1;
      end else begin
        $display("netlist_latency: engine %0d: %0d flag cycles, latencies%s all explain them: FAIL", j, flags[j],
                 list);
        failed = 1'b1;
      end
    end
    if (measured == 0) begin
      $display("netlist_latency: no engine measured");
      failed = 1'b1;
    end
    if (failed) begin
      $display("netlist_latency: FAIL");
    end else begin
      $display("netlist_latency: PASS (%0d of %0d engines measured)", measured, ENGINE_COUNT);
    end
  end

endmodule
