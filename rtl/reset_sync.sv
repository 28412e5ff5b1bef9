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

  // Scan controls the reset straight from the pad
  assign rst_n = test_mode ? rst_pad_n : stage2_n;

endmodule
