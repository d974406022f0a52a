// Word queue with one clock gate per entry.
// The caller raises push_soon in the cycle before any push, and the entry the write pointer will
// address then gets its clock. An entry that is clocked without a push takes a don't-care word, which
// is harmless because the caller never lets the queue be full when push_soon is raised.
module ecr_sorter_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       push_soon,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic [WIDTH-1:0]           head,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_d;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        entry_enable;
  logic [DEPTH-1:0]        entry_clk;
  logic                    control_clk;
  logic [WIDTH-1:0]        entries [DEPTH];

  assign write_pointer_d = write_pointer + POINTER_BITS'(push);

  // Pointers and count
  // A push always follows push_soon and finds its entry enabled, and a pop needs an entry, so the
  // control clock stops once the queue is empty and quiet.
  ecr_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (push_soon | (|entry_enable) | not_empty),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer_d;
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + ($bits(count))'(push) - ($bits(count))'(pop);
    end
  end

  // Entry clock enables, one cycle ahead
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_enable <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_enable[i] <= push_soon && (write_pointer_d == POINTER_BITS'(i));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ecr_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_pointer];
  assign not_empty = (count != '0);

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (push) begin
        assert (entry_enable[write_pointer] && count < ($bits(count))'(DEPTH));
      end
      if (pop) begin
        assert (not_empty);
      end
    end
  end
`endif

endmodule
