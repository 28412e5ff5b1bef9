// Pad and clock gate models for the functional block bench

// Fault switch of the bench: every readout pad's output enable stuck on
package functional_faults;
  bit enable_on = 1'b0;
endpackage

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

// The bench judges a high-impedance strobe by enable, since a two-state
// simulator reads an undriven net as 0
module sg13g2_IOPadTriOut30mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);
  wire enable = c2p_en | functional_faults::enable_on;
  assign pad = enable ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// Integrated clock gate, which the Liberty reader leaves out. The enable is
// latched while CLK is low.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);
  logic enable;
  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
