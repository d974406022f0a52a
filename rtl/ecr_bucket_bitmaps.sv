// Non-empty and full bitmaps of the 512 buckets
module ecr_bucket_bitmaps (
  input  logic         clk,
  input  logic         clk_full,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         update_soon,
  input  logic         set_valid,
  input  logic [8:0]   set_bucket,
  input  logic         set_full,
  input  logic         clear_valid,
  input  logic [8:0]   clear_bucket,

  input  logic [8:0]   lookup_bucket,
  output logic         lookup_nonempty,

  output logic [511:0] nonempty,
  output logic [511:0] full
);

  logic         update_enable;
  logic         bitmap_clk;
  logic         full_clk;
  logic [511:0] set_select;
  logic [511:0] clear_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_enable <= 1'b0;
    end else begin
      update_enable <= update_soon;
    end
  end

  ecr_clock_gate u_gate_bitmap (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  // The full bitmap runs on a clock of another test group, which keeps the four groups within 15% of
  // each other in flop count. Both gates take the same enable.
  ecr_clock_gate u_gate_full (
    .clk         (clk_full),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  // Row decoders
  always_comb begin
    set_select = '0;
    clear_select = '0;
    set_select[set_bucket] = set_valid;
    clear_select[clear_bucket] = clear_valid;
  end

  // A bucket is never set and cleared on one edge. The drain clears only a full bucket, which takes
  // no write, and the sweep runs with the pipeline empty.
  always_ff @(posedge bitmap_clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
    end else begin
      nonempty <= (nonempty & ~clear_select) | set_select;
    end
  end

  always_ff @(posedge full_clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= (full & ~clear_select) | (set_select & {512{set_full}});
    end
  end

  // The clear on this edge is folded in, so the U stage sees the bit as it stands next cycle.
  assign lookup_nonempty = nonempty[lookup_bucket] && !(clear_valid && clear_bucket == lookup_bucket);

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && (set_valid || clear_valid)) begin
      assert (update_enable);
    end
  end
`endif

endmodule
