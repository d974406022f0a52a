// Access and read registers of one bucket bank, placed beside its macro in the bank channel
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
  output logic [63:0] read_data
);

  logic control_clk;
  logic access_enable;
  logic access_clk;
  logic read_enable;
  logic read_clk;

  // Access register, clk_dir
  // Every write or read lands in a cycle with access_enable set, so these flops hold while
  // access_enable, bank_req and the next access_enable are all low. The gate takes access_coming, a
  // cover of access_soon, because access_soon comes from the drain too late for a gate enable.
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
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= bank_req & ~bank_write;
    end
  end

  ecr_clock_gate u_gate_read (
    .clk         (clk_out),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata;
  end

  assign read_arriving = read_enable;

`ifndef SYNTHESIS
  always_ff @(posedge clk_dir) begin
    if (write || read) begin
      assert (access_enable && !(write && read));
    end
    if (access_soon) begin
      assert (access_coming);
    end
  end
`endif

endmodule
