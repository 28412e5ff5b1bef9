// Test-mode mux, a kit cell so that synthesis keeps it
module test_mux (
  input  logic func,
  input  logic test,
  input  logic sel,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0 (func),
    .A1 (test),
    .S  (sel),
    .X  (out)
  );

endmodule
