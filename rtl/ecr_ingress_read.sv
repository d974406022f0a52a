// Ingress read side: FIFO port B, record assembly and the two-record skid buffer.
// A record is read as two beats on consecutive cycles once the synchronized write pointer shows it
// whole, so port B delivers at most one record every two cycles. A read starts only when the skid
// buffer has room for every record in flight, and the read pointer is published a cycle after it
// moves, on the edge that reads the second beat.
module ecr_ingress_read (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rd_reset_n,
  input  logic        rd_pointer_reset_n,
  input  logic        scan_en,
  input  logic [7:0]  wr_pointer_gray,
  input  logic        wr_running,
  output logic [7:0]  rd_pointer_gray,
  output logic        fifo_rd_req,
  output logic [7:0]  fifo_rd_addr,
  input  logic [31:0] fifo_rd_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [23:0] rec_address,
  output logic [31:0] rec_mask,
  output logic        rec_last,
  output logic        ingress_ready
);

  logic        wr_running_synced;
  logic [7:0]  wr_pointer_synced;
  logic [7:0]  wr_pointer_decoded;
  logic [7:0]  wr_pointer;
  logic [7:0]  rd_pointer;
  logic        reading_first;
  logic        reading_second;
  logic        second_data_due;
  logic [1:0]  in_flight;
  logic [1:0]  buffered;
  logic        pop;
  logic        start_read;
  logic        control_enable;
  logic        control_clock;
  logic        read_clock;
  logic [23:0] first_address;
  logic        first_last;
  logic [1:0]  skid_valid;
  logic [23:0] skid_address [2];
  logic [31:0] skid_mask [2];
  logic [1:0]  skid_last;
  logic        skid_write_select;
  logic        skid_read_select;

  // Write side state
  ecr_sync u_wr_running_sync (
    .clk   (clk),
    .rst_n (rd_reset_n),
    .d     (wr_running),
    .q     (wr_running_synced)
  );

  ecr_sync #(
    .WIDTH (8)
  ) u_wr_pointer_sync (
    .clk   (clk),
    .rst_n (rd_reset_n),
    .d     (wr_pointer_gray),
    .q     (wr_pointer_synced)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      wr_pointer_decoded[bit_index] = ^(wr_pointer_synced >> bit_index);
    end
  end

  assign ingress_ready = wr_running_synced;

  // Read control
  assign in_flight = 2'(reading_first) + 2'(reading_second) + 2'(second_data_due);
  assign buffered = 2'(skid_valid[0]) + 2'(skid_valid[1]) - 2'(pop);
  assign start_read = !reading_first & (wr_pointer != rd_pointer) & (in_flight + buffered < 2'd2);

  // Read control clock
  // Between records both pointers agree and no read is in flight, and then nothing below can change.
  // rd_pointer_gray catches up on the reading_second edge after each pointer move.
  assign control_enable = (wr_pointer_decoded != rd_pointer) | (wr_pointer != rd_pointer) | reading_first
                          | reading_second | second_data_due;

  ecr_clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rd_reset_n) begin
    if (!rd_reset_n) begin
      wr_pointer <= '0;
      reading_first <= 1'b0;
      reading_second <= 1'b0;
      second_data_due <= 1'b0;
      fifo_rd_req <= 1'b0;
    end else begin
      wr_pointer <= wr_pointer_decoded;
      reading_first <= start_read;
      reading_second <= reading_first;
      second_data_due <= reading_second;
      fifo_rd_req <= start_read | reading_first;
    end
  end

  // Read pointer
  // A core reset stops the reads at once, but the published pointer clears only once the write side has
  // stopped, so the write side never synchronizes a pointer that jumps.
  always_ff @(posedge control_clock or negedge rd_pointer_reset_n) begin
    if (!rd_pointer_reset_n) begin
      rd_pointer <= '0;
      rd_pointer_gray <= '0;
    end else begin
      if (reading_first) begin
        rd_pointer <= rd_pointer + 8'd1;
      end
      rd_pointer_gray <= rd_pointer ^ {1'b0, rd_pointer[7:1]};
    end
  end

  // Port B address, used only under fifo_rd_req
  always_ff @(posedge control_clock) begin
    if (start_read) begin
      fifo_rd_addr <= {rd_pointer[6:0], 1'b0};
    end else if (reading_first) begin
      fifo_rd_addr <= {rd_pointer[6:0], 1'b1};
    end
  end

  // Assembly and skid data
  // No reset. A record is read only under its skid_valid bit.
  ecr_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (reading_second | second_data_due),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reading_second) begin
      first_address <= fifo_rd_data[23:0];
      first_last <= fifo_rd_data[24];
    end
    if (second_data_due) begin
      skid_address[skid_write_select] <= first_address;
      skid_mask[skid_write_select] <= fifo_rd_data;
      skid_last[skid_write_select] <= first_last;
    end
  end

  // Skid control
  assign pop = rec_valid & rec_ready;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_valid <= '0;
      skid_write_select <= 1'b0;
      skid_read_select <= 1'b0;
    end else begin
      if (second_data_due) begin
        skid_write_select <= !skid_write_select;
      end
      if (pop) begin
        skid_read_select <= !skid_read_select;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (second_data_due & (skid_write_select == 1'(entry))) begin
          skid_valid[entry] <= 1'b1;
        end else if (pop & (skid_read_select == 1'(entry))) begin
          skid_valid[entry] <= 1'b0;
        end
      end
    end
  end

  assign rec_valid = skid_valid[skid_read_select];
  assign rec_address = skid_address[skid_read_select];
  assign rec_mask = skid_mask[skid_read_select];
  assign rec_last = skid_last[skid_read_select];

endmodule
