// User-code state SRAM, read and masked write on port A, read on port B

module rake_sram_256x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_mask,
  output logic [31:0] a_read_data,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_read_data
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_MEN(a_en),
    .A_WEN(a_en & a_write),
    .A_REN(a_en & ~a_write),
    .A_ADDR(a_addr),
    .A_DIN(a_write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_read_data),
    .A_BM(a_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_en),
    .B_WEN(1'b0),
    .B_REN(b_en),
    .B_ADDR(b_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_read_data),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
