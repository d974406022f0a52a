// SPI slave, mode 0, in the spi_sclk domain
// A frame is an 8-bit command {write, address[6:0]} and 32 data bits, most significant bit first. The
// register is selected at the 8th rising edge, so read data is loaded then and shifted out after each
// later rising edge. A write is applied at the 40th rising edge, and a shorter frame writes nothing.
module ecr_spi (
  input  logic        spi_clk,
  input  logic        rst_spi_n,
  input  logic        scan_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [6:0]  reg_address,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam int COMMAND_EDGES = 8;
  localparam int FRAME_EDGES = 40;

  logic        frame_rst_n;
  logic [5:0]  edge_count;
  logic [30:0] shift_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [31:0] read_shift_q;
  logic        command_edge;
  logic        last_edge;
  logic        mosi_bit;

  // Frame reset
  // The counter and read shifter are cleared while spi_cs_n is high. In scan mode spi_cs_n is a test
  // clock, so only the chip reset is used there.
  assign frame_rst_n = scan_mode ? rst_spi_n : (rst_spi_n & ~spi_cs_n);

  // spi_mosi is a test clock in scan mode too, so every data input takes a constant 0 in its place.
  assign mosi_bit = spi_mosi & ~scan_mode;

  assign command_edge = (edge_count == 6'(COMMAND_EDGES - 1));
  assign last_edge = (edge_count == 6'(FRAME_EDGES - 1));

  // Edge counter
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 6'd0;
    end else if (edge_count != 6'(FRAME_EDGES)) begin
      edge_count <= edge_count + 6'd1;
    end
  end

  // Input shifter and command
  always_ff @(posedge spi_clk) begin
    shift_q <= {shift_q[29:0], mosi_bit};
  end

  always_ff @(posedge spi_clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      write_q <= 1'b0;
      address_q <= 7'd0;
    end else if (command_edge) begin
      write_q <= shift_q[6];
      address_q <= {shift_q[5:0], mosi_bit};
    end
  end

  // The address is taken straight from the shifter at the 8th edge, when the read data is loaded.
  assign reg_address = command_edge ? {shift_q[5:0], mosi_bit} : address_q;
  assign reg_write = last_edge & write_q;
  assign reg_write_data = {shift_q, mosi_bit};

  // Read shifter
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_shift_q <= 32'd0;
    end else if (command_edge) begin
      read_shift_q <= shift_q[6] ? 32'd0 : reg_read_data;
    end else begin
      read_shift_q <= {read_shift_q[30:0], 1'b0};
    end
  end

  assign spi_miso = read_shift_q[31];

endmodule
