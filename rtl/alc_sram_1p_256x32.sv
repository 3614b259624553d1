module alc_sram_1p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic enable;

  assign enable = read_enable | write_enable;

  // a mask bit of 1 enables the write of that bit
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0)
  );

endmodule
