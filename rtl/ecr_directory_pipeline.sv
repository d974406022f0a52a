// Directory read-modify-write pipeline of the bucket sorter.
// A run is read from the directory in R, the macro output is captured at the end of C, and U works
// out the bucket fill, forwarding from the runs written in the last three W cycles, youngest first,
// because their fills may not be in the macro yet when this run read it. W writes fill + 1 back on
// port A, so the loop never passes through the macro. The bank write leaves U for the sorter's bank
// stage B, which runs beside W, and reaches the bank a cycle later, at the end of cycle 8.
module ecr_directory_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_valid,
  input  logic        accept,
  input  logic [63:0] run_word,
  input  logic [3:0]  run_age,
  input  logic        run_waited,
  input  logic [3:0]  run_stalls,

  input  logic        sweep_read,
  input  logic [8:0]  sweep_bucket,

  output logic        dir_rd_req,
  output logic [8:0]  dir_rd_addr,
  // Bits 15:4 of a directory word are always written 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] dir_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        dir_wr_req,
  output logic [8:0]  dir_wr_addr,
  output logic [15:0] dir_wr_data,

  output logic [8:0]  lookup_bucket,
  input  logic        lookup_nonempty,

  output logic        r_valid,
  output logic        c_valid,
  output logic        u_valid,
  output logic        w_valid,

  output logic        u_write,
  output logic        u_spill,
  output logic [2:0]  u_bank,
  output logic [8:0]  u_bucket,
  output logic [63:0] u_word,
  output logic [3:0]  u_fill,

  output logic [8:0]  w_bucket,
  output logic        w_full
);

  logic        r_clk;
  logic [63:0] r_word;
  logic [4:0]  r_latency;
  logic        r_waited;

  logic        c_clk;
  logic [63:0] c_word;
  logic [4:0]  c_latency;
  logic        c_waited;

  logic        sweep_read_q;
  logic        u_clk;
  logic        u_nonempty;
  logic [4:0]  u_latency;
  logic        u_waited;

  logic        w_clk;
  logic [3:0]  w_fill;
  logic [4:0]  w_latency;
  logic        w_waited;

  logic        h_clk;
  logic        h1_valid;
  logic [8:0]  h1_bucket;
  logic [3:0]  h1_fill;
  logic        h2_valid;
  logic [8:0]  h2_bucket;
  logic [3:0]  h2_fill;

  logic        hit_w;
  logic        hit_h1;
  logic        hit_h2;
  logic [3:0]  fill;

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      u_valid <= 1'b0;
      w_valid <= 1'b0;
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      sweep_read_q <= 1'b0;
    end else begin
      r_valid <= accept;
      c_valid <= r_valid;
      u_valid <= c_valid;
      w_valid <= u_write;
      h1_valid <= w_valid;
      h2_valid <= h1_valid;
      sweep_read_q <= sweep_read;
    end
  end

  // Stage R
  // The gate opens on the compressor's run_valid, which comes straight from a register there. Every
  // accepted run has it set, and the R register is read only behind r_valid.
  ecr_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (run_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_word <= run_word;
    r_latency <= {1'b0, run_age} - {1'b0, run_stalls} + 5'd2;
    r_waited <= run_waited;
  end

  assign dir_rd_req = r_valid | sweep_read;
  assign dir_rd_addr = sweep_read ? sweep_bucket : r_word[55:47];

  // Stage C
  ecr_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_word <= r_word;
    c_latency <= r_latency + 5'd1;
    c_waited <= r_waited;
  end

  assign lookup_bucket = c_word[55:47];

  // Stage U, capture straight from the macro
  ecr_clock_gate u_gate_u (
    .clk         (clk),
    .enable      (c_valid | sweep_read_q),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_fill <= dir_rd_data[3:0];
    u_nonempty <= lookup_nonempty;
    u_word <= c_word;
    u_latency <= c_latency + 5'd1;
    u_waited <= c_waited;
  end

  assign u_bucket = u_word[55:47];

  // Forwarding, youngest write first
  // The h2 write lands on the edge this run read the macro, which returns undefined data for a
  // read meeting a write, so that write must still be in the window.
  assign hit_w = w_valid && (w_bucket == u_bucket);
  assign hit_h1 = h1_valid && (h1_bucket == u_bucket);
  assign hit_h2 = h2_valid && (h2_bucket == u_bucket);

  always_comb begin
    if (hit_w) begin
      fill = w_fill;
    end else if (hit_h1) begin
      fill = h1_fill;
    end else if (hit_h2) begin
      fill = h2_fill;
    end else if (u_nonempty) begin
      fill = u_fill;
    end else begin
      fill = 4'd0;
    end
  end

  // A fill above 8 can only come from a corrupt macro word, so it spills like a full bucket.
  assign u_spill = u_valid && fill[3];
  assign u_write = u_valid && !fill[3];
  assign u_bank = u_bucket[2:0] + fill[2:0];

  // Stage W
  ecr_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (u_valid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_bucket <= u_bucket;
    w_fill <= fill + 4'd1;
    w_latency <= u_latency + 5'd1;
    w_waited <= u_waited;
  end

  assign w_full = w_fill[3];
  assign dir_wr_req = w_valid;
  assign dir_wr_addr = w_bucket;
  assign dir_wr_data = {12'd0, w_fill};

  // Write history for forwarding
  ecr_clock_gate u_gate_h (
    .clk         (clk),
    .enable      (w_valid | h1_valid),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h1_bucket <= w_bucket;
    h1_fill <= w_fill;
    h2_bucket <= h1_bucket;
    h2_fill <= h1_fill;
  end

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // Bank write cycle
  // A run written in W sits in the sorter's bank stage B in the same cycle, and the channel's
  // bank_req, bank_write and bank_addr registers present it to the bank in the next, the cycle of h1,
  // whose closing edge writes the bank. The count runs to that cycle: W's count carried one cycle on.
  logic       first_write;
  logic [4:0] w_latency_bank;
  logic       w_waited_bank;

  always_ff @(posedge clk) begin
    w_latency_bank <= w_latency + 5'd1;
    w_waited_bank <= w_waited;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_write <= 1'b1;
    end else if (h1_valid) begin
      first_write <= 1'b0;
    end
  end

  // Eviction to bank write
  // The bound holds without stalls, so a run that waited at the input is exempt and the stalls that
  // held it back upstream are already taken out of its count at R.
  // The check is stated twice because Verilator drops the default fail report of an assertion that
  // has a pass action.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && h1_valid) begin
      assert (w_waited_bank || w_latency_bank <= 5'd9) begin
        if (first_write) begin
          $display("FIGURE eviction_to_write_cycles %0d", w_latency_bank);
        end
      end
      assert (w_waited_bank || w_latency_bank <= 5'd9);
    end
  end
`endif

endmodule
