// Root clock muxes and the egress clock divider
module ecr_clock_hub (
  input  logic clk,
  input  logic ing_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  input  logic scan_mode,
  input  logic mbist_mode,
  input  logic rst_n,
  output logic clk_g0,
  output logic ing_clk_g1,
  output logic clk_g1,
  output logic spi_clk_g1,
  output logic clk_g2,
  output logic clk_g3,
  output logic clk_div2_g3
);

  logic ing_select;
  logic div2_reset_n;
  logic div2_q;

  // Group 0
  // The mux with clk on both inputs matches the insertion delay of the other groups.
  ecr_clock_mux u_mux_g0 (
    .clk0    (clk),
    .clk1    (clk),
    .select  (scan_mode),
    .clk_out (clk_g0)
  );

  // Group 1
  ecr_clock_mux u_mux_g1 (
    .clk0    (clk),
    .clk1    (spi_sclk),
    .select  (scan_mode),
    .clk_out (clk_g1)
  );

  ecr_clock_mux u_mux_spi (
    .clk0    (spi_sclk),
    .clk1    (spi_sclk),
    .select  (scan_mode),
    .clk_out (spi_clk_g1)
  );

  // The ingress write side belongs to group 1 in scan. Taking clk_g1 as the second input gives it the
  // group 1 test clock in scan and the core clock in MBIST, where FIFO port A must be timed from clk.
  assign ing_select = scan_mode | mbist_mode;

  ecr_clock_mux u_mux_ing (
    .clk0    (ing_clk),
    .clk1    (clk_g1),
    .select  (ing_select),
    .clk_out (ing_clk_g1)
  );

  // Group 2
  ecr_clock_mux u_mux_g2 (
    .clk0    (clk),
    .clk1    (spi_cs_n),
    .select  (scan_mode),
    .clk_out (clk_g2)
  );

  // Group 3
  ecr_clock_mux u_mux_g3 (
    .clk0    (clk),
    .clk1    (spi_mosi),
    .select  (scan_mode),
    .clk_out (clk_g3)
  );

  // Divide by two
  // The divider's clock pin is tapped about 1.2 ns ahead of the group 3 leaves, but a register that a
  // pad reaches must lie within 0.6 ns of its test clock's mean in shift. In scan mode the divider is
  // therefore held in reset, and the scan stitching ties its scan enable low, so no pad reaches it.
  assign div2_reset_n = rst_n & ~scan_mode;

  always_ff @(posedge clk_g3 or negedge div2_reset_n) begin
    if (!div2_reset_n) begin
      div2_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
    end
  end

  // In scan the egress registers take the group 3 clock after its root mux, so that they stay one
  // branch of group 3 and do not become a second, early root of the group.
  ecr_clock_mux u_mux_div2 (
    .clk0    (div2_q),
    .clk1    (clk_g3),
    .select  (scan_mode),
    .clk_out (clk_div2_g3)
  );

endmodule
