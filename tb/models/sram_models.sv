// Simulation models of the kit's SRAM macros, with the testbench's faults

// Words of one macro behind its BIST multiplexers, on one or two ports. As in
// the kit's functional model, a write takes the bit mask, and a read registers
// the word at the clock edge (the new word if the same access writes it). Two
// ports that write one address in the same cycle are not resolved.
module sram_model_array #(
  parameter int DATA_BITS = 16,
  parameter int ADDRESS_BITS = 8
) (
  input  wire [1:0]                   clk,
  input  wire [1:0]                   men,
  input  wire [1:0]                   wen,
  input  wire [1:0]                   ren,
  input  wire [1:0][ADDRESS_BITS-1:0] addr,
  input  wire [1:0][DATA_BITS-1:0]    din,
  input  wire [1:0][DATA_BITS-1:0]    bm,
  input  wire [1:0]                   bist_clk,
  input  wire [1:0]                   bist_en,
  input  wire [1:0]                   bist_men,
  input  wire [1:0]                   bist_wen,
  input  wire [1:0]                   bist_ren,
  input  wire [1:0][ADDRESS_BITS-1:0] bist_addr,
  input  wire [1:0][DATA_BITS-1:0]    bist_din,
  input  wire [1:0][DATA_BITS-1:0]    bist_bm,
  output wire [1:0][DATA_BITS-1:0]    dout
);

  logic [DATA_BITS-1:0] memory [2**ADDRESS_BITS];
  string name;

  initial name = sram_faults::plain($sformatf("%m"));

  // Decoder fault
  function automatic logic [ADDRESS_BITS-1:0] line_of(input logic [ADDRESS_BITS-1:0] address,
                                                       input bit faulty);
    if (faulty && sram_faults::kind == sram_faults::ADDRESS && address == sram_faults::address)
      return ADDRESS_BITS'(sram_faults::other);
    return address;
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_port
    wire                    clock = bist_en[port] ? bist_clk[port] : clk[port];
    wire                    enable = bist_en[port] ? bist_men[port] : men[port];
    wire                    write = bist_en[port] ? bist_wen[port] : wen[port];
    wire                    read = bist_en[port] ? bist_ren[port] : ren[port];
    wire [ADDRESS_BITS-1:0] address = bist_en[port] ? bist_addr[port] : addr[port];
    wire [DATA_BITS-1:0]    data = bist_en[port] ? bist_din[port] : din[port];
    wire [DATA_BITS-1:0]    mask = bist_en[port] ? bist_bm[port] : bm[port];
    logic [DATA_BITS-1:0]   held;

    assign dout[port] = held;

    always @(posedge clock) begin
      bit faulty;
      logic [ADDRESS_BITS-1:0] line;
      int position;
      logic [DATA_BITS-1:0] word;
      if (enable && (write || read)) begin
        faulty = sram_faults::chosen(name);
        line = line_of(address, faulty);
        position = sram_faults::bit_index;
        word = memory[line];
        if (write)
          word = (word & ~mask) | (data & mask);

        // Cell faults
        if (faulty && line == sram_faults::address)
          case (sram_faults::kind)
            sram_faults::STUCK_AT_0: word[position] = 1'b0;
            sram_faults::STUCK_AT_1: word[position] = 1'b1;
            sram_faults::COUPLING:
              if (write && !memory[line][position] && word[position])
                memory[sram_faults::other][position] <= 1'b1;
            default: ;
          endcase

        if (write)
          memory[line] <= word;
        if (read)
          held <= word;
      end
    end
  end

endmodule

// Single-port macro on port 0 of the array
module sram_model_1p #(
  parameter int DATA_BITS = 16,
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  wire                    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR, A_BIST_ADDR,
  input  wire [DATA_BITS-1:0]    A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output wire [DATA_BITS-1:0]    A_DOUT
);

  localparam logic [ADDRESS_BITS-1:0] NO_ADDRESS = '0;
  localparam logic [DATA_BITS-1:0] NO_DATA = '0;

  wire [DATA_BITS-1:0] unused_dout;

  sram_model_array #(
    .DATA_BITS    (DATA_BITS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_array (
    .clk       ({1'b0, A_CLK}),
    .men       ({1'b0, A_MEN}),
    .wen       ({1'b0, A_WEN}),
    .ren       ({1'b0, A_REN}),
    .addr      ({NO_ADDRESS, A_ADDR}),
    .din       ({NO_DATA, A_DIN}),
    .bm        ({NO_DATA, A_BM}),
    .bist_clk  ({1'b0, A_BIST_CLK}),
    .bist_en   ({1'b0, A_BIST_EN}),
    .bist_men  ({1'b0, A_BIST_MEN}),
    .bist_wen  ({1'b0, A_BIST_WEN}),
    .bist_ren  ({1'b0, A_BIST_REN}),
    .bist_addr ({NO_ADDRESS, A_BIST_ADDR}),
    .bist_din  ({NO_DATA, A_BIST_DIN}),
    .bist_bm   ({NO_DATA, A_BIST_BM}),
    .dout      ({unused_dout, A_DOUT})
  );

endmodule

// Event bank
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire [8:0]  A_ADDR, A_BIST_ADDR,
  input  wire [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output wire [31:0] A_DOUT
);

  sram_model_1p #(32, 9) u_model (.*);

endmodule

// Event bank of the deep-buffer derivative
module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire [9:0]  A_ADDR, A_BIST_ADDR,
  input  wire [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output wire [31:0] A_DOUT
);

  sram_model_1p #(32, 10) u_model (.*);

endmodule

// Threshold table
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire [7:0]  A_ADDR, A_BIST_ADDR,
  input  wire [15:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output wire [15:0] A_DOUT
);

  sram_model_1p #(16, 8) u_model (.*);

endmodule

// Pedestal table
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  wire        B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  wire [7:0]  A_ADDR, A_BIST_ADDR, B_ADDR, B_BIST_ADDR,
  input  wire [15:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM, B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output wire [15:0] A_DOUT, B_DOUT
);

  sram_model_array #(
    .DATA_BITS    (16),
    .ADDRESS_BITS (8)
  ) u_array (
    .clk       ({B_CLK, A_CLK}),
    .men       ({B_MEN, A_MEN}),
    .wen       ({B_WEN, A_WEN}),
    .ren       ({B_REN, A_REN}),
    .addr      ({B_ADDR, A_ADDR}),
    .din       ({B_DIN, A_DIN}),
    .bm        ({B_BM, A_BM}),
    .bist_clk  ({B_BIST_CLK, A_BIST_CLK}),
    .bist_en   ({B_BIST_EN, A_BIST_EN}),
    .bist_men  ({B_BIST_MEN, A_BIST_MEN}),
    .bist_wen  ({B_BIST_WEN, A_BIST_WEN}),
    .bist_ren  ({B_BIST_REN, A_BIST_REN}),
    .bist_addr ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_din  ({B_BIST_DIN, A_BIST_DIN}),
    .bist_bm   ({B_BIST_BM, A_BIST_BM}),
    .dout      ({B_DOUT, A_DOUT})
  );

endmodule
