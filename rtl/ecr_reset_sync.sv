// Reset synchronizer with a synchronous request and scan bypass
module ecr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic bypass,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // rst_n clears both stages at once. A request from another domain enters through the first stage, so
  // the reset it asks for is asserted and released on this clock, like any other register output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= !request;
      sync_stage2 <= sync_stage1;
    end
  end

  // In scan mode the pad drives the reset directly, so the tester controls it.
  assign rst_out_n = bypass ? rst_n : sync_stage2;

endmodule
