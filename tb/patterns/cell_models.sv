`timescale 1ns/1ps

// Pad cells and the integrated clock gate for netlist runs of the tester program

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

// A two-state simulator reads the released pad as 0, so the testbench
// compares c2p_en at a high-impedance strobe, not the pad.
module sg13g2_IOPadTriOut30mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// Enable latched while CLK is low
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
