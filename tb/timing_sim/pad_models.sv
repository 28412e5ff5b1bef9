// Pad cells with the module paths of their Liberty arcs, for SDF annotation
`timescale 1ns/10ps

`celldefine
module sg13g2_IOPadIn (
  inout  wire pad,
  output wire p2c
);
  assign p2c = pad;
  specify
    (pad => p2c) = 0;
  endspecify
endmodule
`endcelldefine

`celldefine
module sg13g2_IOPadOut30mA (
  inout wire pad,
  input wire c2p
);
  assign pad = c2p;
  specify
    (c2p => pad) = 0;
  endspecify
endmodule
`endcelldefine

// The Liberty also times the enable, which the kit's model leaves out
`celldefine
module sg13g2_IOPadTriOut30mA (
  inout wire pad,
  input wire c2p,
  input wire c2p_en
);
  assign pad = c2p_en ? c2p : 1'bz;
  specify
    (c2p => pad) = 0;
    (c2p_en => pad) = 0;
  endspecify
endmodule
`endcelldefine

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
