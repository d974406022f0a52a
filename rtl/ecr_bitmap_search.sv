// Lowest set bucket at or above a pointer, wrapping or not.
// A flat 512-bit priority search does not fit a cycle, so we OR each 32-bit group first, pick the
// lowest group next and encode the lowest bit inside it last, one register step each. The pointer and
// the bitmap choice are copied into input flops here on every edge of load_enable, and the steps run on
// the edges of step_enable. The caller holds both steady from the cycle before the first step until it
// reads the result from the fourth cycle on. Bits only get set during a search, and a result is dropped
// when a lower group has gained a bit by the last step, so what is found is the lowest bucket as the
// bitmap stood then.
module ecr_bitmap_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_enable,
  input  logic         step_enable,
  input  logic         use_nonempty,
  input  logic         wrap,
  input  logic [8:0]   pointer,
  input  logic [511:0] full,
  input  logic [511:0] nonempty,

  output logic         found,
  output logic [8:0]   bucket
);

  logic         search_clk;
  logic         input_clk;
  logic [8:0]   pointer_q;
  logic         use_nonempty_q;
  logic         wrap_q;

  logic [511:0] candidates;
  logic [31:0]  pointer_mask;
  logic [15:0]  group_above_d;
  logic [15:0]  group_any_d;
  logic [15:0]  group_above;
  logic [15:0]  group_any;

  logic         group_found_d;
  logic [3:0]   group_d;
  logic         group_masked_d;
  logic         group_found;
  logic [3:0]   group;
  logic         group_masked;
  logic         group_wrapped;

  logic         bucket_found;
  logic         bucket_wrapped;
  logic [15:0]  groups_below;
  logic         stale;

  logic [31:0]  group_bits;
  logic [4:0]   bit_index;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [4:0] lowest_of_32(input logic [31:0] bits);
    lowest_of_32 = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_32 = 5'(i);
      end
    end
  endfunction

  // Both enables come straight from the drain's registers, because the drain runs in another test
  // group and a gate enable that crosses the boundary must arrive early in capture.
  ecr_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // Input copies
  // The wires from the drain end at these flops beside the bitmaps. They load on every edge while the
  // drain is busy or has work waiting, which covers the edge before step 1 of every search.
  ecr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    pointer_q <= pointer;
    use_nonempty_q <= use_nonempty;
    wrap_q <= wrap;
  end

  assign candidates = use_nonempty_q ? nonempty : full;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pointer_mask[i] = (5'(i) >= pointer_q[4:0]);
    end
  end

  // Step 1: group summaries
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any_d[g] = |candidates[g*32 +: 32];
      if (4'(g) > pointer_q[8:5]) begin
        group_above_d[g] = |candidates[g*32 +: 32];
      end else if (4'(g) == pointer_q[8:5]) begin
        group_above_d[g] = |(candidates[g*32 +: 32] & pointer_mask);
      end else begin
        group_above_d[g] = 1'b0;
      end
    end
  end

  always_ff @(posedge search_clk) begin
    group_above <= group_above_d;
    group_any <= group_any_d;
  end

  // Step 2: lowest group
  always_comb begin
    if (|group_above) begin
      group_found_d = 1'b1;
      group_d = lowest_of_16(group_above);
      group_masked_d = (group_d == pointer_q[8:5]);
    end else begin
      group_found_d = wrap_q && (|group_any);
      group_d = lowest_of_16(group_any);
      group_masked_d = 1'b0;
    end
  end

  always_ff @(posedge search_clk) begin
    group_found <= group_found_d;
    group <= group_d;
    group_masked <= group_masked_d;
    group_wrapped <= !(|group_above);
  end

  // Step 3: lowest bit in the group
  assign group_bits = candidates[group*32 +: 32] & (group_masked ? pointer_mask : 32'hffff_ffff);
  assign bit_index = lowest_of_32(group_bits);

  always_ff @(posedge search_clk) begin
    bucket_found <= group_found;
    bucket_wrapped <= group_wrapped;
    bucket <= {group, bit_index};
  end

  // The step 1 registers now hold the groups as they stood in step 3, so the result is dropped
  // when a lower group had filled by then.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      groups_below[g] = (4'(g) < bucket[8:5]);
    end
  end

  assign stale = bucket_wrapped ? (|group_above) || (|(group_any & groups_below))
                                : |(group_above & groups_below);
  assign found = bucket_found && !stale;

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // Every step works on the pointer and bitmap choice that the drain holds in the same cycle.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && step_enable) begin
      assert (pointer_q == pointer && use_nonempty_q == use_nonempty && wrap_q == wrap);
    end
  end
`endif

endmodule
