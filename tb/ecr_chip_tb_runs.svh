// Runs of ecr_chip_tb, one task each

  // Shared pieces

  task automatic wait_for_words(string name, int count, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (egress_words.size() < count) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: %0d of %0d words within %0.0f ns", name, egress_words.size(), count, timeout_ns));
        return;
      end
      #(2 * ING_PERIOD_NS);
    end
  endtask

  // Spilled words must be those that meet a bucket still full, which holds
  // when nothing can drain between the eighth run and the ones after it
  function automatic void expect_spills(string name, pattern_t expected, pattern_check result);
    bit [63:0] predicted [$];
    bit [63:0] spills [$];
    predict_egress(expected.runs, 1'b0, predicted);
    foreach (predicted[i])
      if (word_spilled(predicted[i]))
        spills.push_back(predicted[i]);
    if (spills != result.spilled)
      fail($sformatf("%s: %0d words spilled, expected %0d (the runs after a bucket filled)",
                     name, result.spilled.size(), spills.size()));
  endfunction

  function automatic string row_list(int rows [$]);
    string text;
    text = "";
    foreach (rows[i])
      text = {text, $sformatf("%0d ", rows[i])};
    return text;
  endfunction

  function automatic record_t marker_record(int row, int column, bit [31:0] mask);
    return '{make_address(row, column), mask, 1'b1};
  endfunction

  // Records sent before the end of the previous pattern: the FIFO keeps a
  // prefix of them and the end-of-pattern record through its reserved slot
  task automatic expect_early_pattern(string name, record_t burst [$], record_t last_record,
                                      output int accepted);
    bit [63:0]    words [$];
    record_t      candidate [$];
    pattern_t     expected;
    pattern_check result;
    fifo_model    fifo;
    int           fifo_accepted;

    collect_pattern(name, words, 100.0e3);
    accepted = -1;
    for (int count = burst.size(); count >= 0 && accepted < 0; count--) begin
      candidate.delete();
      for (int i = 0; i < count; i++)
        candidate.push_back(burst[i]);
      candidate.push_back(last_record);
      expected = predict(candidate);
      if (same_runs(expected.runs, words))
        accepted = count;
    end
    if (accepted < 0) begin
      fail($sformatf("%s: the words are not those of any prefix of the records sent", name));
      return;
    end
    check_words(name, expected, words, result);

    // With the reader stopped the FIFO takes 127 records and then the marker record.
    // Up to eight more may have left it for the read side before the sweep stopped it.
    fifo = new();
    fifo_accepted = 0;
    foreach (burst[i])
      fifo_accepted += fifo.offer(burst[i].last);
    if (!fifo.offer(1'b1))
      fail($sformatf("%s: model refuses the end-of-pattern record", name));
    $display("%0t %s: %0d of %0d early records kept, FIFO alone keeps %0d", $time, name, accepted,
             burst.size(), fifo_accepted);
    if (accepted < fifo_accepted || accepted > fifo_accepted + 8)
      fail($sformatf("%s: %0d early records kept, expected %0d to %0d", name, accepted, fifo_accepted,
                     fifo_accepted + 8));
  endtask

  // Sustained full-rate workload. Runs of three and four records alternate,
  // and one run in twenty gets a repeated record, so a run carries about 3.55
  // records and the link keeps up. Every row takes eight runs and drains.

  function automatic void workload_records(ref record_t records [$]);
    random_source source;
    bit [31:0]    mask;
    bit [31:0]    previous_mask;
    int           column;
    int           length;
    int           run_number;
    int           runs_in_row;

    source = new(11);
    previous_mask = '0;
    run_number = 0;
    for (int bucket = 0; bucket < 86; bucket++) begin
      column = source.below(1024);
      runs_in_row = bucket == 85 ? 5 : SLOTS;
      for (int run = 0; run < runs_in_row; run++) begin
        length = 3 + (run + bucket) % 2;
        do
          mask = source.nonzero_mask();
        while (mask == previous_mask);
        previous_mask = mask;
        for (int k = 0; k < length; k++) begin
          records.push_back('{make_address(16 + bucket, column + k), mask, 1'b0});
          // Every twentieth run repeats an address, which the window ORs in
          if (k == 1 && run_number % 20 == 7)
            records.push_back('{make_address(16 + bucket, column + k), mask & source.next(), 1'b0});
        end
        column += length;
        run_number++;
      end
    end
    records[records.size() - 1].last = 1'b1;
  endfunction

  task automatic run_workload();
    record_t  records [$];
    pattern_t expected;
    real      start_ns;
    real      end_ns;

    workload_records(records);
    expected = predict(records);
    start_chip();

    @(posedge ing_clk);
    foreach (records[i])
      queue_record(records[i], 0, i == 0 ? 1 : 0);
    beat_queue.push_back('{1'b0, 32'd0, 2});
    records_sent = records.size();
    expect_pattern("workload", expected, 200.0e3);
    final_checks(0);

    start_ns = mark_time.exists(1) ? mark_time[1] : 0.0;
    end_ns = mark_time.exists(2) ? mark_time[2] : 0.0;
    if (end_ns - start_ns != 2.0 * records_sent * ING_PERIOD_NS)
      fail($sformatf("ingress window %0.1f ns is not %0d records at full rate", end_ns - start_ns, records_sent));
    $display("FIGURE ingress_mrecords_per_s %0.3f", end_ns > start_ns ? records_sent * 1.0e3 / (end_ns - start_ns) : 0.0);
    $display("FIGURE records_per_run %0.4f", run_words_seen > 0 ? real'(records_sent) / run_words_seen : 0.0);
    $display("FIGURE records_lost %0d", missing_records);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", end_ns);
  endtask

  // One run after a long idle spell, so that both pair gates are closed when it arrives. The sweep reads it
  // back several cycles after its write, when only the drain's busy-soon flag holds the pair gate open. The
  // pin monitor build also checks that the gap left every bank clock and clock gate still, and counts the
  // channels' clock edges over the pattern.
  task automatic isolated_read(string name, int row, random_source source);
    record_t      records [$];
    pattern_t     expected;
    bit [63:0]    words [$];
    pattern_check result;

    clear_sram_ports();
    clear_clock_gates();
    #2000;
    check_sram_ports({name, " gap"}, 1'b0);
    check_clock_gates_still({name, " gap"}, 1'b0);

    records.push_back('{make_address(row, 300 + row), source.nonzero_mask(), 1'b0});
    records.push_back(marker_record(0, 0, 32'h0));
    expected = predict(records);
    clear_clock_gates();
    queue_records(records, 0);
    collect_pattern(name, words, 20.0e3);
    check_words(name, expected, words, result);
    #500;
    check_channel_clocks(name, words);
  endtask

  // Idle window for power, a single run to each strip pair, then a short pattern

  task automatic run_idle();
    random_source source;
    random_source single_source;
    record_t      records [$];
    int           rows [$];
    realtime      idle_start;
    realtime      idle_end;

    source = new(21);
    start_chip();
    spi_write(REG_CTRL, CTRL_IRQ_CLEAR);
    configure_descrambler(config_model.select, 24'h0);
    #500;

    egress_quiet_check = 1'b1;
    clear_sram_ports();
    clear_clock_gates();
    idle_start = $realtime;
    #8000;
    idle_end = $realtime;
    egress_quiet_check = 1'b0;
    check_sram_ports("idle window", 1'b0);
    check_clock_gates_still("idle window", 1'b0);
    if (egress_words.size() != 0)
      fail("words left the chip during the idle window");
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);

    // Bank 1 in the north pair, bank 6 in the south one
    single_source = new(22);
    isolated_read("north read after idle", 9, single_source);
    isolated_read("south read after idle", 14, single_source);

    row_range(rows, 200, 40, 3);
    add_scattered(records, rows, 5, source);
    records.push_back(marker_record(0, 77, 32'h1));
    queue_records(records, 0);
    expect_pattern("after idle", predict(records));
    final_checks(0);
  endtask

  // Domain resets by CTRL in mid-traffic

  // The reset write lands while records stream. Even attempts put its last
  // SPI edge between the two beats of a record, odd ones between records.
  // The release comes while records arrive with one idle cycle before each,
  // at a phase that moves with the attempt.
  task automatic reset_in_traffic(int attempt, bit core);
    random_source source;
    record_t      earlier [$];
    record_t      later [$];
    record_t      candidate [$];
    int           rows [$];
    bit [31:0]    control;
    realtime      stream_start;
    realtime      reset_edge;
    realtime      frame_start;
    realtime      post_start;
    realtime      release_edge;
    realtime      lost_idle;
    bit [63:0]    words [$];
    pattern_t     expected;
    pattern_check result;
    int           kept_before;
    int           first_after;
    string        name;
    localparam int CUT_RECORD = 82;

    name = $sformatf("%s reset %0d", core ? "core" : "ingress", attempt);
    source = new(100 + attempt + (core ? 50 : 0));
    control = core ? CTRL_CORE_RESET : CTRL_INGRESS_RESET;
    row_range(rows, 64 * attempt, 100);
    add_scattered(earlier, rows, 3, source);
    row_range(rows, 64 * attempt + 7, 30, 3);
    add_scattered(later, rows, 900, source);
    later.push_back(marker_record(511, 1000 + attempt, 32'h8000_0001));

    // Reset in mid-traffic
    @(posedge ing_clk);
    stream_start = $realtime;
    queue_records(earlier, 0);
    reset_edge = stream_start + (2 * CUT_RECORD + 1 + attempt % 2) * ING_PERIOD_NS + 5.0;
    #(reset_edge - SPI_LAST_EDGE_NS - $realtime);
    spi_write(REG_CTRL, control);
    wait_ingress_idle();
    expect_register(REG_STATUS, core ? 32'h1 : 32'h2, 32'h3);
    if (core && (eg_valid !== 1'b0 || irq !== 1'b0))
      fail($sformatf("%s: eg_valid %b and irq %b in core reset", name, eg_valid, irq));
    if (egress_words.size() != 0)
      fail($sformatf("%s: %0d words left the chip before the end of the pattern", name, egress_words.size()));

    // Release with records around it
    frame_start = $realtime;
    release_edge = frame_start + SPI_LAST_EDGE_NS;
    fork
      spi_write(REG_CTRL, 32'h0);
      begin
        #(SPI_LAST_EDGE_NS - 120.0 + 10.0 * attempt);
        @(posedge ing_clk);
        post_start = $realtime;
        queue_records(later, 1);
      end
    join
    wait_ingress_idle();

    // Some prefix of the records before the reset (none for a core reset)
    // and every record after some point must come out, and nothing else
    collect_pattern(name, words, 60.0e3);
    kept_before = -1;
    first_after = -1;
    for (int j = 0; j < later.size() && first_after < 0; j++)
      for (int k = core ? 0 : earlier.size(); k >= 0 && first_after < 0; k--) begin
        candidate.delete();
        for (int i = 0; i < k; i++)
          candidate.push_back(earlier[i]);
        for (int i = j; i < later.size(); i++)
          candidate.push_back(later[i]);
        expected = predict(candidate);
        if (same_runs(expected.runs, words)) begin
          kept_before = k;
          first_after = j;
        end
      end
    if (first_after < 0) begin
      fail($sformatf("%s: words match no prefix of the records before and suffix of those after", name));
      check_words(name, predict(later), words, result);
      return;
    end
    check_words(name, expected, words, result);

    // The chip samples the idle cycle before record j at post_start + 30j + 10 ns.
    // The ingress must take records 16 cycles after the release edge, so a lost
    // record must have had its idle cycle before that.
    $display("%0t %s: kept %0d of %0d records before and the later ones from %0d on", $time, name, kept_before,
             earlier.size(), first_after);
    if (first_after > 0) begin
      lost_idle = post_start + (3 * (first_after - 1) + 1) * ING_PERIOD_NS;
      $display("%0t %s: idle cycle of the last record lost was sampled %0.1f ns after the release edge", $time, name,
               lost_idle - release_edge);
      if (lost_idle - release_edge > 17 * ING_PERIOD_NS)
        fail($sformatf("%s: a record was lost whose idle cycle came %0.1f ns after the release", name,
                       lost_idle - release_edge));
    end
  endtask

  task automatic run_reset_ingress();
    start_chip();
    for (int attempt = 0; attempt < 4; attempt++)
      reset_in_traffic(attempt, 1'b0);
    // A record cut by an ingress reset is counted by the read side, which
    // never holds half a record, so the count may stay at 0
    final_checks(0, 0, 4);
  endtask

  // A core reset while buckets drain to a host that stalls now and then.
  // The host drops the beats of the word cut by the reset, and the pattern
  // after the release must come out whole and aligned.
  task automatic core_reset_in_egress();
    random_source source;
    record_t      records [$];
    int           rows [$];

    source = new(57);
    for (int row = 10; row < 16; row++)
      for (int s = 0; s < SLOTS; s++)
        records.push_back('{make_address(row, 3 * s), source.nonzero_mask(), 1'b0});
    row_range(rows, 200, 20);
    add_scattered(records, rows, 1, source);
    ready_percent = 60;
    ready_random = 1'b1;
    queue_records(records, 0);
    wait_for_words("drains before the core reset", 12, 20.0e3);

    egress_in_reset = 1'b1;
    spi_write(REG_CTRL, CTRL_CORE_RESET);
    #100;
    if (eg_valid !== 1'b0 || irq !== 1'b0)
      fail($sformatf("eg_valid %b and irq %b in core reset", eg_valid, irq));
    ready_random = 1'b0;
    spi_write(REG_CTRL, 32'h0);
    egress_words.delete();
    egress_in_reset = 1'b0;

    // The ingress takes records 16 ing_clk cycles after the release
    #200;
    records.delete();
    row_range(rows, 10, 30, 2);
    add_scattered(records, rows, 500, source);
    records.push_back(marker_record(3, 3, 32'h0000_0003));
    queue_records(records, 1);
    expect_pattern("after a core reset in egress", predict(records));
  endtask

  // A core reset, as short as two frames allow, while 124 records of the next pattern wait in
  // the FIFO behind a sweep that the host holds up. The reset discards them, so only the pattern
  // sent after it may come out.
  task automatic core_reset_with_backlog();
    random_source source;
    record_t      stall [$];
    record_t      backlog [$];
    record_t      records [$];
    int           rows [$];

    source = new(58);
    row_range(rows, 20, 40, 3);
    add_scattered(stall, rows, 8, source);
    stall.push_back(marker_record(0, 0, 32'h0));
    row_range(rows, 260, 124, 2);
    add_scattered(backlog, rows, 600, source);
    ready_level = 1'b0;
    queue_records(stall, 0);
    queue_records(backlog, 0);
    wait_ingress_idle();
    #500;
    expect_register(REG_STATUS, 32'h4, 32'h4);

    egress_in_reset = 1'b1;
    spi_write(REG_CTRL, CTRL_CORE_RESET);
    spi_write(REG_CTRL, 32'h0);
    egress_words.delete();
    egress_in_reset = 1'b0;
    ready_level = 1'b1;

    #200;
    row_range(rows, 41, 30, 5);
    add_scattered(records, rows, 700, source);
    records.push_back(marker_record(2, 2, 32'h0000_0006));
    queue_records(records, 1);
    expect_pattern("after a core reset with a FIFO backlog", predict(records));
  endtask

  // The core reset reaches the ingress through a synchronizer, so the bench
  // cannot tell how many of the four resets cut a record
  task automatic run_reset_core();
    start_chip();
    for (int attempt = 0; attempt < 4; attempt++)
      reset_in_traffic(attempt, 1'b1);
    core_reset_in_egress();
    core_reset_with_backlog();
    final_checks(0, 0, 5);
  endtask

  // Scan mode, entered and left with rst_n low

  // In capture the reset synchronizers are bypassed, so every domain runs from the edge after rst_n
  // rises, and the four test clocks pulse together at the core clock. The records come with an idle
  // cycle each, slower than the FIFO read side, and there are more of them than the FIFO holds, so the
  // write side must see the read pointer move or it drops the last ones. The pattern then leaves
  // through the egress, a beat a cycle, and the upper byte of every beat is compared.
  localparam int SCAN_RECORDS = 160;

  // Zeros go into every chain for longer than the longest one (under 1,000 flops), so each scan output
  // must then read 0. The RTL has no chains and drives 0 there.
  localparam int SCAN_FLUSH_CYCLES = 2048;
  localparam int SCAN_CHECKED_CYCLES = 64;
  localparam real SCAN_CYCLE_NS = 20.0;
  localparam real SCAN_PULSE_NS = 2.5;

  // SPI in capture. spi_cs_n starts no frame and spi_mosi gives only zeros, so the 8th pulse after rst_n
  // rises completes a read of ID, whose bits then leave on spi_miso one per pulse. Were spi_mosi taken as
  // data, the pulses would shift in ones and make the command a write to 0x7F. Note that the interface's
  // Modes section gives spi_miso no meaning in scan mode. We read it all the same, because no other pin
  // shows the SPI there.
  task automatic scan_capture_spi();
    spi_model reference;
    int       checked;
    int       mismatches;

    reference = new(1'b1);
    checked = 0;
    mismatches = 0;
    for (int pulse = 1; pulse <= SPI_FRAME_EDGES; pulse++) begin
      @(posedge clk);
      reference.rising_edge(spi_mosi);
      @(negedge clk);
      if (!reference.miso_defined())
        continue;
      checked++;
      if (spi_miso !== reference.miso()) begin
        if (mismatches == 0)
          fail($sformatf("capture: spi_miso is %b after SPI edge %0d, the model drives %b (a read of %h)", spi_miso,
                         pulse, reference.miso(), reference.command[6:0]));
        mismatches++;
      end
    end
    $display("%0t capture: spi_miso over %0d SPI edges after rst_n, %0d mismatched", $time, checked, mismatches);
  endtask

  task automatic scan_capture_traffic();
    random_source source;
    record_t      records [$];
    int           rows [$];
    pattern_t     expected;
    bit [63:0]    words [$];
    realtime      limit;
    int           mismatches;
    bit [15:0]    expected_beat;

    source = new(33);
    #20;
    rst_n = 1'b0;
    #20;
    test_mode = 2'b01;
    scan_en = 1'b0;
    @(negedge clk);
    clock_plan = CLOCKS_CAPTURE;
    ingress_on_clk = 1'b1;
    #200;
    @(negedge clk);
    rst_n = 1'b1;
    scan_capture_spi();
    repeat (4)
      @(posedge clk);

    row_range(rows, 17, SCAN_RECORDS, 3);
    add_scattered(records, rows, 40, source);
    records.push_back(marker_record(2, 9, 32'h0000_0000));
    expected = predict(records);
    predict_egress(expected.runs, 1'b0, words);
    capture_monitor_on = 1'b1;
    queue_records(records, 1);
    wait_ingress_idle();
    limit = $realtime + 40.0e3;
    while (capture_beats.size() < 4 * words.size() && $realtime < limit)
      @(posedge clk);
    repeat (40)
      @(posedge clk);
    capture_monitor_on = 1'b0;

    if (capture_beats.size() != 4 * words.size())
      fail($sformatf("capture: %0d egress beats, expected %0d for %0d words", capture_beats.size(),
                     4 * words.size(), words.size()));
    mismatches = 0;
    for (int i = 0; i < capture_beats.size() && i < 4 * words.size(); i++) begin
      expected_beat = egress_beat(words[i / 4], i % 4);
      if (capture_beats[i] != expected_beat[15:8]) begin
        if (mismatches == 0)
          fail($sformatf("capture: beat %0d of word %0d has upper byte %h, expected %h of %h", i % 4, i / 4,
                         capture_beats[i], expected_beat[15:8], words[i / 4]));
        mismatches++;
      end
    end
    if (irq !== 1'b0)
      fail($sformatf("capture: irq is %b after %0d records that the FIFO passes without a drop", irq,
                     SCAN_RECORDS));
    $display("%0t capture: %0d records in, %0d egress beats, %0d mismatched", $time, records.size(),
             capture_beats.size(), mismatches);
  endtask

  // One tester cycle of shift, group 0 to 3 a quarter period apart
  task automatic scan_shift_cycle();
    for (int group = 0; group < 4; group++) begin
      case (group)
        0: clk = 1'b1;
        1: spi_sclk = 1'b1;
        2: spi_cs_n = 1'b1;
        default: spi_mosi = 1'b1;
      endcase
      #(SCAN_PULSE_NS);
      {clk, spi_sclk, spi_cs_n, spi_mosi} = 4'b0000;
      #(SCAN_CYCLE_NS / 4 - SCAN_PULSE_NS);
    end
  endtask

  task automatic scan_shift_zeros();
    bit reported;

    // scan_en rises in a tester cycle with no pulse
    @(negedge clk);
    clock_plan = CLOCKS_SHIFT;
    {spi_sclk, spi_cs_n, spi_mosi} = 3'b000;
    ing_data[7:0] = 8'h00;
    #(2.5);
    scan_en = 1'b1;
    #(SCAN_CYCLE_NS - 2.5);

    reported = 1'b0;
    for (int cycle = 0; cycle < SCAN_FLUSH_CYCLES; cycle++) begin
      scan_shift_cycle();
      if (cycle >= SCAN_FLUSH_CYCLES - SCAN_CHECKED_CYCLES && eg_data[7:0] !== 8'h00 && !reported) begin
        fail($sformatf("shift: scan outputs read %b after %0d cycles of zeros in", eg_data[7:0], cycle + 1));
        reported = 1'b1;
      end
    end

    #(2.5);
    scan_en = 1'b0;
    #(SCAN_CYCLE_NS - 2.5);
  endtask

  task automatic leave_scan_mode();
    if (clock_plan == CLOCKS_CAPTURE)
      @(negedge clk);
    rst_n = 1'b0;
    clock_plan = CLOCKS_FUNCTIONAL;
    {spi_sclk, spi_cs_n, spi_mosi} = 3'b010;
    ingress_on_clk = 1'b0;
    #20;
    test_mode = 2'b00;
  endtask

  // Chip reset in mid-traffic, then SPI as the first access after it

  // rst_n rises 0.5 ns after a clk edge, which gives the reset synchronizers their longest wait, and
  // the first frame starts exactly 100 ns later with the shortest lead that the interface allows.
  localparam real FIRST_FRAME_NS = 100.0;
  localparam real SPI_LEAD_MIN_NS = 24.0;

  task automatic release_chip_reset(output realtime release_time);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    release_time = $realtime;
    #(FIRST_FRAME_NS);
    $display("%0t first frame starts %0.3f ns after rst_n rose", $time, $realtime - release_time);
  endtask

  task automatic run_reset_chip();
    random_source source;
    record_t      records [$];
    int           rows [$];
    bit [31:0]    value;
    bit [31:0]    ignored;
    realtime      release_time;

    source = new(31);
    scan_capture_traffic();
    scan_shift_zeros();
    leave_scan_mode();
    start_chip();

    row_range(rows, 3, 120, 4);
    add_scattered(records, rows, 11, source);
    queue_records(records, 0);
    #1337;
    rst_n = 1'b0;
    wait_ingress_idle();
    #200;
    if (eg_valid !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("in reset eg_valid %b irq %b spi_miso %b", eg_valid, irq, spi_miso));
    markers_seen = 0;
    spilled_seen = 0;
    if (egress_words.size() != 0)
      fail($sformatf("%0d words left the chip for a pattern cut by reset", egress_words.size()));

    // spi_cs_n is high and spi_sclk idle as rst_n rises
    release_chip_reset(release_time);
    spi_frame(1'b1, REG_DESC_XOR, 32'h003C_5AA5, ignored, 40, SPI_LEAD_MIN_NS);
    expect_register(REG_DESC_XOR, 32'h003C_5AA5);
    expect_register(REG_ID, CHIP_ID);
    config_model.xor_word = 24'h3C_5AA5;

    records.delete();
    row_range(rows, 9, 60, 5);
    add_scattered(records, rows, 200, source);
    add_run(records, 77, 300, 5, 32'h0000_F00F);
    records.push_back(marker_record(77, 305, 32'h0000_F00F));
    queue_records(records, 0);
    expect_pattern("after chip reset", predict(records));

    // A second reset restores the identity descrambler. Its first frame is a read at the limit.
    #313;
    rst_n = 1'b0;
    #100;
    release_chip_reset(release_time);
    spi_frame(1'b0, REG_ID, '0, value, 40, SPI_LEAD_MIN_NS);
    if (value != CHIP_ID)
      fail($sformatf("ID reads %h in the first frame after reset", value));
    spi_read(REG_DESC_XOR, value);
    if (value != 32'h0)
      fail($sformatf("DESC_XOR reads %h after reset", value));
    config_model.set_identity();
    markers_seen = 0;
    spilled_seen = 0;
    records.delete();
    row_range(rows, 100, 30, 7);
    add_scattered(records, rows, 31, source);
    records.push_back(marker_record(5, 5, 32'h5));
    queue_records(records, 0);
    expect_pattern("after second chip reset", predict(records));
    final_checks(0);
  endtask

  // Directory forwarding, spills and drain order

  // b, c, b and b, c, d, b, then nine runs to one bucket. All sixteen are in
  // the window when a zero-mask end-of-pattern record flushes it, so the runs
  // reach the directory on consecutive cycles.
  task automatic buckets_one_cycle();
    random_source source;
    record_t      records [$];
    pattern_t     expected;
    bit [63:0]    words [$];
    pattern_check result;
    int           bucket_rows [16] = '{5, 9, 5, 5, 9, 13, 5, 20, 20, 20, 20, 20, 20, 20, 20, 20};

    source = new(41);
    foreach (bucket_rows[i])
      records.push_back('{make_address(bucket_rows[i], 16 * i), source.nonzero_mask(), 1'b0});
    records.push_back(marker_record(0, 0, 32'h0));
    expected = predict(records);
    queue_records(records, 0);
    collect_pattern("one-cycle spacing", words, 50.0e3);
    check_words("one-cycle spacing", expected, words, result);
    expect_spills("one-cycle spacing", expected, result);
  endtask

  // The same sequences leave the FIFO every two cycles: a sweep held up by
  // eg_ready keeps them waiting, and records behind them push them out of the window
  task automatic buckets_two_cycle();
    random_source source;
    record_t      stall [$];
    record_t      records [$];
    int           rows [$];
    pattern_t     expected;
    bit [63:0]    words [$];
    pattern_check result;
    int           bucket_rows [16] = '{40, 44, 40, 40, 44, 48, 40, 60, 60, 60, 60, 60, 60, 60, 60, 60};

    source = new(42);
    row_range(rows, 130, 24, 5);
    add_scattered(stall, rows, 7, source);
    stall.push_back(marker_record(0, 0, 32'h0));

    foreach (bucket_rows[i])
      records.push_back('{make_address(bucket_rows[i], 16 * i + 1), source.nonzero_mask(), 1'b0});
    row_range(rows, 300, 20, 1);
    add_scattered(records, rows, 3, source);
    records.push_back(marker_record(0, 0, 32'h0));
    expected = predict(records);

    ready_level = 1'b0;
    queue_records(stall, 0);
    wait_ingress_idle();
    #500;
    queue_records(records, 0);
    wait_ingress_idle();
    #300;
    ready_level = 1'b1;
    expect_pattern("stalled sweep", predict(stall));
    collect_pattern("two-cycle spacing", words, 50.0e3);
    check_words("two-cycle spacing", expected, words, result);
    expect_spills("two-cycle spacing", expected, result);
  endtask

  // Bucket 300 drains with the link free, which leaves the pointer at 301.
  // With eg_ready low, 450 fills, then 480 and after it 100. Whenever the
  // drain chooses, 480 is the lowest full bucket at or above the pointer, so
  // the order must be 300, 450, 480 and, after the wrap, 100.
  task automatic buckets_drain_order();
    random_source source;
    record_t      records [$];
    record_t      part [$];
    int           rows [$];
    int           filler_row;
    bit [63:0]    words [$];
    pattern_t     expected;
    pattern_check result;
    int           drained [$];
    int           order [$] = '{300, 450, 480, 100};
    int           stored;
    int           bucket_rows [3][$] = '{'{300}, '{450}, '{480, 100}};

    source = new(43);
    filler_row = 320;
    for (int step = 0; step < 3; step++) begin
      part.delete();
      foreach (bucket_rows[step][b])
        for (int s = 0; s < SLOTS; s++)
          part.push_back('{make_address(bucket_rows[step][b], 4 * s), source.nonzero_mask(), 1'b0});
      // One filler more than the window holds pushes the bucket runs out and closes the last one
      row_range(rows, filler_row, MERGE_ENTRIES + 1);
      filler_row += MERGE_ENTRIES + 1;
      add_scattered(part, rows, 9, source);
      records = {records, part};

      queue_records(part, 0);
      wait_ingress_idle();
      if (step == 0) begin
        wait_for_words("drain of 300", SLOTS, 20.0e3);
        ready_level = 1'b0;
      end
      #1500;
    end
    ready_level = 1'b1;
    wait_for_words("drains", 4 * SLOTS, 20.0e3);

    records.push_back(marker_record(0, 0, 32'h0));
    queue_record(records[records.size() - 1], 0);
    expected = predict(records);
    collect_pattern("drain order", words, 50.0e3);
    check_words("drain order", expected, words, result);
    stored = 0;
    foreach (words[i])
      if (!word_spilled(words[i])) begin
        if (stored % SLOTS == 0 && drained.size() < 4)
          drained.push_back(word_row(words[i]));
        stored++;
      end
    if (drained != order)
      fail($sformatf("drain order %s, expected 300 450 480 100", row_list(drained)));
  endtask

  // One bucket in each group of 32 rows fills, from group 15 down to group 0, and each
  // fills about 800 ns after the one before, when that one has drained. From group 14 on
  // the only full bucket lies below the drain pointer, so every drain wraps.
  task automatic buckets_wrap_order();
    random_source source;
    record_t      records [$];
    int           rows [$];
    bit [63:0]    words [$];
    pattern_t     expected;
    pattern_check result;
    int           order [$];
    int           drained [$];
    int           stored;

    source = new(45);
    for (int group = 15; group >= 0; group--) begin
      order.push_back(32 * group + (7 * group + 3) % 32);
      for (int s = 0; s < SLOTS; s++)
        records.push_back('{make_address(order[$], 4 * s), source.nonzero_mask(), 1'b0});
    end

    // Fillers in rows 0, 32, ... 480 push the last buckets out of the window at the same pace
    row_range(rows, 0, 16, 32);
    add_scattered(records, rows, 9, source);
    row_range(rows, 0, 16, 32);
    add_scattered(records, rows, 11, source);
    queue_records(records, 8);
    wait_for_words("wrapping drains", 16 * SLOTS, 30.0e3);

    records.push_back(marker_record(0, 0, 32'h0));
    queue_record(records[$], 0);
    expected = predict(records);
    collect_pattern("wrapping drains", words, 50.0e3);
    check_words("wrapping drains", expected, words, result);
    stored = 0;
    foreach (words[i])
      if (!word_spilled(words[i])) begin
        if (stored % SLOTS == 0 && drained.size() < 16)
          drained.push_back(word_row(words[i]));
        stored++;
      end
    if (drained != order)
      fail($sformatf("wrapping drain order %s, expected %s", row_list(drained), row_list(order)));
  endtask

  // Merge window hazards with sequential semantics
  function automatic void hazard_records(ref record_t records [$], input int base_row, random_source source);
    // The window fills and one record more evicts the oldest, which the next record then misses
    for (int i = 0; i < MERGE_ENTRIES + 1; i++)
      records.push_back('{make_address(base_row + i, 100), source.nonzero_mask(), 1'b0});
    records.push_back('{make_address(base_row, 100), source.nonzero_mask(), 1'b0});

    // Zero masks take no entry and evict nothing, so base_row + 2 is still there
    records.push_back('{make_address(base_row + 5, 100), 32'h0, 1'b0});
    records.push_back('{make_address(base_row + 40, 100), 32'h0, 1'b0});
    records.push_back('{make_address(base_row + 2, 100), 32'h0000_0100, 1'b0});

    // ORing makes the masks equal, so three addresses compress into one run
    records.push_back('{make_address(base_row + 20, 200), 32'h0000_00F0, 1'b0});
    records.push_back('{make_address(base_row + 20, 201), 32'h0000_0030, 1'b0});
    records.push_back('{make_address(base_row + 20, 202), 32'h0000_00F0, 1'b0});
    records.push_back('{make_address(base_row + 20, 201), 32'h0000_00C0, 1'b0});
    records.push_back('{make_address(base_row + 20, 201), 32'h0000_0080, 1'b0});

    // The end-of-pattern record ORs into its own entry before the flush
    records.push_back('{make_address(base_row + 20, 202), 32'h0000_0001, 1'b1});
  endfunction

  task automatic run_buckets();
    random_source source;
    record_t      records [$];

    start_chip();
    buckets_one_cycle();
    buckets_two_cycle();
    buckets_drain_order();
    buckets_wrap_order();

    source = new(44);
    hazard_records(records, 60, source);
    queue_records(records, 0);
    expect_pattern("merge hazards", predict(records));

    // Each record is followed at once by a repeat of its address, which ORs into its entry.
    // Sixty such pairs, more than twice the window, with column bit 9 alternating.
    records.delete();
    for (int i = 0; i < 60; i++) begin
      records.push_back('{make_address(100 + i, i % 2 == 0 ? 88 : 600), source.nonzero_mask(), 1'b0});
      records.push_back('{make_address(100 + i, i % 2 == 0 ? 88 : 600), source.nonzero_mask(), 1'b0});
    end
    records.push_back(marker_record(0, 0, 32'h0));
    queue_records(records, 0);
    expect_pattern("repeated addresses", predict(records));

    // A run stops at 64 addresses and at the end of a row
    records.delete();
    add_run(records, 7, 100, 70, 32'h0000_0F0F);
    add_run(records, 8, 32'h7FFD, 3, 32'h0000_0F0F);
    add_run(records, 9, 0, 3, 32'h0000_0F0F);
    add_run(records, 9, 3, 64, 32'h0000_0F0F);

    // The next column of the next row is not the next address, so these are three runs
    records.push_back('{make_address(12, 40), 32'h0000_0F0F, 1'b0});
    records.push_back('{make_address(13, 41), 32'h0000_0F0F, 1'b0});
    records.push_back('{make_address(14, 42), 32'h0000_0F0F, 1'b0});
    records.push_back(marker_record(9, 67, 32'h0000_0F0F));
    queue_records(records, 0);
    expect_pattern("compressor limits", predict(records));
    final_checks(0);
  endtask

  // Two buckets fill with the link held, so the drain of the second one waits for the
  // host. Runs to other buckets keep arriving meanwhile, and the last four written
  // before the host lets go land in bank 0. The drained buckets move through all eight
  // rows mod 8 over the rounds, so in some round the waiting drain read is on bank 0
  // too, and it must still read its own bucket once the link frees.
  task automatic drain_meets_writes();
    random_source source;
    record_t      records [$];
    record_t      round [$];
    int           first_row;
    int           other_row;
    int           last_written;

    source = new(52);
    other_row = 1;
    for (int round_number = 0; round_number < SLOTS; round_number++) begin
      round.delete();
      first_row = 384 + 17 * round_number;
      for (int row = first_row; row < first_row + 2; row++)
        for (int s = 0; s < SLOTS; s++)
          round.push_back('{make_address(row, 4 * s), source.nonzero_mask(), 1'b0});

      // The window keeps the last MERGE_ENTRIES records and the compressor the run of
      // the one before them, so the last record written comes just ahead of those.
      // A bucket's first run goes to bank row mod 8.
      last_written = 2 * SLOTS + 12 - 1;
      while (round.size() < last_written + MERGE_ENTRIES + 2) begin
        if (round.size() > last_written - 4 && round.size() <= last_written) begin
          round.push_back('{make_address(8 * (4 * round_number + last_written - round.size()), 21),
                            source.nonzero_mask(), 1'b0});
        end else begin
          round.push_back('{make_address(other_row, 21), source.nonzero_mask(), 1'b0});
          other_row += other_row % SLOTS == SLOTS - 1 ? 2 : 1;
        end
      end
      records = {records, round};

      ready_level = 1'b0;
      queue_records(round, 0);
      wait_ingress_idle();
      #1000;
      ready_level = 1'b1;
      wait_for_words($sformatf("drains of round %0d", round_number), 2 * SLOTS * (round_number + 1), 20.0e3);
    end

    records.push_back(marker_record(0, 0, 32'h0));
    queue_record(records[$], 0);
    expect_pattern("drain reads among writes", predict(records));
  endtask

  // Every run meets the bank of the run before it, then drain reads meet writes

  task automatic run_conflict();
    random_source source;
    record_t      records [$];

    source = new(51);
    start_chip();
    // Rows 0, 8, ... 504 share bank (row + slot) mod 8 = slot
    for (int slot = 0; slot < 4; slot++)
      for (int row = 0; row < ROWS; row += SLOTS)
        records.push_back('{make_address(row, 40 * slot), source.nonzero_mask(), 1'b0});
    records[records.size() - 1].last = 1'b1;
    queue_records(records, 0);
    expect_pattern("bank conflicts", predict(records));

    drain_meets_writes();
    final_checks(0);
  endtask

  // A drain's clear against a late run to the same bucket

  // Eight runs fill bucket 256 and the drain starts on it. A ninth run to it follows, behind
  // some flood runs and a gap run. All of them wait in the merge window until the zero-mask
  // end-of-pattern record flushes it, so from the eighth run on they reach the sorter one a cycle.

  // The eighth run, the flood, the gap and the ninth run must all be in the window at the flush
  localparam int RACE_ROW = 256;
  localparam int RACE_FLOOD = 18;
  localparam int RACE_FREE_GAPS = MERGE_ENTRIES - 2;
  localparam int RACE_FLOOD_GAPS = MERGE_ENTRIES - RACE_FLOOD - 2;

  function automatic bit [63:0] race_records(ref record_t records [$], input int flood, input int gap,
                                             random_source source);
    bit [31:0] mask;

    records.delete();
    for (int s = 0; s < SLOTS; s++)
      records.push_back('{make_address(RACE_ROW, 4 * s), source.nonzero_mask(), 1'b0});

    // Flood runs take slot 0 of empty buckets in bank 7, which holds the last slot of bucket 256
    for (int i = 0; i < flood; i++)
      records.push_back('{make_address(7 + 8 * i, 11), source.nonzero_mask(), 1'b0});

    // The gap is one run of consecutive addresses, which delays the ninth run by one cycle per
    // record and writes a single bank
    mask = source.nonzero_mask();
    for (int k = 0; k < gap; k++)
      records.push_back('{make_address(136, 300 + k), mask, 1'b0});

    mask = source.nonzero_mask();
    records.push_back('{make_address(RACE_ROW, 200), mask, 1'b0});
    records.push_back(marker_record(0, 0, 32'h0));
    return make_run_word(make_address(RACE_ROW, 200), 1, mask);
  endfunction

  task automatic race_attempt(int flood, int gap, random_source source, output bit spilled);
    record_t      records [$];
    bit [63:0]    ninth;
    bit [63:0]    words [$];
    pattern_check result;
    string        name;

    name = $sformatf("flood %0d gap %0d", flood, gap);
    ninth = race_records(records, flood, gap, source);
    queue_records(records, 0);
    collect_pattern(name, words, 50.0e3);
    check_words(name, predict(records), words, result);
    spilled = 1'b0;
    foreach (words[i])
      if ({1'b0, words[i][62:0]} == ninth)
        spilled = word_spilled(words[i]);
    if (spilled)
      $display("%0t %s: ninth run spilled", $time, name);
    else
      $display("%0t %s: ninth run stored", $time, name);
  endtask

  task automatic run_drain_race();
    random_source source;
    bit           spilled;
    int           first_stored;

    source = new(81);
    start_chip();

    // Free drain. The gaps carry the ninth run across the drain's whole read of the bucket. It
    // spills while the bucket is full, and once a gap lets the clear land first, longer gaps must too.
    first_stored = -1;
    for (int gap = 0; gap <= RACE_FREE_GAPS; gap++) begin
      race_attempt(0, gap, source, spilled);
      if (gap == 0 && !spilled)
        fail("free drain: the ninth run right behind the eighth did not spill");
      if (spilled && first_stored >= 0)
        fail($sformatf("free drain gap %0d: the ninth run spilled, although gap %0d stored it", gap,
                       first_stored));
      if (!spilled && first_stored < 0)
        first_stored = gap;
    end
    $display("%0t free drain: the ninth run is stored from gap %0d on", $time, first_stored);
    if (first_stored < 0 || first_stored > RACE_FLOOD)
      fail($sformatf("free drain: the ninth run is stored from gap %0d on, expected 1 to %0d", first_stored,
                     RACE_FLOOD));

    // Flooded drain. The port rules let the ninth run spill until the bucket is emptied, so the
    // free drain cannot tell a late clear from a run that missed it. Here the flood pins the clear.
    // A bank write wins over a drain read, so the read of the last slot, which the free drain shows
    // is asked for within the flood, waits until the cycle after the last flood run. With two gap
    // records or more the ninth run reads the directory in that cycle or later and must take slot 0.
    for (int gap = 0; gap <= RACE_FLOOD_GAPS; gap++) begin
      race_attempt(RACE_FLOOD, gap, source, spilled);
      if (gap == 0 && !spilled)
        fail("flooded drain: the ninth run right behind the flood did not spill");
      if (gap >= 2 && spilled)
        fail($sformatf("flooded drain gap %0d: the ninth run spilled into a bucket whose last slot was read first",
                       gap));
    end
    final_checks(0);
  endtask

  // End of pattern with the gap and with records sent early

  task automatic run_eop();
    random_source source;
    record_t      records [$];
    record_t      burst [$];
    record_t      last_record;
    int           rows [$];
    int           accepted;
    bit [31:0]    value;

    source = new(61);
    start_chip();

    // A pattern with no fail gives a marker alone
    records.push_back(marker_record(44, 44, 32'h0));
    queue_records(records, 0);
    expect_pattern("empty pattern", predict(records));
    records.delete();

    // Host waits for the marker
    row_range(rows, 1, 150, 3);
    add_scattered(records, rows, 2, source);
    row_range(rows, 4, 40, 9);
    add_scattered(records, rows, 50, source);
    records.push_back(marker_record(500, 9, 32'h0000_0003));
    queue_records(records, 0);
    expect_pattern("with gap", predict(records));

    // Host sends the next pattern at once, beyond the FIFO
    records.delete();
    row_range(rows, 0, 200, 2);
    add_scattered(records, rows, 12, source);
    records.push_back(marker_record(510, 12, 32'h0000_0010));
    row_range(rows, 7, 170, 3);
    add_scattered(burst, rows, 700, source);
    last_record = marker_record(1, 2000, 32'h0000_0400);
    queue_records(records, 0);
    queue_records(burst, 0);
    queue_record(last_record, 0);
    wait_ingress_idle();
    #500;
    if (irq !== 1'b1)
      fail($sformatf("irq is %b after records were dropped", irq));
    expect_register(REG_STATUS, 32'h8, 32'h8);
    expect_pattern("swept pattern", predict(records));
    expect_early_pattern("early pattern", burst, last_record, accepted);

    // The drop flag outlives a core reset, which only holds irq low
    spi_write(REG_CTRL, CTRL_CORE_RESET);
    #100;
    if (irq !== 1'b0)
      fail("irq high while the core is in reset");
    expect_register(REG_STATUS, 32'h9, 32'h9);
    spi_write(REG_CTRL, 32'h0);
    #300;
    if (irq !== 1'b1)
      fail("irq did not return after the core reset");

    spi_write(REG_CTRL, CTRL_IRQ_CLEAR);
    #200;
    if (irq !== 1'b0)
      fail("irq still set after irq_clear");
    expect_register(REG_STATUS, 32'h0, 32'hC);

    // A pattern of one end-of-pattern record follows right behind the last one, while a drain
    // held up by the host delays the sweep. The record may enter the window before the merge is
    // held, but its run must not leave before the marker word.
    ready_level = 1'b0;
    records.delete();
    for (int s = 0; s < SLOTS; s++)
      records.push_back('{make_address(90, 6 * s), source.nonzero_mask(), 1'b0});
    row_range(rows, 300, 16, 5);
    add_scattered(records, rows, 17, source);
    records.push_back(marker_record(0, 0, 32'h0));
    queue_records(records, 0);
    queue_record(marker_record(450, 450, 32'h0000_0900), 0);
    wait_ingress_idle();
    #2000;
    ready_level = 1'b1;
    expect_pattern("before a one-record pattern", predict(records));
    records.delete();
    records.push_back(marker_record(450, 450, 32'h0000_0900));
    expect_pattern("one-record pattern", predict(records));
    final_checks(burst.size() - accepted);
  endtask

  // eg_ready random and held low

  task automatic run_backpressure();
    random_source source;
    record_t      records [$];
    int           cursor [8];
    int           row;
    int           length;
    bit [31:0]    mask;

    source = new(seed * 7919 + 3);
    ready_source = new(seed);
    foreach (cursor[i])
      cursor[i] = source.below(100);
    while (records.size() < 500) begin
      row = source.below(8);
      length = 2 + source.below(4);
      mask = source.nonzero_mask();
      add_run(records, 100 + row, cursor[row], length, mask);
      cursor[row] += length + 1 + source.below(3);
    end
    records[records.size() - 1].last = 1'b1;

    start_chip();
    ready_percent = 70;
    ready_random = 1'b1;
    queue_records(records, 3);
    fork
      expect_pattern("backpressure", predict(records));
      begin
        #5000;
        ready_random = 1'b0;
        ready_level = 1'b0;
        #2000;
        ready_random = 1'b1;
        #8000;
        ready_random = 1'b0;
        #3000;
        ready_random = 1'b1;
      end
    join
    ready_random = 1'b0;
    ready_level = 1'b1;

    // With the link held, four full buckets wait and twelve more runs for
    // them spill until the spill queue holds the pipeline back
    records.delete();
    for (int row = 30; row < 34; row++)
      for (int s = 0; s < SLOTS; s++)
        records.push_back('{make_address(row, 4 * s), source.nonzero_mask(), 1'b0});
    for (int k = 0; k < 12; k++)
      records.push_back('{make_address(30 + k % 4, 100 + 4 * k), source.nonzero_mask(), 1'b0});
    for (int k = 0; k < 20; k++)
      records.push_back('{make_address(400 + k, 7), source.nonzero_mask(), 1'b0});
    records.push_back(marker_record(0, 0, 32'h0));
    ready_level = 1'b0;
    queue_records(records, 0);
    wait_ingress_idle();
    #3000;
    ready_level = 1'b1;
    expect_pattern("spill pressure", predict(records));

    // One bucket fills and every later run of the pattern spills into it, so with the link
    // held the spill queue fills and the sorter stops taking runs while the last runs and
    // the flush are still on their way. The number of runs moves where the flush waits.
    for (int extra = 12; extra <= 18; extra++) begin
      records.delete();
      for (int s = 0; s < SLOTS + extra; s++)
        records.push_back('{make_address(200 + extra, 5 * s), source.nonzero_mask(), 1'b0});
      records.push_back(marker_record(0, 0, 32'h0));
      ready_level = 1'b0;
      queue_records(records, 0);
      wait_ingress_idle();
      #1500;
      ready_level = 1'b1;
      expect_pattern($sformatf("%0d runs after a full bucket", extra), predict(records));
    end

    // Every bank read register full with the link held
    stall_full_reads(0, source);
    stall_full_reads(1, source);
    final_checks(0);
  endtask

  // Registers, descrambler set-up and irq

  task automatic run_spi();
    random_source source;
    bit [4:0]     select [24];
    bit [31:0]    value;
    bit [31:0]    ignored;
    record_t      records [$];
    record_t      stall [$];
    record_t      burst [$];
    record_t      last_record;
    int           rows [$];
    int           accepted;
    bit [6:0]     unlisted [8] = '{7'h07, 7'h0E, 7'h0F, 7'h10, 7'h40, 7'h48, 7'h4C, 7'h7F};
    bit [6:0]     stored [7] = '{REG_CTRL, REG_DESC_SEL0, REG_DESC_SEL0 + 7'd1, REG_DESC_SEL0 + 7'd2,
                                 REG_DESC_SEL0 + 7'd3, REG_DESC_XOR, 7'h7F};
    bit [31:0]    patterns [2] = '{32'hFFFF_FFFF, 32'h5555_5555};
    bit [31:0]    expected;
    spi_model     reference;

    source = new(71);
    start_chip();

    // Reset values
    expect_register(REG_ID, CHIP_ID);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_DROPPED, 32'h0);
    expect_register(REG_HALF_DROPPED, 32'h0);
    expect_register(REG_SPILLED, 32'h0);
    expect_register(REG_PATTERNS, 32'h0);
    for (int k = 0; k < 4; k++) begin
      value = '0;
      for (int j = 0; j < 6; j++)
        value[5 * j +: 5] = 5'(6 * k + j);
      expect_register(REG_DESC_SEL0 + 7'(k), value);
    end
    expect_register(REG_DESC_XOR, 32'h0);
    expect_register(REG_MBIST, 32'h0);
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0);

    // Writes to read-only and unlisted addresses change nothing
    spi_write(REG_ID, 32'h0);
    expect_register(REG_ID, CHIP_ID);
    spi_write(REG_DROPPED, 32'hFFFF_FFFF);
    expect_register(REG_DROPPED, 32'h0);
    spi_write(REG_PATTERNS, 32'hFFFF_FFFF);
    expect_register(REG_PATTERNS, 32'h0);
    spi_write(7'h07, 32'hFFFF_FFFF);
    expect_register(7'h07, 32'h0);

    // Bit 6 of the address is decoded, so 0x48 and 0x4C are not DESC_SEL0 and DESC_XOR
    spi_write(7'h48, 32'h3FFF_FFFF);
    expect_register(REG_DESC_SEL0, 32'h0A41_8820);
    spi_write(7'h4C, 32'h00FF_FFFF);
    expect_register(REG_DESC_XOR, 32'h0);
    spi_write(REG_DESC_SEL0, 32'h1234_5678);
    expect_register(7'h48, 32'h0);
    expect_register(REG_DESC_SEL0, 32'h1234_5678);

    // A frame cut short writes nothing
    spi_frame(1'b1, REG_DESC_XOR, 32'h00FF_FFFF, ignored, 39);
    expect_register(REG_DESC_XOR, 32'h0);

    // Edges after the 40th change nothing
    spi_frame(1'b1, REG_DESC_XOR, 32'h0012_3456, ignored, 44);
    expect_register(REG_DESC_XOR, 32'h0012_3456);

    // Field widths
    spi_write(REG_DESC_XOR, 32'hFFFF_FFFF);
    expect_register(REG_DESC_XOR, 32'h00FF_FFFF);
    spi_write(REG_DESC_SEL0 + 7'd3, 32'hFFFF_FFFF);
    expect_register(REG_DESC_SEL0 + 7'd3, 32'h3FFF_FFFF);

    // Every stored bit against the model. Odd addresses and patterns with bit 0 set keep spi_mosi high
    // at the 8th and the 40th edge of the frame.
    reference = new();
    foreach (patterns[p])
      foreach (stored[i]) begin
        spi_write(stored[i], patterns[p]);
        void'(reference.frame(1'b1, stored[i], patterns[p]));
        spi_read(stored[i], value);
        expected = reference.frame(1'b0, stored[i], 32'h0);
        if (value != expected)
          fail($sformatf("register %h reads %h after a write of %h, the model gives %h", stored[i], value,
                         patterns[p], expected));
      end
    spi_write(REG_CTRL, 32'h0);

    // Domain resets and their status, irq_clear reads 0
    spi_write(REG_CTRL, CTRL_CORE_RESET);
    expect_register(REG_CTRL, CTRL_CORE_RESET);
    expect_register(REG_STATUS, 32'h1, 32'h3);
    spi_write(REG_CTRL, CTRL_INGRESS_RESET);
    expect_register(REG_CTRL, CTRL_INGRESS_RESET);
    expect_register(REG_STATUS, 32'h2, 32'h3);
    spi_write(REG_CTRL, CTRL_IRQ_CLEAR | CTRL_CORE_RESET);
    expect_register(REG_CTRL, CTRL_CORE_RESET);
    spi_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_STATUS, 32'h0, 32'h3);

    // Bits 0 and 1 swap, the column bits above them reverse, the row bits
    // rotate and physical bit 23 comes from select 27, which gives 0
    select[0] = 5'd1;
    select[1] = 5'd0;
    for (int i = 2; i < 15; i++)
      select[i] = 5'(16 - i);
    for (int i = 15; i < 23; i++)
      select[i] = 5'(15 + (i - 15 + 3) % 8);
    select[23] = 5'd27;
    configure_descrambler(select, 24'h81_2403);

    // Logical runs break apart or stay together depending on the bits they cross
    add_run(records, 3, 0, 8, 32'h0000_0011);
    add_run(records, 3, 8192, 6, 32'h0000_0022);
    add_run(records, 300, 4, 2, 32'h0000_0033);
    add_run(records, 300, 0, 4, 32'h0000_0033);
    hazard_records(records, 120, source);
    records[records.size() - 1].last = 1'b0;
    row_range(rows, 40, 20, 13);
    add_scattered(records, rows, 77, source);
    records.push_back(marker_record(2, 3, 32'h0000_0044));
    queue_records(records, 0);
    expect_pattern("descrambled", predict(records));

    // Sweep busy, drops, the drop flag and irq_clear
    ready_level = 1'b0;
    row_range(rows, 10, 30, 11);
    add_scattered(stall, rows, 5, source);
    stall.push_back(marker_record(0, 0, 32'h0));
    queue_records(stall, 0);
    wait_ingress_idle();
    #1000;
    expect_register(REG_STATUS, 32'h4, 32'hC);
    row_range(rows, 20, 140, 3);
    add_scattered(burst, rows, 40, source);
    last_record = marker_record(3, 3, 32'h0000_0300);
    queue_records(burst, 0);
    queue_record(last_record, 0);
    wait_ingress_idle();
    #500;
    if (irq !== 1'b1)
      fail($sformatf("irq is %b after records were dropped", irq));
    expect_register(REG_STATUS, 32'hC, 32'hC);
    spi_write(REG_CTRL, CTRL_IRQ_CLEAR);
    #200;
    if (irq !== 1'b0)
      fail("irq still set after irq_clear");
    expect_register(REG_STATUS, 32'h4, 32'hC);
    expect_register(REG_CTRL, 32'h0);

    // The FIFO is still full, so each record below is dropped and sets the flag again. The
    // flag then holds through later frames until the next clear.
    for (int drop = 0; drop < 2; drop++) begin
      queue_record('{make_address(6, 60 + drop), 32'h0000_0600, 1'b0}, 0);
      wait_ingress_idle();
      #500;
      if (irq !== 1'b1)
        fail($sformatf("irq is %b after drop %0d that followed irq_clear", irq, drop));
      expect_register(REG_STATUS, 32'hC, 32'hC);
      if (irq !== 1'b1)
        fail($sformatf("irq is %b after a frame that followed drop %0d", irq, drop));
      spi_write(REG_CTRL, CTRL_IRQ_CLEAR);
      #200;
      if (irq !== 1'b0)
        fail($sformatf("irq still set after the irq_clear that followed drop %0d", drop));
    end
    expect_register(REG_STATUS, 32'h4, 32'hC);

    ready_level = 1'b1;
    expect_pattern("stalled sweep", predict(stall));
    expect_early_pattern("early pattern", burst, last_record, accepted);
    expect_register(REG_STATUS, 32'h0, 32'h4);
    final_checks(burst.size() - accepted + 2);
  endtask

  // March C- on every SRAM port

  task automatic run_mbist();
    realtime limit;
    realtime first_fail;
    int      polls;
    int      fail_polls;
    start_chip();
    if (eg_data[9] !== 1'b0)
      fail($sformatf("MBIST done is %b right after reset", eg_data[9]));

    // Done within 60,000 clk cycles of the core leaving reset
    limit = $realtime + 60000.0 * clk_period_ns;
    polls = 0;
    fail_polls = 0;
    while (eg_data[9] !== 1'b1 && $realtime < limit) begin
      polls++;
      if (eg_data[8] !== 1'b0) begin
        if (fail_polls == 0) begin
          first_fail = $realtime;
          fail($sformatf("MBIST fail is %b before done", eg_data[8]));
        end
        fail_polls++;
      end
      #(10 * clk_period_ns);
    end
    if (fail_polls > 0)
      $display("%0t MBIST fail was not 0 at %0d of %0d polls before done, first at %0t", $time, fail_polls, polls,
               first_fail);
    if (eg_data[9] !== 1'b1) begin
      fail("MBIST not done within 60,000 clk cycles");
      return;
    end
    $display("%0t MBIST done", $time);

    // The macros are handed back before done rises, and every BIST stage stops a few edges later
    #200;
    clear_clock_gates();
    #800;
    check_clock_gates_still("after MBIST", 1'b1);
    if (eg_data[9:8] !== 2'b10)
      fail($sformatf("MBIST done and fail are %b after the test", eg_data[9:8]));
    expect_register(REG_MBIST, 32'h0001_0000);
    expect_register(REG_STATUS, 32'h10);
    check_sram_ports("MBIST", 1'b1);
  endtask

  // eg_ready held low over a queue of full buckets

  // Five buckets fill in ascending row order while the host takes no beat. Their 40 runs are far
  // more than the egress buffer and the eight bank read registers hold, so the drain ends up with
  // every read register full and the next full bucket waiting. Each bucket fills before the one
  // above it, so whenever the drain chooses, the buckets must leave in row order.
  task automatic stall_full_reads(int round_number, random_source source);
    record_t      records [$];
    int           rows [$];
    int           full_rows [$];
    int           drained [$];
    int           stored;
    bit [63:0]    words [$];
    pattern_check result;
    string        name;

    name = $sformatf("stall round %0d", round_number);
    full_rows = '{37, 90, 155, 284, 413};
    foreach (full_rows[b])
      full_rows[b] += 3 * round_number;

    // Full buckets, then partly filled ones for the sweep
    foreach (full_rows[b])
      for (int s = 0; s < SLOTS; s++)
        add_run(records, full_rows[b], 6 * s, 1 + (s + b) % 3, source.nonzero_mask());
    for (int k = 0; k < 3; k++)
      add_run(records, 20, 100 + 8 * k, 2, source.nonzero_mask());
    for (int k = 0; k < 7; k++)
      add_run(records, 470, 40 * k, 1 + k % 2, source.nonzero_mask());

    // One filler more than the window holds closes the last bucket run
    row_range(rows, 300, MERGE_ENTRIES + 1);
    add_scattered(records, rows, 9, source);

    ready_level = 1'b0;
    queue_records(records, 0);
    wait_ingress_idle();
    #3000;
    if (eg_valid !== 1'b1)
      fail($sformatf("%s: eg_valid is %b with full buckets waiting", name, eg_valid));
    if (egress_words.size() != 0 || beat_index != 0)
      fail($sformatf("%s: beats were taken with eg_ready low", name));

    // Hold the link well past the point where the read side is full
    #3000;
    if (round_number == 0) begin
      ready_level = 1'b1;
    end else begin
      ready_percent = 40;
      ready_random = 1'b1;
    end
    wait_for_words(name, full_rows.size() * SLOTS, 30.0e3);
    ready_random = 1'b0;
    ready_level = 1'b1;

    records.push_back(marker_record(0, 0, 32'h0));
    queue_record(records[$], 0);
    collect_pattern(name, words, 50.0e3);
    check_words(name, predict(records), words, result);

    stored = 0;
    foreach (words[i])
      if (!word_spilled(words[i]) && !word_is_marker(words[i])) begin
        if (stored % SLOTS == 0 && drained.size() < full_rows.size())
          drained.push_back(word_row(words[i]));
        stored++;
      end
    if (drained != full_rows)
      fail($sformatf("%s: drain order %s, expected %s", name, row_list(drained), row_list(full_rows)));
  endtask
