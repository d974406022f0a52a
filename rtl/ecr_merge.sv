// Merge window: the last MERGE_ENTRIES fail addresses in arrival order, kept as a ring.
// Each record is compared with every valid entry and either ORs its mask into the one that matches
// or takes the tail slot, evicting the oldest first when the window is full. Valid addresses are
// unique, so the hit vector is one-hot and needs no priority pick. Compare and update finish in one
// cycle, and the next record always sees the window as the previous record left it.
module ecr_merge #(
  parameter int MERGE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [23:0] rec_address,
  input  logic [31:0] rec_mask,
  input  logic        rec_last,
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [23:0] ev_address,
  output logic [31:0] ev_mask,
  output logic        ev_flush,
  input  logic        hold
);

  // We keep one slot more than the window, which leaves the tail slot free at all times. Every
  // record is written into it before the compare has settled, and only its valid bit waits for the
  // result. This keeps the compare out of the enables of the entry data registers.
  localparam int SLOTS = MERGE_ENTRIES + 1;

  logic [23:0]      entry_address [SLOTS];
  logic [31:0]      entry_mask [SLOTS];
  logic [SLOTS-1:0] entry_valid;
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] tail;
  logic [SLOTS-1:0] hit;
  logic                     flushing;
  logic                     window_full;
  logic                     window_empty;
  logic                     output_free;
  logic                     take;
  logic                     any_hit;
  logic                     allocate;
  logic                     evict;
  logic                     flush_token;
  logic [23:0]              oldest_address;
  logic [31:0]              oldest_mask;
  logic                     window_clock;

  // Admission
  assign window_full = |({tail[SLOTS-2:0], tail[SLOTS-1]} & head);
  assign window_empty = |(tail & head);
  assign output_free = !ev_valid | ev_ready;
  assign rec_ready = !hold & !flushing & (!window_full | output_free);
  assign take = rec_valid & rec_ready;

  // Compare
  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      hit[entry] = entry_valid[entry] & (entry_address[entry] == rec_address);
    end
  end

  assign any_hit = |hit;
  assign allocate = take & (|rec_mask) & !any_hit;
  assign evict = (allocate & window_full) | (flushing & !window_empty & output_free);
  assign flush_token = flushing & window_empty & output_free;

  // Oldest entry
  always_comb begin
    oldest_address = '0;
    oldest_mask = '0;
    for (int entry = 0; entry < SLOTS; entry++) begin
      oldest_address = oldest_address | ({24{head[entry]}} & entry_address[entry]);
      oldest_mask = oldest_mask | ({32{head[entry]}} & entry_mask[entry]);
    end
  end

  // Window clock
  // With no record offered, no flush and no eviction waiting, nothing in the window can change. An
  // ev_flush left high always sits under ev_valid, so ev_valid alone keeps the clock for both.
  ecr_clock_gate u_window_clock_gate (
    .clk         (clk),
    .enable      (rec_valid | flushing | ev_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // Entries and eviction data
  // These take no reset. An entry is compared and evicted only under its valid bit, and the eviction
  // word is read only under ev_valid.
  always_ff @(posedge window_clock) begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (take & hit[entry]) begin
        entry_mask[entry] <= entry_mask[entry] | rec_mask;
      end else if (take & tail[entry]) begin
        entry_address[entry] <= rec_address;
        entry_mask[entry] <= rec_mask;
      end
    end
    // Loaded whenever an eviction is possible. The output is free in those cycles.
    if ((take & window_full) | evict) begin
      ev_address <= oldest_address;
      ev_mask <= oldest_mask;
    end
  end

  // Ring control
  always_ff @(posedge window_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
      head <= SLOTS'(1);
      tail <= SLOTS'(1);
      flushing <= 1'b0;
      ev_valid <= 1'b0;
      ev_flush <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~({SLOTS{evict}} & head)) | ({SLOTS{allocate}} & tail);
      if (evict) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
      if (allocate) begin
        tail <= {tail[SLOTS-2:0], tail[SLOTS-1]};
      end
      if (take & rec_last) begin
        flushing <= 1'b1;
      end else if (flush_token) begin
        flushing <= 1'b0;
      end
      if (output_free) begin
        ev_valid <= evict | flush_token;
        ev_flush <= flush_token;
      end
    end
  end

endmodule
