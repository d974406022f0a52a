// Ingress unit: pad capture and FIFO write on ing_clk, FIFO read and record assembly on clk.
// A core or ingress reset also resets both FIFO pointers by a four-phase handshake. The read side drops
// its grant, the write side stops and clears its pointer on its own clock, and the read side clears its
// pointer once it sees that. The grant returns when neither domain is in reset, the read side runs first
// and the write side follows, so each side clears only while the other ignores its pointer.
module ecr_ingress (
  input  logic        ing_clk,
  input  logic        rst_ing_base_n,
  input  logic        rst_ing_n,
  input  logic        clk,
  input  logic        rst_core_base_n,
  input  logic        rst_core_n,
  input  logic        ingress_reset_request,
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

  logic       ingress_request_clk;
  logic       pointer_reset_wanted;
  logic       write_granted_clk;
  logic       run_grant;
  logic       rd_run;
  logic       rd_pointer_run;
  logic       rd_reset_n;
  logic       rd_pointer_reset_n;
  logic       run_grant_ing;
  logic       wr_run;
  logic       write_granted;
  logic       wr_reset_n;
  logic       wr_pointer_reset_n;
  logic [7:0] wr_pointer_gray;
  logic [7:0] rd_pointer_gray;
  logic       wr_running;

  // Pointer reset, read side
  // These flops take the pad reset alone, because they carry the handshake through either domain reset.
  ecr_sync u_ingress_request_sync (
    .clk   (clk),
    .rst_n (rst_core_base_n),
    .d     (ingress_reset_request),
    .q     (ingress_request_clk)
  );

  ecr_sync u_write_granted_sync (
    .clk   (clk),
    .rst_n (rst_core_base_n),
    .d     (write_granted),
    .q     (write_granted_clk)
  );

  assign pointer_reset_wanted = !rst_core_n | ingress_request_clk;

  // The grant drops only after the write side has taken the last one and returns only after the write
  // side has let it go, so a stale acknowledge never clears the read pointer under a running write side.
  always_ff @(posedge clk or negedge rst_core_base_n) begin
    if (!rst_core_base_n) begin
      run_grant <= 1'b0;
      rd_run <= 1'b0;
      rd_pointer_run <= 1'b0;
    end else begin
      if (run_grant) begin
        run_grant <= !(pointer_reset_wanted & write_granted_clk);
      end else begin
        run_grant <= !pointer_reset_wanted & !write_granted_clk;
      end
      rd_run <= run_grant & !pointer_reset_wanted;
      rd_pointer_run <= run_grant | write_granted_clk;
    end
  end

  // In scan mode rst_core_n and rst_core_base_n are rst_n itself.
  assign rd_reset_n = rst_core_n & (scan_mode | rd_run);
  assign rd_pointer_reset_n = rst_core_base_n & (scan_mode | rd_pointer_run);

  // Pointer reset, write side
  ecr_sync u_grant_sync (
    .clk   (ing_clk),
    .rst_n (rst_ing_base_n),
    .d     (run_grant),
    .q     (run_grant_ing)
  );

  always_ff @(posedge ing_clk or negedge rst_ing_base_n) begin
    if (!rst_ing_base_n) begin
      wr_run <= 1'b0;
      write_granted <= 1'b0;
    end else begin
      wr_run <= rst_ing_n & run_grant_ing;
      write_granted <= run_grant_ing;
    end
  end

  assign wr_reset_n = rst_ing_n & (scan_mode | wr_run);
  assign wr_pointer_reset_n = rst_ing_base_n & (scan_mode | write_granted);

  ecr_ingress_write u_write (
    .ing_clk            (ing_clk),
    .rst_ing_n          (rst_ing_n),
    .wr_reset_n         (wr_reset_n),
    .wr_pointer_reset_n (wr_pointer_reset_n),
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
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .rd_reset_n         (rd_reset_n),
    .rd_pointer_reset_n (rd_pointer_reset_n),
    .scan_en            (scan_en),
    .wr_pointer_gray    (wr_pointer_gray),
    .wr_running         (wr_running),
    .rd_pointer_gray    (rd_pointer_gray),
    .fifo_rd_req        (fifo_rd_req),
    .fifo_rd_addr       (fifo_rd_addr),
    .fifo_rd_data       (fifo_rd_data),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_address        (rec_address),
    .rec_mask           (rec_mask),
    .rec_last           (rec_last),
    .ingress_ready      (ingress_ready)
  );

endmodule
