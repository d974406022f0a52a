// Chip bench on the netlist, dumping the activity of one window
`timescale 1ns/1ps

module power_tb;

  ecr_chip_tb bench ();

  string vcd_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("from_ns=%f", from_ns)
        || !$value$plusargs("to_ns=%f", to_ns))
      $fatal(1, "power_tb needs +vcd, +from_ns and +to_ns");
    #(from_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("VCD window %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
