// SPI register map and the status crossings into the SPI domain
// Registers are written at the last edge of a frame. Single-bit status comes through 2-flop
// synchronizers. The 16-bit counters and the MBIST results are copied into a snapshot in their own
// domain, and the snapshot stops updating while spi_cs_n is low, so a frame reads one coherent value. A
// flag that follows the freeze is synchronized into the SPI domain and qualifies the snapshot at the read.
module ecr_registers (
  input  logic         spi_clk,
  input  logic         rst_spi_n,
  input  logic         clk,
  input  logic         ing_clk,
  input  logic         rst_ing_base_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         spi_cs_n,
  input  logic [6:0]   reg_address,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_read_data,
  output logic         core_reset_request,
  output logic         ingress_reset_request,
  output logic [119:0] desc_select,
  output logic [23:0]  desc_xor,
  output logic         drop_flag_clear,
  input  logic         rst_core_n,
  input  logic         rst_ing_n,
  input  logic         sweep_busy,
  input  logic         drop_flag,
  input  logic [15:0]  dropped_count,
  input  logic [15:0]  half_dropped_count,
  input  logic [15:0]  spilled_count,
  input  logic [15:0]  patterns_count,
  input  logic         mbist_done,
  input  logic [11:0]  mbist_fail
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_DROPPED = 7'h03;
  localparam logic [6:0] ADDR_HALF_DROPPED = 7'h04;
  localparam logic [6:0] ADDR_SPILLED = 7'h05;
  localparam logic [6:0] ADDR_PATTERNS = 7'h06;
  localparam logic [6:0] ADDR_DESC_SEL0 = 7'h08;
  localparam logic [6:0] ADDR_DESC_SEL1 = 7'h09;
  localparam logic [6:0] ADDR_DESC_SEL2 = 7'h0A;
  localparam logic [6:0] ADDR_DESC_SEL3 = 7'h0B;
  localparam logic [6:0] ADDR_DESC_XOR = 7'h0C;
  localparam logic [6:0] ADDR_MBIST = 7'h0D;
  localparam logic [31:0] CHIP_ID = 32'hEC5C_0100;

  logic        frame_active;
  logic        clear_toggle_q;
  logic        clear_toggle_ing;
  logic        clear_toggle_seen_q;
  logic [4:0]  status_spi;
  logic        core_in_reset;
  logic        ingress_in_reset;
  logic        sweep_busy_q;
  logic        sweep_busy_spi;
  logic        drop_flag_spi;
  logic        mbist_done_spi;
  logic        core_frame_active;
  logic        core_frozen_q;
  logic        core_frozen_spi;
  logic        core_snapshot_load;
  logic        core_snapshot_clk;
  logic [44:0] core_snapshot_q;
  logic        ing_frame_active;
  logic        ing_frozen_q;
  logic        ing_frozen_spi;
  logic        ing_snapshot_load;
  logic        ing_snapshot_clk;
  logic [31:0] ing_snapshot_q;
  logic [44:0] core_snapshot_read;
  logic [31:0] ing_snapshot_read;
  logic [11:0] mbist_fail_read;

  // Control registers
  always_ff @(posedge spi_clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      core_reset_request <= 1'b0;
      ingress_reset_request <= 1'b0;
      clear_toggle_q <= 1'b0;
    end else if (reg_write && reg_address == ADDR_CTRL) begin
      core_reset_request <= reg_write_data[0];
      ingress_reset_request <= reg_write_data[1];
      clear_toggle_q <= clear_toggle_q ^ reg_write_data[2];
    end
  end

  // Descrambler set-up, identity after reset
  always_ff @(posedge spi_clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      for (int i = 0; i < 24; i++) begin
        desc_select[5*i +: 5] <= 5'(i);
      end
      desc_xor <= 24'd0;
    end else if (reg_write) begin
      case (reg_address)
        ADDR_DESC_SEL0: desc_select[29:0] <= reg_write_data[29:0];
        ADDR_DESC_SEL1: desc_select[59:30] <= reg_write_data[29:0];
        ADDR_DESC_SEL2: desc_select[89:60] <= reg_write_data[29:0];
        ADDR_DESC_SEL3: desc_select[119:90] <= reg_write_data[29:0];
        ADDR_DESC_XOR: desc_xor <= reg_write_data[23:0];
        default: ;
      endcase
    end
  end

  // Drop flag clear
  // Each write of CTRL[2] flips a toggle, and the ingress domain turns every flip into one pulse.
  // The pad reset is used here because a stale toggle seen after an ingress reset would clear the flag.
  ecr_sync u_sync_clear (
    .clk   (ing_clk),
    .rst_n (rst_ing_base_n),
    .d     (clear_toggle_q),
    .q     (clear_toggle_ing)
  );

  always_ff @(posedge ing_clk or negedge rst_ing_base_n) begin
    if (!rst_ing_base_n) begin
      clear_toggle_seen_q <= 1'b0;
    end else begin
      clear_toggle_seen_q <= clear_toggle_ing;
    end
  end

  assign drop_flag_clear = clear_toggle_ing ^ clear_toggle_seen_q;

  // Single-bit status
  // The sweep flag is decoded from several sorter registers, so it is registered on the core clock
  // first to keep glitches out of the synchronizer.
  always_ff @(posedge clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      sweep_busy_q <= 1'b0;
    end else begin
      sweep_busy_q <= sweep_busy;
    end
  end

  ecr_sync #(
    .WIDTH (5)
  ) u_sync_status (
    .clk   (spi_clk),
    .rst_n (rst_spi_n),
    .d     ({rst_core_n, rst_ing_n, sweep_busy_q, drop_flag, mbist_done}),
    .q     (status_spi)
  );

  assign core_in_reset = ~status_spi[4];
  assign ingress_in_reset = ~status_spi[3];
  assign sweep_busy_spi = status_spi[2];
  assign drop_flag_spi = status_spi[1];
  assign mbist_done_spi = status_spi[0];

  // spi_cs_n is a test clock in scan mode, so it is kept off the data inputs there.
  assign frame_active = ~spi_cs_n & ~scan_mode;

  // Core counter snapshot
  ecr_sync u_sync_core_frame (
    .clk   (clk),
    .rst_n (rst_spi_n),
    .d     (frame_active),
    .q     (core_frame_active)
  );

  always_ff @(posedge clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      core_frozen_q <= 1'b0;
    end else begin
      core_frozen_q <= core_frame_active;
    end
  end

  // The snapshot is clocked only when it would take a new value, so it costs nothing between patterns.
  // It takes the pad reset alone, so a core reset that clears the MBIST results never meets a read.
  assign core_snapshot_load = !core_frame_active
                              && (core_snapshot_q != {mbist_done, mbist_fail, spilled_count, patterns_count});

  ecr_clock_gate u_gate_core_snapshot (
    .clk         (clk),
    .enable      (core_snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (core_snapshot_clk)
  );

  always_ff @(posedge core_snapshot_clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      core_snapshot_q <= 45'd0;
    end else if (!core_frame_active) begin
      core_snapshot_q <= {mbist_done, mbist_fail, spilled_count, patterns_count};
    end
  end

  ecr_sync u_sync_core_frozen (
    .clk   (spi_clk),
    .rst_n (rst_spi_n),
    .d     (core_frozen_q),
    .q     (core_frozen_spi)
  );

  // Ingress counter snapshot
  ecr_sync u_sync_ing_frame (
    .clk   (ing_clk),
    .rst_n (rst_ing_base_n),
    .d     (frame_active),
    .q     (ing_frame_active)
  );

  always_ff @(posedge ing_clk or negedge rst_ing_base_n) begin
    if (!rst_ing_base_n) begin
      ing_frozen_q <= 1'b0;
    end else begin
      ing_frozen_q <= ing_frame_active;
    end
  end

  assign ing_snapshot_load = !ing_frame_active && (ing_snapshot_q != {dropped_count, half_dropped_count});

  ecr_clock_gate u_gate_ing_snapshot (
    .clk         (ing_clk),
    .enable      (ing_snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (ing_snapshot_clk)
  );

  always_ff @(posedge ing_snapshot_clk or negedge rst_ing_base_n) begin
    if (!rst_ing_base_n) begin
      ing_snapshot_q <= 32'd0;
    end else if (!ing_frame_active) begin
      ing_snapshot_q <= {dropped_count, half_dropped_count};
    end
  end

  ecr_sync u_sync_ing_frozen (
    .clk   (spi_clk),
    .rst_n (rst_spi_n),
    .d     (ing_frozen_q),
    .q     (ing_frozen_spi)
  );

  // Qualified reads
  assign core_snapshot_read = core_snapshot_q & {45{core_frozen_spi}};
  assign ing_snapshot_read = ing_snapshot_q & {32{ing_frozen_spi}};
  assign mbist_fail_read = core_snapshot_read[43:32] & {12{core_snapshot_read[44]}};

  // Read mux
  always_comb begin
    case (reg_address)
      ADDR_ID: reg_read_data = CHIP_ID;
      ADDR_CTRL: reg_read_data = {30'd0, ingress_reset_request, core_reset_request};
      ADDR_STATUS: reg_read_data = {26'd0, |mbist_fail_read, mbist_done_spi, drop_flag_spi, sweep_busy_spi, ingress_in_reset, core_in_reset};
      ADDR_DROPPED: reg_read_data = {16'd0, ing_snapshot_read[31:16]};
      ADDR_HALF_DROPPED: reg_read_data = {16'd0, ing_snapshot_read[15:0]};
      ADDR_SPILLED: reg_read_data = {16'd0, core_snapshot_read[31:16]};
      ADDR_PATTERNS: reg_read_data = {16'd0, core_snapshot_read[15:0]};
      ADDR_DESC_SEL0: reg_read_data = {2'd0, desc_select[29:0]};
      ADDR_DESC_SEL1: reg_read_data = {2'd0, desc_select[59:30]};
      ADDR_DESC_SEL2: reg_read_data = {2'd0, desc_select[89:60]};
      ADDR_DESC_SEL3: reg_read_data = {2'd0, desc_select[119:90]};
      ADDR_DESC_XOR: reg_read_data = {8'd0, desc_xor};
      ADDR_MBIST: reg_read_data = {15'd0, core_snapshot_read[44], 4'd0, mbist_fail_read};
      default: reg_read_data = 32'd0;
    endcase
  end

endmodule
