// Bucket sorter.
// Runs enter the directory pipeline, which appends each one to its row bucket in the bank picked by
// the bucket fill, or spills it when the bucket holds eight. Full buckets drain in ascending row order,
// and an end-of-pattern token starts a sweep of every non-empty bucket, closed by the marker word.
// The pipeline never stalls, so a run is only taken when the spill queue can hold every run in flight.
// Bank accesses leave registers here, in the east column, a cycle before the channels take them: the
// write decided in U and the drain's registered read request meet in the arbitration, and the bank
// stage B registers the winners per bank, with one copy at the mouth of each strip pair. Each pair's
// channels and banks run behind two pair clock gates that open only around an access to that pair.
module ecr_sorter (
  input  logic             clk_dir,
  input  logic             clk_bitmap,
  input  logic             clk_out,
  input  logic             rst_core_n,
  input  logic             rst_counter_n,
  input  logic             scan_en,
  input  logic             mbist_mode,

  input  logic             run_valid,
  output logic             run_ready,
  input  logic             run_eop,
  input  logic [63:0]      run_word,
  input  logic [3:0]       run_age,

  output logic             dir_wr_req,
  output logic [8:0]       dir_wr_addr,
  output logic [15:0]      dir_wr_data,
  output logic             dir_rd_req,
  output logic [8:0]       dir_rd_addr,
  input  logic [15:0]      dir_rd_data,

  output logic             bank_clk_north,
  output logic             bank_clk_south,
  output logic [7:0]       bank_req,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_addr,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata,
  input  logic [7:0]       bank_bist_active,
  input  logic [7:0]       bank_bist_read,
  input  logic [7:0]       bank_bist_expect,
  output logic [7:0]       bank_bist_fail,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_word,

  output logic             merge_hold,
  output logic             sweep_busy,
  output logic [15:0]      spilled_count,
  output logic [15:0]      patterns_count
);

  localparam int SPILL_QUEUE_DEPTH = 8;

  logic         sweep_pending;
  logic [14:0]  stall_history;
  logic [3:0]   run_stalls;
  logic         accept;
  logic         eop_accept;
  logic [3:0]   runs_reserved;

  logic         r_valid;
  logic         c_valid;
  logic         u_valid;
  logic         w_valid;
  logic         u_write;
  logic         u_spill;
  logic [2:0]   u_bank;
  logic [8:0]   u_bucket;
  logic [63:0]  u_word;
  logic [3:0]   u_fill;
  logic [8:0]   w_bucket;
  logic         w_full;
  logic [8:0]   lookup_bucket;
  logic         lookup_nonempty;

  logic [511:0] nonempty;
  logic [511:0] full;

  logic         search_steps;
  logic         search_use_nonempty;
  logic         search_wrap;
  logic [8:0]   pointer;
  logic         search_found;
  logic [8:0]   search_bucket;

  logic         sweep_read;
  logic [8:0]   sweep_bucket;
  logic         sweep_start;
  logic         sweep_running;
  logic         drain_busy;
  logic         drain_busy_soon;
  logic         pipeline_empty;
  logic         finish_soon;
  logic         marker_request;
  logic         marker_taken;

  logic         read_valid;
  logic [2:0]   read_bank;
  logic [8:0]   read_addr;
  logic [7:0]   read_request;
  logic [7:0]   write_select;
  logic         grant;
  logic         clear_valid;
  logic         clear_soon;
  logic [8:0]   clear_bucket;

  logic         b_write_clk_north;
  logic         b_write_clk_south;
  logic         b_read_clk_north;
  logic         b_read_clk_south;
  logic [3:0]   b_write_north;
  logic [3:0]   b_write_south;
  logic [3:0]   b_read_north;
  logic [3:0]   b_read_south;
  logic [8:0]   b_bucket_north;
  logic [8:0]   b_bucket_south;
  logic [63:0]  b_word_north;
  logic [63:0]  b_word_south;
  logic [8:0]   b_read_addr_north;
  logic [8:0]   b_read_addr_south;
  logic [7:0]   b_write;
  logic [7:0]   b_read;

  logic         dir_enable_north;
  logic         dir_enable_south;
  logic         read_follow_north;
  logic         read_follow_south;
  logic         clk_dir_north;
  logic         clk_dir_south;

  logic [7:0]   channel_arriving;
  logic [63:0]  channel_data [8];
  logic [3:0]   arrived_north;
  logic [3:0]   arrived_south;
  logic [63:0]  mouth_data [8];
  logic [7:0]   held;
  logic [7:0]   free_next;
  logic         drain_valid;
  logic [63:0]  drain_word;
  logic         drain_take;

  logic         spill_pop;
  logic         spill_not_empty;
  logic [63:0]  spill_head;
  logic [$clog2(SPILL_QUEUE_DEPTH+1)-1:0] spill_count;

  // Admission, decided a cycle ahead
  // run_ready is a register, because it fans out to the whole merge window. Only U can spill, so the runs
  // in W and in the bank stage B, all writes, need no room. The count takes the runs in R, C and U and a
  // place for a run accepted in this cycle, which stands in R next cycle, and the compare keeps one more
  // place for the run that the registered ready lets in then. A spill from U in this cycle is already
  // counted with U, and a pop only frees a place, so the count can only be high.
  assign runs_reserved = spill_count + 4'(r_valid) + 4'(c_valid) + 4'(u_valid) + 4'd1;
  assign accept = run_valid && run_ready && !run_eop;
  assign eop_accept = run_valid && run_ready && run_eop;

  always_ff @(posedge clk_dir or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_ready <= 1'b0;
    end else begin
      run_ready <= !(sweep_pending || eop_accept || sweep_running) && (runs_reserved < 4'(SPILL_QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk_dir or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweep_pending <= 1'b0;
    end else begin
      if (eop_accept) begin
        sweep_pending <= 1'b1;
      end else if (sweep_start) begin
        sweep_pending <= 1'b0;
      end
    end
  end

  // Input stalls seen by the run on offer
  // A cycle with run_ready low against a waiting run or token holds back everything behind it up to
  // the merge window, so the latency check takes the stalls inside a run's age out of its count.
  // Bit 0 set means the run on offer waited itself.
  always_ff @(posedge clk_dir or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stall_history <= '0;
    end else begin
      stall_history <= {stall_history[13:0], run_valid && !run_ready};
    end
  end

  always_comb begin
    run_stalls = '0;
    for (int k = 0; k < 15; k++) begin
      if (4'(k) < run_age && stall_history[k]) begin
        run_stalls = run_stalls + 4'd1;
      end
    end
  end

  assign merge_hold = sweep_pending | sweep_running;
  assign sweep_busy = sweep_pending | sweep_running;

  // Directory pipeline and bitmaps
  ecr_directory_pipeline u_pipeline (
    .clk             (clk_dir),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .run_valid       (run_valid),
    .accept          (accept),
    .run_word        (run_word),
    .run_age         (run_age),
    .run_waited      (stall_history[0]),
    .run_stalls      (run_stalls),
    .sweep_read      (sweep_read),
    .sweep_bucket    (sweep_bucket),
    .dir_rd_req      (dir_rd_req),
    .dir_rd_addr     (dir_rd_addr),
    .dir_rd_data     (dir_rd_data),
    .dir_wr_req      (dir_wr_req),
    .dir_wr_addr     (dir_wr_addr),
    .dir_wr_data     (dir_wr_data),
    .lookup_bucket   (lookup_bucket),
    .lookup_nonempty (lookup_nonempty),
    .r_valid         (r_valid),
    .c_valid         (c_valid),
    .u_valid         (u_valid),
    .w_valid         (w_valid),
    .u_write         (u_write),
    .u_spill         (u_spill),
    .u_bank          (u_bank),
    .u_bucket        (u_bucket),
    .u_word          (u_word),
    .u_fill          (u_fill),
    .w_bucket        (w_bucket),
    .w_full          (w_full)
  );

  // Both bitmaps and their search run in test group 1, so the pipeline's set and the drain's clear
  // cross into it with the slack that capture needs between groups. The search's first step reads
  // both bitmaps whole, and across a group boundary those paths took hold cells in capture that the
  // step's functional setup could not pay for. The drain's pointer and the search's gate enables come
  // from drain registers through a few gates at most.
  ecr_bucket_bitmaps u_bitmaps (
    .clk             (clk_bitmap),
    .clk_full        (clk_bitmap),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .update_soon     (u_valid | clear_soon),
    .set_valid       (w_valid),
    .set_bucket      (w_bucket),
    .set_full        (w_full),
    .clear_valid     (clear_valid),
    .clear_bucket    (clear_bucket),
    .lookup_bucket   (lookup_bucket),
    .lookup_nonempty (lookup_nonempty),
    .nonempty        (nonempty),
    .full            (full)
  );

  // Pipeline empty, a cycle ahead
  // The sweep may start once nothing is left in R, C, U or W. A run accepted now or standing in R, C or U
  // keeps the flag low for the next cycle, so the drain reads it from a register of its own.
  always_ff @(posedge clk_out or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pipeline_empty <= 1'b1;
    end else begin
      pipeline_empty <= !(accept || r_valid || c_valid || u_valid);
    end
  end

  // Drain and sweep
  ecr_bitmap_search u_search (
    .clk          (clk_bitmap),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .load_enable  (drain_busy_soon),
    .step_enable  (search_steps),
    .use_nonempty (search_use_nonempty),
    .wrap         (search_wrap),
    .pointer      (pointer),
    .full         (full),
    .nonempty     (nonempty),
    .found        (search_found),
    .bucket       (search_bucket)
  );

  ecr_drain u_drain (
    .clk                 (clk_out),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .sweep_pending       (sweep_pending),
    .pipeline_empty      (pipeline_empty),
    .full_set            (w_valid && w_full),
    .search_steps        (search_steps),
    .search_use_nonempty (search_use_nonempty),
    .search_wrap         (search_wrap),
    .pointer             (pointer),
    .search_found        (search_found),
    .search_bucket       (search_bucket),
    .sweep_read          (sweep_read),
    .sweep_bucket        (sweep_bucket),
    .fill                (u_fill),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .read_addr           (read_addr),
    .read_request        (read_request),
    .grant               (grant),
    .held                (held),
    .free_next           (free_next),
    .clear_valid         (clear_valid),
    .clear_soon          (clear_soon),
    .clear_bucket        (clear_bucket),
    .sweep_start         (sweep_start),
    .sweep_running       (sweep_running),
    .busy                (drain_busy),
    .busy_soon           (drain_busy_soon),
    .finish_soon         (finish_soon),
    .spill_empty         (!spill_not_empty),
    .marker_request      (marker_request),
    .marker_taken        (marker_taken)
  );

  // Arbitration, a cycle ahead of the channels
  // The write decided in U and the drain's read request of this cycle both reach the channels from the
  // B registers next cycle. A bank write wins over a drain read of the same bank, and the read is
  // asked again. The grant reserves the bank's read register in u_read_order now.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_select[k] = u_write && (u_bank == 3'(k));
    end
  end

  assign grant = read_valid && !(u_write && u_bank == read_bank);

  // Bank stage B, cycle 7
  // The per-bank strobes are valid bits on the free clock. The channels' access registers take the
  // stage at the end of cycle 7 and the bank writes at the end of cycle 8. The stage runs on clk_dir
  // with the channels it drives. Hold repair between two test groups cannot buffer a copy that fans
  // out to four channels, so the group boundary sits on the drain's registered request instead.
  always_ff @(posedge clk_dir or negedge rst_core_n) begin
    if (!rst_core_n) begin
      b_write_north <= 4'd0;
      b_read_north <= 4'd0;
    end else begin
      b_write_north <= write_select[3:0];
      b_read_north <= read_request[3:0] & ~write_select[3:0];
    end
  end

  always_ff @(posedge clk_dir or negedge rst_core_n) begin
    if (!rst_core_n) begin
      b_write_south <= 4'd0;
      b_read_south <= 4'd0;
    end else begin
      b_write_south <= write_select[7:4];
      b_read_south <= read_request[7:4] & ~write_select[7:4];
    end
  end

  assign b_write = {b_write_south, b_write_north};
  assign b_read = {b_read_south, b_read_north};

  // Word, bucket and read address, one copy per strip pair
  // Each copy is placed at its pair's mouth and drives only the four channels behind it. The copies hold
  // equal values, so keep stops synthesis from merging them back into one register.
  ecr_clock_gate u_gate_b_write_north (
    .clk         (clk_dir),
    .enable      (u_valid),
    .test_enable (scan_en),
    .gated_clk   (b_write_clk_north)
  );

  (* keep *)
  always_ff @(posedge b_write_clk_north) begin
    b_bucket_north <= u_bucket;
    b_word_north <= u_word;
  end

  ecr_clock_gate u_gate_b_write_south (
    .clk         (clk_dir),
    .enable      (u_valid),
    .test_enable (scan_en),
    .gated_clk   (b_write_clk_south)
  );

  (* keep *)
  always_ff @(posedge b_write_clk_south) begin
    b_bucket_south <= u_bucket;
    b_word_south <= u_word;
  end

  ecr_clock_gate u_gate_b_read_north (
    .clk         (clk_dir),
    .enable      (|read_request[3:0]),
    .test_enable (scan_en),
    .gated_clk   (b_read_clk_north)
  );

  (* keep *)
  always_ff @(posedge b_read_clk_north) begin
    b_read_addr_north <= read_addr;
  end

  ecr_clock_gate u_gate_b_read_south (
    .clk         (clk_dir),
    .enable      (|read_request[7:4]),
    .test_enable (scan_en),
    .gated_clk   (b_read_clk_south)
  );

  (* keep *)
  always_ff @(posedge b_read_clk_south) begin
    b_read_addr_south <= read_addr;
  end

  // Pair clock gates
  // Each strip pair's banks and channels, access side and read side, run behind one gate on clk_dir. An
  // enable is registered, so it has to cover the cycle after the one it is computed in. The access side
  // must run whenever a channel gate behind it is open: access_coming (u_valid or a busy drain),
  // access_enable (u_valid or a read request a cycle before, and a read request implies a busy drain)
  // and bank_req (stage B a cycle before). c_valid is u_valid a cycle early, and busy_soon covers a drain
  // leaving IDLE. The read side needs the edge that raises read_enable and the one that loads the read
  // register, one and two cycles after stage B, so read_follow keeps the gate open for the second. In
  // MBIST mode the gates stay open, and they reset open, so the banks' hold synchronizers and BIST stages
  // see every edge there. Outside MBIST those flops hold their reset values.
  always_ff @(posedge clk_dir or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_follow_north <= 1'b0;
      dir_enable_north <= 1'b1;
    end else begin
      read_follow_north <= |b_read_north;
      dir_enable_north <= mbist_mode | c_valid | u_valid | drain_busy_soon | (|b_write_north) | (|b_read_north)
                          | read_follow_north;
    end
  end

  always_ff @(posedge clk_dir or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_follow_south <= 1'b0;
      dir_enable_south <= 1'b1;
    end else begin
      read_follow_south <= |b_read_south;
      dir_enable_south <= mbist_mode | c_valid | u_valid | drain_busy_soon | (|b_write_south) | (|b_read_south)
                          | read_follow_south;
    end
  end

  ecr_clock_gate u_gate_dir_north (
    .clk         (clk_dir),
    .enable      (dir_enable_north),
    .test_enable (scan_en),
    .gated_clk   (clk_dir_north)
  );

  ecr_clock_gate u_gate_dir_south (
    .clk         (clk_dir),
    .enable      (dir_enable_south),
    .test_enable (scan_en),
    .gated_clk   (clk_dir_south)
  );

  assign bank_clk_north = clk_dir_north;
  assign bank_clk_south = clk_dir_south;

  // Bank channels
  for (genvar k = 0; k < 8; k++) begin : g_bank
    localparam bit SOUTH = (k >= 4);

    ecr_bank_channel u_channel (
      .clk_dir       (SOUTH ? clk_dir_south : clk_dir_north),
      .clk_out       (SOUTH ? clk_dir_south : clk_dir_north),
      .rst_n         (rst_core_n),
      .scan_en       (scan_en),
      .access_soon   (u_valid | read_request[k]),
      .access_coming (u_valid | drain_busy),
      .write         (b_write[k]),
      .read          (b_read[k]),
      .write_addr    (SOUTH ? b_bucket_south : b_bucket_north),
      .read_addr     (SOUTH ? b_read_addr_south : b_read_addr_north),
      .write_data    (SOUTH ? b_word_south : b_word_north),
      .bank_req      (bank_req[k]),
      .bank_write    (bank_write[k]),
      .bank_addr     (bank_addr[k]),
      .bank_wdata    (bank_wdata[k]),
      .bank_rdata    (bank_rdata[k]),
      .read_arriving (channel_arriving[k]),
      .read_data     (channel_data[k]),
      .bist_active   (bank_bist_active[k]),
      .bist_read     (bank_bist_read[k]),
      .bist_expect   (bank_bist_expect[k]),
      .bist_fail     (bank_bist_fail[k])
    );
  end

  // Second read stage at the mouths
  // Each drained word is registered once more at its pair's mouth, so the output select reads flops in
  // the east column. The word arrives here a cycle after the channel's read register took it, and the
  // bank's read register stays reserved until the output takes the word from here. The stage runs on
  // clk_out with the output select, since in capture a path between two test groups needs about 0.6 ns
  // more slack and this one has none to spare.
  always_ff @(posedge clk_out or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arrived_north <= 4'd0;
    end else begin
      arrived_north <= channel_arriving[3:0];
    end
  end

  always_ff @(posedge clk_out or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arrived_south <= 4'd0;
    end else begin
      arrived_south <= channel_arriving[7:4];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_mouth_north
    logic        mouth_clk;
    logic [63:0] read_word_north;

    ecr_clock_gate u_gate_mouth_north (
      .clk         (clk_out),
      .enable      (arrived_north[k]),
      .test_enable (scan_en),
      .gated_clk   (mouth_clk)
    );

    always_ff @(posedge mouth_clk) begin
      read_word_north <= channel_data[k];
    end

    assign mouth_data[k] = read_word_north;
  end

  for (genvar k = 0; k < 4; k++) begin : g_mouth_south
    logic        mouth_clk;
    logic [63:0] read_word_south;

    ecr_clock_gate u_gate_mouth_south (
      .clk         (clk_out),
      .enable      (arrived_south[k]),
      .test_enable (scan_en),
      .gated_clk   (mouth_clk)
    );

    always_ff @(posedge mouth_clk) begin
      read_word_south <= channel_data[k + 4];
    end

    assign mouth_data[k + 4] = read_word_south;
  end

  // Drained words wait in the read registers
  ecr_read_order u_read_order (
    .clk        (clk_out),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .grant      (grant),
    .grant_bank (read_bank),
    .arrived    ({arrived_south, arrived_north}),
    .read_data  (mouth_data),
    .held       (held),
    .free_next  (free_next),
    .word_valid (drain_valid),
    .word       (drain_word),
    .take       (drain_take)
  );

  // Spill queue and output
  ecr_sorter_queue #(
    .DEPTH (SPILL_QUEUE_DEPTH),
    .WIDTH (64)
  ) u_spill_queue (
    .clk       (clk_out),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .push_soon (c_valid),
    .push      (u_spill),
    .push_data ({1'b1, u_word[62:0]}),
    .pop       (spill_pop),
    .head      (spill_head),
    .not_empty (spill_not_empty),
    .count     (spill_count)
  );

  ecr_output_select u_output (
    .clk             (clk_out),
    .rst_n           (rst_core_n),
    .rst_counter_n   (rst_counter_n),
    .scan_en         (scan_en),
    .spill_push      (u_spill),
    .spill_not_empty (spill_not_empty),
    .spill_head      (spill_head),
    .spill_pop       (spill_pop),
    .drain_arriving  ({arrived_south, arrived_north}),
    .drain_valid     (drain_valid),
    .drain_word      (drain_word),
    .drain_take      (drain_take),
    .finish_soon     (finish_soon),
    .marker_request  (marker_request),
    .marker_taken    (marker_taken),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_word        (out_word),
    .spilled_count   (spilled_count),
    .patterns_count  (patterns_count)
  );

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(negedge rst_core_n) begin
    reset_seen <= 1'b1;
  end

  assign checking = reset_seen && rst_core_n;

  // The B stage carries exactly the arbitration's winners, and the channels present them to the banks
  // in the next cycle, where the directory pipeline counts the latency to the bank write.
  logic [7:0] b_write_q;
  logic [7:0] b_read_q;

  always_ff @(posedge clk_dir) begin
    b_write_q <= b_write;
    b_read_q <= b_read;
  end

  always_ff @(posedge clk_out) begin
    if (checking) begin
      assert ((|(read_request & ~write_select)) == grant);
      assert ((b_write & b_read) == 8'd0);
    end
  end

  // The registered ready and pipeline flag never claim more than the pipeline's state in the same cycle.
  always_ff @(posedge clk_dir) begin
    if (checking) begin
      if (run_ready) begin
        assert (!sweep_pending && !sweep_running
                && spill_count + 4'(r_valid) + 4'(c_valid) + 4'(u_valid) < 4'(SPILL_QUEUE_DEPTH));
      end
      if (pipeline_empty) begin
        assert (!(r_valid || c_valid || u_valid || w_valid || (|b_write)));
      end
    end
  end

  logic       check_ready;

  always_ff @(posedge clk_out or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_ready <= 1'b0;
    end else begin
      check_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_dir) begin
    if (checking && check_ready) begin
      assert ((bank_req & bank_write) == b_write_q);
      assert ((bank_req & ~bank_write) == b_read_q);
    end
  end

  // Pair clock gates
  // A channel's gates and its bank must never want an edge that its pair gate holds back: the channel's
  // own control gate enable, an access presented by stage B, a bank request at the macro pins, a read
  // about to raise read_enable and a word arriving in the read register. In MBIST mode both pair gates
  // are open.
  logic [7:0] access_enable_q;
  logic [7:0] dir_open;

  always_ff @(posedge clk_dir) begin
    access_enable_q <= {8{u_valid}} | read_request;
  end

  assign dir_open = {{4{dir_enable_south}}, {4{dir_enable_north}}};

  always_ff @(posedge clk_dir) begin
    if (checking && check_ready) begin
      for (int k = 0; k < 8; k++) begin
        if (u_valid || drain_busy || access_enable_q[k] || bank_req[k] || b_write[k] || b_read[k]
            || channel_arriving[k]) begin
          assert (dir_open[k]);
        end
      end
      if (mbist_mode) begin
        assert (dir_enable_north && dir_enable_south);
      end
    end
  end
`endif

endmodule
