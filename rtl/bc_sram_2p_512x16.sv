// Inner and middle hit buffer macro

module bc_sram_2p_512x16 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data
);

  // block the macro during the whole scan test
  logic write_enable;
  logic read_enable;
  assign write_enable = wr_en & ~scan_mode;
  assign read_enable = rd_en & ~scan_mode;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(rd_addr),
    .B_DIN(16'd0),
    .B_DLY(1'b1),
    .B_DOUT(rd_data),
    .B_BM(16'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );

endmodule
