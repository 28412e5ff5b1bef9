// Scan shift through the four chains of an Aucuba-SPP gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam realtime HALF_PERIOD = 25.0;

  logic       core_clk = 1'b0;
  logic       sys_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       sys_rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic       cmd_in = 1'b0;
  logic       tok_in = 1'b0;
  logic [3:0] chip_id = '0;
  logic [7:0] adc_data [CHAINS];
  logic [7:0] out_data;
  logic       busy;
  logic       tok_out;
  logic       out_valid;
  logic       out_sof;

  aucuba_chip dut (
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .core_clk   (core_clk),
    .sys_clk    (sys_clk),
    .core_rst_n (core_rst_n),
    .sys_rst_n  (sys_rst_n),
    .cmd_in     (cmd_in),
    .tok_in     (tok_in),
    .chip_id    (chip_id),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .busy       (busy),
    .tok_out    (tok_out),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sof    (out_sof)
  );

  // Shift clock at 20 MHz on the core_clk pad
  always #(HALF_PERIOD) core_clk = ~core_clk;

  int flops;
  int spares;
  int used;
  int seed;
  int length [CHAINS];
  int errors;
  bit sent [CHAINS][$];

  // One shift cycle: read the scan outputs that the last edge gave, then
  // put the next scan inputs and fresh noise on every other input. sys_clk
  // is noise too, since in test mode no register may be clocked from its
  // pad.
  task automatic shift(input bit scan_in [CHAINS], output bit scan_out [CHAINS]);
    @(negedge core_clk);
    for (int k = 0; k < CHAINS; k++) begin
      scan_out[k] = out_data[k];
      adc_data[k] = {7'($urandom()), scan_in[k]};
    end
    sys_clk = 1'($urandom());
    cmd_in = 1'($urandom());
    tok_in = 1'($urandom());
    chip_id = 4'($urandom());
  endtask

  initial begin
    bit scan_in [CHAINS];
    bit scan_out [CHAINS];
    int found;
    int total;
    int longest;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +flops=N, the number of flip-flops in the netlist besides the spares");
    end
    if (!$value$plusargs("spares=%d", spares)) begin
      spares = 0;
    end
    if (!$value$plusargs("used=%d", used)) begin
      used = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      adc_data[k] = '0;
      scan_in[k] = 1'b0;
    end

    // Flush with zeros. No chain can be longer than all flops together.
    for (int cycle = 0; cycle < flops + 2; cycle++) begin
      shift(scan_in, scan_out);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (scan_out[k] !== 1'b0) begin
        $display("chain %0d: out_data[%0d] is %b after %0d zeros", k, k, scan_out[k], flops + 2);
        errors++;
      end
    end

    // Length of each chain: cycles from a single one at the input to the
    // output
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      scan_in[k] = 1'b1;
    end
    found = 0;
    for (int cycle = 0; cycle <= flops + 1 && found < CHAINS; cycle++) begin
      shift(scan_in, scan_out);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = 1'b0;
        if (cycle > 0 && length[k] == 0 && scan_out[k] === 1'b1) begin
          length[k] = cycle;
          found++;
        end
      end
    end
    total = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("chain %0d: the marker on adc%0d_data[0] never reached out_data[%0d]", k, k, k);
        errors++;
      end
      total += length[k];
      longest = length[k] > longest ? length[k] : longest;
    end
    $display("chain lengths %0d %0d %0d %0d, %0d in all, %0d flip-flops in the netlist and %0d spares besides",
             length[0], length[1], length[2], length[3], total, flops, spares);
    if (used > 0) begin
      $display("%0d of those flip-flops are spares that the patch puts on a chain", used);
    end
    if (errors == 0 && total != flops) begin
      $display("the chains hold %0d flip-flops but the netlist has %0d besides the spares", total, flops);
      errors++;
    end

    // Random pattern, twice the longest chain, then zeros until every bit
    // is out. Each output bit must equal the input bit of exactly one chain
    // length before.
    if (errors == 0) begin
      for (int cycle = 0; cycle < 3 * longest; cycle++) begin
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = cycle < 2 * longest ? 1'($urandom()) : 1'b0;
          sent[k].push_back(scan_in[k]);
        end
        shift(scan_in, scan_out);
        for (int k = 0; k < CHAINS; k++) begin
          if (cycle >= length[k] && scan_out[k] !== sent[k][cycle - length[k]]) begin
            if (errors < 10) begin
              $display("chain %0d: bit %0d came out as %b, %b went in", k, cycle - length[k],
                       scan_out[k], sent[k][cycle - length[k]]);
            end
            errors++;
          end
        end
      end
    end

    if (errors > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d errors", errors);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops, %0d random bits through each",
             CHAINS, total, 2 * longest);
    $finish;
  end

endmodule

// Pad cells as plain wires
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut30mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// Integrated clock gate, which the Liberty reader leaves out. Its enable
// is latched while CLK is low.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
