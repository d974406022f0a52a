// MBIST controller, March C- on every SRAM port used in functional mode
// After the core reset in MBIST mode we raise bist_hold, switch the macros to their BIST ports, and run
// March C- with solid backgrounds. Port A of the FIFO and the directory runs together with the banks, then
// port B of both. Every output leaves a register. The FIFO and the directory take them directly, and each
// strip pair's banks through one more register stage at the pair's mouth. Each memory registers its BIST
// inputs beside its pins and compares its own reads, and we collect the twelve sticky fail bits. The
// macros are handed back with the same hold margin, then done is set.
module ecr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        scan_en,
  output logic        bist_en,
  output logic        bist_hold,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_expect,
  output logic        fifo_a_men,
  output logic        fifo_b_men,
  output logic        dir_a_men,
  output logic        dir_b_men,
  output logic        bank_men,
  input  logic [11:0] port_fail,
  output logic [11:0] fail,
  output logic        done
);

  // Hold margin around BIST_EN, in clk edges from the one that raises bist_hold (edge 0), as the FIFO and
  // the directory see it. Their synchronized hold is up at edge 2, so functional MEN is low from the
  // access sampled at edge 3. Our bist_en rises at edge 4 and the macros' BIST_EN flops follow at edge 5,
  // which gives three cycles of low MEN (edges 3, 4 and 5) before the change, where the datasheet asks
  // for two. On the way out bist_en falls at edge 0 and BIST_EN at edge 1, bist_hold falls at edge 4 and
  // the synchronized hold at edge 6, so MEN stays low for five cycles (edges 2 to 6) after the change.
  // The pair stages delay hold, enable and accesses alike, so the banks get the same margins one edge
  // later.
  localparam int HOLD_CYCLES = 4;
  localparam int ENABLE_CYCLES = 2;

  // Last read issued in cycle 0, to a bank: our access register at edge 1, pair stage at edge 2, bank
  // stage at edge 3, macro at edge 4, the channel's read register at edge 5 and its fail bit at edge 6,
  // the pair stage's copy at edge 7 and ours at edge 8. The FIFO and the directory are two edges earlier.
  localparam int COMPARE_CYCLES = 8;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  typedef enum logic [2:0] {
    IDLE,
    HOLD_LEAD,
    ENABLE_LEAD,
    MARCH,
    ENABLE_TAIL,
    HOLD_TAIL,
    FINISHED
  } state_t;

  logic        mbist_mode_q;
  logic        control_clk;
  state_t      state_q;
  logic [3:0]  wait_q;
  logic        phase_q;
  logic [2:0]  element_q;
  logic        op_q;
  logic [8:0]  address_q;
  logic        bist_en_q;
  logic        bist_hold_q;
  logic        done_q;
  logic        fifo_a_men_q;
  logic        fifo_b_men_q;
  logic        dir_a_men_q;
  logic        dir_b_men_q;
  logic        bank_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_expect_q;
  logic [11:0] fail_q;
  logic        two_ops;
  logic        descending;
  logic        read_value;
  logic        op_read;
  logic        op_data;
  logic        element_done;
  logic        march_done;
  logic        fifo_in_range;
  logic        access;

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  assign two_ops = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign op_read = two_ops ? ~op_q : (element_q == 3'd5);
  assign op_data = two_ops & (op_q ^ read_value);
  assign element_done = (~two_ops | op_q) & (address_q == (descending ? 9'd0 : LAST_ADDRESS));
  assign march_done = element_done & (element_q == 3'd5) & phase_q;

  // Controller clock
  // The mode copy has no reset, so that it already holds the static mode when the core reset ends and
  // the march starts on the same edge as it would ungated. Outside MBIST mode the controller only runs
  // while it still holds the macros, and it is idle with every register steady once it lets go.
  always_ff @(posedge clk) begin
    mbist_mode_q <= mbist_mode;
  end

  ecr_clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (mbist_mode_q | bist_hold_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Sequencer
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= 4'd0;
      phase_q <= 1'b0;
      element_q <= 3'd0;
      op_q <= 1'b0;
      address_q <= 9'd0;
      bist_en_q <= 1'b0;
      bist_hold_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (mbist_mode) begin
            state_q <= HOLD_LEAD;
            wait_q <= 4'd0;
            bist_hold_q <= 1'b1;
          end
        end

        HOLD_LEAD: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'(HOLD_CYCLES - 1)) begin
            state_q <= ENABLE_LEAD;
            wait_q <= 4'd0;
            bist_en_q <= 1'b1;
          end
        end

        ENABLE_LEAD: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'(ENABLE_CYCLES - 1)) begin
            state_q <= MARCH;
            wait_q <= 4'd0;
          end
        end

        MARCH: begin
          if (march_done) begin
            state_q <= ENABLE_TAIL;
          end else if (two_ops & ~op_q) begin
            op_q <= 1'b1;
          end else if (element_done) begin
            op_q <= 1'b0;
            if (element_q == 3'd5) begin
              phase_q <= 1'b1;
              element_q <= 3'd0;
            end else begin
              element_q <= element_q + 3'd1;
            end
            address_q <= ((element_q == 3'd2) | (element_q == 3'd3)) ? LAST_ADDRESS : 9'd0;
          end else begin
            op_q <= 1'b0;
            address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
          end
        end

        // Reads still in the memories' compare pipelines finish before BIST_EN falls.
        ENABLE_TAIL: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'(COMPARE_CYCLES + ENABLE_CYCLES - 1)) begin
            state_q <= HOLD_TAIL;
            wait_q <= 4'd0;
            bist_en_q <= 1'b0;
          end
        end

        HOLD_TAIL: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'(HOLD_CYCLES - 1)) begin
            state_q <= FINISHED;
            bist_hold_q <= 1'b0;
            done_q <= 1'b1;
          end
        end

        default: ;
      endcase
    end
  end

  // Access registers
  // These wires cross the central band to the pair stages, the FIFO and the directory, so no logic is
  // left behind them. Each access leaves a cycle after the sequencer issues it, one cycle behind bist_en
  // and bist_hold, and the counts above include that cycle.
  assign access = (state_q == MARCH);
  assign fifo_in_range = ~address_q[8];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_a_men_q <= 1'b0;
      fifo_b_men_q <= 1'b0;
      dir_a_men_q <= 1'b0;
      dir_b_men_q <= 1'b0;
      bank_men_q <= 1'b0;
    end else begin
      fifo_a_men_q <= access & ~phase_q & fifo_in_range;
      fifo_b_men_q <= access & phase_q & fifo_in_range;
      dir_a_men_q <= access & ~phase_q;
      dir_b_men_q <= access & phase_q;
      bank_men_q <= access & ~phase_q;
    end
  end

  always_ff @(posedge control_clk) begin
    bist_wen_q <= ~op_read;
    bist_ren_q <= op_read;
    bist_addr_q <= address_q;
    bist_data_q <= op_data;
    bist_expect_q <= read_value;
  end

  assign fifo_a_men = fifo_a_men_q;
  assign fifo_b_men = fifo_b_men_q;
  assign dir_a_men = dir_a_men_q;
  assign dir_b_men = dir_b_men_q;
  assign bank_men = bank_men_q;
  assign bist_wen = bist_wen_q;
  assign bist_ren = bist_ren_q;
  assign bist_addr = bist_addr_q;
  assign bist_data = bist_data_q;
  assign bist_expect = bist_expect_q;
  assign bist_en = bist_en_q;

  // bist_hold and done cross into other clock domains, so both come straight from a register.
  assign bist_hold = bist_hold_q;

  // Fail bits
  // The memories keep the sticky bits, and the banks' bits come through their pair stage. We copy them
  // every cycle, which gives the SPI and egress readers one register here instead of paths from the
  // memory strips.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 12'd0;
    end else begin
      fail_q <= port_fail;
    end
  end

  assign fail = fail_q;
  assign done = done_q;

endmodule
