// Two-port 512x32 SRAM on the kit macro, port A writes and port B reads, each with a self-test port.
module sram_2p_512x32 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  // port A self-test (wr_clk)
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [1:0]  a_bist_data,     // odd bits, even bits
  input  logic [1:0]  a_bist_mask,
  output logic [31:0] a_bist_rdata,

  // port B self-test (rd_clk)
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [1:0]  b_bist_data,
  input  logic [1:0]  b_bist_mask
);

  // Port A reads only in the self-test, so its data output goes to the test alone.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    // write port
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_bist_rdata),
    .A_BM        ('1),

    // read port
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ('0),

    // self-test on the same clock nets
    .A_BIST_CLK  (wr_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  ({16{a_bist_data}}),
    .A_BIST_BM   ({16{a_bist_mask}}),
    .B_BIST_CLK  (rd_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  ({16{b_bist_data}}),
    .B_BIST_BM   ({16{b_bist_mask}})
  );

endmodule
