// Aucuba-SPP core: command, configuration, trigger, capture, the two strip
// pipelines, the event builder and the memory BIST
module aucuba_core #(
  parameter int FIR_TAPS = 4
) (
  input  logic       core_clk,
  input  logic       sys_clk,
  input  logic       core_rst_n,
  input  logic       sys_rst_n,
  input  logic       scan_en,
  input  logic [7:0] adc0_data,
  input  logic [7:0] adc1_data,
  input  logic [7:0] adc2_data,
  input  logic [7:0] adc3_data,
  input  logic       cmd_in,
  input  logic [3:0] chip_id,
  input  logic       tok_in,
  output logic       tok_out,
  output logic       busy,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_sof,
  output logic       out_drive,
  output logic [3:0] scan_out
);

  // Phase and ready flags
  logic [1:0]  phase;
  logic        phase_ok;
  logic        sys_up;
  logic        core_up;
  logic        phase_ok_late;

  // Command receiver
  logic        trig_now;
  logic        count_reset_now;
  logic        packet_now;
  logic        packet_busy;
  logic [1:0]  packet_op;
  logic [11:0] packet_addr;
  logic [15:0] packet_data;

  // Trigger control
  logic        frame_valid;
  logic [6:0]  frame_index;
  logic        event_waiting;
  logic [11:0] event_head;
  logic        events_idle;
  logic        header_start;
  logic        record_free;
  logic        core_hold;
  logic        events_idle_core;

  // Configuration
  logic [FIR_TAPS*8-1:0] fir_coef0;
  logic [FIR_TAPS*8-1:0] fir_coef1;
  logic [FIR_TAPS*8-1:0] fir_coef2;
  logic [FIR_TAPS*8-1:0] fir_coef3;
  logic [7:0]  ped_step;
  logic [7:0]  latency;
  logic        tbl_req0;
  logic        tbl_req1;
  logic        tbl_write;
  logic        tbl_sel;
  logic [7:0]  tbl_addr;
  logic [15:0] tbl_wdata;
  logic        tbl_rvalid0;
  logic        tbl_rvalid1;
  logic [15:0] tbl_rdata0;
  logic [15:0] tbl_rdata1;
  logic        readback_valid;
  logic [27:0] readback_word;
  logic [2:0]  readback_count;
  logic        readback_take;
  logic        readback_idle;
  logic        fill_running;

  // Samples
  logic        smp_valid;
  logic        smp_lane;
  logic [6:0]  smp_index;
  logic [7:0]  smp_data0;
  logic [7:0]  smp_data1;
  logic        evt_clear;

  // Event parts
  logic        part_valid0;
  logic [7:0]  part_count0;
  logic        part_ovf0;
  logic        part_pop0;
  logic        word_req0;
  logic        word_valid0;
  logic [31:0] word_data0;
  logic        no_room0;
  logic        frame_busy0;
  logic        part_valid1;
  logic [7:0]  part_count1;
  logic        part_ovf1;
  logic        part_pop1;
  logic        word_req1;
  logic        word_valid1;
  logic [31:0] word_data1;
  logic        no_room1;
  logic        frame_busy1;
  logic        builder_idle;

  // BIST
  logic        bist_start;
  logic        bist_busy;
  logic [9:0]  bist_status;
  logic        bist_idle_ok;
  logic        func_hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
`ifdef AUCUBA_DEEP
  logic [9:0]  bist_addr;
`else
  logic [8:0]  bist_addr;
`endif
  logic [31:0] bist_data;
  logic [15:0] bist_dout_ped0;
  logic [15:0] bist_dout_thr0;
  logic [31:0] bist_dout_evta0;
  logic [31:0] bist_dout_evtb0;
  logic [15:0] bist_dout_ped1;
  logic [15:0] bist_dout_thr1;
  logic [31:0] bist_dout_evta1;
  logic [31:0] bist_dout_evtb1;

  core_phase u_phase (
    .core_clk   (core_clk),
    .sys_clk    (sys_clk),
    .core_rst_n (core_rst_n),
    .sys_rst_n  (sys_rst_n),
    .phase      (phase),
    .phase_ok   (phase_ok),
    .phase_ok_late (phase_ok_late),
    .sys_up     (sys_up),
    .core_up    (core_up)
  );

  cmd_rx u_cmd (
    .clk      (sys_clk),
    .rst_n    (sys_rst_n),
    .cmd_in   (cmd_in),
    .chip_id  (chip_id),
    .core_up  (core_up),
    .trig_now (trig_now),
    .count_reset_now (count_reset_now),
    .packet_now  (packet_now),
    .packet_busy (packet_busy),
    .packet_op   (packet_op),
    .packet_addr (packet_addr),
    .packet_data (packet_data)
  );

  trig_ctrl u_trig (
    .clk           (sys_clk),
    .rst_n         (sys_rst_n),
    .scan_en       (scan_en),
    .core_up       (core_up),
    .core_ready    (phase_ok_late),
    .trig_now      (trig_now),
    .count_reset_now (count_reset_now),
    .packet_busy      (packet_busy),
    .core_hold     (core_hold),
    .latency_cfg   (latency),
    .header_start  (header_start),
    .record_free   (record_free),
    .busy          (busy),
    .frame_valid   (frame_valid),
    .frame_index   (frame_index),
    .event_waiting (event_waiting),
    .event_head    (event_head),
    .events_idle   (events_idle)
  );

  // Core flags read by the sys side change only at the end of phase 0 or 1
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
      events_idle_core <= 1'b0;
    end else if (phase_ok && phase != 2'd2) begin
      core_hold <= fill_running || bist_busy || no_room0 || no_room1;
      events_idle_core <= events_idle;
    end
  end

  adc_capture u_adc (
    .sys_clk     (sys_clk),
    .sys_rst_n   (sys_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .phase_ok    (phase_ok),
    .sys_up      (sys_up),
    .adc0_data   (adc0_data),
    .adc1_data   (adc1_data),
    .adc2_data   (adc2_data),
    .adc3_data   (adc3_data),
    .frame_valid (frame_valid),
    .frame_index (frame_index),
    .smp_valid   (smp_valid),
    .smp_lane    (smp_lane),
    .smp_index   (smp_index),
    .smp_data0   (smp_data0),
    .smp_data1   (smp_data1)
  );

  cfg_regs #(
    .FIR_TAPS (FIR_TAPS)
  ) u_cfg (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .phase_ok     (phase_ok),
    .sys_up       (sys_up),
    .packet_now      (packet_now),
    .packet_op       (packet_op),
    .packet_addr     (packet_addr),
    .packet_data     (packet_data),
    .fir_coef0    (fir_coef0),
    .fir_coef1    (fir_coef1),
    .fir_coef2    (fir_coef2),
    .fir_coef3    (fir_coef3),
    .ped_step     (ped_step),
    .latency      (latency),
    .tbl_req0     (tbl_req0),
    .tbl_req1     (tbl_req1),
    .tbl_write    (tbl_write),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rvalid0  (tbl_rvalid0),
    .tbl_rvalid1  (tbl_rvalid1),
    .tbl_rdata0   (tbl_rdata0),
    .tbl_rdata1   (tbl_rdata1),
    .readback_valid     (readback_valid),
    .readback_word      (readback_word),
    .readback_count     (readback_count),
    .readback_take      (readback_take),
    .readback_idle      (readback_idle),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .bist_status  (bist_status),
    .fill_running (fill_running)
  );

  // Event data is discarded on both sides while the sys domain is down
  assign evt_clear = !sys_up;

  strip_pipe #(
    .FIR_TAPS (FIR_TAPS),
    .PIPELINE (0)
  ) u_pipe0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .evt_clear      (evt_clear),
    .smp_valid      (smp_valid),
    .smp_lane       (smp_lane),
    .smp_index      (smp_index),
    .smp_data       (smp_data0),
    .fir_coef_a     (fir_coef0),
    .fir_coef_b     (fir_coef1),
    .ped_step       (ped_step),
    .tbl_req        (tbl_req0),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rvalid     (tbl_rvalid0),
    .tbl_rdata      (tbl_rdata0),
    .part_valid     (part_valid0),
    .part_count     (part_count0),
    .part_ovf       (part_ovf0),
    .part_pop       (part_pop0),
    .word_req       (word_req0),
    .word_valid     (word_valid0),
    .word_data      (word_data0),
    .no_room        (no_room0),
    .frame_busy     (frame_busy0),
    .func_hold      (func_hold),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_dout_ped  (bist_dout_ped0),
    .bist_dout_thr  (bist_dout_thr0),
    .bist_dout_evta (bist_dout_evta0),
    .bist_dout_evtb (bist_dout_evtb0)
  );

  strip_pipe #(
    .FIR_TAPS (FIR_TAPS),
    .PIPELINE (1)
  ) u_pipe1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .evt_clear      (evt_clear),
    .smp_valid      (smp_valid),
    .smp_lane       (smp_lane),
    .smp_index      (smp_index),
    .smp_data       (smp_data1),
    .fir_coef_a     (fir_coef2),
    .fir_coef_b     (fir_coef3),
    .ped_step       (ped_step),
    .tbl_req        (tbl_req1),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rvalid     (tbl_rvalid1),
    .tbl_rdata      (tbl_rdata1),
    .part_valid     (part_valid1),
    .part_count     (part_count1),
    .part_ovf       (part_ovf1),
    .part_pop       (part_pop1),
    .word_req       (word_req1),
    .word_valid     (word_valid1),
    .word_data      (word_data1),
    .no_room        (no_room1),
    .frame_busy     (frame_busy1),
    .func_hold      (func_hold),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_dout_ped  (bist_dout_ped1),
    .bist_dout_thr  (bist_dout_thr1),
    .bist_dout_evta (bist_dout_evta1),
    .bist_dout_evtb (bist_dout_evtb1)
  );

  evt_builder u_evt (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .phase_ok      (phase_ok),
    .sys_up        (sys_up),
    .core_up       (core_up),
    .part_valid0   (part_valid0),
    .part_count0   (part_count0),
    .part_ovf0     (part_ovf0),
    .part_pop0     (part_pop0),
    .word_req0     (word_req0),
    .word_valid0   (word_valid0),
    .word_data0    (word_data0),
    .part_valid1   (part_valid1),
    .part_count1   (part_count1),
    .part_ovf1     (part_ovf1),
    .part_pop1     (part_pop1),
    .word_req1     (word_req1),
    .word_valid1   (word_valid1),
    .word_data1    (word_data1),
    .readback_valid      (readback_valid),
    .readback_word       (readback_word),
    .readback_count      (readback_count),
    .readback_take       (readback_take),
    .event_waiting (event_waiting),
    .event_head    (event_head),
    .header_start  (header_start),
    .record_free   (record_free),
    .tok_in        (tok_in),
    .tok_out       (tok_out),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_drive     (out_drive),
    .idle          (builder_idle)
  );

  // BIST waits for an empty chip: no frame, no stored event, no read-back
  assign bist_idle_ok = events_idle_core && builder_idle && readback_idle && !frame_busy0 && !frame_busy1;

  mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (bist_start),
    .idle_ok    (bist_idle_ok),
    .busy       (bist_busy),
    .status     (bist_status),
    .func_hold  (func_hold),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .dout_ped0  (bist_dout_ped0),
    .dout_thr0  (bist_dout_thr0),
    .dout_evta0 (bist_dout_evta0),
    .dout_evtb0 (bist_dout_evtb0),
    .dout_ped1  (bist_dout_ped1),
    .dout_thr1  (bist_dout_thr1),
    .dout_evta1 (bist_dout_evta1),
    .dout_evtb1 (bist_dout_evtb1)
  );

  // Scan chain ends are connected by the scan stitch
  assign scan_out = 4'b0000;

endmodule
