// One bank of a pipeline's event ring
module evt_bank (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
`ifdef AUCUBA_DEEP
  input  logic [9:0]  addr,
`else
  input  logic [8:0]  addr,
`endif
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
`ifdef AUCUBA_DEEP
  input  logic [9:0]  bist_addr,
`else
  input  logic [8:0]  bist_addr,
`endif
  input  logic [31:0] bist_data
);

`ifdef AUCUBA_DEEP
  sram_1p_1024x32 u_ram (
`else
  sram_1p_512x32 u_ram (
`endif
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
