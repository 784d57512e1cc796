// Event reduction and decision record

module bc_reduce
#(
  parameter int NUM_ENGINES = bc_pkg::NUM_ENGINES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // the record takes valid, last, tag and status
  /* verilator lint_off UNUSEDSIGNAL */
  input  bc_pkg::seed_t                seed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_ENGINES-1:0]       flag,
  input  logic [NUM_ENGINES-1:0][15:0] curvature,
  output logic                         dec_valid,
  output logic [bc_pkg::RECORD_W-1:0]  dec_record
);

  localparam int GROUPS = 2;
  localparam int WEST_ENGINES = (NUM_ENGINES + 1) / 2;
  localparam int GROUP_COUNT_W = $clog2(WEST_ENGINES + 1);
  localparam int COUNT_W = 11;
  localparam int MAGNITUDE_W = 15;
  localparam int FIRST_DELAY = 3;
  localparam int LAST_DELAY = 10;
  localparam int RECORD_GATES = 7;

  // seed control, delayed from cycle 2 to cycle 10
  logic                               event_end_2;
  logic [LAST_DELAY:FIRST_DELAY]      end_pipe;
  logic [LAST_DELAY:FIRST_DELAY][5:0] tag_pipe;
  logic [LAST_DELAY:FIRST_DELAY][5:0] status_pipe;

  assign event_end_2 = seed.valid & seed.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pipe <= '0;
    end else begin
      end_pipe <= {end_pipe[LAST_DELAY-1:FIRST_DELAY], event_end_2};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[FIRST_DELAY] <= seed.tag;
    status_pipe[FIRST_DELAY] <= seed.status;
    for (int stage = FIRST_DELAY + 1; stage <= LAST_DELAY; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage - 1];
      status_pipe[stage] <= status_pipe[stage - 1];
    end
  end

  // magnitude of each flagged curvature, zero when not flagged
  // |k| is at most 20000. An unflagged engine counts as k = 0, which ties
  // only with a flagged k = 0 and so never changes the result.
  logic [MAGNITUDE_W-1:0] candidate_magnitude [NUM_ENGINES];
  logic [15:0]            candidate_curvature [NUM_ENGINES];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_candidate
    logic [14:0] negated;
    logic [14:0] magnitude;
    assign negated = 15'd0 - curvature[engine][14:0];
    assign magnitude = curvature[engine][15] ? negated : curvature[engine][14:0];
    assign candidate_magnitude[engine] = flag[engine] ? magnitude : '0;
    assign candidate_curvature[engine] = flag[engine] ? curvature[engine] : '0;
  end

  // best of each engine group, cycle 10
  // Every pair in a group is compared at once, so the selection is one
  // comparator deep. On equal magnitudes the lower engine wins.
  logic [GROUPS-1:0][GROUP_COUNT_W-1:0] group_count;
  logic [GROUPS-1:0][MAGNITUDE_W-1:0]   group_magnitude;
  logic [GROUPS-1:0][15:0]              group_curvature;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group == 0 ? 0 : WEST_ENGINES;
    localparam int SIZE = group == 0 ? WEST_ENGINES : NUM_ENGINES - WEST_ENGINES;

    localparam int PAIRS = SIZE * (SIZE - 1) / 2;

    logic [PAIRS-1:0]           greater;
    logic [SIZE-1:0]            winner;
    logic [GROUP_COUNT_W-1:0]   count;
    logic [MAGNITUDE_W-1:0]     best_magnitude;
    logic [15:0]                best_curvature;

    // compare every pair once
    // Pair (row, column) with column < row has index row (row - 1) / 2 + column.
    for (genvar row = 1; row < SIZE; row++) begin : g_row
      for (genvar column = 0; column < row; column++) begin : g_column
        assign greater[row * (row - 1) / 2 + column] = candidate_magnitude[FIRST + row] > candidate_magnitude[FIRST + column];
      end
    end

    // pick the first largest
    for (genvar row = 0; row < SIZE; row++) begin : g_winner
      logic [SIZE-1:0] beats;
      for (genvar column = 0; column < SIZE; column++) begin : g_column
        if (column < row) begin : g_earlier
          assign beats[column] = greater[row * (row - 1) / 2 + column];
        end else if (column > row) begin : g_later
          assign beats[column] = ~greater[column * (column - 1) / 2 + row];
        end else begin : g_self
          assign beats[column] = 1'b1;
        end
      end
      assign winner[row] = &beats;
    end

    // select and count
    always_comb begin
      count = '0;
      best_magnitude = '0;
      best_curvature = '0;
      for (int row = 0; row < SIZE; row++) begin
        count = count + GROUP_COUNT_W'(flag[FIRST + row]);
        best_magnitude = best_magnitude | ({MAGNITUDE_W{winner[row]}} & candidate_magnitude[FIRST + row]);
        best_curvature = best_curvature | ({16{winner[row]}} & candidate_curvature[FIRST + row]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_count[group] <= '0;
        group_magnitude[group] <= '0;
        group_curvature[group] <= '0;
      end else begin
        group_count[group] <= count;
        group_magnitude[group] <= best_magnitude;
        group_curvature[group] <= best_curvature;
      end
    end
  end

  // merge both groups into the event, cycle 10 to 11
  // On equal magnitudes an earlier seed wins over the west group, and the west
  // group over the east group.
  logic                   event_any;
  logic [COUNT_W-1:0]     event_count;
  logic [MAGNITUDE_W-1:0] event_magnitude;
  logic [15:0]            event_curvature;
  logic                   west_beats_event;
  logic                   east_beats_event;
  logic                   east_beats_west;
  logic                   take_west;
  logic                   take_east;
  logic                   merged_any;
  logic [COUNT_W-1:0]     merged_count;
  logic [MAGNITUDE_W-1:0] merged_magnitude;
  logic [15:0]            merged_curvature;

  assign west_beats_event = group_magnitude[0] > event_magnitude;
  assign east_beats_event = group_magnitude[1] > event_magnitude;
  assign east_beats_west = group_magnitude[1] > group_magnitude[0];
  assign take_west = west_beats_event & ~east_beats_west;
  assign take_east = east_beats_event & east_beats_west;

  always_comb begin
    if (take_east) begin
      merged_magnitude = group_magnitude[1];
      merged_curvature = group_curvature[1];
    end else if (take_west) begin
      merged_magnitude = group_magnitude[0];
      merged_curvature = group_curvature[0];
    end else begin
      merged_magnitude = event_magnitude;
      merged_curvature = event_curvature;
    end
  end

  assign merged_count = event_count + COUNT_W'(group_count[0]) + COUNT_W'(group_count[1]);
  assign merged_any = event_any | (|group_count[0]) | (|group_count[1]);

  // accumulate until the last seed of the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_any <= 1'b0;
      event_count <= '0;
      event_magnitude <= '0;
      event_curvature <= '0;
    end else if (end_pipe[LAST_DELAY]) begin
      event_any <= 1'b0;
      event_count <= '0;
      event_magnitude <= '0;
      event_curvature <= '0;
    end else begin
      event_any <= merged_any;
      event_count <= merged_count;
      event_magnitude <= merged_magnitude;
      event_curvature <= merged_curvature;
    end
  end

  // record port registers, cycle 11
  logic [bc_pkg::RECORD_W-1:0] record_next;

  assign record_next = {status_pipe[LAST_DELAY], merged_curvature, merged_count, merged_any, tag_pipe[LAST_DELAY]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= end_pipe[LAST_DELAY];
    end
  end

  // load the record on gated clocks, at most six flip-flops a gate
  // The gates also open in reset, so that the record takes its reset value
  // at the clock edges of a reset, as on the free clock.
  for (genvar group = 0; group < RECORD_GATES; group++) begin : g_record
    localparam int LOW = group * bc_pkg::RECORD_W / RECORD_GATES;
    localparam int HIGH = (group + 1) * bc_pkg::RECORD_W / RECORD_GATES - 1;

    logic gated_clk;

    bc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(~rst_n | end_pipe[LAST_DELAY]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        dec_record[HIGH:LOW] <= '0;
      end else begin
        dec_record[HIGH:LOW] <= record_next[HIGH:LOW];
      end
    end
  end

endmodule
