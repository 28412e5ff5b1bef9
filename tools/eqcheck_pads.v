// The input pad as a plain buffer, so that scan_en and test_mode held at
// their ports reach the logic behind the pads
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
