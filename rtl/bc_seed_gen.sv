// Seed generator

module bc_seed_gen
#(
  parameter int NUM_ENGINES = bc_pkg::NUM_ENGINES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] cfg_pair_lo,
  input  logic [7:0]  cfg_ext_offset,
  input  logic [2:0]  cfg_bend_shift,
  input  logic        start_valid,
  input  logic [5:0]  start_tag,
  input  logic [3:0]  start_status,
  input  logic        retire_valid,
  input  logic [5:0]  retire_tag,
  input  logic [5:0]  retire_status,
  output logic        finish_now,
  input  logic        table_valid,
  input  logic        table_loaded,
  input  logic [5:0]  table_tag,
  output logic        range_next,
  input  logic        range_valid,
  input  logic [5:0]  range_middle,
  input  logic [6:0]  range_first,
  input  logic [6:0]  range_last,
  output logic        table_release,
  output logic        inner_rd_en,
  output logic [8:0]  inner_rd_addr,
  // the segment of the inner hit is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] inner_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        middle_rd_en,
  output logic [8:0]  middle_rd_addr,
  input  logic [15:0] middle_rd_data,
  output logic        gen_table_rd,
  output logic [8:0]  gen_table_addr,
  input  logic [31:0] table_rd_data,
  output bc_pkg::seed_t issue_seed,
  output logic [7:0]  issue_row_addr
);

  import bc_pkg::*;

  localparam logic TWO_PHASES = NUM_ENGINES < ROW_SLOTS;

  // entry of the generator pipeline
  typedef struct packed {
    logic       pair;
    logic       last;
    logic       retire;
    logic [5:0] tag;
    logic [5:0] status;
  } control_t;

  // pair iterator
  logic        armed;
  logic [5:0]  armed_tag;
  logic        running;
  logic [5:0]  event_tag;
  logic [3:0]  event_status;
  logic        current_valid;
  logic [5:0]  current_middle;
  logic [6:0]  current_inner;
  logic [6:0]  current_end;
  logic [7:0]  pair_count;
  logic        emitted_last;

  // pipeline registers, named by the cycle after the emission
  logic        valid_b;
  logic        valid_c;
  logic        valid_d;
  logic        valid_e;
  control_t    stage_b;
  control_t    stage_c;
  control_t    stage_d;
  control_t    stage_e;
  logic [11:0] inner_hit_c;
  logic [15:0] middle_hit_c;
  logic [11:0] pos_inner_d;
  logic [11:0] pos_middle_d;
  logic [4:0]  bin_d;
  logic [11:0] pos_inner_e;
  logic [11:0] pos_middle_e;
  logic [4:0]  bin_e;

  // iterator decisions
  logic        start_match;
  logic        active;
  logic [5:0]  tag_now;
  logic [3:0]  status_now;
  logic        emit_pair;
  logic        emit_close;
  logic        range_end;
  logic        more_ranges;
  logic        at_limit;
  logic        pair_last;
  logic        pair_overflow;
  logic        next_range;
  logic        load_range;
  logic        finished;

  // arithmetic of stage c
  logic signed [13:0] difference;
  logic signed [14:0] bend_offset;
  logic signed [14:0] bend_shifted;
  logic [4:0]         bend;
  logic signed [14:0] prediction;
  logic [4:0]         bin;

  // start an event on the armed table
  assign start_match = start_valid & armed & (armed_tag == start_tag);
  assign active = running | start_match;
  assign tag_now = start_valid ? start_tag : event_tag;
  assign status_now = start_valid ? start_status : event_status;

  // issue pairs, middle index first, at most 128
  assign emit_pair = active & current_valid & ~(TWO_PHASES & emitted_last);
  assign emit_close = start_valid & ~(start_match & current_valid);
  assign range_end = (current_inner + 7'd1) == current_end;
  assign more_ranges = range_valid;
  assign at_limit = pair_count == 8'(MAX_PAIRS - 1);
  assign pair_last = at_limit | (range_end & ~more_ranges);
  assign pair_overflow = at_limit & (~range_end | more_ranges);
  assign finished = (emit_pair & pair_last) | (start_match & ~current_valid);

  // load the next nonempty range
  // The search offers the lowest nonempty range that is left, and the next
  // one loads in the cycle of the last pair of the current one, so empty
  // ranges cost no cycle.
  assign next_range = emit_pair & range_end & ~pair_last;
  assign load_range = table_loaded | next_range;
  assign range_next = load_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      current_valid <= 1'b0;
      pair_count <= 8'd0;
      emitted_last <= 1'b0;
      table_release <= 1'b0;
    end else begin
      armed <= table_loaded | (armed & table_valid & ~finished);
      running <= active & current_valid & ~(emit_pair & pair_last);
      if (load_range) begin
        current_valid <= range_valid;
      end else if (emit_pair & pair_last) begin
        current_valid <= 1'b0;
      end
      if (emit_pair) begin
        pair_count <= pair_last ? 8'd0 : pair_count + 8'd1;
      end
      emitted_last <= TWO_PHASES & emit_pair;
      table_release <= finished;
    end
  end

  // hold the armed tag and the event on gated clocks
  // The gates also open in reset, so that these registers take their reset
  // value at the clock edges of a reset, as on the free clock.
  logic armed_clk;
  logic event_tag_clk;
  logic event_status_clk;

  bc_clock_gate u_armed_gate (
    .clk(clk),
    .enable(~rst_n | table_loaded),
    .scan_en(scan_en),
    .gated_clk(armed_clk)
  );

  bc_clock_gate u_event_tag_gate (
    .clk(clk),
    .enable(~rst_n | start_valid),
    .scan_en(scan_en),
    .gated_clk(event_tag_clk)
  );

  bc_clock_gate u_event_status_gate (
    .clk(clk),
    .enable(~rst_n | start_valid),
    .scan_en(scan_en),
    .gated_clk(event_status_clk)
  );

  always_ff @(posedge armed_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_tag <= 6'd0;
    end else begin
      armed_tag <= table_tag;
    end
  end

  always_ff @(posedge event_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_tag <= 6'd0;
    end else begin
      event_tag <= start_tag;
    end
  end

  always_ff @(posedge event_status_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_status <= 4'd0;
    end else begin
      event_status <= start_status;
    end
  end

  // hold the current range on gated clocks
  logic range_middle_clk;
  logic range_end_low_clk;
  logic range_end_high_clk;

  bc_clock_gate u_range_middle_gate (
    .clk(clk),
    .enable(load_range),
    .scan_en(scan_en),
    .gated_clk(range_middle_clk)
  );

  bc_clock_gate u_range_end_low_gate (
    .clk(clk),
    .enable(load_range),
    .scan_en(scan_en),
    .gated_clk(range_end_low_clk)
  );

  bc_clock_gate u_range_end_high_gate (
    .clk(clk),
    .enable(load_range),
    .scan_en(scan_en),
    .gated_clk(range_end_high_clk)
  );

  always_ff @(posedge range_middle_clk) begin
    current_middle <= range_middle;
  end

  always_ff @(posedge range_end_low_clk) begin
    current_end[3:0] <= range_last[3:0];
  end

  always_ff @(posedge range_end_high_clk) begin
    current_end[6:4] <= range_last[6:4];
  end

  // step through the current range
  // The inner index loads in a third of the cycles at the workload and in
  // nearly every cycle of a saturated event, so it keeps the free clock.
  always_ff @(posedge clk) begin
    if (load_range) begin
      current_inner <= range_first;
    end else if (emit_pair) begin
      current_inner <= current_inner + 7'd1;
    end
  end

  // read the pair from the buffers
  assign inner_rd_en = emit_pair;
  assign inner_rd_addr = {tag_now[2:0], current_inner[5:0]};
  assign middle_rd_en = emit_pair;
  assign middle_rd_addr = {tag_now[2:0], current_middle};

  // carry seeds and tokens down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
    end else begin
      valid_b <= emit_pair | emit_close | retire_valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    stage_b.pair <= emit_pair;
    stage_b.last <= ~emit_pair | pair_last;
    stage_b.retire <= retire_valid;
    stage_b.tag <= retire_valid ? retire_tag : tag_now;
    stage_b.status <= retire_valid ? retire_status : {1'b0, emit_pair & pair_overflow, status_now};
    stage_c <= stage_b;
    stage_d <= stage_c;
    stage_e <= stage_d;
  end

  // capture the buffer outputs
  always_ff @(posedge clk) begin
    inner_hit_c <= inner_rd_data[11:0];
    middle_hit_c <= middle_rd_data;
  end

  // compute the bend bin, limited to 0 to 31
  assign difference = $signed({2'b00, middle_hit_c[11:0]}) - $signed({2'b00, inner_hit_c});
  assign bend_offset = $signed({difference[13], difference}) - $signed({{2{cfg_pair_lo[12]}}, cfg_pair_lo});
  assign bend_shifted = bend_offset >>> cfg_bend_shift;

  always_comb begin
    if (bend_shifted < 15'sd0) begin
      bend = 5'd0;
    end else if (bend_shifted > 15'sd31) begin
      bend = 5'd31;
    end else begin
      bend = bend_shifted[4:0];
    end
  end

  // compute the outer bin of the limited prediction
  assign prediction = $signed({3'b000, middle_hit_c[11:0]}) + $signed({difference[13], difference}) + $signed({{7{cfg_ext_offset[7]}}, cfg_ext_offset});

  always_comb begin
    if (!stage_c.pair || prediction < 15'sd0) begin
      bin = 5'd0;
    end else if (prediction > 15'sd4095) begin
      bin = 5'd31;
    end else begin
      bin = prediction[11:7];
    end
  end

  // read the table, twice below eight engines
  // The repeated read keeps the table output valid for the second phase, so
  // the issue register takes it straight from the macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_table_rd <= 1'b0;
    end else begin
      gen_table_rd <= (valid_c & stage_c.pair) | (TWO_PHASES & valid_d & stage_d.pair);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c & stage_c.pair) begin
      gen_table_addr <= {bend, middle_hit_c[15:12]};
    end
    pos_inner_d <= inner_hit_c;
    pos_middle_d <= middle_hit_c[11:0];
    bin_d <= bin;
    pos_inner_e <= pos_inner_d;
    pos_middle_e <= pos_middle_d;
    bin_e <= bin_d;
  end

  // seed issue register
  // It loads with every seed, in a third of the workload's cycles and in
  // nearly every cycle of a saturated event, so it keeps the free clock.
  logic        issue_valid;
  logic        issue_pair;
  logic        issue_last;
  logic        issue_phase;
  logic [11:0] issue_pos_inner;
  logic [11:0] issue_pos_middle;
  logic [15:0] issue_factor;
  logic [15:0] issue_offset;
  logic [5:0]  issue_tag;
  logic [5:0]  issue_status;

  always_ff @(posedge clk) begin
    issue_factor <= table_rd_data[15:0];
    issue_offset <= table_rd_data[31:16];
    if (valid_e) begin
      issue_pair <= stage_e.pair;
      issue_tag <= stage_e.tag;
      issue_status <= stage_e.status;
      issue_pos_inner <= pos_inner_e;
      issue_pos_middle <= pos_middle_e;
      issue_row_addr <= {stage_e.tag[2:0], bin_e};
    end
  end

  if (TWO_PHASES) begin : g_two_phases

    logic repeat_last;
    logic repeat_retire;
    logic repeat_now;

    // issue each seed in two phases
    assign repeat_now = issue_valid & ~issue_phase;
    assign finish_now = repeat_now & repeat_last & ~repeat_retire;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_phase <= 1'b0;
        issue_last <= 1'b0;
      end else if (valid_e) begin
        issue_valid <= 1'b1;
        issue_phase <= 1'b0;
        issue_last <= 1'b0;
      end else if (repeat_now) begin
        issue_phase <= 1'b1;
        issue_last <= repeat_last;
      end else begin
        issue_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_e) begin
        repeat_last <= stage_e.last;
        repeat_retire <= stage_e.retire;
      end
    end

  end else begin : g_one_phase

    // issue each seed in one cycle
    assign finish_now = valid_e & stage_e.last & ~stage_e.retire;
    assign issue_phase = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_last <= 1'b0;
      end else begin
        issue_valid <= valid_e;
        issue_last <= valid_e & stage_e.last;
      end
    end

  end

  // assemble the issued seed
  always_comb begin
    issue_seed.valid = issue_valid;
    issue_seed.pair = issue_pair;
    issue_seed.last = issue_last;
    issue_seed.phase = issue_phase;
    issue_seed.pos_inner = issue_pos_inner;
    issue_seed.pos_middle = issue_pos_middle;
    issue_seed.factor = issue_factor;
    issue_seed.offset = issue_offset;
    issue_seed.tag = issue_tag;
    issue_seed.status = issue_status;
  end

endmodule
