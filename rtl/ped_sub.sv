// Pedestal subtraction and tracking for one strip pipeline.
// The pedestal read is issued two cycles ahead of y from the FIR, the
// difference 16 y - p is registered, and the clamped step and new pedestal are
// formed in the next cycle straight into the write port, three cycles after the
// read. A table load in the idle slot drops any update of the same strip that
// is still in flight, so the loaded value stands.
module ped_sub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [7:0]  ped_step,
  input  logic        ahead_valid,
  input  logic        ahead_lane,
  input  logic [6:0]  ahead_index,
  input  logic        y_valid,
  input  logic        y_lane,
  input  logic [6:0]  y_index,
  input  logic [11:0] y_data,
  input  logic        table_load,
  input  logic        table_read,
  input  logic [7:0]  table_addr,
  input  logic [15:0] table_wdata,
  output logic [15:0] ram_rdata,
  output logic        s_valid,
  output logic        s_lane,
  output logic [6:0]  s_index,
  output logic [11:0] s_data,
  input  logic        func_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
`ifdef AUCUBA_DEEP
  input  logic [9:0]  bist_addr,
`else
  input  logic [8:0]  bist_addr,
`endif
  input  logic [15:0] bist_data,
  output logic        busy
);

  logic        read_men;
  logic [7:0]  read_addr;
  logic        write_men;
  logic [7:0]  write_addr;
  logic [15:0] write_data;

  logic        pending_valid;
  logic [7:0]  pending_addr;
  logic        pending_kill;
  logic        update_valid;
  logic [7:0]  update_addr;
  logic        update_kill;

  logic signed [15:0] pedestal;
  logic signed [12:0] level;
  logic signed [11:0] level_sat;
  logic signed [16:0] difference;
  logic signed [16:0] difference_reg;
  logic signed [15:0] pedestal_reg;
  logic signed [11:0] level_reg;
  logic signed [16:0] step_limit;
  logic signed [8:0]  step;
  logic signed [15:0] pedestal_next;

  // Read port, for samples ahead of y and for read-backs
  assign read_men = (ahead_valid | table_read) & ~func_hold;
  assign read_addr = table_read ? table_addr : {ahead_lane, ahead_index};

  // Updates in flight, with the loads that overtake them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_kill <= 1'b0;
      update_valid <= 1'b0;
      update_kill <= 1'b0;
    end else if (flush) begin
      pending_valid <= 1'b0;
      pending_kill <= 1'b0;
      update_valid <= 1'b0;
      update_kill <= 1'b0;
    end else begin
      pending_valid <= ahead_valid;
      pending_kill <= table_load & pending_valid & (pending_addr == table_addr);
      update_valid <= y_valid;
      update_kill <= pending_kill | (table_load & y_valid & ({y_lane, y_index} == table_addr));
    end
  end

  always_ff @(posedge clk) begin
    pending_addr <= {ahead_lane, ahead_index};
    update_addr <= {y_lane, y_index};
  end

  // Subtract and difference
  assign pedestal = ram_rdata;
  assign level = 13'($signed(y_data)) - 13'($signed(pedestal[15:4]));
  assign difference = 17'($signed({y_data, 4'b0000})) - 17'(pedestal);

  always_comb begin
    if (level[12] != level[11]) begin
      level_sat = level[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      level_sat = level[11:0];
    end
  end

  always_ff @(posedge clk) begin
    difference_reg <= difference;
    pedestal_reg <= pedestal;
    level_reg <= level_sat;
  end

  // Clamped step into the write port
  assign step_limit = 17'({1'b0, ped_step});

  always_comb begin
    if (difference_reg > step_limit) begin
      step = 9'({1'b0, ped_step});
    end else if (difference_reg < -step_limit) begin
      step = -9'({1'b0, ped_step});
    end else begin
      step = difference_reg[8:0];
    end
  end

  assign pedestal_next = pedestal_reg + 16'(step);

  assign write_men = ((update_valid & ~update_kill) | table_load) & ~func_hold;
  assign write_addr = table_load ? table_addr : update_addr;
  assign write_data = table_load ? table_wdata : pedestal_next;

  sram_2p_256x16 u_ram (
    .clk          (clk),
    .rd_men       (read_men),
    .rd_addr      (read_addr),
    .rd_data      (ram_rdata),
    .wr_men       (write_men),
    .wr_addr      (write_addr),
    .wr_data      (write_data),
    .bist_en      (bist_en),
`ifdef AUCUBA_DEEP
    .bist_rd_men  (bist_men & bist_ren & (bist_addr[9:8] == 2'b00)),
    .bist_rd_addr (bist_addr[7:0]),
    .bist_wr_men  (bist_men & bist_wen & (bist_addr[9:8] == 2'b00)),
`else
    .bist_rd_men  (bist_men & bist_ren & ~bist_addr[8]),
    .bist_rd_addr (bist_addr[7:0]),
    .bist_wr_men  (bist_men & bist_wen & ~bist_addr[8]),
`endif
    .bist_wr_addr (bist_addr[7:0]),
    .bist_wr_data (bist_data)
  );

  assign s_valid = update_valid;
  assign s_lane = update_addr[7];
  assign s_index = update_addr[6:0];
  assign s_data = level_reg;
  assign busy = pending_valid | update_valid;

endmodule
