// Drained words held in the bank read registers until the output takes them.
// Every granted drain read reserves its bank's read register, and the bank number joins a list in grant
// order. The output takes the word of the oldest bank once it has arrived, which frees that register,
// and the drain never reads a bank whose register is still reserved. The oldest bank is kept one-hot in
// a register of its own, worked out a cycle ahead, so the word select starts from flops.
module ecr_read_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic        grant,
  input  logic [2:0]  grant_bank,
  input  logic [7:0]  arrived,
  input  logic [63:0] read_data [8],

  output logic [7:0]  held,
  output logic [7:0]  free_next,
  output logic        word_valid,
  output logic [63:0] word,
  input  logic        take
);

  logic [7:0] held_next;
  logic [7:0] present;
  logic [7:0] grant_select;
  logic [7:0] take_select;
  logic [2:0] order [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] head_bank_next;
  logic [7:0] head;
  logic [7:0] head_next;
  logic       order_clk;

  assign word_valid = |(present & head);

  always_comb begin
    word = '0;
    for (int k = 0; k < 8; k++) begin
      word = word | (read_data[k] & {64{head[k]}});
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      grant_select[k] = grant && (grant_bank == 3'(k));
      take_select[k] = take && head[k];
    end
  end

  // Head of the list next cycle, which a grant may write in this cycle
  assign read_pointer_next = read_pointer + 3'(take);
  assign head_bank_next = (grant && write_pointer == read_pointer_next) ? grant_bank : order[read_pointer_next];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_next[k] = (head_bank_next == 3'(k));
    end
  end

  assign held_next = (held | grant_select) & ~take_select;

  // Free next cycle unless granted now
  assign free_next = ~held | take_select;

  // Reservations, arrivals and grant order
  // The order list is eight deep because each entry reserves a different bank. A grant needs
  // read_valid, and an arrival or a take needs a held or present bank, so with none of these the
  // clock is stopped.
  ecr_clock_gate u_gate_order (
    .clk         (clk),
    .enable      (read_valid | (|held) | (|present)),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 8'd0;
      present <= 8'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      head <= 8'd1;
      for (int i = 0; i < 8; i++) begin
        order[i] <= 3'd0;
      end
    end else begin
      held <= held_next;
      present <= (present | arrived) & ~take_select;
      write_pointer <= write_pointer + 3'(grant);
      read_pointer <= read_pointer_next;
      head <= head_next;
      if (grant) begin
        order[write_pointer] <= grant_bank;
      end
    end
  end

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (grant) begin
        assert (!held[grant_bank]);
      end
      if (take) begin
        assert (word_valid);
      end
      assert (head == 8'd1 << order[read_pointer]);
    end
  end
`endif

endmodule
