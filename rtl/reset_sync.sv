// Reset synchronizer: the pad reset asserts and releases on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_pad_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_pad_n;
    stage2_n <= stage1_n;
  end

  // Scan controls the reset straight from the pad. The bypass is a kept mux
  // cell, so that in functional mode the raw pad reaches only stage1_n.
  test_mux u_bypass (
    .func (stage2_n),
    .test (rst_pad_n),
    .sel  (test_mode),
    .out  (rst_n)
  );

endmodule
