// Functional block of the tester program applied to the chip, RTL or netlist
`timescale 1ns/1ps

module functional_tb;

  localparam int INPUTS = 42;
  localparam int OUTPUTS = 12;
  localparam int MAX_REPORTS = 20;

  logic       core_clk = 1'b0;
  logic       sys_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       sys_rst_n = 1'b1;
  logic       cmd_in = 1'b0;
  logic       tok_in = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [3:0] chip_id = '0;
  logic [7:0] adc_data [4];
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_sof;
  wire        busy;
  wire        tok_out;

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

  // Output enables of the ten readout pads, in the order of the outputs.
  // The netlist names each pad with one escaped identifier.
`ifdef NETLIST
  wire [7:0] data_enables = {
    dut.\g_out_pad[7].u_pad .enable, dut.\g_out_pad[6].u_pad .enable,
    dut.\g_out_pad[5].u_pad .enable, dut.\g_out_pad[4].u_pad .enable,
    dut.\g_out_pad[3].u_pad .enable, dut.\g_out_pad[2].u_pad .enable,
    dut.\g_out_pad[1].u_pad .enable, dut.\g_out_pad[0].u_pad .enable
  };
`else
  wire [7:0] data_enables = {
    dut.g_out_pad[7].u_pad.enable, dut.g_out_pad[6].u_pad.enable, dut.g_out_pad[5].u_pad.enable,
    dut.g_out_pad[4].u_pad.enable, dut.g_out_pad[3].u_pad.enable, dut.g_out_pad[2].u_pad.enable,
    dut.g_out_pad[1].u_pad.enable, dut.g_out_pad[0].u_pad.enable
  };
`endif
  wire [OUTPUTS-1:0] enables = {data_enables, dut.u_pad_out_sof.enable, dut.u_pad_out_valid.enable, 2'b11};
  wire [OUTPUTS-1:0] levels = {out_data, out_sof, out_valid, tok_out, busy};

  string names [OUTPUTS] = '{"busy", "tok_out", "out_valid", "out_sof", "out_data[0]", "out_data[1]",
                             "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]",
                             "out_data[7]"};

  realtime period;
  realtime input_time;
  realtime strobe_time;
  int vectors;
  int strobes;
  int z_strobes;
  int mismatches;

  function automatic string shown(input bit driven, input bit level);
    return driven ? (level ? "H" : "L") : "Z";
  endfunction

  // One tester period: clocks at 0, inputs, falling edges at half the
  // period, strobe
  task automatic apply(input bit core, input int sys_code, input logic [INPUTS-1:0] inputs,
                       input logic [OUTPUTS-1:0] care, input logic [OUTPUTS-1:0] high_impedance,
                       input logic [OUTPUTS-1:0] value);
    if (core)
      core_clk = 1'b1;
    sys_clk = (sys_code != 0);
    #(input_time);
    {adc_data[3], adc_data[2], adc_data[1], adc_data[0], chip_id, test_mode, scan_en, tok_in, cmd_in,
     sys_rst_n, core_rst_n} = inputs;
    #(period / 2 - input_time);
    core_clk = 1'b0;
    if (sys_code == 3)
      sys_clk = 1'b0;
    #(strobe_time - period / 2);
    for (int k = 0; k < OUTPUTS; k++) begin
      bit driven;
      bit expect_driven;
      if (!care[k])
        continue;
      driven = enables[k];
      expect_driven = !high_impedance[k];
      strobes++;
      if (!expect_driven)
        z_strobes++;
      // An unknown enable or level counts as a mismatch in a four-state
      // simulator
      if ($isunknown(enables[k]) || (driven && $isunknown(levels[k]))) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS)
          $display("MISMATCH vector %0d %s: expected %s, got enable %b level %b", vectors, names[k],
                   shown(expect_driven, value[k]), enables[k], levels[k]);
      end else if (driven != expect_driven || (driven && levels[k] != value[k])) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS)
          $display("MISMATCH vector %0d %s: expected %s, got %s", vectors, names[k],
                   shown(expect_driven, value[k]), shown(driven, levels[k]));
      end
    end
    #(period - strobe_time);
    vectors++;
  endtask

  initial begin
    string path;
    int file;
    int fields;
    int core;
    int sys_code;
    int repeat_count;
    logic [INPUTS-1:0] inputs;
    logic [OUTPUTS-1:0] care;
    logic [OUTPUTS-1:0] high_impedance;
    logic [OUTPUTS-1:0] value;

    for (int lane = 0; lane < 4; lane++)
      adc_data[lane] = '0;
    functional_faults::enable_on = $test$plusargs("enable_on");
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FUNCTIONAL BLOCK FAIL: no +vectors=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FUNCTIONAL BLOCK FAIL: cannot open %s", path);
      $finish;
    end
    if ($fscanf(file, "%f %f %f\n", period, input_time, strobe_time) != 3) begin
      $display("FUNCTIONAL BLOCK FAIL: no timing line in %s", path);
      $finish;
    end

    forever begin
      fields = $fscanf(file, "%d %d %b %b %b %b %d\n", core, sys_code, inputs, care, high_impedance,
                       value, repeat_count);
      if (fields <= 0)
        break;
      if (fields != 7) begin
        $display("FUNCTIONAL BLOCK FAIL: unreadable vector after %0d", vectors);
        $finish;
      end
      repeat (repeat_count)
        apply(core != 0, sys_code, inputs, care, high_impedance, value);
    end
    $fclose(file);
    $display("%0d vectors applied in %0.3f us", vectors, $realtime / 1000.0);

    if (mismatches == 0 && vectors > 0)
      $display("FUNCTIONAL BLOCK PASS: %0d vectors, %0d strobes (%0d at high impedance), 0 mismatches",
               vectors, strobes, z_strobes);
    else
      $display("FUNCTIONAL BLOCK FAIL: %0d vectors, %0d strobes (%0d at high impedance), %0d mismatches",
               vectors, strobes, z_strobes, mismatches);
    $finish;
  end

endmodule
