// Event bank macro of the deep-buffer derivative, with its read register
module sram_1p_1024x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read data is registered at the macro, one edge after the access, for
  // functional and BIST reads alike. The access takes longer than a core
  // cycle leaves, so the layout clocks the macro early instead of giving the
  // read a second cycle.
  always_ff @(posedge clk) begin
    read_pending <= bist_en ? (bist_men & bist_ren) : (men & ren);
    if (read_pending)
      dout <= macro_dout;
  end

endmodule
