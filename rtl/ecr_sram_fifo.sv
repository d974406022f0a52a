// Ingress FIFO, 256x32 two port, written on port A and read on port B, with its BIST stage and compare
module ecr_sram_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_a_fail,
  output logic        bist_b_fail
);

  logic        wr_hold;
  logic        rd_hold;
  logic        a_men;
  logic        b_men;
  logic [31:0] a_dout;
  logic        bist_clk;
  logic        bist_en_q;
  logic        bist_a_men_q;
  logic        bist_b_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_expect_q;
  logic        a_capture;
  logic        b_capture;
  logic        a_check;
  logic        b_check;
  logic        capture_expect;
  logic        check_expect;
  logic [31:0] a_capture_data;
  logic [31:0] b_capture_data;
  logic        a_fail_q;
  logic        b_fail_q;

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

  // BIST stage
  // Both ports' BIST side runs on the read clock. In MBIST the write clock is the core clock too, and
  // outside it BIST_EN is low and port A never reads, so A_DOUT and the BIST pins stay still.
  ecr_clock_gate u_bist_gate (
    .clk         (rd_clk),
    .enable      (rd_hold),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      bist_en_q <= 1'b0;
      bist_a_men_q <= 1'b0;
      bist_b_men_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_a_men_q <= bist_a_men;
      bist_b_men_q <= bist_b_men;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // BIST capture and compare
  always_ff @(posedge bist_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      a_capture <= 1'b0;
      b_capture <= 1'b0;
      a_check <= 1'b0;
      b_check <= 1'b0;
      a_fail_q <= 1'b0;
      b_fail_q <= 1'b0;
    end else begin
      a_capture <= bist_a_men_q & bist_ren_q;
      b_capture <= bist_b_men_q & bist_ren_q;
      a_check <= a_capture;
      b_check <= b_capture;
      a_fail_q <= a_fail_q | (a_check & (a_capture_data != {32{check_expect}}));
      b_fail_q <= b_fail_q | (b_check & (b_capture_data != {32{check_expect}}));
    end
  end

  always_ff @(posedge bist_clk) begin
    capture_expect <= bist_expect_q;
    check_expect <= capture_expect;
    a_capture_data <= a_dout;
    b_capture_data <= rd_data;
  end

  assign bist_a_fail = a_fail_q;
  assign bist_b_fail = b_fail_q;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (wr_clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (wr_clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_a_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{bist_data_q}}),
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
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_b_men_q),
    .B_BIST_WEN  (bist_wen_q),
    .B_BIST_REN  (bist_ren_q),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({32{bist_data_q}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
