// Pin monitor of one SRAM port, bound into every macro by the second build of the chip bench
module ecr_sram_port_monitor #(
  parameter string PORT = "A",
  parameter int    ADDRESS_BITS = 9,
  parameter int    DEPTH = 512
) (
  input logic                    clk,
  input logic                    men,
  input logic                    bist_en,
  input logic                    bist_men,
  input logic                    bist_wen,
  input logic                    bist_ren,
  input logic [ADDRESS_BITS-1:0] bist_addr
);

  import ecr_check_pkg::*;

  sram_port activity;
  logic     bist_en_before = 1'b0;
  logic     men_before [2] = '{1'b0, 1'b0};
  int       edges_after_change = 0;

  initial begin
    string name;
    name = sram_port_name($sformatf("%m"), PORT);
    activity = new(name, DEPTH);
    sram_ports[name] = activity;
  end

  // The datasheet forbids an access in the cycle on either side of a BIST_EN change, and the wrappers
  // keep functional MEN low for two. BIST_EN is seen to change at the first edge that samples the new
  // value, so the two edges before it and this edge and the next must all find MEN low.
  always @(posedge clk) begin
    activity.clock_edges++;
    if (bist_en !== bist_en_before) begin
      if (men_before[0] || men_before[1])
        activity.margin_accesses++;
      edges_after_change = 2;
    end
    if (edges_after_change > 0) begin
      if (men)
        activity.margin_accesses++;
      edges_after_change--;
    end

    if (bist_en) begin
      if (bist_men && bist_wen)
        activity.bist_writes[bist_addr]++;
      else if (bist_men && bist_ren)
        activity.bist_reads[bist_addr]++;
    end else if (men) begin
      activity.functional_accesses++;
    end

    men_before = '{men, men_before[0]};
    bist_en_before = bist_en;
  end

endmodule

// Bank, port A only
bind RM_IHPSG13_1P_512x64_c2_bm_bist ecr_sram_port_monitor #(
  .PORT         ("A"),
  .ADDRESS_BITS (9),
  .DEPTH        (512)
) u_monitor_a (
  .clk       (A_CLK),
  .men       (A_MEN),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR)
);

// FIFO
bind RM_IHPSG13_2P_256x32_c2_bm_bist ecr_sram_port_monitor #(
  .PORT         ("A"),
  .ADDRESS_BITS (8),
  .DEPTH        (256)
) u_monitor_a (
  .clk       (A_CLK),
  .men       (A_MEN),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist ecr_sram_port_monitor #(
  .PORT         ("B"),
  .ADDRESS_BITS (8),
  .DEPTH        (256)
) u_monitor_b (
  .clk       (B_CLK),
  .men       (B_MEN),
  .bist_en   (B_BIST_EN),
  .bist_men  (B_BIST_MEN),
  .bist_wen  (B_BIST_WEN),
  .bist_ren  (B_BIST_REN),
  .bist_addr (B_BIST_ADDR)
);

// Directory
bind RM_IHPSG13_2P_512x16_c2_bm_bist ecr_sram_port_monitor #(
  .PORT         ("A"),
  .ADDRESS_BITS (9),
  .DEPTH        (512)
) u_monitor_a (
  .clk       (A_CLK),
  .men       (A_MEN),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist ecr_sram_port_monitor #(
  .PORT         ("B"),
  .ADDRESS_BITS (9),
  .DEPTH        (512)
) u_monitor_b (
  .clk       (B_CLK),
  .men       (B_MEN),
  .bist_en   (B_BIST_EN),
  .bist_men  (B_BIST_MEN),
  .bist_wen  (B_BIST_WEN),
  .bist_ren  (B_BIST_REN),
  .bist_addr (B_BIST_ADDR)
);
