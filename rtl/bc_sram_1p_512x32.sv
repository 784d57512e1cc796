// Correction table macro

module bc_sram_1p_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  // block the macro during the whole scan test
  logic enable;
  logic write_enable;
  logic read_enable;
  assign enable = en & ~scan_mode;
  assign write_enable = enable & write;
  assign read_enable = enable & ~write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

endmodule
