// Pedestal table macro: port A reads, port B writes, read register on port A
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        rd_men,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,
  input  logic        wr_men,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_rd_men,
  input  logic [7:0]  bist_rd_addr,
  input  logic        bist_wr_men,
  input  logic [7:0]  bist_wr_addr,
  input  logic [15:0] bist_wr_data
);

  logic [15:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (rd_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (16'h0000),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_rd_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_rd_addr),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (wr_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_wr_men),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_wr_addr),
    .B_BIST_DIN  (bist_wr_data),
    .B_BIST_BM   (16'hffff)
  );

  // Read data is registered at the macro
  always_ff @(posedge clk) begin
    read_pending <= bist_en ? bist_rd_men : rd_men;
    if (read_pending)
      rd_data <= macro_dout;
  end

endmodule
