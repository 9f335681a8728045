// Pad and cell models for the testbench in Verilator

// input and output pads pass the signal, supply pads are empty
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// test clock multiplexer
module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

// clock gate with its enable latched while the clock is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

// tie cells and the buffer of the REVISION straps
module sg13g2_tiehi (output wire L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output wire L_LO);
  assign L_LO = 1'b0;
endmodule

module sg13g2_buf_1 (output wire X, input wire A);
  assign X = A;
endmodule
