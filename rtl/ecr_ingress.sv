// Ingress unit: pad capture and FIFO write on ing_clk, FIFO read and record assembly on clk.
// A reset of either domain resets both FIFO pointers. The two resets are combined, so the pointers
// and their synchronizers on both sides clear together, and the combined reset is released through
// a synchronizer in each domain. Neither side moves until both domains are out of reset, and no
// stale pointer value is left for either side to see.
module ecr_ingress (
  input  logic        ing_clk,
  input  logic        rst_ing_n,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  output logic        fifo_wr_req,
  output logic [7:0]  fifo_wr_addr,
  output logic [31:0] fifo_wr_data,
  output logic        fifo_rd_req,
  output logic [7:0]  fifo_rd_addr,
  input  logic [31:0] fifo_rd_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [23:0] rec_address,
  output logic [31:0] rec_mask,
  output logic        rec_last,
  output logic [15:0] dropped_count,
  output logic [15:0] half_dropped_count,
  output logic        drop_flag,
  input  logic        drop_flag_clear,
  output logic        ingress_ready
);

  logic       pointer_rst_n;
  logic       wr_reset_n;
  logic       rd_reset_n;
  logic [7:0] wr_pointer_gray;
  logic [7:0] rd_pointer_gray;
  logic       wr_running;

  // Pointer reset
  assign pointer_rst_n = rst_ing_n & rst_core_n;

  ecr_reset_sync u_write_reset_sync (
    .clk       (ing_clk),
    .rst_n     (pointer_rst_n),
    .bypass    (scan_mode),
    .rst_out_n (wr_reset_n)
  );

  ecr_reset_sync u_read_reset_sync (
    .clk       (clk),
    .rst_n     (pointer_rst_n),
    .bypass    (scan_mode),
    .rst_out_n (rd_reset_n)
  );

  ecr_ingress_write u_write (
    .ing_clk            (ing_clk),
    .rst_ing_n          (rst_ing_n),
    .wr_reset_n         (wr_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing_valid),
    .ing_data           (ing_data),
    .fifo_wr_req        (fifo_wr_req),
    .fifo_wr_addr       (fifo_wr_addr),
    .fifo_wr_data       (fifo_wr_data),
    .rd_pointer_gray    (rd_pointer_gray),
    .wr_pointer_gray    (wr_pointer_gray),
    .wr_running         (wr_running),
    .dropped_count      (dropped_count),
    .half_dropped_count (half_dropped_count),
    .drop_flag          (drop_flag),
    .drop_flag_clear    (drop_flag_clear)
  );

  ecr_ingress_read u_read (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rd_reset_n      (rd_reset_n),
    .scan_en         (scan_en),
    .wr_pointer_gray (wr_pointer_gray),
    .wr_running      (wr_running),
    .rd_pointer_gray (rd_pointer_gray),
    .fifo_rd_req     (fifo_rd_req),
    .fifo_rd_addr    (fifo_rd_addr),
    .fifo_rd_data    (fifo_rd_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_address     (rec_address),
    .rec_mask        (rec_mask),
    .rec_last        (rec_last),
    .ingress_ready   (ingress_ready)
  );

endmodule
