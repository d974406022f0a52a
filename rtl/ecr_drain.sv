// Drain and end-of-pattern sweep sequencer.
// During a pattern we drain the lowest full bucket at or above the pointer, wrapping, by reading its
// eight slots from banks (b + s) mod 8 in slot order, then clear it and move the pointer past it. A
// sweep walks the non-empty bitmap up from row 0 instead, reads each bucket's fill from the directory
// first, looks for the next bucket while the current one is read, and ends with the marker word. A read
// is issued only when its bank's read register is free, and a bank write in the same cycle wins. The
// request stands in registers, a per-bank strobe beside read_valid and read_bank, a cycle before the
// sorter's bank request registers carry it to the channels. The search copies the pointer and the
// bitmap choice into flops of its own one edge late, so both are set a cycle before a search starts.
module ecr_drain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       sweep_pending,
  input  logic       pipeline_empty,
  input  logic       full_set,

  output logic       search_steps,
  output logic       search_use_nonempty,
  output logic       search_wrap,
  output logic [8:0] pointer,
  input  logic       search_found,
  input  logic [8:0] search_bucket,

  output logic       sweep_read,
  output logic [8:0] sweep_bucket,
  input  logic [3:0] fill,

  output logic       read_valid,
  output logic [2:0] read_bank,
  output logic [8:0] read_addr,
  output logic [7:0] read_request,
  input  logic       grant,
  input  logic [7:0] held,
  input  logic [7:0] free_next,

  output logic       clear_valid,
  output logic       clear_soon,
  output logic [8:0] clear_bucket,

  output logic       sweep_start,
  output logic       sweep_running,
  output logic       busy,
  output logic       busy_soon,
  output logic       finish_soon,
  input  logic       spill_empty,
  output logic       marker_request,
  input  logic       marker_taken
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    FILL_READ,
    FILL_WAIT,
    FILL_LOAD,
    READ,
    CLEAR,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_d;
  logic        sweep_mode_d;
  logic [8:0]  pointer_d;
  logic [8:0]  bucket;
  logic [8:0]  bucket_d;
  logic [2:0]  slot;
  logic [2:0]  slot_d;
  logic [2:0]  last_slot;
  logic [2:0]  last_slot_d;
  logic [1:0]  search_timer;
  logic [1:0]  search_timer_d;
  logic        search_start;
  logic        search_soon;
  logic        search_done;
  logic        read_valid_d;
  logic [2:0]  read_bank_d;
  logic [7:0]  read_request_d;
  logic        full_pending;
  logic        full_pending_d;
  logic        drain_found;
  logic        entering_read;
  logic [2:0]  first_bank;
  logic        sequencer_enable;
  logic        sequencer_clk;

  // Next state
  always_comb begin
    state_d = state;
    sweep_mode_d = sweep_running;
    pointer_d = pointer;
    bucket_d = bucket;
    slot_d = slot;
    last_slot_d = last_slot;
    full_pending_d = full_pending | full_set;
    sweep_start = 1'b0;
    search_start = 1'b0;

    case (state)
      // No new drain starts once an end of pattern is pending, because the sweep takes every
      // full bucket in row order. The sweep sets its pointer and mode in its first cycle here and
      // starts from the next at the earliest, because the search takes both a cycle late.
      IDLE: begin
        if (sweep_pending) begin
          sweep_mode_d = 1'b1;
          pointer_d = 9'd0;
          if (pipeline_empty && sweep_running) begin
            state_d = SEARCH;
            sweep_start = 1'b1;
            search_start = 1'b1;
          end
        end else if (full_pending) begin
          state_d = SEARCH;
          full_pending_d = full_set;
          search_start = 1'b1;
        end
      end

      // A drain found after an end of pattern was taken is dropped, so the sweep gets that bucket.
      SEARCH: begin
        if (search_done) begin
          if (search_found && (sweep_running || !sweep_pending)) begin
            bucket_d = search_bucket;
            slot_d = 3'd0;
            last_slot_d = 3'd7;
            if (!sweep_running) begin
              state_d = READ;
            end else begin
              state_d = FILL_READ;
              if (search_bucket != 9'd511) begin
                pointer_d = search_bucket + 9'd1;
              end
            end
          end else if (sweep_running) begin
            state_d = FINISH;
          end else begin
            state_d = IDLE;
          end
        end
      end

      // The next search of the sweep starts here, a cycle after the pointer moved.
      FILL_READ: begin
        state_d = FILL_WAIT;
        search_start = (bucket != 9'd511);
      end

      FILL_WAIT: begin
        state_d = FILL_LOAD;
      end

      FILL_LOAD: begin
        slot_d = 3'd0;
        if (fill[3]) begin
          last_slot_d = 3'd7;
          state_d = READ;
        end else if (fill != 4'd0) begin
          last_slot_d = fill[2:0] - 3'd1;
          state_d = READ;
        end else begin
          state_d = CLEAR;
        end
      end

      READ: begin
        if (grant) begin
          slot_d = slot + 3'd1;
          if (slot == last_slot) begin
            state_d = CLEAR;
          end
        end
      end

      CLEAR: begin
        pointer_d = bucket + 9'd1;
        if (!sweep_running) begin
          state_d = IDLE;
          full_pending_d = 1'b1;
        end else if (bucket == 9'd511) begin
          state_d = FINISH;
        end else begin
          state_d = SEARCH;
        end
      end

      FINISH: begin
        if (marker_taken) begin
          state_d = IDLE;
          sweep_mode_d = 1'b0;
          pointer_d = 9'd0;
        end
      end

      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // Search timing, the result is read in the fourth cycle and held
  // The search's steps run on the edges that end the three cycles with the timer below 3.
  assign search_done = (search_timer == 2'd3);
  assign search_soon = (search_timer_d != 2'd3);
  assign search_steps = !search_done;

  always_comb begin
    if (search_start) begin
      search_timer_d = 2'd0;
    end else if (search_done) begin
      search_timer_d = 2'd3;
    end else begin
      search_timer_d = search_timer + 2'd1;
    end
  end

  // Next read request, while its read register is free
  // The grant arrives late from the update stage, so it only picks between precomputed answers.
  assign read_bank_d = bucket_d[2:0] + slot_d;

  always_comb begin
    if (state == READ) begin
      if (grant) begin
        read_valid_d = (slot != last_slot) && free_next[read_bank + 3'd1];
      end else begin
        read_valid_d = read_valid || free_next[read_bank];
      end
    end else begin
      read_valid_d = entering_read && free_next[first_bank];
    end
  end

  // The same request one-hot, read_valid && read_bank == k, so the sorter's arbitration and the
  // channels' access enables take a per-bank strobe straight from a register. In READ, read_bank is
  // bucket + slot, and a grant moves it to the next bank.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (state == READ) begin
        if (grant) begin
          read_request_d[k] = read_valid_d && (read_bank + 3'd1 == 3'(k));
        end else begin
          read_request_d[k] = read_valid_d && (read_bank == 3'(k));
        end
      end else begin
        read_request_d[k] = read_valid_d && (first_bank == 3'(k));
      end
    end
  end

  // Sequencer clock
  // In IDLE with no full bucket or end of pattern waiting, no search running and no read left, every
  // next value below equals the present one.
  assign sequencer_enable = (state != IDLE) | sweep_pending | full_pending | full_set | read_valid | !search_done;

  ecr_clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep_running <= 1'b0;
      pointer <= 9'd0;
      bucket <= 9'd0;
      slot <= 3'd0;
      last_slot <= 3'd0;
      search_timer <= 2'd3;
      read_valid <= 1'b0;
      read_bank <= 3'd0;
      read_request <= 8'd0;
      full_pending <= 1'b0;
    end else begin
      state <= state_d;
      sweep_running <= sweep_mode_d;
      pointer <= pointer_d;
      bucket <= bucket_d;
      slot <= slot_d;
      last_slot <= last_slot_d;
      search_timer <= search_timer_d;
      read_valid <= read_valid_d;
      read_bank <= read_bank_d;
      read_request <= read_request_d;
      full_pending <= full_pending_d;
    end
  end

  assign drain_found = (state == SEARCH) && search_done && search_found && !sweep_running;
  assign entering_read = (drain_found && !sweep_pending) || (state == FILL_LOAD && fill != 4'd0);
  assign first_bank = (state == SEARCH) ? search_bucket[2:0] : bucket[2:0];

  assign read_addr = bucket;
  assign search_use_nonempty = sweep_running;
  assign search_wrap = !sweep_running;
  assign sweep_read = (state == FILL_READ);
  assign sweep_bucket = bucket;
  assign clear_valid = (state == CLEAR);
  assign clear_soon = (state_d == CLEAR);
  assign clear_bucket = bucket;
  assign busy = (state != IDLE);
  assign busy_soon = busy | sweep_pending | full_pending;
  assign finish_soon = (state_d == FINISH);
  assign marker_request = (state == FINISH) && spill_empty && (held == 8'd0);

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (read_request == (read_valid ? 8'd1 << read_bank : 8'd0));
      if (read_valid) begin
        assert (busy);
      end
      // The search loads its pointer copy on busy_soon, so every search must start inside it.
      if (search_soon) begin
        assert (busy_soon);
      end
    end
  end
`endif

endmodule
