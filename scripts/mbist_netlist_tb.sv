// March C- on the final netlist in test mode 10, read back over SPI
`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam real ING_PERIOD = 10.0;
  localparam real SPI_HALF = 20.0;
  localparam int MARCH_LIMIT = 60000;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_MBIST = 7'h0D;

  logic        clk = 1'b0;
  logic        ing_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [1:0]  test_mode = 2'b10;
  wire         eg_clk;
  wire         eg_valid;
  wire  [15:0] eg_data;
  wire         spi_miso;
  wire         irq;

  ecr_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ing_clk   (ing_clk),
    .ing_valid (1'b0),
    .ing_data  (32'd0),
    .eg_clk    (eg_clk),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_ready  (1'b0),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .irq       (irq)
  );

  string sdf_file;
  real clk_period = 8.696;

  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    $display("CLOCK clk period %0.3f ns", clk_period);
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("DELAYS sdf %s", sdf_file);
    end else begin
      $display("DELAYS none annotated");
    end
  end

  initial begin
    #1;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #0.37;
        forever #(ING_PERIOD / 2.0) ing_clk = ~ing_clk;
      end
    join_none
  end

  // SPI mode 0 at 25 MHz
  // The host changes spi_mosi and spi_cs_n 5 ns after a rising edge and samples spi_miso just before
  // the next one, as the interface allows.
  task automatic spi_frame(input bit write, input bit [6:0] address, input bit [31:0] data_in,
                           output logic [31:0] data_out);
    bit [39:0] frame;
    frame = {write, address, data_in};
    data_out = 'x;
    spi_cs_n = 1'b0;
    spi_mosi = frame[39];
    #(2 * SPI_HALF);
    for (int edge_number = 1; edge_number <= 40; edge_number++) begin
      if (edge_number >= 9)
        data_out[40 - edge_number] = spi_miso;
      spi_sclk = 1'b1;
      #5;
      if (edge_number == 40)
        spi_cs_n = 1'b1;
      spi_mosi = edge_number < 40 ? frame[39 - edge_number] : 1'b0;
      #(SPI_HALF - 5);
      spi_sclk = 1'b0;
      #(SPI_HALF);
    end
    #(4 * SPI_HALF);
  endtask

  logic [31:0] mbist_register;
  logic [31:0] status_register;
  int cycles;

  initial begin
    #20;
    rst_n = 1'b0;
    #200;
    @(posedge clk);
    #(clk_period / 2.0);
    rst_n = 1'b1;
    $display("RESET released at %0.1f ns", $realtime);

    cycles = 0;
    while (eg_data[9] !== 1'b1 && cycles < MARCH_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (cycles % 1000 == 0) begin
        $display("PROGRESS %0d cycles, done %b fail %b", cycles, eg_data[9], eg_data[8]);
        $fflush;
      end
    end
    $display("RESULT march done_pin %b fail_pin %b cycles %0d", eg_data[9], eg_data[8], cycles);

    #1000;
    spi_frame(1'b0, REG_MBIST, 32'd0, mbist_register);
    spi_frame(1'b0, REG_STATUS, 32'd0, status_register);
    $display("RESULT registers mbist %b status %b", mbist_register, status_register);
    $finish;
  end

endmodule
