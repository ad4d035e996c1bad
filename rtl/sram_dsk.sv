// Deskew ring memory: one two-port 1024x32 macro, A port written on rx_clk, B port read on sys_clk.
module sram_dsk (
  // A PORT, RX_CLK
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_data,
  // B PORT, SYS_CLK
  input  logic        b_clk,
  input  logic        b_read,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_data,
  // BIST, A SIDE
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [9:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  output logic [31:0] a_bist_dout,
  // BIST, B SIDE
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [9:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  // The Liberty times DOUT from CLK alone, so each BIST_CLK shares its port's clock net.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_write),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_bist_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
