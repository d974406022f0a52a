// Four-state check of the chip's control outputs around a chip reset
`timescale 1ns/10ps

module reset_xprop_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ing_clk = 1'b0;
  logic        ing_valid = 1'b0;
  logic [31:0] ing_data = '0;
  logic        eg_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [1:0]  test_mode = 2'b00;
  logic        scan_en = 1'b0;
  wire         eg_clk;
  wire         eg_valid;
  wire  [15:0] eg_data;
  wire         spi_miso;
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

  always #4.348 clk = ~clk;
  always #5.0 ing_clk = ~ing_clk;

  // Sampling
  bit     checking = 1'b0;
  bit     mbist_phase = 1'b0;
  integer samples = 0;
  integer unknown = 0;

  task automatic report_unknown(input string name, input string value);
    if (unknown < 10)
      $display("XPROP %0.2f ns %s = %s", $realtime, name, value);
    unknown++;
  endtask

  always #1 begin
    if (checking) begin
      samples++;
      if ($isunknown(eg_clk))
        report_unknown("eg_clk", $sformatf("%b", eg_clk));
      if ($isunknown(eg_valid))
        report_unknown("eg_valid", $sformatf("%b", eg_valid));
      if ($isunknown(irq))
        report_unknown("irq", $sformatf("%b", irq));
      if ($isunknown(spi_miso))
        report_unknown("spi_miso", $sformatf("%b", spi_miso));
      if (eg_valid === 1'b1 && $isunknown(eg_data))
        report_unknown("eg_data", $sformatf("%b", eg_data));
      if (mbist_phase && $isunknown(eg_data[9:8]))
        report_unknown("eg_data[9:8]", $sformatf("%b", eg_data[9:8]));
    end
  end

  // SPI read frame, mode 0, 25 MHz
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] command;
    command = {1'b0, address};
    spi_cs_n = 1'b0;
    #20;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      spi_mosi = bit_index < 8 ? command[7 - bit_index] : 1'b0;
      #20 spi_sclk = 1'b1;
      if (bit_index >= 8)
        data = {data[30:0], spi_miso};
      #20 spi_sclk = 1'b0;
    end
    #20 spi_cs_n = 1'b1;
  endtask

  task automatic chip_reset(input logic [1:0] mode);
    rst_n = 1'b0;
    test_mode = mode;
    #200;
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  logic [31:0] id;

  initial begin
    // Functional mode: rst_n low at start, clocks running
    #100;
    chip_reset(2'b00);
    #400;
    spi_read(7'h00, id);
    $display("ID read over SPI: %h", id);
    #1000;

    // MBIST mode, where eg_data[9:8] carry done and fail
    checking = 1'b0;
    #50;
    chip_reset(2'b10);
    mbist_phase = 1'b1;
    #2000;

    $display("RESULT samples %0d unknown %0d", samples, unknown);
    $finish;
  end

endmodule
