// Scan shift through the eight chains of the scanned netlist, with the turn to capture
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real SHIFT_PERIOD = 20.0;
  localparam real CAPTURE_HIGH = 4.348;

  logic        rst_n = 1'b0;
  logic [31:0] ing_data = '0;
  logic [1:0]  test_mode = 2'b01;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_clk = '0;
  wire         eg_clk;
  wire         eg_valid;
  wire  [15:0] eg_data;
  wire         spi_miso;
  wire         irq;

  ecr_chip dut (
    .clk       (scan_clk[0]),
    .rst_n     (rst_n),
    .ing_clk   (1'b0),
    .ing_valid (1'b0),
    .ing_data  (ing_data),
    .eg_clk    (eg_clk),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_ready  (1'b0),
    .spi_sclk  (scan_clk[1]),
    .spi_cs_n  (scan_clk[2]),
    .spi_mosi  (scan_clk[3]),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq)
  );

  int length [CHAINS];
  int cycles;
  bit pattern [2][CHAINS][MAX_CYCLES];
  bit observed [2][CHAINS][MAX_CYCLES];
  bit before_capture [CHAINS][MAX_CYCLES];

  // One group's shift: data set 10 ns ahead of its edge, output read 8 ns after it
  task automatic shift_group(input int group, input int pass);
    #(5.0 * group);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 2 * group; chain < 2 * group + 2; chain++)
        ing_data[chain] = pattern[pass][chain][cycle];
      #10.0 scan_clk[group] = 1'b1;
      #8.0;
      for (int chain = 2 * group; chain < 2 * group + 2; chain++)
        observed[pass][chain][cycle] = eg_data[chain];
      #2.0 scan_clk[group] = 1'b0;
    end
    #(15.0 - 5.0 * group);
  endtask

  task automatic shift_all(input int pass);
    fork
      shift_group(0, pass);
      shift_group(1, pass);
      shift_group(2, pass);
      shift_group(3, pass);
    join
  endtask

  // After cycle k the last flop of a chain of length L holds the bit shifted in at k - L + 1
  function automatic int compare(input int pass, input int chain);
    int mismatches = 0;
    for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
      if (observed[pass][chain][cycle] != pattern[pass][chain][cycle - length[chain] + 1]) begin
        if (mismatches < 3)
          $display("MISMATCH pass %0d chain %0d cycle %0d: out %0d, in %0d cycles earlier %0d", pass, chain,
                   cycle, observed[pass][chain][cycle], length[chain] - 1,
                   pattern[pass][chain][cycle - length[chain] + 1]);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // scan_en and rst_n protocol
  // Both may change only in a tester cycle with no shift pulse, so the last pulse of every group lies
  // at least 5 ns before the change and the next one at least 17 ns after it. The shift constraints time
  // both pins to exactly that window.
  realtime last_pulse = -1.0e9;
  realtime scan_en_change = -1.0e9;
  bit      scan_en_pending = 1'b0;
  int      protocol_errors = 0;
  realtime reset_change = -1.0e9;
  bit      reset_pending = 1'b0;
  int      reset_protocol_errors = 0;
  real     turn_lead;
  real     reset_lead;

  always @(posedge scan_clk[0] or posedge scan_clk[1] or posedge scan_clk[2] or posedge scan_clk[3]) begin
    if (scan_en_pending && $realtime - scan_en_change < 17.0) begin
      $display("PROTOCOL scan_en changed at %0.1f ns, a pulse followed at %0.1f ns", scan_en_change, $realtime);
      protocol_errors++;
    end
    if (reset_pending && $realtime - reset_change < 17.0) begin
      $display("PROTOCOL rst_n changed at %0.1f ns, a pulse followed at %0.1f ns", reset_change, $realtime);
      reset_protocol_errors++;
    end
    scan_en_pending = 1'b0;
    reset_pending = 1'b0;
    last_pulse = $realtime;
  end

  always @(scan_en) begin
    if ($realtime - last_pulse < 5.0) begin
      $display("PROTOCOL scan_en changed at %0.1f ns, %0.1f ns after a pulse", $realtime, $realtime - last_pulse);
      protocol_errors++;
    end
    scan_en_change = $realtime;
    scan_en_pending = 1'b1;
  end

  always @(rst_n) begin
    if ($realtime - last_pulse < 5.0) begin
      $display("PROTOCOL rst_n changed at %0.1f ns, %0.1f ns after a pulse", $realtime, $realtime - last_pulse);
      reset_protocol_errors++;
    end
    reset_change = $realtime;
    reset_pending = 1'b1;
  end

  int mismatches [2][CHAINS];
  int captured_changes [CHAINS];
  int longest;
  int seed;
  string vcd_file;
  int vcd_cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + 32;

    // With +vcd, a longer first pass whose last cycles, with every chain full of random bits, give the shift activity
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_cycles=%d", vcd_cycles))
        vcd_cycles = 200;
      cycles = longest + vcd_cycles;
    end
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles, more than %0d", cycles, MAX_CYCLES);
    seed = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int chain = 0; chain < CHAINS; chain++)
        for (int cycle = 0; cycle < MAX_CYCLES; cycle++)
          pattern[pass][chain][cycle] = 1'($urandom(seed + 7919 * pass + 104729 * chain + cycle) >> 7);

    // Scan mode from reset, which rst_n drives directly
    // +reset_lead moves the release of rst_n closer to the first shift pulse, to show the protocol check failing.
    if (!$value$plusargs("reset_lead=%f", reset_lead))
      reset_lead = 100.0;
    #(200.0 - reset_lead) rst_n = 1'b1;
    #reset_lead;

    // Shift in, with the previous contents coming out
    fork
      shift_all(0);
      if (vcd_file != "") begin
        #(SHIFT_PERIOD * longest);
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
        $display("VCD from %0.1f ns for %0d shift cycles", $realtime, vcd_cycles);
      end
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[0][chain] = compare(0, chain);
      if (vcd_file != "")
        $display("RESULT chain %0d length %0d shift_in %0d", chain, length[chain], mismatches[0][chain]);
      // Chain contents before capture, last flop first
      for (int position = 0; position < length[chain]; position++)
        before_capture[chain][position] = pattern[0][chain][cycles - 1 - position];
    end

    if (vcd_file != "")
      $finish;

    // Turn: one idle shift period, scan_en low, one capture pulse on all four clocks, scan_en high.
    // +turn_lead moves the fall of scan_en closer to the capture pulse, to show the protocol check failing.
    if (!$value$plusargs("turn_lead=%f", turn_lead))
      turn_lead = SHIFT_PERIOD;
    #SHIFT_PERIOD;
    #(SHIFT_PERIOD - turn_lead);
    scan_en = 1'b0;
    #turn_lead;
    scan_clk = 4'b1111;
    #CAPTURE_HIGH;
    scan_clk = 4'b0000;
    #SHIFT_PERIOD;
    scan_en = 1'b1;
    #SHIFT_PERIOD;

    // Shift out what was captured while a second pattern goes in
    shift_all(1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[1][chain] = compare(1, chain);
      captured_changes[chain] = 0;
      for (int cycle = 0; cycle < length[chain] - 1; cycle++)
        if (observed[1][chain][cycle] != before_capture[chain][length[chain] - 2 - cycle])
          captured_changes[chain]++;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("RESULT chain %0d length %0d shift_in %0d shift_after_capture %0d captured_changes %0d",
               chain, length[chain], mismatches[0][chain], mismatches[1][chain], captured_changes[chain]);
    $display("RESULT scan_en_protocol %0d", protocol_errors);
    $display("RESULT reset_protocol %0d", reset_protocol_errors);
    $finish;
  end

endmodule
