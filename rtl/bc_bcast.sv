// Seed broadcast

module bc_bcast
#(
  // the broadcast is the same for every engine count
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_ENGINES = bc_pkg::NUM_ENGINES
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                clk,
  input  logic                rst_n,
  // the row path takes the phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  bc_pkg::seed_t       issue_seed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [14:0]         cfg_sag_window,
  input  logic [15:0]         cfg_curv_threshold,
  output bc_pkg::seed_t [1:0] group_seed,
  output logic [1:0][14:0]    group_sag_window,
  output logic [1:0][15:0]    group_curv_threshold
);

  localparam int GROUPS = 2;

  // seed fields that the engines use
  typedef struct packed {
    logic        pair;
    logic [11:0] pos_inner;
    logic [11:0] pos_middle;
    logic [15:0] factor;
    logic [15:0] offset;
  } engine_fields_t;

  // seed fields that only the reduction uses
  typedef struct packed {
    logic       last;
    logic [5:0] tag;
    logic [5:0] status;
  } record_fields_t;

  engine_fields_t issue_engine_fields;
  record_fields_t issue_record_fields;
  record_fields_t stage_a_record_fields;
  record_fields_t stage_b_record_fields;

  // split the issued seed
  assign issue_engine_fields.pair = issue_seed.pair;
  assign issue_engine_fields.pos_inner = issue_seed.pos_inner;
  assign issue_engine_fields.pos_middle = issue_seed.pos_middle;
  assign issue_engine_fields.factor = issue_seed.factor;
  assign issue_engine_fields.offset = issue_seed.offset;
  assign issue_record_fields.last = issue_seed.last;
  assign issue_record_fields.tag = issue_seed.tag;
  assign issue_record_fields.status = issue_seed.status;

  // stages A and B, one copy per group
  // The keep attribute stops synthesis from merging the two equal copies.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic           stage_a_valid;
    logic           stage_b_valid;
    engine_fields_t stage_a_engine_fields;
    engine_fields_t stage_b_engine_fields;
    logic [14:0]    stage_a_sag_window;
    logic [14:0]    stage_b_sag_window;
    logic [15:0]    stage_a_curv_threshold;
    logic [15:0]    stage_b_curv_threshold;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_a_valid <= 1'b0;
        stage_b_valid <= 1'b0;
      end else begin
        stage_a_valid <= issue_seed.valid;
        stage_b_valid <= stage_a_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      stage_a_engine_fields <= issue_engine_fields;
      stage_b_engine_fields <= stage_a_engine_fields;
      stage_a_sag_window <= cfg_sag_window;
      stage_b_sag_window <= stage_a_sag_window;
      stage_a_curv_threshold <= cfg_curv_threshold;
      stage_b_curv_threshold <= stage_a_curv_threshold;
    end

    // record fields go to the west group only
    record_fields_t group_record_fields;

    if (group == 0) begin : g_west
      assign group_record_fields = stage_b_record_fields;
    end else begin : g_east
      assign group_record_fields = '0;
    end

    // assemble the group output
    assign group_seed[group].valid = stage_b_valid;
    assign group_seed[group].pair = stage_b_engine_fields.pair;
    assign group_seed[group].last = group_record_fields.last;
    assign group_seed[group].phase = 1'b0;
    assign group_seed[group].pos_inner = stage_b_engine_fields.pos_inner;
    assign group_seed[group].pos_middle = stage_b_engine_fields.pos_middle;
    assign group_seed[group].factor = stage_b_engine_fields.factor;
    assign group_seed[group].offset = stage_b_engine_fields.offset;
    assign group_seed[group].tag = group_record_fields.tag;
    assign group_seed[group].status = group_record_fields.status;

    assign group_sag_window[group] = stage_b_sag_window;
    assign group_curv_threshold[group] = stage_b_curv_threshold;
  end

  // record fields, one copy for the west group
  // The phase is not carried because the row path selects the slots. The
  // east group leaves last, tag and status at zero because only the west
  // group feeds the reduction.
  always_ff @(posedge clk) begin
    stage_a_record_fields <= issue_record_fields;
    stage_b_record_fields <= stage_a_record_fields;
  end

endmodule
