// Mode switch of the at-speed bursts on a gate netlist, with both clock pads low
`timescale 1ns/1ps

module mode_switch_tb;

  localparam real DEAD = 50.0;
  localparam real SLEW = 2.0;
  localparam int  REPORT_LIMIT = 20;

  logic       core_clk = 1'b0;
  logic       sys_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic       core_rst_n = 1'bx;
  logic       sys_rst_n = 1'bx;
  logic       cmd_in = 1'bx;
  logic       tok_in = 1'bx;
  logic [7:0] adc0_data = 'x;
  logic [7:0] adc1_data = 'x;
  logic [7:0] adc2_data = 'x;
  logic [7:0] adc3_data = 'x;
  logic [3:0] chip_id = 'x;
  wire        busy;
  wire        tok_out;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_sof;

  aucuba_chip dut (
    .core_clk   (core_clk),
    .sys_clk    (sys_clk),
    .core_rst_n (core_rst_n),
    .sys_rst_n  (sys_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .cmd_in     (cmd_in),
    .tok_in     (tok_in),
    .adc0_data  (adc0_data),
    .adc1_data  (adc1_data),
    .adc2_data  (adc2_data),
    .adc3_data  (adc3_data),
    .chip_id    (chip_id),
    .busy       (busy),
    .tok_out    (tok_out),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sof    (out_sof)
  );

  // Nets of every clock pin, from the netlist
  `include "mode_switch_clocks.svh"

  // Edge monitor
  bit     armed = 0;
  string  step = "load";
  int     edges = 0;
  int     not_low = 0;
  bit     edge_seen [CLOCK_NETS];
  string  first_edge = "";
  int     probe = 0;
  bit     reached [2][CLOCK_NETS];

  for (genvar n = 0; n < CLOCK_NETS; n++) begin : g_monitor
    always @(posedge clock_net[n]) begin
      if (probe > 0) reached[probe - 1][n] = 1;
      if (armed) begin
        string text;
        text = $sformatf("%s on %s (%0d pins) at %.3f ns, %s", clock_net[n] === 1'b1 ? "rise to 1" : "0 -> X",
                         clock_name[n], clock_pins_on[n], $realtime, step);
        if (edges == 0) first_edge = text;
        if (edges < REPORT_LIMIT) $display("MODE SWITCH EDGE %s", text);
        edges++;
        edge_seen[n] = 1;
      end
    end
  end

  task automatic check_low(string where);
    int count = 0;
    for (int n = 0; n < CLOCK_NETS; n++) begin
      if (clock_net[n] !== 1'b0) begin
        if (count < REPORT_LIMIT) $display("MODE SWITCH NOT LOW %s is %b %s", clock_name[n], clock_net[n], where);
        count++;
      end
    end
    not_low += count;
  endtask

  task automatic at(real moment);
    #(moment - $realtime);
  endtask

  task automatic change(ref logic pad, input logic value, input string name);
    step = name;
    pad = 1'bx;
    #(SLEW);
    pad = value;
  endtask

  task automatic set_high(string pad, logic value);
    case (pad)
      "core_clk": core_clk = value;
      "sys_clk": sys_clk = value;
      default: begin
        $display("MODE SWITCH SIM FAIL: no clock pad '%s'", pad);
        $fatal(1, "MODE SWITCH SIM FAIL");
      end
    endcase
  endtask

  // One pulse on each pad alone, with the monitor off, must reach its own
  // tree and no net of the other
  task automatic pulse(int number, ref logic pad);
    armed = 0;
    probe = number;
    pad = 1'b1;
    #(SLEW);
    pad = 1'b0;
    #(SLEW);
    probe = 0;
    armed = 1;
  endtask

  function automatic int count_reached(int number);
    int count = 0;
    for (int n = 0; n < CLOCK_NETS; n++) count += reached[number][n];
    return count;
  endfunction

  // The plan's order: scan_en, then test_mode, and back the other way, a
  // dead cycle apart. Each change passes through X for SLEW.
  initial begin
    string high;
    int    nets;
    int    pins;
    int    shared;
    if (!$value$plusargs("high=%s", high)) high = "";

    at(DEAD);
    check_low("after the load");
    armed = 1;
    if (high != "") begin
      at(1.2 * DEAD);
      step = {high, " high"};
      set_high(high, 1'b1);
    end

    at(3 * DEAD);
    change(scan_en, 1'b0, "scan_en fall");
    at(4 * DEAD);
    change(test_mode, 1'b0, "test_mode fall");
    at(5 * DEAD);
    step = "functional configuration";
    check_low("in the functional configuration");
    if (high == "") begin
      pulse(1, core_clk);
      pulse(2, sys_clk);
      check_low("after the pulses");
    end
    at(6 * DEAD);
    change(test_mode, 1'b1, "test_mode rise");
    at(7 * DEAD);
    change(scan_en, 1'b1, "scan_en rise");
    at(8 * DEAD);
    step = "test mode";
    check_low("back in test mode");
    if (high != "") begin
      step = {high, " low"};
      set_high(high, 1'b0);
    end
    at(9 * DEAD);

    nets = 0;
    pins = 0;
    shared = 0;
    foreach (edge_seen[n]) begin
      if (edge_seen[n]) begin
        nets++;
        pins += clock_pins_on[n];
      end
      shared += reached[0][n] & reached[1][n];
    end
    if (high == "") begin
      $display("MODE SWITCH PULSES: core_clk alone reached %0d nets, sys_clk alone %0d, both %0d",
               count_reached(0), count_reached(1), shared);
    end
    if (edges == 0 && not_low == 0) begin
      if (high == "" && (count_reached(0) == 0 || count_reached(1) == 0 || shared > 0)) begin
        $display("MODE SWITCH SIM FAIL: the trees do not run from their own pads after the switch");
        $fatal(1, "MODE SWITCH SIM FAIL");
      end
      $display("MODE SWITCH SIM PASS: %0d clock pins on %0d nets stayed 0 through scan_en fall, test_mode fall, %s",
               CLOCK_PINS, CLOCK_NETS, "test_mode rise and scan_en rise, and each pad's pulse between reached its own tree");
      $finish;
    end
    $display("MODE SWITCH SIM FAIL: %0d edges on %0d nets (%0d clock pins), %0d nets not low at a check%s%s",
             edges, nets, pins, not_low, edges > 0 ? ", first " : "", first_edge);
    $fatal(1, "MODE SWITCH SIM FAIL");
  end

endmodule
