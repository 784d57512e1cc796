// Outer hit bank

module bc_outer_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         occupancy_write,
  input  logic [7:0]   occupancy_row,
  output logic [3:0]   occupancy_count,
  input  logic [7:0]   clear_slots,
  input  logic         wr_en,
  input  logic [10:0]  wr_addr,
  input  logic [15:0]  wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] row_data,
  output logic [3:0]   row_count
);

  localparam int ROWS = 256;
  localparam int BINS = bc_pkg::BINS;

  // hits in each row, 0 to 8
  logic [ROWS-1:0][3:0] occupancy;

  // write side of the macros
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic [3:0]  macro_write;

  // read the occupancy for the ingest
  assign occupancy_count = occupancy[occupancy_row];

  // count each write, clear the rows of freed slots
  // Each row has its own clock gate, open only in the cycles in which the
  // row loads. The gate also opens in reset, so that the row takes its
  // reset value at the clock edges of a reset, as a register on the free
  // clock does, even where the reset was low from the start.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic load;
    logic gated_clk;

    assign load = ~rst_n | clear_slots[row / BINS] | (occupancy_write & (occupancy_row == 8'(row)));

    bc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        occupancy[row] <= 4'd0;
      end else if (clear_slots[row / BINS]) begin
        occupancy[row] <= 4'd0;
      end else begin
        occupancy[row] <= occupancy_count + 4'd1;
      end
    end
  end

  // read the occupancy with the row
  always_ff @(posedge clk) begin
    row_count <= occupancy[rd_addr];
  end

  // select the macro and the half of the hit slot
  assign write_data = {wr_data, wr_data};
  assign write_mask = wr_addr[0] ? {{16{1'b1}}, 16'd0} : {16'd0, {16{1'b1}}};

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_write[macro] = wr_en & (wr_addr[2:1] == 2'(macro));
    end
  end

  bc_sram_2p_256x32 u_macro_0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .wr_en(macro_write[0]),
    .wr_addr(wr_addr[10:3]),
    .wr_data(write_data),
    .wr_mask(write_mask),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(row_data[31:0])
  );

  bc_sram_2p_256x32 u_macro_1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .wr_en(macro_write[1]),
    .wr_addr(wr_addr[10:3]),
    .wr_data(write_data),
    .wr_mask(write_mask),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(row_data[63:32])
  );

  bc_sram_2p_256x32 u_macro_2 (
    .clk(clk),
    .scan_mode(scan_mode),
    .wr_en(macro_write[2]),
    .wr_addr(wr_addr[10:3]),
    .wr_data(write_data),
    .wr_mask(write_mask),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(row_data[95:64])
  );

  bc_sram_2p_256x32 u_macro_3 (
    .clk(clk),
    .scan_mode(scan_mode),
    .wr_en(macro_write[3]),
    .wr_addr(wr_addr[10:3]),
    .wr_data(write_data),
    .wr_mask(write_mask),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(row_data[127:96])
  );

endmodule
