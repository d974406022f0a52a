// Ingress write side: pad capture, record framing, drop decision and FIFO port A.
// Beats are framed into records once ing_valid has been seen low after the pointer reset, and a
// record is written only if the FIFO has room for it, keeping the last slot for an end-of-pattern
// record. The write pointer counts records and is published in Gray code once the second beat has
// been written, so the read side never sees half a record.
module ecr_ingress_write (
  input  logic        ing_clk,
  input  logic        rst_ing_n,
  input  logic        wr_reset_n,
  input  logic        wr_pointer_reset_n,
  input  logic        scan_en,
  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  output logic        fifo_wr_req,
  output logic [7:0]  fifo_wr_addr,
  output logic [31:0] fifo_wr_data,
  input  logic [7:0]  rd_pointer_gray,
  output logic [7:0]  wr_pointer_gray,
  output logic        wr_running,
  output logic [15:0] dropped_count,
  output logic [15:0] half_dropped_count,
  output logic        drop_flag,
  input  logic        drop_flag_clear
);

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        capture_clock;
  logic        control_enable;
  logic        control_clock;
  logic [7:0]  rd_pointer_synced;
  logic [7:0]  rd_pointer_decoded;
  logic [7:0]  rd_pointer;
  logic [7:0]  wr_pointer;
  logic [7:0]  occupancy;
  logic        armed;
  logic        in_record;
  logic        record_kept;
  logic        first_beat;
  logic        second_beat;
  logic        room;
  logic        accept;
  logic        write_beat;
  logic        write_clock;
  logic        kept_previous;
  logic        drop_pulse;
  logic        half_drop_pulse;

  // Pad capture
  always_ff @(posedge ing_clk or negedge rst_ing_n) begin
    if (!rst_ing_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= ing_valid;
    end
  end

  // The data register is read only behind capture_valid, so its gate opens on ing_valid straight from
  // the pad. That enable has about 4 ns left after the 4.5 ns input budget.
  ecr_clock_gate u_capture_clock_gate (
    .clk         (ing_clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= ing_data;
  end

  // Read pointer
  ecr_sync #(
    .WIDTH (8)
  ) u_rd_pointer_sync (
    .clk   (ing_clk),
    .rst_n (wr_reset_n),
    .d     (rd_pointer_gray),
    .q     (rd_pointer_synced)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      rd_pointer_decoded[bit_index] = ^(rd_pointer_synced >> bit_index);
    end
  end

  // Framing and admission
  assign first_beat = capture_valid & armed & !in_record;
  assign second_beat = capture_valid & in_record;
  assign occupancy = wr_pointer - rd_pointer;
  assign room = !occupancy[7] & ((occupancy[6:0] != 7'h7f) | capture_data[24]);
  assign accept = first_beat & room;
  assign write_beat = accept | (second_beat & record_kept);

  // Framing clock
  // With no beat in the capture register and nothing left over from the last record, none of the
  // framing, pointer or counter flops below can change, except that rd_pointer follows the read side.
  assign control_enable = capture_valid | in_record | record_kept | fifo_wr_req | !armed | !wr_running
                          | kept_previous | drop_pulse | half_drop_pulse | drop_flag_clear
                          | (rd_pointer != rd_pointer_decoded);

  ecr_clock_gate u_control_clock_gate (
    .clk         (ing_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge wr_reset_n) begin
    if (!wr_reset_n) begin
      wr_running <= 1'b0;
      rd_pointer <= '0;
      armed <= 1'b0;
      in_record <= 1'b0;
      record_kept <= 1'b0;
      fifo_wr_req <= 1'b0;
    end else begin
      wr_running <= 1'b1;
      rd_pointer <= rd_pointer_decoded;
      armed <= armed | !capture_valid;
      in_record <= first_beat;
      record_kept <= accept;
      fifo_wr_req <= write_beat;
    end
  end

  // Write pointer
  // An ingress reset stops the framing at once, but the published pointer clears only when the read side
  // has stopped looking at it, so the read side never synchronizes a pointer that jumps.
  always_ff @(posedge control_clock or negedge wr_pointer_reset_n) begin
    if (!wr_pointer_reset_n) begin
      wr_pointer <= '0;
      wr_pointer_gray <= '0;
    end else begin
      if (second_beat & record_kept) begin
        wr_pointer <= wr_pointer + 8'd1;
      end
      // Published a cycle after the pointer moves, on the edge that writes beat 1.
      wr_pointer_gray <= wr_pointer ^ {1'b0, wr_pointer[7:1]};
    end
  end

  // Port A address and write data, used only under fifo_wr_req
  always_ff @(posedge control_clock) begin
    if (write_beat) begin
      fifo_wr_addr <= {wr_pointer[6:0], second_beat};
    end
  end

  ecr_clock_gate u_write_clock_gate (
    .clk         (ing_clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (write_beat) begin
      fifo_wr_data <= capture_data;
    end
  end

  // Drop and half-record counting
  // These flops stay up through a pointer reset from the core side. They sample the framing state
  // through single-bit pulses so that a reset arriving mid-cycle can upset one event at most.
  always_ff @(posedge control_clock or negedge rst_ing_n) begin
    if (!rst_ing_n) begin
      kept_previous <= 1'b0;
      drop_pulse <= 1'b0;
      half_drop_pulse <= 1'b0;
      dropped_count <= '0;
      half_dropped_count <= '0;
      drop_flag <= 1'b0;
    end else begin
      kept_previous <= accept;
      drop_pulse <= first_beat & !room;
      half_drop_pulse <= kept_previous & !(second_beat & record_kept);
      if (drop_pulse & (dropped_count != 16'hffff)) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (half_drop_pulse & (half_dropped_count != 16'hffff)) begin
        half_dropped_count <= half_dropped_count + 16'd1;
      end
      if (drop_pulse) begin
        drop_flag <= 1'b1;
      end else if (drop_flag_clear) begin
        drop_flag <= 1'b0;
      end
    end
  end

endmodule
