// Triplet engine

module bc_engine
#(
  // engine number; the logic does not depend on it
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // the engine reads valid, pair, positions, factor and offset
  /* verilator lint_off UNUSEDSIGNAL */
  input  bc_pkg::seed_t seed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [14:0]   sag_window,
  input  logic [15:0]   curv_threshold,
  // the engine reads the position of the hit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   hit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          hit_valid,
  output logic          flag,
  output logic [15:0]   curvature
);

  localparam int RESIDUAL_W = 17;
  localparam int PRODUCT_W = 32;
  localparam int BOOTH_DIGITS = 8;
  localparam int PARTIAL_W = 18;
  localparam int ROWS = BOOTH_DIGITS + 1;
  localparam int SCALED_W = 26;

  // Each signed partial product is stored with its sign bit inverted, which
  // adds 2^17 at the row's weight. This constant removes the eight offsets
  // modulo 2^32 and leaves bits 16:0 free for the negate bits.
  localparam logic [PRODUCT_W-1:0] SIGN_CORRECTION = 32'h5556_0000;

  // triplets in flight, ungated
  logic live_2;
  logic s3_live;
  logic s4_live;
  logic s5_live;
  logic s6_live;
  logic s7_live;
  logic s8_live;
  logic s9_flag;

  // gated pipeline registers
  logic [11:0]          s3_pos_inner;
  logic [11:0]          s3_pos_middle;
  logic [11:0]          s3_pos_outer;
  logic [15:0]          s3_factor;
  logic [15:0]          s3_offset;
  logic [16:0]          s4_residual;
  logic [15:0]          s4_factor;
  logic [PRODUCT_W-1:0] s5_sum;
  logic [PRODUCT_W-1:0] s5_carry;
  logic [17:0]          s6_product_high;
  logic                 s6_product_sticky;
  logic [15:0]          s7_rounded;
  logic [15:0]          s8_curvature;
  logic [15:0]          s9_curvature;

  logic pipeline_enable;
  logic pipeline_clk;

  // start a triplet for a real pair with a hit in its slot
  assign live_2 = seed.valid & seed.pair & hit_valid;

  // run the clock while a triplet is in flight
  assign pipeline_enable = live_2 | s3_live | s4_live | s5_live | s6_live | s7_live | s8_live;

  bc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .scan_en(scan_en),
    .gated_clk(pipeline_clk)
  );

  // stage 3: engine input register
  always_ff @(posedge pipeline_clk) begin
    s3_pos_inner <= seed.pos_inner;
    s3_pos_middle <= seed.pos_middle;
    s3_pos_outer <= hit[11:0];
    s3_factor <= seed.factor;
    s3_offset <= seed.offset;
  end

  // stage 4: sagitta minus offset
  // r = pos_i + pos_o - 2 pos_m - o is summed in one carry-save step. Both
  // subtracted terms enter as complements, and their two missing ones go into
  // the free bit 0 of each carry row.
  logic [RESIDUAL_W-1:0] residual_inner;
  logic [RESIDUAL_W-1:0] residual_outer;
  logic [RESIDUAL_W-1:0] residual_middle;
  logic [RESIDUAL_W-1:0] residual_offset;
  logic [RESIDUAL_W-1:0] residual_sum_1;
  logic [RESIDUAL_W-1:0] residual_carry_1;
  logic [RESIDUAL_W-1:0] residual_sum_2;
  logic [RESIDUAL_W-1:0] residual_carry_2;
  logic [RESIDUAL_W-1:0] residual;

  assign residual_inner = RESIDUAL_W'(s3_pos_inner);
  assign residual_outer = RESIDUAL_W'(s3_pos_outer);
  assign residual_middle = ~{4'b0, s3_pos_middle, 1'b0};
  assign residual_offset = ~{s3_offset[15], s3_offset};

  // add three terms in carry-save form
  assign residual_sum_1 = residual_inner ^ residual_outer ^ residual_middle;
  assign residual_carry_1 = (((residual_inner & residual_outer)
                            | (residual_inner & residual_middle)
                            | (residual_outer & residual_middle)) << 1) | RESIDUAL_W'(1'b1);

  // add the offset term
  assign residual_sum_2 = residual_sum_1 ^ residual_carry_1 ^ residual_offset;
  assign residual_carry_2 = (((residual_sum_1 & residual_carry_1)
                            | (residual_sum_1 & residual_offset)
                            | (residual_carry_1 & residual_offset)) << 1) | RESIDUAL_W'(1'b1);

  assign residual = residual_sum_2 + residual_carry_2;

  always_ff @(posedge pipeline_clk) begin
    s4_residual <= residual;
    s4_factor <= s3_factor;
  end

  // stage 5: limit the residual to 16 bits
  logic        residual_over;
  logic [15:0] residual_limited;

  assign residual_over = s4_residual[16] ^ s4_residual[15];
  assign residual_limited = residual_over ? {s4_residual[16], {15{~s4_residual[16]}}} : s4_residual[15:0];

  // stage 5: window check
  // With m the one's complement magnitude and s the sign, |r| = m + s, so
  // |r| <= SAG_WINDOW is the carry out of SAG_WINDOW + ~m + ~s. A residual
  // beyond 16 bits is outside every window, since SAG_WINDOW has 15 bits.
  logic [14:0] residual_ones_magnitude;
  // only the carry out is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] window_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_window;

  assign residual_ones_magnitude = s4_residual[14:0] ^ {15{s4_residual[15]}};
  assign window_margin = {1'b0, sag_window} + {1'b0, ~residual_ones_magnitude} + {15'b0, ~s4_residual[15]};
  assign in_window = ~residual_over & window_margin[15];

  // stage 5: radix-4 Booth digits of the factor
  logic [16:0]             factor_padded;
  logic [BOOTH_DIGITS-1:0] booth_one;
  logic [BOOTH_DIGITS-1:0] booth_two;
  logic [BOOTH_DIGITS-1:0] booth_negative;

  assign factor_padded = {s4_factor, 1'b0};

  for (genvar digit = 0; digit < BOOTH_DIGITS; digit++) begin : g_booth
    logic [2:0] bits;
    assign bits = factor_padded[2*digit +: 3];
    assign booth_one[digit] = bits[1] ^ bits[0];
    assign booth_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign booth_negative[digit] = bits[2];
  end

  // stage 5: partial product rows
  logic [PARTIAL_W-1:0] multiple_one;
  logic [PARTIAL_W-1:0] multiple_two;
  logic [PRODUCT_W-1:0] rows [ROWS];

  assign multiple_one = {{2{residual_limited[15]}}, residual_limited};
  assign multiple_two = {residual_limited[15], residual_limited, 1'b0};

  for (genvar digit = 0; digit < BOOTH_DIGITS; digit++) begin : g_partial
    logic [PARTIAL_W-1:0] selected;
    logic [PARTIAL_W-1:0] partial;
    logic [PRODUCT_W-1:0] row_unshifted;

    // select the multiple, then invert for a negative digit
    assign selected = ({PARTIAL_W{booth_one[digit]}} & multiple_one)
                    | ({PARTIAL_W{booth_two[digit]}} & multiple_two);
    assign partial = selected ^ {PARTIAL_W{booth_negative[digit]}};
    assign row_unshifted = {{(PRODUCT_W - PARTIAL_W){1'b0}}, ~partial[PARTIAL_W-1], partial[PARTIAL_W-2:0]};
    assign rows[digit] = row_unshifted << (2 * digit);
  end

  // add one for each negative digit at its weight
  logic [PRODUCT_W-1:0] correction_row;

  always_comb begin
    correction_row = SIGN_CORRECTION;
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      correction_row[2*digit] = booth_negative[digit];
    end
  end

  assign rows[BOOTH_DIGITS] = correction_row;

  // stage 5: carry-save reduction of nine rows to two
  function automatic logic [2*PRODUCT_W-1:0] carry_save(
    input logic [PRODUCT_W-1:0] a,
    input logic [PRODUCT_W-1:0] b,
    input logic [PRODUCT_W-1:0] c
  );
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [PRODUCT_W-1:0] level1_sum [3];
  logic [PRODUCT_W-1:0] level1_carry [3];
  logic [PRODUCT_W-1:0] level2_sum [2];
  logic [PRODUCT_W-1:0] level2_carry [2];
  logic [PRODUCT_W-1:0] level3_sum;
  logic [PRODUCT_W-1:0] level3_carry;
  logic [PRODUCT_W-1:0] level4_sum;
  logic [PRODUCT_W-1:0] level4_carry;

  // 9 rows to 6
  assign {level1_carry[0], level1_sum[0]} = carry_save(rows[0], rows[1], rows[2]);
  assign {level1_carry[1], level1_sum[1]} = carry_save(rows[3], rows[4], rows[5]);
  assign {level1_carry[2], level1_sum[2]} = carry_save(rows[6], rows[7], rows[8]);

  // 6 rows to 4
  assign {level2_carry[0], level2_sum[0]} = carry_save(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = carry_save(level1_carry[1], level1_sum[2], level1_carry[2]);

  // 4 rows to 3, 3 to 2
  assign {level3_carry, level3_sum} = carry_save(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum} = carry_save(level3_sum, level3_carry, level2_carry[1]);

  always_ff @(posedge pipeline_clk) begin
    s5_sum <= level4_sum;
    s5_carry <= level4_carry;
  end

  // stage 6: product final add
  // Rounding needs bits 31:14 and whether bits 13:0 are all zero.
  logic [PRODUCT_W-1:0] product;

  assign product = s5_sum + s5_carry;

  always_ff @(posedge pipeline_clk) begin
    s6_product_high <= product[PRODUCT_W-1:14];
    s6_product_sticky <= |product[13:0];
  end

  // stage 7: round to nearest, ties away from zero
  // Adding 16384 for q >= 0 and 16383 for q < 0 before the shift by 15 carries
  // into bit 15 exactly when bit 14 is set and q is not a negative tie.
  logic        round_up;
  logic [16:0] rounded_wide;
  logic        rounded_over;
  logic [15:0] rounded_limited;

  assign round_up = s6_product_high[0] & (~s6_product_high[17] | s6_product_sticky);
  assign rounded_wide = s6_product_high[17:1] + 17'(round_up);

  // limit to 16 bits
  assign rounded_over = rounded_wide[16] ^ rounded_wide[15];
  assign rounded_limited = rounded_over ? {rounded_wide[16], {15{~rounded_wide[16]}}} : rounded_wide[15:0];

  always_ff @(posedge pipeline_clk) begin
    s7_rounded <= rounded_limited;
  end

  // stage 8: geometric scale 625/1024
  // 625 c = (c << 9) + (c << 7) - (c << 4) + c. The subtracted term enters as
  // its complement, with the missing one in the free bit 0 of the last carry.
  logic [SCALED_W-1:0] scale_extended;
  logic [SCALED_W-1:0] scale_term_9;
  logic [SCALED_W-1:0] scale_term_7;
  logic [SCALED_W-1:0] scale_term_4;
  logic [SCALED_W-1:0] scale_sum_1;
  logic [SCALED_W-1:0] scale_carry_1;
  logic [SCALED_W-1:0] scale_sum_2;
  logic [SCALED_W-1:0] scale_carry_2;
  // the low ten bits only carry into k
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCALED_W-1:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scale_extended = {{(SCALED_W - 16){s7_rounded[15]}}, s7_rounded};
  assign scale_term_9 = scale_extended << 9;
  assign scale_term_7 = scale_extended << 7;
  assign scale_term_4 = ~(scale_extended << 4);

  // add three terms in carry-save form
  assign scale_sum_1 = scale_term_9 ^ scale_term_7 ^ scale_term_4;
  assign scale_carry_1 = ((scale_term_9 & scale_term_7)
                        | (scale_term_9 & scale_term_4)
                        | (scale_term_7 & scale_term_4)) << 1;

  // add the fourth term
  assign scale_sum_2 = scale_sum_1 ^ scale_carry_1 ^ scale_extended;
  assign scale_carry_2 = (((scale_sum_1 & scale_carry_1)
                         | (scale_sum_1 & scale_extended)
                         | (scale_carry_1 & scale_extended)) << 1) | SCALED_W'(1'b1);

  // truncate towards minus infinity
  assign scaled = scale_sum_2 + scale_carry_2;

  always_ff @(posedge pipeline_clk) begin
    s8_curvature <= scaled[SCALED_W-1:10];
  end

  // stage 9: threshold compare on |k|
  // |k| is at most 20000, so 15 bits hold it.
  logic [14:0] curvature_negated;
  logic [14:0] curvature_magnitude;
  logic        above_threshold;

  assign curvature_negated = 15'd0 - s8_curvature[14:0];
  assign curvature_magnitude = s8_curvature[15] ? curvature_negated : s8_curvature[14:0];
  assign above_threshold = {1'b0, curvature_magnitude} >= curv_threshold;

  always_ff @(posedge pipeline_clk) begin
    s9_curvature <= s8_curvature;
  end

  // in-flight bits and flag, on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_live <= 1'b0;
      s4_live <= 1'b0;
      s5_live <= 1'b0;
      s6_live <= 1'b0;
      s7_live <= 1'b0;
      s8_live <= 1'b0;
      s9_flag <= 1'b0;
    end else begin
      s3_live <= live_2;
      s4_live <= s3_live;
      s5_live <= s4_live & in_window;
      s6_live <= s5_live;
      s7_live <= s6_live;
      s8_live <= s7_live;
      s9_flag <= s8_live & above_threshold;
    end
  end

  assign flag = s9_flag;
  assign curvature = s9_curvature;

endmodule
