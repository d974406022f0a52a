// Bucket store bank, 512x64 single port, with its BIST register stage
module ecr_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_active,
  output logic        bist_read,
  output logic        bist_read_expect
);

  logic       hold;
  logic       men;
  logic       bist_clk;
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_expect_q;

  ecr_sync u_sync_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_hold),
    .q     (hold)
  );

  assign men = req & ~hold;

  // BIST stage
  // The controller sits far from the strips, so its outputs are registered here and these flops drive
  // the BIST pins. They only run while the synchronized hold is up.
  ecr_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // Compare in the bank channel
  assign bist_active = bist_en_q;
  assign bist_read = bist_men_q & bist_ren_q;
  assign bist_read_expect = bist_expect_q;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
