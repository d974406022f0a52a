// Test mode decode and reset release for every clock domain
module ecr_test_control (
  input  logic       clk,
  input  logic       ing_clk,
  input  logic       div2_clk,
  input  logic       rst_n,
  input  logic [1:0] test_mode,
  input  logic       core_reset_request,
  input  logic       ingress_reset_request,
  output logic       scan_mode,
  output logic       mbist_mode,
  output logic       rst_spi_n,
  output logic       rst_ing_base_n,
  output logic       rst_core_n,
  output logic       rst_ing_n,
  output logic       rst_div2_n
);

  // Mode decode
  assign scan_mode = (test_mode == 2'b01);
  assign mbist_mode = (test_mode == 2'b10);

  // Pad reset only
  // The SPI domain, the divider and the status snapshots take these, so the CTRL bits never reset the
  // logic that holds them and the counters stay readable during a domain reset.
  ecr_reset_sync u_sync_spi (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (1'b0),
    .bypass    (scan_mode),
    .rst_out_n (rst_spi_n)
  );

  ecr_reset_sync u_sync_ing_base (
    .clk       (ing_clk),
    .rst_n     (rst_n),
    .request   (1'b0),
    .bypass    (scan_mode),
    .rst_out_n (rst_ing_base_n)
  );

  // Soft resets from CTRL
  // Each CTRL bit is a request into its domain's synchronizer, so the domain enters and leaves that reset
  // on its own clock, and registers of the same clock outside it see the reset's nets change only at an edge.
  ecr_reset_sync u_sync_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (core_reset_request),
    .bypass    (scan_mode),
    .rst_out_n (rst_core_n)
  );

  ecr_reset_sync u_sync_ing (
    .clk       (ing_clk),
    .rst_n     (rst_n),
    .request   (ingress_reset_request),
    .bypass    (scan_mode),
    .rst_out_n (rst_ing_n)
  );

  // Divided clock follows the core
  ecr_reset_sync u_sync_div2 (
    .clk       (div2_clk),
    .rst_n     (rst_core_n),
    .request   (1'b0),
    .bypass    (scan_mode),
    .rst_out_n (rst_div2_n)
  );

endmodule
