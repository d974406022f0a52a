// Access and read registers and BIST compare of one bucket bank, beside its macro in the bank channel
module ecr_bank_channel (
  input  logic        clk_dir,
  input  logic        clk_out,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_soon,
  input  logic        access_coming,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  write_addr,
  input  logic [8:0]  read_addr,
  input  logic [63:0] write_data,

  output logic        bank_req,
  output logic        bank_write,
  output logic [8:0]  bank_addr,
  output logic [63:0] bank_wdata,
  input  logic [63:0] bank_rdata,

  output logic        read_arriving,
  output logic [63:0] read_data,

  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic control_clk;
  logic access_enable;
  logic access_clk;
  logic read_enable;
  logic read_clk;
  logic bist_clk;
  logic bist_capture;
  logic bist_check;
  logic bist_capture_expect;
  logic bist_check_expect;
  logic bist_fail_q;

  // Access register, clk_dir
  // Every write or read lands in a cycle with access_enable set, so these flops hold while
  // access_enable, bank_req and the next access_enable are all low. Write, read and their addresses
  // come straight from the sorter's bank stage registers, and access_soon a cycle earlier from the
  // update stage's valid bit and the drain's per-bank read request. The gate takes access_coming, a
  // cover of access_soon that is the same for every channel.
  ecr_clock_gate u_gate_control (
    .clk         (clk_dir),
    .enable      (access_coming | access_enable | bank_req),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      bank_req <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      access_enable <= access_soon;
      bank_req <= write | read;
      bank_write <= write;
    end
  end

  ecr_clock_gate u_gate_access (
    .clk         (clk_dir),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    bank_addr <= write ? write_addr : read_addr;
    bank_wdata <= write_data;
  end

  // Read register, clk_out
  // A bank's DOUT has no other load. In MBIST the read register also takes every BIST read, and the
  // compare below reads it a cycle later.
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= bank_req & ~bank_write;
    end
  end

  ecr_clock_gate u_gate_read (
    .clk         (clk_out),
    .enable      (read_enable | bist_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata;
  end

  assign read_arriving = read_enable;

  // BIST compare, clk_out
  // Only runs while the bank's BIST_EN is up. The BIST read flag stays out of read_arriving, so the
  // drain never sees a BIST word.
  ecr_clock_gate u_gate_bist (
    .clk         (clk_out),
    .enable      (bist_active),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_capture <= 1'b0;
      bist_check <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_capture <= bist_read;
      bist_check <= bist_capture;
      bist_fail_q <= bist_fail_q | (bist_check & (read_data != {64{bist_check_expect}}));
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_capture_expect <= bist_expect;
    bist_check_expect <= bist_capture_expect;
  end

  assign bist_fail = bist_fail_q;

`ifndef SYNTHESIS
  // Nothing defines the state before the first reset, so the checks start there.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_dir) begin
    if (reset_seen && rst_n) begin
      if (write || read) begin
        assert (access_enable && !(write && read));
      end
      if (access_soon) begin
        assert (access_coming);
      end
    end
  end
`endif

endmodule
