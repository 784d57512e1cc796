// Configuration registers and correction table

module bc_cfg_regs (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic        op_table,
  input  logic [15:0] op_addr,
  input  logic [31:0] op_wdata,
  input  logic        op_live,
  output logic        op_done,
  output logic [31:0] op_rdata,
  input  logic        gen_table_rd,
  input  logic [8:0]  gen_table_addr,
  output logic [31:0] table_rd_data,
  output logic [12:0] cfg_pair_lo,
  output logic [12:0] cfg_pair_hi,
  output logic [7:0]  cfg_ext_offset,
  output logic [2:0]  cfg_bend_shift,
  output logic [14:0] cfg_sag_window,
  output logic [15:0] cfg_curv_threshold,
  input  logic        dec_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] dec_record
  // verilator lint_on UNUSEDSIGNAL
);

  import bc_pkg::*;

  // register operation
  logic        register_op;
  logic        register_write;
  logic        register_page;
  logic [7:0]  register_index;
  logic [31:0] register_rdata;

  // counters
  logic [5:0]  status;
  logic        clear_events;
  logic        clear_hit_overflows;
  logic        clear_row_overflows;
  logic        clear_pair_overflows;
  logic        clear_mismatches;
  logic [15:0] events;
  logic [7:0]  inner_overflows;
  logic [7:0]  middle_overflows;
  logic [7:0]  outer_overflows;
  logic [15:0] row_overflows;
  logic [15:0] pair_overflows;
  logic [15:0] mismatches;
  logic [15:0] events_base;
  logic [7:0]  inner_base;
  logic [7:0]  middle_base;
  logic [7:0]  outer_base;
  logic [15:0] row_base;
  logic [15:0] pair_base;
  logic [15:0] mismatch_base;
  logic        inner_step;
  logic        middle_step;
  logic        outer_step;
  logic        row_step;
  logic        pair_step;
  logic        mismatch_step;

  // table access
  logic        table_pending;
  logic        table_access;
  logic        table_read_wait;
  logic        table_enable;
  logic        table_write;
  logic [8:0]  table_addr;

  // decode the register operation
  assign register_op = op_valid && op_live && !op_table;
  assign register_write = register_op && op_write;
  assign register_page = (op_addr[15:8] == 8'h00);
  assign register_index = op_addr[7:0];

  // decode the writes of the RW registers
  logic pair_lo_write;
  logic pair_hi_write;
  logic ext_offset_write;
  logic bend_shift_write;
  logic sag_window_write;
  logic curv_threshold_write;

  assign pair_lo_write = register_write && register_page && (register_index == REG_PAIR_LO);
  assign pair_hi_write = register_write && register_page && (register_index == REG_PAIR_HI);
  assign ext_offset_write = register_write && register_page && (register_index == REG_EXT_OFFSET);
  assign bend_shift_write = register_write && register_page && (register_index == REG_BEND_SHIFT);
  assign sag_window_write = register_write && register_page && (register_index == REG_SAG_WINDOW);
  assign curv_threshold_write = register_write && register_page && (register_index == REG_CURV_THRESHOLD);

  // write the RW registers on gated clocks, at most six flip-flops a gate
  // The gates also open in reset, so that the registers take their reset
  // value at the clock edges of a reset, as on the free clock.
  for (genvar group = 0; group < 3; group++) begin : g_pair_lo
    localparam int LOW = group * 13 / 3;
    localparam int HIGH = (group + 1) * 13 / 3 - 1;

    logic gated_clk;

    bc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(~rst_n | pair_lo_write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_pair_lo[HIGH:LOW] <= PAIR_LO_RESET[HIGH:LOW];
      end else begin
        cfg_pair_lo[HIGH:LOW] <= op_wdata[HIGH:LOW];
      end
    end
  end

  for (genvar group = 0; group < 3; group++) begin : g_pair_hi
    localparam int LOW = group * 13 / 3;
    localparam int HIGH = (group + 1) * 13 / 3 - 1;

    logic gated_clk;

    bc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(~rst_n | pair_hi_write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_pair_hi[HIGH:LOW] <= PAIR_HI_RESET[HIGH:LOW];
      end else begin
        cfg_pair_hi[HIGH:LOW] <= op_wdata[HIGH:LOW];
      end
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_ext_offset
    localparam int LOW = group * 8 / 2;
    localparam int HIGH = (group + 1) * 8 / 2 - 1;

    logic gated_clk;

    bc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(~rst_n | ext_offset_write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_ext_offset[HIGH:LOW] <= EXT_OFFSET_RESET[HIGH:LOW];
      end else begin
        cfg_ext_offset[HIGH:LOW] <= op_wdata[HIGH:LOW];
      end
    end
  end

  for (genvar group = 0; group < 3; group++) begin : g_curv_threshold
    localparam int LOW = group * 16 / 3;
    localparam int HIGH = (group + 1) * 16 / 3 - 1;

    logic gated_clk;

    bc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(~rst_n | curv_threshold_write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_curv_threshold[HIGH:LOW] <= CURV_THRESHOLD_RESET[HIGH:LOW];
      end else begin
        cfg_curv_threshold[HIGH:LOW] <= op_wdata[HIGH:LOW];
      end
    end
  end

  // keep the three bend shift bits on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bend_shift <= BEND_SHIFT_RESET;
    end else if (bend_shift_write) begin
      cfg_bend_shift <= op_wdata[2:0];
    end
  end

  // keep the sag window on the free clock
  // The scan capture test reads it as a register that only a reset may
  // change while scan_en is high. A gated register takes its D input in RTL
  // whenever scan_en opens its gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sag_window <= SAG_WINDOW_RESET;
    end else if (sag_window_write) begin
      cfg_sag_window <= op_wdata[14:0];
    end
  end

  // clear a counter on any write to it
  assign clear_events = register_write && register_page && (register_index == REG_EVENTS);
  assign clear_hit_overflows = register_write && register_page && (register_index == REG_HIT_OVERFLOWS);
  assign clear_row_overflows = register_write && register_page && (register_index == REG_ROW_OVERFLOWS);
  assign clear_pair_overflows = register_write && register_page && (register_index == REG_PAIR_OVERFLOWS);
  assign clear_mismatches = register_write && register_page && (register_index == REG_MISMATCHES);

  // count from the cleared value, so a clear with a record gives 1
  assign status = dec_record[39:34];
  assign events_base = clear_events ? 16'd0 : events;
  assign inner_base = clear_hit_overflows ? 8'd0 : inner_overflows;
  assign middle_base = clear_hit_overflows ? 8'd0 : middle_overflows;
  assign outer_base = clear_hit_overflows ? 8'd0 : outer_overflows;
  assign row_base = clear_row_overflows ? 16'd0 : row_overflows;
  assign pair_base = clear_pair_overflows ? 16'd0 : pair_overflows;
  assign mismatch_base = clear_mismatches ? 16'd0 : mismatches;

  // saturate all but the event count
  assign inner_step = dec_valid && status[STATUS_INNER_OVERFLOW] && (inner_base != 8'hFF);
  assign middle_step = dec_valid && status[STATUS_MIDDLE_OVERFLOW] && (middle_base != 8'hFF);
  assign outer_step = dec_valid && status[STATUS_OUTER_OVERFLOW] && (outer_base != 8'hFF);
  assign row_step = dec_valid && status[STATUS_ROW_OVERFLOW] && (row_base != 16'hFFFF);
  assign pair_step = dec_valid && status[STATUS_PAIR_OVERFLOW] && (pair_base != 16'hFFFF);
  assign mismatch_step = dec_valid && status[STATUS_MISMATCH] && (mismatch_base != 16'hFFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 16'd0;
      inner_overflows <= 8'd0;
      middle_overflows <= 8'd0;
      outer_overflows <= 8'd0;
      row_overflows <= 16'd0;
      pair_overflows <= 16'd0;
      mismatches <= 16'd0;
    end else begin
      events <= events_base + 16'(dec_valid);
      inner_overflows <= inner_base + 8'(inner_step);
      middle_overflows <= middle_base + 8'(middle_step);
      outer_overflows <= outer_base + 8'(outer_step);
      row_overflows <= row_base + 16'(row_step);
      pair_overflows <= pair_base + 16'(pair_step);
      mismatches <= mismatch_base + 16'(mismatch_step);
    end
  end

  // read a register
  always_comb begin
    register_rdata = 32'd0;
    if (register_page) begin
      case (register_index)
        REG_ID: register_rdata = ID_VALUE;
        REG_PAIR_LO: register_rdata = {19'd0, cfg_pair_lo};
        REG_PAIR_HI: register_rdata = {19'd0, cfg_pair_hi};
        REG_EXT_OFFSET: register_rdata = {24'd0, cfg_ext_offset};
        REG_BEND_SHIFT: register_rdata = {29'd0, cfg_bend_shift};
        REG_SAG_WINDOW: register_rdata = {17'd0, cfg_sag_window};
        REG_CURV_THRESHOLD: register_rdata = {16'd0, cfg_curv_threshold};
        REG_EVENTS: register_rdata = {16'd0, events};
        REG_HIT_OVERFLOWS: register_rdata = {8'd0, outer_overflows, middle_overflows, inner_overflows};
        REG_ROW_OVERFLOWS: register_rdata = {16'd0, row_overflows};
        REG_PAIR_OVERFLOWS: register_rdata = {16'd0, pair_overflows};
        REG_MISMATCHES: register_rdata = {16'd0, mismatches};
        default: register_rdata = 32'd0;
      endcase
    end
  end

  // hold a table operation until the generator leaves a cycle free
  // The clear is synchronous: an asynchronous reset must not change a table input during a write (DR-12).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (op_valid && op_live && op_table) begin
      table_pending <= 1'b1;
    end else if (table_access || !op_live) begin
      table_pending <= 1'b0;
    end
  end

  assign table_access = table_pending && op_live && !gen_table_rd;

  // serve the generator first
  assign table_enable = gen_table_rd || table_access;
  assign table_write = table_access && op_write;
  assign table_addr = gen_table_rd ? gen_table_addr : op_addr[8:0];

  bc_sram_1p_512x32 u_table (
    .clk(clk),
    .scan_mode(scan_mode),
    .en(table_enable),
    .write(table_write),
    .addr(table_addr),
    .wr_data(op_wdata),
    .rd_data(table_rd_data)
  );

  // wait one cycle for the table read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_wait <= 1'b0;
    end else begin
      table_read_wait <= table_access && !op_write;
    end
  end

  // finish the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_done <= 1'b0;
    end else begin
      op_done <= register_op || (table_access && op_write) || table_read_wait;
    end
  end

  // hold the read data for the acknowledge, on gated clocks
  logic        register_read;
  logic        rdata_load;
  logic [31:0] rdata_next;

  assign register_read = register_op && !op_write;
  assign rdata_load = register_read || table_read_wait;
  assign rdata_next = register_read ? register_rdata : table_rd_data;

  for (genvar group = 0; group < 6; group++) begin : g_rdata
    localparam int LOW = group * 32 / 6;
    localparam int HIGH = (group + 1) * 32 / 6 - 1;

    logic gated_clk;

    bc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(rdata_load),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      op_rdata[HIGH:LOW] <= rdata_next[HIGH:LOW];
    end
  end

endmodule
