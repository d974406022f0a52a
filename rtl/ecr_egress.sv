// Egress: word buffer on the core clock and the four-beat serializer on clk_div2
// Words from the sorter go into a four-word buffer, and the serializer reads them out 16 bits at a time,
// high half first, into the boundary registers that drive the pads. clk_div2 is derived from clk, so the
// pointers cross without synchronizers and the paths between the two sides are timed in one clk period.
// The next word starts right after beat 3 whenever the buffer holds one.
module ecr_egress (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        div2_clk,
  input  logic        rst_div2_n,
  input  logic        scan_en,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_word,
  output logic        eg_valid,
  output logic [15:0] eg_data,
  input  logic        eg_ready,
  input  logic        drop_flag,
  output logic        irq,
  input  logic        mbist_mode,
  input  logic        mbist_done,
  input  logic        mbist_fail
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                  buffer_enable_q;
  logic                  buffer_clk;
  logic [63:0]           buffer_q [DEPTH];
  logic [POINTER_BITS:0] write_pointer_q;
  logic [POINTER_BITS:0] read_pointer_q;
  logic                  buffer_full;
  logic                  buffer_empty;
  logic                  buffer_write;
  logic [1:0]            beat_q;
  logic                  eg_valid_q;
  // The two blocks below write disjoint bits of eg_data_q.
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0]           eg_data_q;
  /* verilator lint_on MULTIDRIVEN */
  logic                  beat_load;
  logic [63:0]           read_word;
  logic [15:0]           beat_data;
  logic                  drop_flag_div2;
  logic                  irq_q;

  // Buffer clock gate, opened a cycle after the sorter offers a word
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_enable_q <= 1'b0;
    end else begin
      buffer_enable_q <= out_valid;
    end
  end

  ecr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (buffer_enable_q),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Buffer write side
  assign buffer_full = (write_pointer_q[POINTER_BITS-1:0] == read_pointer_q[POINTER_BITS-1:0]) & (write_pointer_q[POINTER_BITS] != read_pointer_q[POINTER_BITS]);
  assign out_ready = buffer_enable_q & ~buffer_full;
  assign buffer_write = out_valid & out_ready;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer_q <= '0;
    end else if (buffer_write) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (buffer_write) begin
      buffer_q[write_pointer_q[POINTER_BITS-1:0]] <= out_word;
    end
  end

  // Serializer
  assign buffer_empty = (write_pointer_q == read_pointer_q);
  assign beat_load = (~eg_valid_q | eg_ready) & ~buffer_empty;
  assign read_word = buffer_q[read_pointer_q[POINTER_BITS-1:0]];

  always_comb begin
    case (beat_q)
      2'd0: beat_data = read_word[63:48];
      2'd1: beat_data = read_word[47:32];
      2'd2: beat_data = read_word[31:16];
      default: beat_data = read_word[15:0];
    endcase
  end

  always_ff @(posedge div2_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      read_pointer_q <= '0;
      beat_q <= 2'd0;
      eg_valid_q <= 1'b0;
    end else if (~eg_valid_q | eg_ready) begin
      eg_valid_q <= ~buffer_empty;
      if (!buffer_empty) begin
        beat_q <= beat_q + 2'd1;
        if (beat_q == 2'd3) begin
          read_pointer_q <= read_pointer_q + 1'b1;
        end
      end
    end
  end

  // Boundary data registers
  // In MBIST mode bits 9:8 carry done and fail, which the host reads from reset on, so only those two
  // keep a reset. The other bits are read only under eg_valid.
  always_ff @(posedge div2_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      eg_data_q[9:8] <= 2'd0;
    end else if (mbist_mode) begin
      eg_data_q[9:8] <= {mbist_done, mbist_fail};
    end else if (beat_load) begin
      eg_data_q[9:8] <= beat_data[9:8];
    end
  end

  always_ff @(posedge div2_clk) begin
    if (mbist_mode) begin
      eg_data_q[15:10] <= 6'd0;
      eg_data_q[7:0] <= 8'd0;
    end else if (beat_load) begin
      eg_data_q[15:10] <= beat_data[15:10];
      eg_data_q[7:0] <= beat_data[7:0];
    end
  end

  assign eg_valid = eg_valid_q;
  assign eg_data = eg_data_q;

  // Interrupt
  ecr_sync u_sync_drop (
    .clk   (div2_clk),
    .rst_n (rst_div2_n),
    .d     (drop_flag),
    .q     (drop_flag_div2)
  );

  always_ff @(posedge div2_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= drop_flag_div2;
    end
  end

  assign irq = irq_q;

endmodule
