// Pulse counter on the output of every root clock gate, bound into the kit cell by the pin monitor build
module ecr_clock_gate_monitor (
  input logic gated_clk
);

  import ecr_check_pkg::*;

  string     name;
  clock_gate gate;

  initial begin
    name = clock_gate_name($sformatf("%m"));
    gate = new(name);
    clock_gates[name] = gate;
  end

  always @(posedge gated_clk)
    gate.pulses++;

endmodule

bind sg13g2_slgcp_1 ecr_clock_gate_monitor u_monitor (
  .gated_clk (GCLK)
);
