// Descrambler: logical to physical address, permutation in the first stage and XOR in the second.
module ecr_descrambler (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [119:0] select,
  input  logic [23:0]  xor_word,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [23:0]  ev_address,
  input  logic [31:0]  ev_mask,
  input  logic         ev_flush,
  output logic         ph_valid,
  input  logic         ph_ready,
  output logic [23:0]  ph_address,
  output logic [31:0]  ph_mask,
  output logic         ph_flush,
  output logic [3:0]   ph_age
);

  logic        permuted_valid;
  logic [23:0] permuted_address;
  logic [31:0] permuted_mask;
  logic        permuted_flush;
  logic [3:0]  permuted_age;
  logic [3:0]  ev_wait;
  logic [31:0] address_padded;
  logic [23:0] address_selected;
  logic        ph_free;
  logic        load_permuted;
  logic        load_physical;
  logic        data_clock;

  function automatic logic [3:0] age_step(input logic [3:0] age);
    return (age == 4'hf) ? age : age + 4'd1;
  endfunction

  // Handshake
  assign ph_free = !ph_valid | ph_ready;
  assign ev_ready = !permuted_valid | ph_free;
  assign load_permuted = ev_valid & ev_ready;
  assign load_physical = permuted_valid & ph_free;

  // Bit selects
  // Select values 24 to 31 pick one of the zero bits above the address.
  assign address_padded = {8'h00, ev_address};

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      address_selected[bit_index] = address_padded[select[5 * bit_index +: 5]];
    end
  end

  // Data stages
  ecr_clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (ev_valid | permuted_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (load_permuted) begin
      permuted_address <= address_selected;
      permuted_mask <= ev_mask;
    end
    if (load_physical) begin
      ph_address <= permuted_address ^ xor_word;
      ph_mask <= permuted_mask;
    end
  end

  // Stage control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      permuted_valid <= 1'b0;
      permuted_flush <= 1'b0;
      ph_valid <= 1'b0;
      ph_flush <= 1'b0;
    end else begin
      if (ev_ready) begin
        permuted_valid <= ev_valid;
        permuted_flush <= ev_flush;
      end
      if (ph_free) begin
        ph_valid <= permuted_valid;
        ph_flush <= permuted_flush;
      end
    end
  end

  // Age since eviction
  // Counted for the bench's latency assertion only. Nothing reads it in the chip.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ev_wait <= '0;
      permuted_age <= '0;
      ph_age <= '0;
    end else begin
      if (ev_valid & !ev_ready) begin
        ev_wait <= age_step(ev_wait);
      end else begin
        ev_wait <= '0;
      end
      if (load_permuted) begin
        permuted_age <= age_step(ev_wait);
      end else if (permuted_valid) begin
        permuted_age <= age_step(permuted_age);
      end
      if (load_physical) begin
        ph_age <= age_step(permuted_age);
      end else if (ph_valid) begin
        ph_age <= age_step(ph_age);
      end
    end
  end

endmodule
