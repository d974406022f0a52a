// Cells that the Liberty-derived models leave out: the clock gate and the pads

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (c2p, pad);
  input c2p;
  output pad;
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (c2p, pad);
  input c2p;
  output pad;
  assign pad = c2p;
endmodule

// Supply pads, corners and I/O fillers carry no signal
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (pad);
  input pad;
endmodule
