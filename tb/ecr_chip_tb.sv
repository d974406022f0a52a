`timescale 1ns/1ps

// Self-checking top-level testbench of the ECR chip
module ecr_chip_tb;

  import ecr_model_pkg::*;
  import ecr_check_pkg::*;

  localparam real ING_PERIOD_NS = 10.0;
  localparam real SPI_HALF_NS = 20.0;
  localparam int MERGE_ENTRIES = 24;

  // Chip pins
  logic        clk;
  logic        rst_n;
  logic        ing_clk;
  logic        ing_valid;
  logic [31:0] ing_data;
  wire         eg_clk;
  wire         eg_valid;
  wire  [15:0] eg_data;
  logic        eg_ready;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic [1:0]  test_mode;
  logic        scan_en;
  wire         irq;

  ecr_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ing_clk   (ing_clk),
    .ing_valid (ing_valid),
    .ing_data  (ing_data),
    .eg_clk    (eg_clk),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_ready  (eg_ready),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq)
  );

  // Run selection
  string test_name;
  bit    sram_pins;
  int    seed = 1;
  real   clk_period_ns = 8.696;
  real   watchdog_ns = 400.0e3;

  // Plusargs and pins at time 0
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.696;
    sram_pins = $test$plusargs("sram_pins");
    $timeformat(-9, 1, " ns", 0);

    clk = 1'b0;
    ing_clk = 1'b0;
    rst_n = 1'b1;
    ing_valid = 1'b0;
    ing_data = '0;
    eg_ready = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    test_mode = test_name == "mbist" ? 2'b10 : 2'b00;
    scan_en = 1'b0;

    run_selected();
    finish_bench();
  end

  // Clocks start once time 0 has settled, ing_clk a little after clk. In capture the three test clocks
  // on the SPI pins follow clk in the same process, so every group sees its edge in the same time step.
  // In shift the scan task drives all four pins itself and the generator leaves clk alone.
  typedef enum {
    CLOCKS_FUNCTIONAL,
    CLOCKS_CAPTURE,
    CLOCKS_SHIFT
  } clock_plan_t;

  clock_plan_t clock_plan = CLOCKS_FUNCTIONAL;

  initial begin
    #1;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (clock_plan != CLOCKS_SHIFT)
          clk = ~clk;
        if (clock_plan == CLOCKS_CAPTURE)
          {spi_sclk, spi_cs_n, spi_mosi} = {3{clk}};
      end
      begin
        #0.37;
        forever #(ING_PERIOD_NS / 2.0) ing_clk = ~ing_clk;
      end
    join_none
  end

  // Assertions in the design count from the release of the run's own reset, the second one. Before it
  // a start from random register values breaks their invariants, and even those qualified with a local
  // reset see that reset at a random level.
  initial begin
    $assertoff(0, dut);
    #1;
    repeat (2) begin
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
    end
    $asserton(0, dut);
  end

  // Failures and the last line

  string failures [$];

  function automatic void fail(string text);
    $display("ERROR %0t [%s] %s", $time, test_name, text);
    failures.push_back(text);
  endfunction

  task automatic finish_bench();
    if (failures.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures, first: %s", test_name, failures.size(), failures[0]);
    $finish;
  endtask

  initial begin
    #1;
    watchdog_ns = test_name == "mbist" ? 1.0e6 : 400.0e3;
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // Ingress driver: one beat per ing_clk cycle from the queue, changed 2 ns
  // after the rising edge, inside the 4.5 ns input budget. In scan mode the
  // ingress runs on a test clock, so the beats follow clk instead.

  typedef struct {
    bit        valid;
    bit [31:0] data;
    int        mark;
  } beat_t;

  beat_t   beat_queue [$];
  realtime mark_time [int];
  beat_t   beat;
  bit      ingress_on_clk = 1'b0;

  initial forever begin
    if (ingress_on_clk)
      @(posedge clk);
    else
      @(posedge ing_clk);
    #2;
    if (beat_queue.size() > 0) begin
      beat = beat_queue.pop_front();
      ing_valid = beat.valid;
      if (beat.valid)
        ing_data = beat.data;
      if (beat.mark != 0)
        mark_time[beat.mark] = $realtime;
    end else begin
      ing_valid = 1'b0;
    end
  end

  function automatic void queue_record(record_t record, int gap_before, int mark = 0);
    repeat (gap_before)
      beat_queue.push_back('{1'b0, 32'd0, 0});
    beat_queue.push_back('{1'b1, ingress_beat(record, 0), mark});
    beat_queue.push_back('{1'b1, ingress_beat(record, 1), 0});
  endfunction

  function automatic void queue_records(record_t records [$], int gap_before);
    foreach (records[i])
      queue_record(records[i], gap_before);
  endfunction

  task automatic wait_ingress_idle();
    while (beat_queue.size() > 0)
      @(posedge ing_clk);
    repeat (2)
      @(posedge ing_clk);
  endtask

  // Egress: eg_ready changes 1 ns after an eg_clk rising edge, and the
  // pins are sampled at the falling edge, half a cycle before the edge that
  // transfers them

  bit      monitor_on = 1'b0;
  bit      ready_random = 1'b0;
  bit      ready_level = 1'b1;
  int      ready_percent = 100;
  random_source ready_source;

  int        beat_index = 0;
  bit [63:0] word_shift = '0;
  bit        hold_pending = 1'b0;
  bit [15:0] held_data = '0;
  bit [63:0] egress_words [$];
  bit        egress_quiet_check = 1'b0;
  bit        egress_in_reset = 1'b0;

  initial ready_source = new(1);

  initial forever begin
    @(posedge eg_clk);
    #1;
    if (ready_random)
      eg_ready = ready_source.below(100) < ready_percent;
    else
      eg_ready = ready_level;
  end

  initial forever begin
    @(negedge eg_clk);
    if (!monitor_on || rst_n !== 1'b1 || test_mode != 2'b00 || egress_in_reset) begin
      beat_index = 0;
      hold_pending = 1'b0;
      continue;
    end
    if ($isunknown(eg_valid)) begin
      fail("eg_valid is unknown");
      continue;
    end
    if (hold_pending && (eg_valid !== 1'b1 || eg_data !== held_data))
      fail($sformatf("egress beat %h changed before it was taken", held_data));
    if (beat_index != 0 && eg_valid !== 1'b1)
      fail($sformatf("eg_valid fell after beat %0d of a word", beat_index - 1));
    if (egress_quiet_check && eg_valid === 1'b1)
      fail("eg_valid asserted with no pattern in progress");
    if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
      if ($isunknown(eg_data))
        fail($sformatf("eg_data %h is unknown in a transfer", eg_data));
      word_shift = {word_shift[47:0], eg_data};
      beat_index++;
      if (beat_index == 4) begin
        egress_words.push_back(word_shift);
        beat_index = 0;
      end
    end
    hold_pending = eg_valid === 1'b1 && eg_ready !== 1'b1;
    held_data = eg_data;
  end

  // Egress in capture: a beat every test clock cycle, and only eg_data[15:8] carry the word, because
  // bits 7:0 are scan outputs in scan mode
  bit       capture_monitor_on = 1'b0;
  bit [7:0] capture_beats [$];

  initial forever begin
    @(negedge clk);
    if (capture_monitor_on && eg_valid === 1'b1 && eg_ready === 1'b1)
      capture_beats.push_back(eg_data[15:8]);
  end

  // SPI host, mode 0, 25 MHz. MOSI and spi_cs_n change 5 to 10 ns after a
  // rising edge and MISO is sampled just before the next one. spi_cs_n falls
  // lead_ns before the first rising edge, 24 ns at the least.

  task automatic spi_frame(input bit write, input bit [6:0] address, input bit [31:0] data_in,
                           output bit [31:0] data_out, input int edges = 40,
                           input real lead_ns = 2 * SPI_HALF_NS);
    bit [39:0] frame;
    frame = {write, address, data_in};
    data_out = '0;
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    spi_cs_n = 1'b0;
    spi_mosi = frame[39];
    #(lead_ns - SPI_HALF_NS);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      #(SPI_HALF_NS);
      if (edge_number >= 9 && edge_number <= 40) begin
        data_out[40 - edge_number] = spi_miso;
        if (!write && $isunknown(spi_miso))
          fail($sformatf("spi_miso unknown in a read of register %h", address));
      end
      spi_sclk = 1'b1;
      if (edge_number == edges) begin
        #10;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SPI_HALF_NS - 10);
      end else begin
        #5;
        spi_mosi = edge_number < 40 ? frame[39 - edge_number] : 1'b0;
        #(SPI_HALF_NS - 5);
      end
      spi_sclk = 1'b0;
    end
    #(3 * SPI_HALF_NS);
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after spi_cs_n rose", spi_miso));
  endtask

  task automatic spi_write(bit [6:0] address, bit [31:0] data);
    bit [31:0] ignored;
    spi_frame(1'b1, address, data, ignored);
  endtask

  task automatic spi_read(bit [6:0] address, output bit [31:0] data);
    spi_frame(1'b0, address, '0, data);
  endtask

  task automatic expect_register(bit [6:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    spi_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // The 40th rising edge of a frame comes this long after spi_cs_n falls
  localparam real SPI_LAST_EDGE_NS = 2 * SPI_HALF_NS + 39 * 2 * SPI_HALF_NS;

  // Descrambler set-up, mirrored in the model

  front_model config_model;

  initial config_model = new(MERGE_ENTRIES);

  task automatic configure_descrambler(bit [4:0] select [24], bit [23:0] xor_word);
    bit [31:0] value;
    for (int k = 0; k < 4; k++) begin
      value = '0;
      for (int j = 0; j < 6; j++)
        value[5 * j +: 5] = select[6 * k + j];
      spi_write(REG_DESC_SEL0 + 7'(k), value);
      expect_register(REG_DESC_SEL0 + 7'(k), value);
    end
    spi_write(REG_DESC_XOR, {8'd0, xor_word});
    expect_register(REG_DESC_XOR, {8'd0, xor_word});
    config_model.select = select;
    config_model.xor_word = xor_word;
  endtask

  function automatic pattern_t predict(record_t records [$]);
    front_model model;
    model = new(MERGE_ENTRIES);
    model.copy_config(config_model);
    model.push_all(records);
    if (model.finished.size() != 1) begin
      fail($sformatf("bench error: %0d patterns in one prediction", model.finished.size()));
      model.finished.push_front(model.building);
    end
    return model.finished[0];
  endfunction

  // Egress collection and checking

  int records_sent = 0;
  int run_words_seen = 0;
  int spilled_seen = 0;
  int markers_seen = 0;
  int missing_records = 0;

  task automatic collect_pattern(string name, output bit [63:0] words [$], input real timeout_ns);
    realtime limit;
    bit [63:0] word;
    words.delete();
    limit = $realtime + timeout_ns;
    forever begin
      while (egress_words.size() == 0) begin
        if ($realtime > limit) begin
          fail($sformatf("%s: no marker word within %0.0f ns (%0d words so far)", name, timeout_ns, words.size()));
          return;
        end
        #(2 * ING_PERIOD_NS);
      end
      word = egress_words.pop_front();
      words.push_back(word);
      if (word_is_marker(word))
        return;
    end
  endtask

  task automatic check_words(string name, pattern_t expected, bit [63:0] words [$], output pattern_check result);
    result = new();
    result.check(expected.runs, words);
    foreach (result.errors[i])
      fail($sformatf("%s: %s", name, result.errors[i]));
    run_words_seen += result.run_words;
    spilled_seen += result.spilled_words;
    missing_records += result.missing_records;
    if (words.size() > 0 && word_is_marker(words[words.size() - 1]))
      markers_seen++;
    $display("%0t %s: %0d run words, %0d spilled, %0d drained buckets, %0d errors",
             $time, name, result.run_words, result.spilled_words, result.drain_rows.size(), result.errors.size());
  endtask

  task automatic expect_pattern(string name, pattern_t expected, real timeout_ns = 100.0e3);
    bit [63:0]    words [$];
    pattern_check result;
    collect_pattern(name, words, timeout_ns);
    check_words(name, expected, words, result);
  endtask

  // Compare the words of a pattern with a prediction, spill flags and order aside
  function automatic bit same_runs(run_t expected [$], bit [63:0] words [$]);
    bit [63:0] left [$];
    bit [63:0] right [$];
    foreach (expected[i])
      left.push_back(expected[i].word);
    foreach (words[i])
      if (!word_is_marker(words[i]))
        right.push_back({1'b0, words[i][62:0]});
    if (left.size() != right.size())
      return 1'b0;
    left.sort();
    right.sort();
    return left == right;
  endfunction

  // Reset and final checks

  // A start from random register values can hold a domain reset low from time 0, for example through a
  // CTRL reset bit that starts at 1. In a two-state simulation a reset net that never falls resets no
  // register behind a stopped clock gate, so every run first lets every domain leave one reset, and the
  // run's own reset then reaches every register.
  // The SPI clock is idle, so spi_sclk is pulsed while rst_n is low
  task automatic enter_reset();
    #20;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (3) begin
      #20;
      spi_sclk = 1'b1;
      #20;
      spi_sclk = 1'b0;
    end
    #10;
  endtask

  task automatic settle_resets();
    enter_reset();
    rst_n = 1'b1;
    #250;
  endtask

  task automatic start_chip();
    realtime first_edge;
    enter_reset();
    monitor_on = 1'b1;
    #83.3;
    clear_sram_ports();
    clear_clock_gates();
    rst_n = 1'b1;
    repeat (24)
      @(posedge clk);

    // eg_clk is clk divided by two
    @(posedge eg_clk);
    first_edge = $realtime;
    repeat (4)
      @(posedge eg_clk);
    if ($realtime - first_edge < 8 * clk_period_ns - 0.01 || $realtime - first_edge > 8 * clk_period_ns + 0.01)
      fail($sformatf("four eg_clk periods last %0.3f ns", $realtime - first_edge));

    if (eg_valid !== 1'b0)
      fail($sformatf("eg_valid is %b after reset", eg_valid));
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after reset", irq));
  endtask

  task automatic final_checks(int expected_dropped, int half_low = 0, int half_high = 0,
                              bit expected_irq = 1'b0);
    bit [31:0] value;
    #(2000);
    if (egress_words.size() != 0)
      fail($sformatf("%0d words left the chip after the last marker, first %h", egress_words.size(), egress_words[0]));
    if (beat_index != 0)
      fail($sformatf("a word was cut after beat %0d", beat_index - 1));
    if (irq !== expected_irq)
      fail($sformatf("irq is %b at the end, expected %b", irq, expected_irq));
    spi_read(REG_DROPPED, value);
    if (value[15:0] != 16'(expected_dropped))
      fail($sformatf("DROPPED reads %0d, expected %0d", value[15:0], expected_dropped));
    missing_records += value[15:0];
    spi_read(REG_HALF_DROPPED, value);
    missing_records += value[15:0];
    if (value[15:0] < half_low || value[15:0] > half_high)
      fail($sformatf("HALF_DROPPED reads %0d, expected %0d to %0d", value[15:0], half_low, half_high));
    expect_register(REG_SPILLED, 32'(spilled_seen), 32'hFFFF);
    expect_register(REG_PATTERNS, 32'(markers_seen), 32'hFFFF);
  endtask

  // SRAM port activity, where the build has a monitor on every port's pins (+sram_pins)
  function automatic void check_sram_ports(string window, bit march);
    string errors [$];
    if (!sram_pins)
      return;
    if (sram_ports.size() != SRAM_PORTS)
      fail($sformatf("%s: %0d of %0d SRAM ports have a pin monitor", window, sram_ports.size(), SRAM_PORTS));
    foreach (sram_ports[name]) begin
      if (march)
        sram_ports[name].check_march(errors);
      else
        sram_ports[name].check_idle(errors);
      $display("%0t %s: %s %0d BIST reads, %0d BIST writes, %0d functional accesses, %0d clock edges", $time,
               window, name, sram_ports[name].total(sram_ports[name].bist_reads),
               sram_ports[name].total(sram_ports[name].bist_writes), sram_ports[name].functional_accesses,
               sram_ports[name].clock_edges);
    end
    foreach (errors[i])
      fail($sformatf("%s: %s", window, errors[i]));
  endfunction

  // Clock gate activity in the same build
  // While the chip idles every root gate must be still. MBIST mode keeps the controller's gate and both pair
  // gates open for as long as it lasts, so after the march only those three may pulse.
  function automatic void check_clock_gates_still(string window, bit mbist);
    int pulsed;
    if (!sram_pins)
      return;
    if (clock_gates.size() == 0) begin
      fail($sformatf("%s: no clock gate has a monitor", window));
      return;
    end
    pulsed = 0;
    foreach (clock_gates[name]) begin
      if (mbist && (name == "u_core.u_mbist.u_control_clock_gate" || name == "u_core.u_sorter.u_gate_dir_north"
                    || name == "u_core.u_sorter.u_gate_dir_south"))
        continue;
      if (clock_gates[name].pulses != 0) begin
        fail($sformatf("%s: clock gate %s pulsed %0d times", window, name, clock_gates[name].pulses));
        pulsed++;
      end
    end
    $display("%0t %s: %0d of %0d clock gates pulsed", $time, window, pulsed, clock_gates.size());
  endfunction

  // A channel's access registers take one edge for each run in the update stage, which may write any bank,
  // and one for each read of their own bank. Its read register takes one for each read. The counts hold
  // exactly for a pattern that only its sweep reads, since no read then waits behind a write.
  function automatic void check_channel_clocks(string name, bit [63:0] words [$]);
    int    runs;
    int    reads [SLOTS];
    int    stored [int];
    int    row;
    int    bank;
    string access_gate;
    string read_gate;
    if (!sram_pins)
      return;
    runs = 0;
    foreach (words[i]) begin
      if (word_is_marker(words[i]))
        continue;
      runs++;
      if (word_spilled(words[i]))
        continue;
      row = word_row(words[i]);
      if (!stored.exists(row))
        stored[row] = 0;
      bank = (row + stored[row]) % SLOTS;
      reads[bank]++;
      stored[row]++;
    end
    $display("%0t %s: %0d runs, reads by bank %0d %0d %0d %0d %0d %0d %0d %0d", $time, name, runs, reads[0],
             reads[1], reads[2], reads[3], reads[4], reads[5], reads[6], reads[7]);
    for (int k = 0; k < SLOTS; k++) begin
      access_gate = $sformatf("u_core.u_sorter.g_bank[%0d].u_channel.u_gate_access", k);
      read_gate = $sformatf("u_core.u_sorter.g_bank[%0d].u_channel.u_gate_read", k);
      if (!clock_gates.exists(access_gate) || !clock_gates.exists(read_gate)) begin
        fail($sformatf("%s: bank %0d's channel gates have no monitor", name, k));
        continue;
      end
      if (clock_gates[access_gate].pulses != runs + reads[k])
        fail($sformatf("%s: bank %0d's access registers took %0d edges for %0d runs and %0d reads", name, k,
                       clock_gates[access_gate].pulses, runs, reads[k]));
      if (clock_gates[read_gate].pulses != reads[k])
        fail($sformatf("%s: bank %0d's read register took %0d edges for %0d reads", name, k,
                       clock_gates[read_gate].pulses, reads[k]));
    end
  endfunction

  // Stimulus helpers

  function automatic void add_run(ref record_t records [$], input int row, input int column, input int length,
                                  input bit [31:0] mask);
    for (int k = 0; k < length; k++)
      records.push_back('{make_address(row, column + k), mask, 1'b0});
  endfunction

  // A run of one record in each row listed
  function automatic void add_scattered(ref record_t records [$], input int rows [$], input int column,
                                        random_source source);
    foreach (rows[i])
      records.push_back('{make_address(rows[i], column), source.nonzero_mask(), 1'b0});
  endfunction

  function automatic void row_range(ref int rows [$], input int first, input int count, input int step = 1);
    rows.delete();
    for (int i = 0; i < count; i++)
      rows.push_back((first + i * step) % ROWS);
  endfunction

  // Runs

  task automatic run_selected();
    #1;
    settle_resets();
    case (test_name)
      "workload":      run_workload();
      "idle":          run_idle();
      "reset_ingress": run_reset_ingress();
      "reset_core":    run_reset_core();
      "reset_chip":    run_reset_chip();
      "buckets":       run_buckets();
      "conflict":      run_conflict();
      "drain_race":    run_drain_race();
      "eop":           run_eop();
      "backpressure":  run_backpressure();
      "spi":           run_spi();
      "mbist":         run_mbist();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  `include "ecr_chip_tb_runs.svh"

endmodule
