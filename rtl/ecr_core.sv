// ECR core: clock hub, front end, sorter, egress, SPI registers, MBIST and the SRAM wrappers
module ecr_core #(
  parameter int MERGE_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_clk,
  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  output logic        eg_clk,
  output logic        eg_valid,
  output logic [15:0] eg_data,
  input  logic        eg_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [1:0]  test_mode,
  input  logic        scan_en,
  output logic        irq
);

  // Clocks and resets
  logic clk_g0;
  logic ing_clk_g1;
  logic clk_g1;
  logic spi_clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_div2_g3;
  logic scan_mode;
  logic mbist_mode;
  logic rst_spi_n;
  logic rst_ing_base_n;
  logic rst_core_n;
  logic rst_ing_n;
  logic rst_div2_n;
  logic core_reset_request;
  logic ingress_reset_request;

  // FIFO ports
  logic        fifo_wr_req;
  logic [7:0]  fifo_wr_addr;
  logic [31:0] fifo_wr_data;
  logic        fifo_rd_req;
  logic [7:0]  fifo_rd_addr;
  logic [31:0] fifo_rd_data;

  // Record, eviction, physical and run streams
  logic        rec_valid;
  logic        rec_ready;
  logic [23:0] rec_address;
  logic [31:0] rec_mask;
  logic        rec_last;
  logic        ev_valid;
  logic        ev_ready;
  logic [23:0] ev_address;
  logic [31:0] ev_mask;
  logic        ev_flush;
  logic        ph_valid;
  logic        ph_ready;
  logic [23:0] ph_address;
  logic [31:0] ph_mask;
  logic        ph_flush;
  logic [3:0]  ph_age;
  logic        run_valid;
  logic        run_ready;
  logic        run_eop;
  logic [63:0] run_word;
  logic [3:0]  run_age;

  // Directory and banks
  logic             dir_wr_req;
  logic [8:0]       dir_wr_addr;
  logic [15:0]      dir_wr_data;
  logic             dir_rd_req;
  logic [8:0]       dir_rd_addr;
  logic [15:0]      dir_rd_data;
  logic             bank_clk_north;
  logic             bank_clk_south;
  logic [7:0]       bank_req;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  // Output stream and status
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_word;
  logic        merge_hold;
  logic        sweep_busy;
  logic [15:0] spilled_count;
  logic [15:0] patterns_count;
  logic [15:0] dropped_count;
  logic [15:0] half_dropped_count;
  logic        drop_flag;
  logic        drop_flag_clear;
  logic [15:0] eg_data_egress;

  // Registers
  logic [6:0]   reg_address;
  logic         reg_write;
  logic [31:0]  reg_write_data;
  logic [31:0]  reg_read_data;
  logic [119:0] desc_select;
  logic [23:0]  desc_xor;

  // BIST
  logic        bist_en;
  logic        bist_hold;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_fifo_a_men;
  logic        bist_fifo_b_men;
  logic        bist_dir_a_men;
  logic        bist_dir_b_men;
  logic        bist_bank_men;
  logic        north_bist_en;
  logic        north_bist_hold;
  logic        north_bist_men;
  logic        north_bist_wen;
  logic        north_bist_ren;
  logic [8:0]  north_bist_addr;
  logic        north_bist_data;
  logic        north_bist_expect;
  logic [3:0]  north_bank_fail;
  logic        south_bist_en;
  logic        south_bist_hold;
  logic        south_bist_men;
  logic        south_bist_wen;
  logic        south_bist_ren;
  logic [8:0]  south_bist_addr;
  logic        south_bist_data;
  logic        south_bist_expect;
  logic [3:0]  south_bank_fail;
  logic [7:0]  bank_bist_active;
  logic [7:0]  bank_bist_read;
  logic [7:0]  bank_bist_expect;
  logic [7:0]  bank_bist_fail;
  logic        fifo_a_fail;
  logic        fifo_b_fail;
  logic        dir_a_fail;
  logic        dir_b_fail;
  logic [11:0] mbist_fail;
  logic        mbist_done;

  // Scan outputs, driven by scan stitching in the flow
  logic [7:0] scan_out;

  assign scan_out = 8'h00;

  ecr_clock_hub u_clock_hub (
    .clk         (clk),
    .ing_clk     (ing_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .scan_mode   (scan_mode),
    .mbist_mode  (mbist_mode),
    .rst_n       (rst_spi_n),
    .clk_g0      (clk_g0),
    .ing_clk_g1  (ing_clk_g1),
    .clk_g1      (clk_g1),
    .spi_clk_g1  (spi_clk_g1),
    .clk_g2      (clk_g2),
    .clk_g3      (clk_g3),
    .clk_div2_g3 (clk_div2_g3)
  );

  ecr_test_control u_test_control (
    .clk                   (clk_g1),
    .ing_clk               (ing_clk_g1),
    .div2_clk              (clk_div2_g3),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .core_reset_request    (core_reset_request),
    .ingress_reset_request (ingress_reset_request),
    .scan_mode             (scan_mode),
    .mbist_mode            (mbist_mode),
    .rst_spi_n             (rst_spi_n),
    .rst_ing_base_n        (rst_ing_base_n),
    .rst_core_n            (rst_core_n),
    .rst_ing_n             (rst_ing_n),
    .rst_div2_n            (rst_div2_n)
  );

  // Front end
  ecr_ingress u_ingress (
    .ing_clk               (ing_clk_g1),
    .rst_ing_base_n        (rst_ing_base_n),
    .rst_ing_n             (rst_ing_n),
    .clk                   (clk_g0),
    .rst_core_base_n       (rst_spi_n),
    .rst_core_n            (rst_core_n),
    .ingress_reset_request (ingress_reset_request),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .ing_valid             (ing_valid),
    .ing_data              (ing_data),
    .fifo_wr_req           (fifo_wr_req),
    .fifo_wr_addr          (fifo_wr_addr),
    .fifo_wr_data          (fifo_wr_data),
    .fifo_rd_req           (fifo_rd_req),
    .fifo_rd_addr          (fifo_rd_addr),
    .fifo_rd_data          (fifo_rd_data),
    .rec_valid             (rec_valid),
    .rec_ready             (rec_ready),
    .rec_address           (rec_address),
    .rec_mask              (rec_mask),
    .rec_last              (rec_last),
    .dropped_count         (dropped_count),
    .half_dropped_count    (half_dropped_count),
    .drop_flag             (drop_flag),
    .drop_flag_clear       (drop_flag_clear),
    /* verilator lint_off PINCONNECTEMPTY */
    .ingress_ready         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ecr_merge #(
    .MERGE_ENTRIES (MERGE_ENTRIES)
  ) u_merge (
    .clk         (clk_g0),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_address (rec_address),
    .rec_mask    (rec_mask),
    .rec_last    (rec_last),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_address  (ev_address),
    .ev_mask     (ev_mask),
    .ev_flush    (ev_flush),
    .hold        (merge_hold)
  );

  ecr_descrambler u_descrambler (
    .clk        (clk_g1),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .select     (desc_select),
    .xor_word   (desc_xor),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_address (ev_address),
    .ev_mask    (ev_mask),
    .ev_flush   (ev_flush),
    .ph_valid   (ph_valid),
    .ph_ready   (ph_ready),
    .ph_address (ph_address),
    .ph_mask    (ph_mask),
    .ph_flush   (ph_flush),
    .ph_age     (ph_age)
  );

  ecr_compressor u_compressor (
    .clk        (clk_g1),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .ph_valid   (ph_valid),
    .ph_ready   (ph_ready),
    .ph_address (ph_address),
    .ph_mask    (ph_mask),
    .ph_flush   (ph_flush),
    .ph_age     (ph_age),
    .run_valid  (run_valid),
    .run_ready  (run_ready),
    .run_eop    (run_eop),
    .run_word   (run_word),
    .run_age    (run_age)
  );

  // Sorter
  ecr_sorter u_sorter (
    .clk_dir          (clk_g2),
    .clk_bitmap       (clk_g1),
    .clk_out          (clk_g3),
    .rst_core_n       (rst_core_n),
    .rst_counter_n    (rst_spi_n),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .run_valid        (run_valid),
    .run_ready        (run_ready),
    .run_eop          (run_eop),
    .run_word         (run_word),
    .run_age          (run_age),
    .dir_wr_req       (dir_wr_req),
    .dir_wr_addr      (dir_wr_addr),
    .dir_wr_data      (dir_wr_data),
    .dir_rd_req       (dir_rd_req),
    .dir_rd_addr      (dir_rd_addr),
    .dir_rd_data      (dir_rd_data),
    .bank_clk_north   (bank_clk_north),
    .bank_clk_south   (bank_clk_south),
    .bank_req         (bank_req),
    .bank_write       (bank_write),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .bank_bist_active (bank_bist_active),
    .bank_bist_read   (bank_bist_read),
    .bank_bist_expect (bank_bist_expect),
    .bank_bist_fail   (bank_bist_fail),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_word         (out_word),
    .merge_hold       (merge_hold),
    .sweep_busy       (sweep_busy),
    .spilled_count    (spilled_count),
    .patterns_count   (patterns_count)
  );

  // Egress
  ecr_egress u_egress (
    .clk         (clk_g3),
    .rst_core_n  (rst_core_n),
    .div2_clk    (clk_div2_g3),
    .rst_div2_n  (rst_div2_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_word    (out_word),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data_egress),
    .eg_ready    (eg_ready),
    .drop_flag   (drop_flag),
    .irq         (irq),
    .mbist_mode  (mbist_mode),
    .mbist_done  (mbist_done),
    .mbist_fail  (|mbist_fail)
  );

  assign eg_clk = clk_div2_g3;
  assign eg_data = scan_mode ? {eg_data_egress[15:8], scan_out} : eg_data_egress;

  // SPI and registers
  ecr_spi u_spi (
    .spi_clk        (spi_clk_g1),
    .rst_spi_n      (rst_spi_n),
    .scan_mode      (scan_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  ecr_registers u_registers (
    .spi_clk               (spi_clk_g1),
    .rst_spi_n             (rst_spi_n),
    .clk                   (clk_g1),
    .ing_clk               (ing_clk_g1),
    .rst_ing_base_n        (rst_ing_base_n),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .spi_cs_n              (spi_cs_n),
    .reg_address           (reg_address),
    .reg_write             (reg_write),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .core_reset_request    (core_reset_request),
    .ingress_reset_request (ingress_reset_request),
    .desc_select           (desc_select),
    .desc_xor              (desc_xor),
    .drop_flag_clear       (drop_flag_clear),
    .rst_core_n            (rst_core_n),
    .rst_ing_n             (rst_ing_n),
    .sweep_busy            (sweep_busy),
    .drop_flag             (drop_flag),
    .dropped_count         (dropped_count),
    .half_dropped_count    (half_dropped_count),
    .spilled_count         (spilled_count),
    .patterns_count        (patterns_count),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail)
  );

  // MBIST
  ecr_mbist u_mbist (
    .clk         (clk_g1),
    .rst_n       (rst_core_n),
    .mbist_mode  (mbist_mode),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_hold   (bist_hold),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .fifo_a_men  (bist_fifo_a_men),
    .fifo_b_men  (bist_fifo_b_men),
    .dir_a_men   (bist_dir_a_men),
    .dir_b_men   (bist_dir_b_men),
    .bank_men    (bist_bank_men),
    .port_fail   ({south_bank_fail, north_bank_fail, dir_b_fail, dir_a_fail, fifo_b_fail, fifo_a_fail}),
    .fail        (mbist_fail),
    .done        (mbist_done)
  );

  // MBIST stages at the strip pair mouths, banks 0 to 3 north and 4 to 7 south
  ecr_mbist_pair u_mbist_north (
    .clk           (clk_g2),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .bist_hold     (bist_hold),
    .bist_men      (bist_bank_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bank_fail     (bank_bist_fail[3:0]),
    .bist_en_q     (north_bist_en),
    .bist_hold_q   (north_bist_hold),
    .bist_men_q    (north_bist_men),
    .bist_wen_q    (north_bist_wen),
    .bist_ren_q    (north_bist_ren),
    .bist_addr_q   (north_bist_addr),
    .bist_data_q   (north_bist_data),
    .bist_expect_q (north_bist_expect),
    .bank_fail_q   (north_bank_fail)
  );

  ecr_mbist_pair u_mbist_south (
    .clk           (clk_g2),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .bist_hold     (bist_hold),
    .bist_men      (bist_bank_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bank_fail     (bank_bist_fail[7:4]),
    .bist_en_q     (south_bist_en),
    .bist_hold_q   (south_bist_hold),
    .bist_men_q    (south_bist_men),
    .bist_wen_q    (south_bist_wen),
    .bist_ren_q    (south_bist_ren),
    .bist_addr_q   (south_bist_addr),
    .bist_data_q   (south_bist_data),
    .bist_expect_q (south_bist_expect),
    .bank_fail_q   (south_bank_fail)
  );

  // SRAMs
  ecr_sram_fifo u_fifo (
    .wr_clk      (ing_clk_g1),
    .wr_rst_n    (rst_ing_n),
    .wr_req      (fifo_wr_req),
    .wr_addr     (fifo_wr_addr),
    .wr_data     (fifo_wr_data),
    .rd_clk      (clk_g0),
    .rd_rst_n    (rst_core_n),
    .rd_req      (fifo_rd_req),
    .rd_addr     (fifo_rd_addr),
    .rd_data     (fifo_rd_data),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_hold   (bist_hold),
    .bist_a_men  (bist_fifo_a_men),
    .bist_b_men  (bist_fifo_b_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_a_fail (fifo_a_fail),
    .bist_b_fail (fifo_b_fail)
  );

  ecr_sram_dir u_dir (
    .clk         (clk_g2),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .wr_req      (dir_wr_req),
    .wr_addr     (dir_wr_addr),
    .wr_data     (dir_wr_data),
    .rd_req      (dir_rd_req),
    .rd_addr     (dir_rd_addr),
    .rd_data     (dir_rd_data),
    .bist_en     (bist_en),
    .bist_hold   (bist_hold),
    .bist_a_men  (bist_dir_a_men),
    .bist_b_men  (bist_dir_b_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_a_fail (dir_a_fail),
    .bist_b_fail (dir_b_fail)
  );

  ecr_sram_bank u_bank0 (
    .clk              (bank_clk_north),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[0]),
    .write            (bank_write[0]),
    .addr             (bank_addr[0]),
    .wdata            (bank_wdata[0]),
    .rdata            (bank_rdata[0]),
    .bist_en          (north_bist_en),
    .bist_hold        (north_bist_hold),
    .bist_men         (north_bist_men),
    .bist_wen         (north_bist_wen),
    .bist_ren         (north_bist_ren),
    .bist_addr        (north_bist_addr),
    .bist_data        (north_bist_data),
    .bist_expect      (north_bist_expect),
    .bist_active      (bank_bist_active[0]),
    .bist_read        (bank_bist_read[0]),
    .bist_read_expect (bank_bist_expect[0])
  );

  ecr_sram_bank u_bank1 (
    .clk              (bank_clk_north),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[1]),
    .write            (bank_write[1]),
    .addr             (bank_addr[1]),
    .wdata            (bank_wdata[1]),
    .rdata            (bank_rdata[1]),
    .bist_en          (north_bist_en),
    .bist_hold        (north_bist_hold),
    .bist_men         (north_bist_men),
    .bist_wen         (north_bist_wen),
    .bist_ren         (north_bist_ren),
    .bist_addr        (north_bist_addr),
    .bist_data        (north_bist_data),
    .bist_expect      (north_bist_expect),
    .bist_active      (bank_bist_active[1]),
    .bist_read        (bank_bist_read[1]),
    .bist_read_expect (bank_bist_expect[1])
  );

  ecr_sram_bank u_bank2 (
    .clk              (bank_clk_north),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[2]),
    .write            (bank_write[2]),
    .addr             (bank_addr[2]),
    .wdata            (bank_wdata[2]),
    .rdata            (bank_rdata[2]),
    .bist_en          (north_bist_en),
    .bist_hold        (north_bist_hold),
    .bist_men         (north_bist_men),
    .bist_wen         (north_bist_wen),
    .bist_ren         (north_bist_ren),
    .bist_addr        (north_bist_addr),
    .bist_data        (north_bist_data),
    .bist_expect      (north_bist_expect),
    .bist_active      (bank_bist_active[2]),
    .bist_read        (bank_bist_read[2]),
    .bist_read_expect (bank_bist_expect[2])
  );

  ecr_sram_bank u_bank3 (
    .clk              (bank_clk_north),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[3]),
    .write            (bank_write[3]),
    .addr             (bank_addr[3]),
    .wdata            (bank_wdata[3]),
    .rdata            (bank_rdata[3]),
    .bist_en          (north_bist_en),
    .bist_hold        (north_bist_hold),
    .bist_men         (north_bist_men),
    .bist_wen         (north_bist_wen),
    .bist_ren         (north_bist_ren),
    .bist_addr        (north_bist_addr),
    .bist_data        (north_bist_data),
    .bist_expect      (north_bist_expect),
    .bist_active      (bank_bist_active[3]),
    .bist_read        (bank_bist_read[3]),
    .bist_read_expect (bank_bist_expect[3])
  );

  ecr_sram_bank u_bank4 (
    .clk              (bank_clk_south),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[4]),
    .write            (bank_write[4]),
    .addr             (bank_addr[4]),
    .wdata            (bank_wdata[4]),
    .rdata            (bank_rdata[4]),
    .bist_en          (south_bist_en),
    .bist_hold        (south_bist_hold),
    .bist_men         (south_bist_men),
    .bist_wen         (south_bist_wen),
    .bist_ren         (south_bist_ren),
    .bist_addr        (south_bist_addr),
    .bist_data        (south_bist_data),
    .bist_expect      (south_bist_expect),
    .bist_active      (bank_bist_active[4]),
    .bist_read        (bank_bist_read[4]),
    .bist_read_expect (bank_bist_expect[4])
  );

  ecr_sram_bank u_bank5 (
    .clk              (bank_clk_south),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[5]),
    .write            (bank_write[5]),
    .addr             (bank_addr[5]),
    .wdata            (bank_wdata[5]),
    .rdata            (bank_rdata[5]),
    .bist_en          (south_bist_en),
    .bist_hold        (south_bist_hold),
    .bist_men         (south_bist_men),
    .bist_wen         (south_bist_wen),
    .bist_ren         (south_bist_ren),
    .bist_addr        (south_bist_addr),
    .bist_data        (south_bist_data),
    .bist_expect      (south_bist_expect),
    .bist_active      (bank_bist_active[5]),
    .bist_read        (bank_bist_read[5]),
    .bist_read_expect (bank_bist_expect[5])
  );

  ecr_sram_bank u_bank6 (
    .clk              (bank_clk_south),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[6]),
    .write            (bank_write[6]),
    .addr             (bank_addr[6]),
    .wdata            (bank_wdata[6]),
    .rdata            (bank_rdata[6]),
    .bist_en          (south_bist_en),
    .bist_hold        (south_bist_hold),
    .bist_men         (south_bist_men),
    .bist_wen         (south_bist_wen),
    .bist_ren         (south_bist_ren),
    .bist_addr        (south_bist_addr),
    .bist_data        (south_bist_data),
    .bist_expect      (south_bist_expect),
    .bist_active      (bank_bist_active[6]),
    .bist_read        (bank_bist_read[6]),
    .bist_read_expect (bank_bist_expect[6])
  );

  ecr_sram_bank u_bank7 (
    .clk              (bank_clk_south),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .req              (bank_req[7]),
    .write            (bank_write[7]),
    .addr             (bank_addr[7]),
    .wdata            (bank_wdata[7]),
    .rdata            (bank_rdata[7]),
    .bist_en          (south_bist_en),
    .bist_hold        (south_bist_hold),
    .bist_men         (south_bist_men),
    .bist_wen         (south_bist_wen),
    .bist_ren         (south_bist_ren),
    .bist_addr        (south_bist_addr),
    .bist_data        (south_bist_data),
    .bist_expect      (south_bist_expect),
    .bist_active      (bank_bist_active[7]),
    .bist_read        (bank_bist_read[7]),
    .bist_read_expect (bank_bist_expect[7])
  );

endmodule
