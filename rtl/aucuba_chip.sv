// Aucuba-SPP chip top: pad ring, clock muxes, reset synchronizers and the core
module aucuba_chip (
  input  logic [7:0] adc0_data,
  input  logic [7:0] adc1_data,
  input  logic [7:0] adc2_data,
  input  logic [7:0] adc3_data,
  input  logic       core_clk,
  input  logic       sys_clk,
  input  logic       core_rst_n,
  input  logic       sys_rst_n,
  input  logic       cmd_in,
  input  logic       tok_in,
  input  logic [3:0] chip_id,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       busy,
  output logic       tok_out,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_sof
);

  logic [7:0] adc_pad [4];
  logic       core_clk_pad;
  logic       sys_clk_pad;
  logic       core_rst_pad_n;
  logic       sys_rst_pad_n;
  logic       cmd_pad;
  logic       tok_in_pad;
  logic [3:0] chip_id_pad;
  logic       scan_en_pad;
  logic       test_mode_pad;

  logic       core_clk_root;
  logic       sys_clk_root;
  logic       core_rst_sync_n;
  logic       sys_rst_sync_n;

  logic       busy_core;
  logic       tok_out_core;
  logic [7:0] out_data_core;
  logic       out_valid_core;
  logic       out_sof_core;
  logic       out_drive_core;
  logic [3:0] scan_out;
  logic [7:0] out_data_mux;
  logic       out_enable;

  // ADC lanes, west and south
  for (genvar b = 0; b < 8; b++) begin : g_adc_pad
    sg13g2_IOPadIn u_adc0 (.pad(adc0_data[b]), .p2c(adc_pad[0][b]));
    sg13g2_IOPadIn u_adc1 (.pad(adc1_data[b]), .p2c(adc_pad[1][b]));
    sg13g2_IOPadIn u_adc2 (.pad(adc2_data[b]), .p2c(adc_pad[2][b]));
    sg13g2_IOPadIn u_adc3 (.pad(adc3_data[b]), .p2c(adc_pad[3][b]));
  end

  // Clocks, resets, command and test, north
  sg13g2_IOPadIn u_pad_core_clk   (.pad(core_clk),   .p2c(core_clk_pad));
  sg13g2_IOPadIn u_pad_sys_clk    (.pad(sys_clk),    .p2c(sys_clk_pad));
  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_pad_n));
  sg13g2_IOPadIn u_pad_sys_rst_n  (.pad(sys_rst_n),  .p2c(sys_rst_pad_n));
  sg13g2_IOPadIn u_pad_cmd_in     (.pad(cmd_in),     .p2c(cmd_pad));
  sg13g2_IOPadIn u_pad_scan_en    (.pad(scan_en),    .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_test_mode  (.pad(test_mode),  .p2c(test_mode_pad));
  sg13g2_IOPadOut30mA u_pad_busy  (.pad(busy),       .c2p(busy_core));

  for (genvar b = 0; b < 4; b++) begin : g_chip_id_pad
    sg13g2_IOPadIn u_pad (.pad(chip_id[b]), .p2c(chip_id_pad[b]));
  end

  // Readout bus and token, east
  for (genvar b = 0; b < 8; b++) begin : g_out_pad
    sg13g2_IOPadTriOut30mA u_pad (.pad(out_data[b]), .c2p(out_data_mux[b]), .c2p_en(out_enable));
  end
  sg13g2_IOPadTriOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_core), .c2p_en(out_enable));
  sg13g2_IOPadTriOut30mA u_pad_out_sof   (.pad(out_sof),   .c2p(out_sof_core),   .c2p_en(out_enable));
  sg13g2_IOPadIn         u_pad_tok_in    (.pad(tok_in),    .p2c(tok_in_pad));
  sg13g2_IOPadOut30mA    u_pad_tok_out   (.pad(tok_out),   .c2p(tok_out_core));

  // Core supply pads, one pair on each side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // I/O supply pads, north and east
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  // Clock roots: in test_mode both trees run from the core_clk pad
  clk_mux u_core_clk_mux (
    .clk0 (core_clk_pad),
    .clk1 (core_clk_pad),
    .sel  (test_mode_pad),
    .clk  (core_clk_root)
  );

  clk_mux u_sys_clk_mux (
    .clk0 (sys_clk_pad),
    .clk1 (core_clk_pad),
    .sel  (test_mode_pad),
    .clk  (sys_clk_root)
  );

  // Reset synchronizers
  reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_pad_n (core_rst_pad_n),
    .test_mode (test_mode_pad),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_sys_rst_sync (
    .clk       (sys_clk_root),
    .rst_pad_n (sys_rst_pad_n),
    .test_mode (test_mode_pad),
    .rst_n     (sys_rst_sync_n)
  );

  aucuba_core u_core (
    .core_clk   (core_clk_root),
    .sys_clk    (sys_clk_root),
    .core_rst_n (core_rst_sync_n),
    .sys_rst_n  (sys_rst_sync_n),
    .scan_en    (scan_en_pad),
    .adc0_data  (adc_pad[0]),
    .adc1_data  (adc_pad[1]),
    .adc2_data  (adc_pad[2]),
    .adc3_data  (adc_pad[3]),
    .cmd_in     (cmd_pad),
    .chip_id    (chip_id_pad),
    .tok_in     (tok_in_pad),
    .tok_out    (tok_out_core),
    .busy       (busy_core),
    .out_data   (out_data_core),
    .out_valid  (out_valid_core),
    .out_sof    (out_sof_core),
    .out_drive  (out_drive_core),
    .scan_out   (scan_out)
  );

  // Scan outputs share the first four bus bits
  for (genvar k = 0; k < 4; k++) begin : g_scan_out
    test_mux u_mux (
      .func (out_data_core[k]),
      .test (scan_out[k]),
      .sel  (test_mode_pad),
      .out  (out_data_mux[k])
    );
  end
  assign out_data_mux[7:4] = out_data_core[7:4];

  assign out_enable = out_drive_core | test_mode_pad;

endmodule
