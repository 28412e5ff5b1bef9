// One strip pipeline, taking two interleaved ADC lanes through the FIR,
// pedestal, common-mode, threshold and cluster stages into its event ring
module strip_pipe #(
  parameter int FIR_TAPS = 6,
  parameter int PIPELINE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            phase,
  input  logic                  evt_clear,
  input  logic                  smp_valid,
  input  logic                  smp_lane,
  input  logic [6:0]            smp_index,
  input  logic [7:0]            smp_data,
  input  logic [FIR_TAPS*8-1:0] fir_coef_a,
  input  logic [FIR_TAPS*8-1:0] fir_coef_b,
  input  logic [7:0]            ped_step,
  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic                  tbl_sel,
  input  logic [7:0]            tbl_addr,
  input  logic [15:0]           tbl_wdata,
  output logic                  tbl_rvalid,
  output logic [15:0]           tbl_rdata,
  output logic                  part_valid,
  output logic [7:0]            part_count,
  output logic                  part_ovf,
  input  logic                  part_pop,
  input  logic                  word_req,
  output logic                  word_valid,
  output logic [31:0]           word_data,
  output logic                  no_room,
  output logic                  frame_busy,
  input  logic                  func_hold,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
`ifdef AUCUBA_DEEP
  input  logic [9:0]            bist_addr,
`else
  input  logic [8:0]            bist_addr,
`endif
  input  logic [31:0]           bist_data,
  output logic [15:0]           bist_dout_ped,
  output logic [15:0]           bist_dout_thr,
  output logic [31:0]           bist_dout_evta,
  output logic [31:0]           bist_dout_evtb
);

  logic        ped_load;
  logic        ped_read;
  logic        thr_write;
  logic        thr_read;
  logic [1:0]  readback_delay;
  logic [1:0]  readback_sel;

  logic        ahead_valid;
  logic        ahead_lane;
  logic [6:0]  ahead_index;
  logic        y_valid;
  logic        y_lane;
  logic [6:0]  y_index;
  logic [11:0] y_data;

  logic        s_valid;
  logic        s_lane;
  logic [6:0]  s_index;
  logic [11:0] s_data;

  logic        entry_valid;
  logic        entry_lane;
  logic [6:0]  entry_index;
  logic [11:0] entry_data;
  logic [11:0] entry_threshold;
  logic        entry_mask;

  logic        v_valid;
  logic        v_lane;
  logic [6:0]  v_index;
  logic [11:0] v_value;
  logic [11:0] v_threshold;
  logic        v_mask;

  logic        hit_valid;
  logic        hit_lane;
  logic [6:0]  hit_index;
  logic [11:0] hit_value;
  logic        hit;

  logic        room;
  logic        write_valid;
  logic [31:0] write_data;
  logic        part_push;
  logic [7:0]  part_push_count;
  logic        part_push_ovf;
  logic [1:0]  bank_men;
  logic        bank_wen;
`ifdef AUCUBA_DEEP
  logic [9:0]  bank_addr;
`else
  logic [8:0]  bank_addr;
`endif
  logic [31:0] bank_din;

  logic        fir_busy;
  logic        ped_busy;
  logic        thr_busy;
  logic        cm_busy;
  logic        clus_busy;

  // Table requests, phase 2 only
  assign ped_load = tbl_req & tbl_write & ~tbl_sel;
  assign ped_read = tbl_req & ~tbl_write & ~tbl_sel;
  assign thr_write = tbl_req & tbl_write & tbl_sel;
  assign thr_read = tbl_req & ~tbl_write & tbl_sel;

  link_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (evt_clear),
    .smp_valid   (smp_valid),
    .smp_lane    (smp_lane),
    .smp_index   (smp_index),
    .smp_data    (smp_data),
    .coef_a      (fir_coef_a),
    .coef_b      (fir_coef_b),
    .ahead_valid (ahead_valid),
    .ahead_lane  (ahead_lane),
    .ahead_index (ahead_index),
    .y_valid     (y_valid),
    .y_lane      (y_lane),
    .y_index     (y_index),
    .y_data      (y_data),
    .busy        (fir_busy)
  );

  ped_sub u_ped (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (evt_clear),
    .ped_step    (ped_step),
    .ahead_valid (ahead_valid),
    .ahead_lane  (ahead_lane),
    .ahead_index (ahead_index),
    .y_valid     (y_valid),
    .y_lane      (y_lane),
    .y_index     (y_index),
    .y_data      (y_data),
    .table_load  (ped_load),
    .table_read  (ped_read),
    .table_addr  (tbl_addr),
    .table_wdata (tbl_wdata),
    .ram_rdata   (bist_dout_ped),
    .s_valid     (s_valid),
    .s_lane      (s_lane),
    .s_index     (s_index),
    .s_data      (s_data),
    .func_hold   (func_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data[15:0]),
    .busy        (ped_busy)
  );

  hit_thr u_thr (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (evt_clear),
    .in_valid        (s_valid),
    .in_lane         (s_lane),
    .in_index        (s_index),
    .in_data         (s_data),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_index     (entry_index),
    .entry_data      (entry_data),
    .entry_threshold (entry_threshold),
    .entry_mask      (entry_mask),
    .cmp_valid       (v_valid),
    .cmp_lane        (v_lane),
    .cmp_index       (v_index),
    .cmp_value       (v_value),
    .cmp_threshold   (v_threshold),
    .cmp_mask        (v_mask),
    .hit_valid       (hit_valid),
    .hit_lane        (hit_lane),
    .hit_index       (hit_index),
    .hit_value       (hit_value),
    .hit             (hit),
    .table_write     (thr_write),
    .table_read      (thr_read),
    .table_addr      (tbl_addr),
    .table_wdata     (tbl_wdata),
    .ram_rdata       (bist_dout_thr),
    .func_hold       (func_hold),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data[15:0]),
    .busy            (thr_busy)
  );

  cm_sub u_cm (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (evt_clear),
    .phase         (phase),
    .in_valid      (entry_valid),
    .in_lane       (entry_lane),
    .in_index      (entry_index),
    .in_data       (entry_data),
    .in_threshold  (entry_threshold),
    .in_mask       (entry_mask),
    .out_valid     (v_valid),
    .out_lane      (v_lane),
    .out_index     (v_index),
    .out_value     (v_value),
    .out_threshold (v_threshold),
    .out_mask      (v_mask),
    .busy          (cm_busy)
  );

  clus_enc #(
    .PIPELINE (PIPELINE)
  ) u_clus (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (evt_clear),
    .in_valid        (hit_valid),
    .in_lane         (hit_lane),
    .in_index        (hit_index),
    .in_value        (hit_value),
    .in_hit          (hit),
    .room            (room),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .part_push       (part_push),
    .part_push_count (part_push_count),
    .part_push_ovf   (part_push_ovf),
    .busy            (clus_busy)
  );

  evt_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (evt_clear),
    .func_hold       (func_hold),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .part_push       (part_push),
    .part_push_count (part_push_count),
    .part_push_ovf   (part_push_ovf),
    .room            (room),
    .part_valid      (part_valid),
    .part_count      (part_count),
    .part_ovf        (part_ovf),
    .part_pop        (part_pop),
    .word_req        (word_req),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_addr       (bank_addr),
    .bank_din        (bank_din),
    .bank_dout_a     (bist_dout_evta),
    .bank_dout_b     (bist_dout_evtb)
  );

  evt_bank u_evta (
    .clk       (clk),
    .men       (bank_men[0]),
    .wen       (bank_wen),
    .addr      (bank_addr),
    .din       (bank_din),
    .dout      (bist_dout_evta),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  evt_bank u_evtb (
    .clk       (clk),
    .men       (bank_men[1]),
    .wen       (bank_wen),
    .addr      (bank_addr),
    .din       (bank_din),
    .dout      (bist_dout_evtb),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // Table read-back, from the macro read registers two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_delay <= '0;
    end else begin
      readback_delay <= {readback_delay[0], ped_read | thr_read};
    end
  end

  always_ff @(posedge clk) begin
    readback_sel <= {readback_sel[0], tbl_sel};
  end

  assign tbl_rvalid = readback_delay[1];
  assign tbl_rdata = readback_sel[1] ? bist_dout_thr : bist_dout_ped;

  assign no_room = ~room;
  assign frame_busy = fir_busy | ped_busy | thr_busy | cm_busy | clus_busy;

endmodule
