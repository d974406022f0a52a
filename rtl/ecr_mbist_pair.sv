// MBIST register stage at the mouth of one strip pair
// Every BIST signal from the controller to the pair's four banks passes one register here, so each wire
// from the centre and each wire along the channel gets a cycle of its own. All of them take the same one
// cycle, which keeps every bank's hold, enable and access timing as the controller counts it. The banks'
// sticky fail bits pass one register on the way back.
module ecr_mbist_pair (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bist_en,
  input  logic       bist_hold,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_expect,
  input  logic [3:0] bank_fail,
  output logic       bist_en_q,
  output logic       bist_hold_q,
  output logic       bist_men_q,
  output logic       bist_wen_q,
  output logic       bist_ren_q,
  output logic [8:0] bist_addr_q,
  output logic       bist_data_q,
  output logic       bist_expect_q,
  output logic [3:0] bank_fail_q
);

  logic stage_clk;

  // Stage clock
  // The gate opens with the controller's bist_hold and closes one edge after it falls. The controller
  // drops bist_hold last, with every other output already steady, so that edge loads the final values and
  // the stage then stays still until the next march.
  ecr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (bist_hold | bist_hold_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_hold_q <= 1'b0;
      bist_men_q <= 1'b0;
      bank_fail_q <= 4'd0;
    end else begin
      bist_en_q <= bist_en;
      bist_hold_q <= bist_hold;
      bist_men_q <= bist_men;
      bank_fail_q <= bank_fail;
    end
  end

  always_ff @(posedge stage_clk) begin
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_expect_q <= bist_expect;
  end

endmodule
