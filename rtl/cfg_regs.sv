// Configuration registers and table access on core_clk. A packet decided in the
// sys domain is taken at the end of phase 0 and acted on in phase 1: register
// writes go to a clock-gated register file, table requests are set up for the idle
// phase 2, and reads leave a record in the read-back queue. A fill walks the 256
// idle slots that follow, writing both pipelines in each.
module cfg_regs #(
  parameter int FIR_TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            phase,
  input  logic                  phase_ok,
  input  logic                  sys_up,
  input  logic                  packet_now,
  input  logic [1:0]            packet_op,
  input  logic [11:0]           packet_addr,
  input  logic [15:0]           packet_data,
  output logic [FIR_TAPS*8-1:0] fir_coef0,
  output logic [FIR_TAPS*8-1:0] fir_coef1,
  output logic [FIR_TAPS*8-1:0] fir_coef2,
  output logic [FIR_TAPS*8-1:0] fir_coef3,
  output logic [7:0]            ped_step,
  output logic [7:0]            latency,
  output logic                  tbl_req0,
  output logic                  tbl_req1,
  output logic                  tbl_write,
  output logic                  tbl_sel,
  output logic [7:0]            tbl_addr,
  output logic [15:0]           tbl_wdata,
  input  logic                  tbl_rvalid0,
  input  logic                  tbl_rvalid1,
  input  logic [15:0]           tbl_rdata0,
  input  logic [15:0]           tbl_rdata1,
  output logic                  readback_valid,
  output logic [27:0]           readback_word,
  output logic [2:0]            readback_count,
  input  logic                  readback_take,
  output logic                  readback_idle,
  output logic                  bist_start,
  input  logic                  bist_busy,
  input  logic [9:0]            bist_status,
  output logic                  fill_running
);

  localparam logic [1:0]  OP_WRITE = 2'b00;
  localparam logic [1:0]  OP_READ = 2'b01;
  localparam logic [1:0]  OP_FILL = 2'b10;
  localparam logic [1:0]  OP_BIST = 2'b11;
`ifdef AUCUBA_DEEP
  localparam logic [15:0] VERSION = 16'h0B80;
`else
  localparam logic [15:0] VERSION = 16'h0B00;
`endif
  localparam logic [7:0]  LATENCY_MIN = 8'd4;

  logic        cmd_valid;
  logic        reg_write;
  logic        latency_clk;
  logic        ped_step_clk;
  logic [7:0]  coef [4][FIR_TAPS];

  logic        is_ped;
  logic        is_thr;
  logic        is_table;
  logic        coef_hit;
  logic [1:0]  coef_lane;
  logic [2:0]  coef_tap;
  logic [15:0] read_value;

  logic        table_lock;
  logic        queue_room;
  logic        table_go;
  logic        fill_go;
  logic        reg_read_go;
  logic        read_lost;
  logic        lost_set;
  logic        lost_clear;

  logic        fill_sel;
  logic [7:0]  fill_index;
  logic [15:0] fill_data;
  logic        fill_step;
  logic        fill_start_clk;
  logic        fill_step_clk;

  logic        table_load;
  logic        table_clk;

  logic        read_wait;
  logic        read_pipe;
  logic [11:0] read_addr;
  logic        read_start;
  logic        read_clk;
  logic        read_back;
  logic        stage_valid;
  logic [27:0] stage_word;
  logic        stage_load;
  logic        stage_clk;

  logic        queue_clear;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;
  logic [2:0]  queue_count;

  // Packet taken at the end of phase 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= packet_now && phase_ok && (phase == 2'd0);
  end

  // Address decode
  assign is_ped = (packet_addr[11:9] == 3'b010);
  assign is_thr = (packet_addr[11:9] == 3'b100);
  assign is_table = is_ped || is_thr;
  assign coef_lane = {packet_addr[5], packet_addr[3]};
  assign coef_tap = packet_addr[2:0];
  assign coef_hit = (packet_addr[11:6] == 6'd0) && (packet_addr[5] != packet_addr[4]) && (32'(coef_tap) < FIR_TAPS);

  // Register file, one clock gate per register. The gates are also open during
  // reset so that a simulator which starts with the reset already low still
  // loads the values.
  assign reg_write = cmd_valid && (packet_op == OP_WRITE) && !is_table;

  clk_gate u_latency_gate (
    .clk     (clk),
    .enable  ((reg_write && packet_addr == 12'h001) || !rst_n),
    .scan_en (scan_en),
    .gclk    (latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (!rst_n)
      latency <= 8'd16;
    else
      latency <= (packet_data[7:0] < LATENCY_MIN) ? LATENCY_MIN : packet_data[7:0];
  end

  clk_gate u_ped_step_gate (
    .clk     (clk),
    .enable  ((reg_write && packet_addr == 12'h002) || !rst_n),
    .scan_en (scan_en),
    .gclk    (ped_step_clk)
  );

  always_ff @(posedge ped_step_clk) begin
    if (!rst_n)
      ped_step <= 8'd0;
    else
      ped_step <= packet_data[7:0];
  end

  for (genvar l = 0; l < 4; l++) begin : g_coef_lane
    for (genvar t = 0; t < FIR_TAPS; t++) begin : g_coef_tap
      logic       coef_clk;
      logic [7:0] value;

      clk_gate u_gate (
        .clk     (clk),
        .enable  ((reg_write && coef_hit && coef_lane == 2'(l) && coef_tap == 3'(t)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (coef_clk)
      );

      always_ff @(posedge coef_clk) begin
        if (!rst_n)
          value <= (t == 0) ? 8'h40 : 8'h00;
        else
          value <= packet_data[7:0];
      end

      assign coef[l][t] = value;
    end
  end

  for (genvar t = 0; t < FIR_TAPS; t++) begin : g_coef_out
    assign fir_coef0[8*t+7:8*t] = coef[0][t];
    assign fir_coef1[8*t+7:8*t] = coef[1][t];
    assign fir_coef2[8*t+7:8*t] = coef[2][t];
    assign fir_coef3[8*t+7:8*t] = coef[3][t];
  end

  // Register read
  always_comb begin
    read_value = 16'h0000;
    if (packet_addr == 12'h000)
      read_value = VERSION;
    else if (packet_addr == 12'h001)
      read_value = {8'h00, latency};
    else if (packet_addr == 12'h002)
      read_value = {8'h00, ped_step};
    else if (packet_addr == 12'h003)
      read_value = {5'd0, read_lost, bist_status};
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < FIR_TAPS; t++) begin
        if (coef_hit && coef_lane == 2'(l) && coef_tap == 3'(t))
          read_value = {8'h00, coef[l][t]};
      end
    end
  end

  // Command actions in phase 1
  assign table_lock = fill_running || bist_busy;
  assign queue_room = ({1'b0, queue_count} + {3'd0, stage_valid} + {3'd0, read_wait}) < 4'd4;
  assign table_go = cmd_valid && is_table && !table_lock && ((packet_op == OP_WRITE) || ((packet_op == OP_READ) && queue_room));
  assign fill_go = cmd_valid && is_table && !table_lock && (packet_op == OP_FILL);
  assign reg_read_go = cmd_valid && !is_table && (packet_op == OP_READ) && queue_room;
  assign bist_start = cmd_valid && (packet_op == OP_BIST);

  // Read-back lost flag
  // A table read held off by a fill or BIST leaves no record by rule, so it
  // does not set the flag either.
  assign lost_set = cmd_valid && (packet_op == OP_READ) && !queue_room && (!is_table || !table_lock);
  assign lost_clear = reg_read_go && (packet_addr == 12'h003);

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_lost <= 1'b0;
    else if (lost_set)
      read_lost <= 1'b1;
    else if (lost_clear)
      read_lost <= 1'b0;
  end

  // Table requests, held through phase 2 only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req0 <= 1'b0;
      tbl_req1 <= 1'b0;
    end else if (fill_step || fill_go) begin
      tbl_req0 <= 1'b1;
      tbl_req1 <= 1'b1;
    end else if (table_go) begin
      tbl_req0 <= !packet_addr[8];
      tbl_req1 <= packet_addr[8];
    end else begin
      tbl_req0 <= 1'b0;
      tbl_req1 <= 1'b0;
    end
  end

  // Table access fields
  assign table_load = fill_step || fill_go || table_go || !rst_n;

  clk_gate u_table_gate (
    .clk     (clk),
    .enable  (table_load),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      tbl_sel <= 1'b0;
      tbl_addr <= 8'd0;
      tbl_wdata <= 16'd0;
    end else if (fill_step) begin
      tbl_write <= 1'b1;
      tbl_sel <= fill_sel;
      tbl_addr <= fill_index;
      tbl_wdata <= fill_data;
    end else if (fill_go) begin
      tbl_write <= 1'b1;
      tbl_sel <= is_thr;
      tbl_addr <= 8'd0;
      tbl_wdata <= packet_data;
    end else begin
      tbl_write <= (packet_op == OP_WRITE);
      tbl_sel <= is_thr;
      tbl_addr <= packet_addr[7:0];
      tbl_wdata <= packet_data;
    end
  end

  // Fill engine
  assign fill_step = fill_running && (phase == 2'd1);

  clk_gate u_fill_start_gate (
    .clk     (clk),
    .enable  (fill_go || !rst_n),
    .scan_en (scan_en),
    .gclk    (fill_start_clk)
  );

  always_ff @(posedge fill_start_clk) begin
    if (!rst_n) begin
      fill_sel <= 1'b0;
      fill_data <= 16'd0;
    end else begin
      fill_sel <= is_thr;
      fill_data <= packet_data;
    end
  end

  clk_gate u_fill_step_gate (
    .clk     (clk),
    .enable  (fill_go || fill_step || !rst_n),
    .scan_en (scan_en),
    .gclk    (fill_step_clk)
  );

  always_ff @(posedge fill_step_clk) begin
    if (!rst_n) begin
      fill_running <= 1'b0;
      fill_index <= 8'd0;
    end else if (fill_go) begin
      fill_running <= 1'b1;
      fill_index <= 8'd1;
    end else begin
      fill_index <= fill_index + 8'd1;
      if (fill_index == 8'd255)
        fill_running <= 1'b0;
    end
  end

  // Read-back staging; the queue itself moves only at phase 0 and 1 edges
  assign read_back = read_wait && (read_pipe ? tbl_rvalid1 : tbl_rvalid0);
  assign read_start = table_go && (packet_op == OP_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (read_start)
        read_wait <= 1'b1;
      else if (read_back)
        read_wait <= 1'b0;
      if (!sys_up)
        stage_valid <= 1'b0;
      else if (reg_read_go || read_back)
        stage_valid <= 1'b1;
      else if (queue_push)
        stage_valid <= 1'b0;
    end
  end

  clk_gate u_read_gate (
    .clk     (clk),
    .enable  (read_start || !rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pipe <= 1'b0;
      read_addr <= 12'd0;
    end else begin
      read_pipe <= packet_addr[8];
      read_addr <= packet_addr;
    end
  end

  assign stage_load = (sys_up && (reg_read_go || read_back)) || !rst_n;

  clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n)
      stage_word <= 28'd0;
    else if (reg_read_go)
      stage_word <= {packet_addr, read_value};
    else
      stage_word <= {read_addr, read_pipe ? tbl_rdata1 : tbl_rdata0};
  end

  assign queue_clear = !sys_up;
  assign queue_push = stage_valid && (phase != 2'd2);
  assign queue_pop = readback_take && phase_ok && (phase == 2'd0);

  sync_fifo #(
    .WIDTH (28),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (queue_clear),
    .push      (queue_push),
    .push_data (stage_word),
    .pop       (queue_pop),
    .head      (readback_word),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  assign readback_valid = !queue_empty;
  assign readback_count = queue_count;
  assign readback_idle = queue_empty && !stage_valid && !read_wait;

endmodule
