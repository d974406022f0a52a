// Output register of the sorter: spilled runs first, then drained runs, then the marker
module ecr_output_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_counter_n,
  input  logic        scan_en,

  input  logic        spill_push,
  input  logic        spill_not_empty,
  input  logic [63:0] spill_head,
  output logic        spill_pop,

  input  logic [7:0]  drain_arriving,
  input  logic        drain_valid,
  input  logic [63:0] drain_word,
  output logic        drain_take,

  input  logic        finish_soon,
  input  logic        marker_request,
  output logic        marker_taken,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_word,

  output logic [15:0] spilled_count,
  output logic [15:0] patterns_count
);

  logic        boundary;
  logic        load;
  logic        output_enable;
  logic        output_clk;
  logic        out_marker;
  logic [31:0] run_count;
  logic        counter_enable;
  logic        counter_clk;

  // Word boundary arbitration
  assign boundary = !out_valid || out_ready;
  assign spill_pop = boundary && spill_not_empty;
  assign drain_take = boundary && !spill_not_empty && drain_valid;
  assign marker_taken = boundary && !spill_not_empty && !drain_valid && marker_request;
  assign load = spill_pop | drain_take | marker_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      output_enable <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        out_marker <= marker_taken;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end

      // A load needs a word that is queued, arriving in a read register, or the end of a sweep.
      output_enable <= spill_not_empty | spill_push | drain_valid | (|drain_arriving) | finish_soon;
    end
  end

  // Register counters
  // These take the pad reset alone, so the host can still read them after a core reset.
  assign counter_enable = spill_push | (out_valid & out_marker);

  ecr_clock_gate u_gate_counter (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_counter_n) begin
    if (!rst_counter_n) begin
      patterns_count <= 16'd0;
      spilled_count <= 16'd0;
    end else begin
      if (out_valid && out_ready && out_marker) begin
        patterns_count <= patterns_count + 16'd1;
      end

      if (spill_push && spilled_count != 16'hffff) begin
        spilled_count <= spilled_count + 16'd1;
      end
    end
  end

  ecr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Words and the run count of the marker
  // Every load falls in a cycle with output_enable set, so the run count shares the output clock.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 32'd0;
    end else if (marker_taken) begin
      run_count <= 32'd0;
    end else if (load) begin
      run_count <= run_count + 32'd1;
    end
  end

  always_ff @(posedge output_clk) begin
    if (spill_pop) begin
      out_word <= spill_head;
    end else if (drain_take) begin
      out_word <= drain_word;
    end else if (marker_taken) begin
      out_word <= {2'b01, 30'd0, run_count};
    end
  end

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && load) begin
      assert (output_enable);
    end
  end
`endif

endmodule
