// Reset synchronizer with scan bypass
module ecr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // In scan mode the pad drives the reset directly, so the tester controls it.
  assign rst_out_n = bypass ? rst_n : sync_stage2;

endmodule
