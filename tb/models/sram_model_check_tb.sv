// Own SRAM models against renamed copies of the kit's functional models

// Random pins of one macro port, functional and BIST side. Inputs change
// one time unit after the falling clock edge, while every gated clock is
// low, so the BIST multiplexers never make a clock edge of their own.
module sram_check_port #(
  parameter int DATA_BITS = 16,
  parameter int ADDRESS_BITS = 8,
  localparam int PIN_BITS = 10 + 2 * ADDRESS_BITS + 4 * DATA_BITS
) (
  input  logic                    clk,
  input  bit                      x_inputs,
  input  int unsigned             seed,
  input  logic                    write_block,
  output logic [PIN_BITS-1:0]     pins,
  output logic                    reads,
  output logic                    writes,
  output logic [ADDRESS_BITS-1:0] address
);

  typedef struct packed {
    logic                    run;
    logic                    men;
    logic                    wen;
    logic                    ren;
    logic [ADDRESS_BITS-1:0] address;
    logic [DATA_BITS-1:0]    data;
    logic [DATA_BITS-1:0]    mask;
  } side_t;

  side_t functional = '0;
  side_t bist = '0;
  logic bist_en = 1'b0;
  logic [31:0] state;

  // xorshift32, so that every simulator draws the same stimulus
  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(input int percent);
    return draw() % 100 < percent;
  endfunction

  // Few hot addresses, so that reads meet recent writes and the ports collide
  function automatic side_t random_side();
    side_t side;
    side.run = chance(90);
    side.men = chance(85);
    side.wen = chance(50);
    side.ren = chance(60);
    side.address = chance(50) ? ADDRESS_BITS'(draw() % 4) : ADDRESS_BITS'(draw());
    side.data = DATA_BITS'(draw());
    if (chance(40))
      side.mask = '1;
    else if (chance(15))
      side.mask = '0;
    else
      side.mask = DATA_BITS'(draw());
    if (x_inputs && chance(3))
      side[draw() % $bits(side_t)] = 1'bx;
    return side;
  endfunction

  initial begin
    @(negedge clk);
    state = seed == 0 ? 32'h1 : seed;
    forever begin
      #1;
      functional = random_side();
      bist = random_side();
      if ($isunknown(bist_en))
        bist_en = 1'b0;
      else if (chance(3))
        bist_en = ~bist_en;
      if (x_inputs && chance(1))
        bist_en = 1'bx;
      @(negedge clk);
    end
  end

  // Order of the pins as the check modules unpack them
  assign pins = {clk & functional.run, functional.men, functional.wen & ~write_block,
                 functional.ren, 1'b1, clk & bist.run, bist_en, bist.men,
                 bist.wen & ~write_block, bist.ren, functional.address, bist.address,
                 functional.data, functional.mask, bist.data, bist.mask};

  assign reads = bist_en ? bist.run & bist.men & bist.ren : functional.run & functional.men & functional.ren;
  assign writes = bist_en ? bist.run & bist.men & bist.wen : functional.run & functional.men & functional.wen;
  assign address = bist_en ? bist.address : functional.address;

endmodule

// Output comparison, at every falling clock edge
module sram_check_count #(
  parameter int BITS = 16,
  parameter string NAME = ""
) (
  input logic            clk,
  input logic [BITS-1:0] own,
  input logic [BITS-1:0] kit
);

  int cycles = 0;
  int mismatches = 0;
  int unknown = 0;
  int unknown_equal = 0;

  always @(negedge clk) begin
    cycles++;
    if ($isunknown(kit)) begin
      unknown++;
      if (own === kit)
        unknown_equal++;
    end
    if (own !== kit) begin
      mismatches++;
      if (mismatches <= 5)
        $display("MISMATCH %s cycle %0d: own %h, kit %h", NAME, cycles, own, kit);
    end
  end

  function automatic void report();
    $display("%s: %0d cycles, %0d mismatches, %0d cycles with X from the kit model, own model equal in %0d",
             NAME, cycles, mismatches, unknown, unknown_equal);
  endfunction

endmodule

// Single-port macro pair, event bank or threshold table
module sram_check_1p #(
  parameter int DATA_BITS = 16,
  parameter int ADDRESS_BITS = 8,
  parameter string NAME = ""
) (
  input logic        clk,
  input bit          x_inputs,
  input int unsigned seed
);

  logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  logic [ADDRESS_BITS-1:0] A_ADDR, A_BIST_ADDR;
  logic [DATA_BITS-1:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM, own_dout, kit_dout;
  logic unused_reads, unused_writes;
  logic [ADDRESS_BITS-1:0] unused_address;

  sram_check_port #(DATA_BITS, ADDRESS_BITS) u_port (
    .clk, .x_inputs, .seed, .write_block(1'b0),
    .pins ({A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
            A_BIST_REN, A_ADDR, A_BIST_ADDR, A_DIN, A_BM, A_BIST_DIN, A_BIST_BM}),
    .reads (unused_reads),
    .writes (unused_writes),
    .address (unused_address)
  );

  if (DATA_BITS == 32 && ADDRESS_BITS == 10) begin : g_deep_event_bank
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_own (.*, .A_DOUT(own_dout));
    KIT_RM_IHPSG13_1P_1024x32_c2_bm_bist u_kit (.*, .A_DOUT(kit_dout));
  end else if (DATA_BITS == 32) begin : g_event_bank
    RM_IHPSG13_1P_512x32_c2_bm_bist u_own (.*, .A_DOUT(own_dout));
    KIT_RM_IHPSG13_1P_512x32_c2_bm_bist u_kit (.*, .A_DOUT(kit_dout));
  end else begin : g_threshold_table
    RM_IHPSG13_1P_256x16_c2_bm_bist u_own (.*, .A_DOUT(own_dout));
    KIT_RM_IHPSG13_1P_256x16_c2_bm_bist u_kit (.*, .A_DOUT(kit_dout));
  end

  sram_check_count #(DATA_BITS, NAME) u_count (.clk, .own(own_dout), .kit(kit_dout));

endmodule

// Two-port macro pair, pedestal table. Both ports may read and write, and a
// read meets a write to its address on the other port. Two writes to one
// address in one cycle are left out, because both models then keep the
// word of whichever port the simulator happens to schedule last.
module sram_check_2p (
  input logic        clk,
  input bit          x_inputs,
  input int unsigned seed
);

  logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  logic B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
  logic [7:0] A_ADDR, A_BIST_ADDR, B_ADDR, B_BIST_ADDR;
  logic [15:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM, B_DIN, B_BM, B_BIST_DIN, B_BIST_BM;
  logic [15:0] own_a, own_b, kit_a, kit_b;
  logic [1:0] reads, writes;
  logic [1:0][7:0] address;
  logic collision;
  int read_meets_write = 0;

  assign collision = &writes && address[0] == address[1];

  always @(posedge clk)
    if (address[0] == address[1] && (reads[0] && writes[1] || reads[1] && writes[0]))
      read_meets_write++;

  sram_check_port #(16, 8) u_port_a (
    .clk, .x_inputs, .seed, .write_block(1'b0),
    .pins ({A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
            A_BIST_REN, A_ADDR, A_BIST_ADDR, A_DIN, A_BM, A_BIST_DIN, A_BIST_BM}),
    .reads (reads[0]),
    .writes (writes[0]),
    .address (address[0])
  );

  sram_check_port #(16, 8) u_port_b (
    .clk, .x_inputs, .seed(seed ^ 32'h5a5a_0001), .write_block(collision),
    .pins ({B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN,
            B_BIST_REN, B_ADDR, B_BIST_ADDR, B_DIN, B_BM, B_BIST_DIN, B_BIST_BM}),
    .reads (reads[1]),
    .writes (writes[1]),
    .address (address[1])
  );

  RM_IHPSG13_2P_256x16_c2_bm_bist u_own (.*, .A_DOUT(own_a), .B_DOUT(own_b));
  KIT_RM_IHPSG13_2P_256x16_c2_bm_bist u_kit (.*, .A_DOUT(kit_a), .B_DOUT(kit_b));

  sram_check_count #(32, "RM_IHPSG13_2P_256x16_c2_bm_bist") u_count (
    .clk, .own({own_a, own_b}), .kit({kit_a, kit_b})
  );

endmodule

module sram_model_check_tb;

  logic clk = 1'b0;
  bit x_inputs;
  int unsigned seed = 1;
  int cycles = 50000;
  int failed;

  always #5 clk = ~clk;

  sram_check_1p #(32, 9, "RM_IHPSG13_1P_512x32_c2_bm_bist") u_event_bank (.clk, .x_inputs, .seed);
  sram_check_1p #(16, 8, "RM_IHPSG13_1P_256x16_c2_bm_bist") u_threshold_table (
    .clk, .x_inputs, .seed(seed + 1)
  );
  sram_check_2p u_pedestal_table (.clk, .x_inputs, .seed(seed + 2));
`ifdef AUCUBA_DEEP
  sram_check_1p #(32, 10, "RM_IHPSG13_1P_1024x32_c2_bm_bist") u_deep_event_bank (
    .clk, .x_inputs, .seed(seed + 3)
  );
`endif

  // X on the inputs only in the four-state simulator
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    x_inputs = $test$plusargs("x_inputs");
    repeat (cycles) @(negedge clk);
    #2;
    u_event_bank.u_count.report();
    u_threshold_table.u_count.report();
    u_pedestal_table.u_count.report();
`ifdef AUCUBA_DEEP
    u_deep_event_bank.u_count.report();
`endif
    $display("Two-port reads that met a write to their address on the other port: %0d",
             u_pedestal_table.read_meets_write);
    failed = u_event_bank.u_count.mismatches + u_threshold_table.u_count.mismatches
             + u_pedestal_table.u_count.mismatches;
`ifdef AUCUBA_DEEP
    failed += u_deep_event_bank.u_count.mismatches;
`endif
    if (failed != 0)
      $fatal(1, "SRAM MODEL CHECK FAIL");
    $display("SRAM MODEL CHECK PASS");
    $finish;
  end

endmodule
