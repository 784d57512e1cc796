// Outer row capture and slot select

module bc_row_path
#(
  parameter int NUM_ENGINES = bc_pkg::NUM_ENGINES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  // unused at eight engines
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         rd_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]                 row_data,
  input  logic [3:0]                   row_count,
  output logic [NUM_ENGINES-1:0][15:0] engine_hit,
  output logic [NUM_ENGINES-1:0]       engine_hit_valid
);

  localparam int MACROS = 4;
  localparam int SLOTS_PER_MACRO = bc_pkg::ROW_SLOTS / MACROS;

  logic [15:0] slot_hit [bc_pkg::ROW_SLOTS];
  logic        slot_valid [bc_pkg::ROW_SLOTS];

  // capture registers, one group at each macro
  // The data goes from the macro pins into the register without logic, so the
  // 5.3 ns read keeps the rest of the period for wire.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam logic [3:0] LOW_SLOT = 4'(SLOTS_PER_MACRO * macro);
    localparam logic [3:0] HIGH_SLOT = 4'(SLOTS_PER_MACRO * macro + 1);

    logic [31:0] capture_data;
    logic [1:0]  capture_valid;

    always_ff @(posedge clk) begin
      capture_data <= row_data[32*macro +: 32];
    end

    // decode occupancy into slot-valid bits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid <= '0;
      end else begin
        capture_valid[0] <= row_count > LOW_SLOT;
        capture_valid[1] <= row_count > HIGH_SLOT;
      end
    end

    assign slot_hit[SLOTS_PER_MACRO * macro] = capture_data[15:0];
    assign slot_hit[SLOTS_PER_MACRO * macro + 1] = capture_data[31:16];
    assign slot_valid[SLOTS_PER_MACRO * macro] = capture_valid[0];
    assign slot_valid[SLOTS_PER_MACRO * macro + 1] = capture_valid[1];
  end

  if (NUM_ENGINES == bc_pkg::ROW_SLOTS) begin : g_one_phase

    // connect slot j to engine j
    for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
      assign engine_hit[engine] = slot_hit[engine];
      assign engine_hit_valid[engine] = slot_valid[engine];
    end

  end else begin : g_two_phases

    logic phase_1;
    logic phase_2;

    // delay the phase to the capture cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_1 <= 1'b0;
        phase_2 <= 1'b0;
      end else begin
        phase_1 <= rd_phase;
        phase_2 <= phase_1;
      end
    end

    // select slot j or slot NUM_ENGINES + j
    for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
      if (NUM_ENGINES + engine < bc_pkg::ROW_SLOTS) begin : g_shared
        assign engine_hit[engine] = phase_2 ? slot_hit[NUM_ENGINES + engine] : slot_hit[engine];
        assign engine_hit_valid[engine] = phase_2 ? slot_valid[NUM_ENGINES + engine] : slot_valid[engine];
      end else begin : g_first_only
        assign engine_hit[engine] = slot_hit[engine];
        assign engine_hit_valid[engine] = slot_valid[engine] & ~phase_2;
      end
    end

  end

endmodule
