// Ingress FIFO, 256x32 two port, written on port A and read on port B
module ecr_sram_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic [31:0] a_rdata,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_wdata,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_wdata
);

  logic wr_hold;
  logic rd_hold;
  logic a_men;
  logic b_men;

  // Hold in each port clock
  ecr_sync u_sync_wr_hold (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (bist_hold),
    .q     (wr_hold)
  );

  ecr_sync u_sync_rd_hold (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (bist_hold),
    .q     (rd_hold)
  );

  assign a_men = wr_req & ~wr_hold;
  assign b_men = rd_req & ~rd_hold;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (wr_clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (wr_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (rd_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (rd_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
