// ECR chip: pad ring around the core
// Pad supply pins are left open here and joined to the rings by global connection in the flow.
/* verilator lint_off PINMISSING */
// The kit models every pad pin as inout, which Verilator reports on the input ports.
/* verilator lint_off ASSIGNIN */
/* verilator lint_off UNUSEDSIGNAL */
module ecr_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ing_clk,
  input  wire        ing_valid,
  input  wire [31:0] ing_data,
  output wire        eg_clk,
  output wire        eg_valid,
  output wire [15:0] eg_data,
  input  wire        eg_ready,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire [1:0]  test_mode,
  input  wire        scan_en,
  output wire        irq
);

  logic        clk_core;
  logic        rst_n_core;
  logic        ing_clk_core;
  logic        ing_valid_core;
  logic [31:0] ing_data_core;
  logic        eg_clk_core;
  logic        eg_valid_core;
  logic [15:0] eg_data_core;
  logic        eg_ready_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic [1:0]  test_mode_core;
  logic        scan_en_core;
  logic        irq_core;

  // Clocks and reset
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  // Ingress
  sg13g2_IOPadIn u_pad_ing_clk (
    .pad (ing_clk),
    .p2c (ing_clk_core)
  );

  sg13g2_IOPadIn u_pad_ing_valid (
    .pad (ing_valid),
    .p2c (ing_valid_core)
  );

  sg13g2_IOPadIn u_pad_ing_data_0 (
    .pad (ing_data[0]),
    .p2c (ing_data_core[0])
  );

  sg13g2_IOPadIn u_pad_ing_data_1 (
    .pad (ing_data[1]),
    .p2c (ing_data_core[1])
  );

  sg13g2_IOPadIn u_pad_ing_data_2 (
    .pad (ing_data[2]),
    .p2c (ing_data_core[2])
  );

  sg13g2_IOPadIn u_pad_ing_data_3 (
    .pad (ing_data[3]),
    .p2c (ing_data_core[3])
  );

  sg13g2_IOPadIn u_pad_ing_data_4 (
    .pad (ing_data[4]),
    .p2c (ing_data_core[4])
  );

  sg13g2_IOPadIn u_pad_ing_data_5 (
    .pad (ing_data[5]),
    .p2c (ing_data_core[5])
  );

  sg13g2_IOPadIn u_pad_ing_data_6 (
    .pad (ing_data[6]),
    .p2c (ing_data_core[6])
  );

  sg13g2_IOPadIn u_pad_ing_data_7 (
    .pad (ing_data[7]),
    .p2c (ing_data_core[7])
  );

  sg13g2_IOPadIn u_pad_ing_data_8 (
    .pad (ing_data[8]),
    .p2c (ing_data_core[8])
  );

  sg13g2_IOPadIn u_pad_ing_data_9 (
    .pad (ing_data[9]),
    .p2c (ing_data_core[9])
  );

  sg13g2_IOPadIn u_pad_ing_data_10 (
    .pad (ing_data[10]),
    .p2c (ing_data_core[10])
  );

  sg13g2_IOPadIn u_pad_ing_data_11 (
    .pad (ing_data[11]),
    .p2c (ing_data_core[11])
  );

  sg13g2_IOPadIn u_pad_ing_data_12 (
    .pad (ing_data[12]),
    .p2c (ing_data_core[12])
  );

  sg13g2_IOPadIn u_pad_ing_data_13 (
    .pad (ing_data[13]),
    .p2c (ing_data_core[13])
  );

  sg13g2_IOPadIn u_pad_ing_data_14 (
    .pad (ing_data[14]),
    .p2c (ing_data_core[14])
  );

  sg13g2_IOPadIn u_pad_ing_data_15 (
    .pad (ing_data[15]),
    .p2c (ing_data_core[15])
  );

  sg13g2_IOPadIn u_pad_ing_data_16 (
    .pad (ing_data[16]),
    .p2c (ing_data_core[16])
  );

  sg13g2_IOPadIn u_pad_ing_data_17 (
    .pad (ing_data[17]),
    .p2c (ing_data_core[17])
  );

  sg13g2_IOPadIn u_pad_ing_data_18 (
    .pad (ing_data[18]),
    .p2c (ing_data_core[18])
  );

  sg13g2_IOPadIn u_pad_ing_data_19 (
    .pad (ing_data[19]),
    .p2c (ing_data_core[19])
  );

  sg13g2_IOPadIn u_pad_ing_data_20 (
    .pad (ing_data[20]),
    .p2c (ing_data_core[20])
  );

  sg13g2_IOPadIn u_pad_ing_data_21 (
    .pad (ing_data[21]),
    .p2c (ing_data_core[21])
  );

  sg13g2_IOPadIn u_pad_ing_data_22 (
    .pad (ing_data[22]),
    .p2c (ing_data_core[22])
  );

  sg13g2_IOPadIn u_pad_ing_data_23 (
    .pad (ing_data[23]),
    .p2c (ing_data_core[23])
  );

  sg13g2_IOPadIn u_pad_ing_data_24 (
    .pad (ing_data[24]),
    .p2c (ing_data_core[24])
  );

  sg13g2_IOPadIn u_pad_ing_data_25 (
    .pad (ing_data[25]),
    .p2c (ing_data_core[25])
  );

  sg13g2_IOPadIn u_pad_ing_data_26 (
    .pad (ing_data[26]),
    .p2c (ing_data_core[26])
  );

  sg13g2_IOPadIn u_pad_ing_data_27 (
    .pad (ing_data[27]),
    .p2c (ing_data_core[27])
  );

  sg13g2_IOPadIn u_pad_ing_data_28 (
    .pad (ing_data[28]),
    .p2c (ing_data_core[28])
  );

  sg13g2_IOPadIn u_pad_ing_data_29 (
    .pad (ing_data[29]),
    .p2c (ing_data_core[29])
  );

  sg13g2_IOPadIn u_pad_ing_data_30 (
    .pad (ing_data[30]),
    .p2c (ing_data_core[30])
  );

  sg13g2_IOPadIn u_pad_ing_data_31 (
    .pad (ing_data[31]),
    .p2c (ing_data_core[31])
  );

  // Egress
  sg13g2_IOPadOut30mA u_pad_eg_clk (
    .pad (eg_clk),
    .c2p (eg_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_eg_valid (
    .pad (eg_valid),
    .c2p (eg_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_0 (
    .pad (eg_data[0]),
    .c2p (eg_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_1 (
    .pad (eg_data[1]),
    .c2p (eg_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_2 (
    .pad (eg_data[2]),
    .c2p (eg_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_3 (
    .pad (eg_data[3]),
    .c2p (eg_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_4 (
    .pad (eg_data[4]),
    .c2p (eg_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_5 (
    .pad (eg_data[5]),
    .c2p (eg_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_6 (
    .pad (eg_data[6]),
    .c2p (eg_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_7 (
    .pad (eg_data[7]),
    .c2p (eg_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_8 (
    .pad (eg_data[8]),
    .c2p (eg_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_9 (
    .pad (eg_data[9]),
    .c2p (eg_data_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_10 (
    .pad (eg_data[10]),
    .c2p (eg_data_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_11 (
    .pad (eg_data[11]),
    .c2p (eg_data_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_12 (
    .pad (eg_data[12]),
    .c2p (eg_data_core[12])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_13 (
    .pad (eg_data[13]),
    .c2p (eg_data_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_14 (
    .pad (eg_data[14]),
    .c2p (eg_data_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_eg_data_15 (
    .pad (eg_data[15]),
    .c2p (eg_data_core[15])
  );

  sg13g2_IOPadIn u_pad_eg_ready (
    .pad (eg_ready),
    .p2c (eg_ready_core)
  );

  // SPI
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  // Test and interrupt
  sg13g2_IOPadIn u_pad_test_mode_0 (
    .pad (test_mode[0]),
    .p2c (test_mode_core[0])
  );

  sg13g2_IOPadIn u_pad_test_mode_1 (
    .pad (test_mode[1]),
    .p2c (test_mode_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  // Supply pads, one of each kind per edge and a second core pair on the north edge
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north2 ();

  ecr_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .ing_clk   (ing_clk_core),
    .ing_valid (ing_valid_core),
    .ing_data  (ing_data_core),
    .eg_clk    (eg_clk_core),
    .eg_valid  (eg_valid_core),
    .eg_data   (eg_data_core),
    .eg_ready  (eg_ready_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .irq       (irq_core)
  );

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ASSIGNIN */
/* verilator lint_on PINMISSING */
