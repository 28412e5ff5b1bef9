// One bank of a pipeline's event ring
module evt_bank (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data
);

  sram_1p_512x32 u_ram (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (~wen),
    .addr      (addr),
    .din       (din),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_data)
  );

endmodule
