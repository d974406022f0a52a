// Run-length compressor: one open run that grows while records arrive at the next address of the
// same row with the same mask. A record that breaks the run, a row change, a run of 64 or a flush
// closes it into the output register, and a flush then sends the end-of-pattern token.
module ecr_compressor (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        ph_valid,
  output logic        ph_ready,
  input  logic [23:0] ph_address,
  input  logic [31:0] ph_mask,
  input  logic        ph_flush,
  input  logic [3:0]  ph_age,
  output logic        run_valid,
  input  logic        run_ready,
  output logic        run_eop,
  output logic [63:0] run_word,
  output logic [3:0]  run_age
);

  logic        run_open;
  logic [23:0] run_start;
  logic [5:0]  run_length;
  logic [31:0] run_mask;
  logic [14:0] run_next_column;
  logic        run_next_in_row;
  logic        eop_pending;
  logic [3:0]  eop_age;
  logic        output_free;
  logic        take;
  logic        take_record;
  logic        take_flush;
  logic        run_continues;
  logic        close_run;
  logic        send_eop;
  logic        data_clock;

  function automatic logic [3:0] age_step(input logic [3:0] age);
    return (age == 4'hf) ? age : age + 4'd1;
  endfunction

  // Handshake
  assign output_free = !run_valid | run_ready;
  assign ph_ready = output_free & !eop_pending;
  assign take = ph_valid & ph_ready;
  assign take_record = take & !ph_flush;
  assign take_flush = take & ph_flush;

  // Run decision
  // run_length holds the length minus one, as in the run word.
  assign run_continues = run_open
                 & run_next_in_row
                 & (ph_address[23:15] == run_start[23:15])
                 & (ph_address[14:0] == run_next_column)
                 & (ph_mask == run_mask)
                 & (run_length != 6'd63);
  assign close_run = run_open & (take_flush | (take_record & !run_continues));
  assign send_eop = (take_flush & !run_open) | (eop_pending & output_free);

  // Open run and output word
  ecr_clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (ph_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // No reset. The open run is compared only under run_open, and the word is read only under run_valid.
  always_ff @(posedge data_clock) begin
    if (take_record) begin
      run_next_column <= ph_address[14:0] + 15'd1;
      run_next_in_row <= ph_address[14:0] != 15'h7fff;
      if (run_continues) begin
        run_length <= run_length + 6'd1;
      end else begin
        run_start <= ph_address;
        run_length <= '0;
        run_mask <= ph_mask;
      end
    end
    if (close_run) begin
      run_word <= {2'b00, run_length, run_start, run_mask};
    end
  end

  // Run and token control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_open <= 1'b0;
      eop_pending <= 1'b0;
      run_valid <= 1'b0;
      run_eop <= 1'b0;
    end else begin
      if (take_record) begin
        run_open <= 1'b1;
      end else if (take_flush) begin
        run_open <= 1'b0;
      end
      if (take_flush & run_open) begin
        eop_pending <= 1'b1;
      end else if (send_eop) begin
        eop_pending <= 1'b0;
      end
      if (output_free) begin
        run_valid <= close_run | send_eop;
        run_eop <= send_eop;
      end
    end
  end

  // Age since eviction
  // Counted for the bench's latency assertion only. Nothing reads it in the chip.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eop_age <= '0;
      run_age <= '0;
    end else begin
      if (take_flush) begin
        eop_age <= age_step(ph_age);
      end else if (eop_pending) begin
        eop_age <= age_step(eop_age);
      end
      if (close_run) begin
        run_age <= age_step(ph_age);
      end else if (send_eop & eop_pending) begin
        run_age <= age_step(eop_age);
      end else if (send_eop) begin
        run_age <= age_step(ph_age);
      end
    end
  end

endmodule
