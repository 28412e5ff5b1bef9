// Threshold table and hit compare of one strip pipeline.
// Each strip's threshold and mask are read once, in its sample slot as it
// enters the common-mode stage, and travel with the sample from there. Loads
// and read-backs use the idle slot. The compare after the common-mode stage
// marks a strip hit when it is not masked and v is at or above its threshold.
module hit_thr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_lane,
  input  logic [6:0]  in_index,
  input  logic [11:0] in_data,
  output logic        entry_valid,
  output logic        entry_lane,
  output logic [6:0]  entry_index,
  output logic [11:0] entry_data,
  output logic [11:0] entry_threshold,
  output logic        entry_mask,
  input  logic        cmp_valid,
  input  logic        cmp_lane,
  input  logic [6:0]  cmp_index,
  input  logic [11:0] cmp_value,
  input  logic [11:0] cmp_threshold,
  input  logic        cmp_mask,
  output logic        hit_valid,
  output logic        hit_lane,
  output logic [6:0]  hit_index,
  output logic [11:0] hit_value,
  output logic        hit,
  input  logic        table_write,
  input  logic        table_read,
  input  logic [7:0]  table_addr,
  input  logic [15:0] table_wdata,
  output logic [15:0] ram_rdata,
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

  logic        table_access;
  logic        ram_men;
  logic [7:0]  ram_addr;

  logic [1:0]  delay_valid;
  logic        delay_lane [2];
  logic [6:0]  delay_index [2];
  logic [11:0] delay_data [2];

  // Table port, sample reads in phases 0 and 1 and table access in phase 2
  assign table_access = table_write | table_read;
  assign ram_men = (in_valid | table_access) & ~func_hold;
  assign ram_addr = table_access ? table_addr : {in_lane, in_index};

  sram_1p_256x16 u_ram (
    .clk       (clk),
    .men       (ram_men),
    .wen       (table_write),
    .ren       (~table_write),
    .addr      (ram_addr),
    .din       (table_wdata),
    .dout      (ram_rdata),
    .bist_en   (bist_en),
`ifdef AUCUBA_DEEP
    .bist_men  (bist_men & (bist_addr[9:8] == 2'b00)),
`else
    .bist_men  (bist_men & ~bist_addr[8]),
`endif
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_data)
  );

  // Sample waits for its threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (flush) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_lane[0] <= in_lane;
    delay_index[0] <= in_index;
    delay_data[0] <= in_data;
    delay_lane[1] <= delay_lane[0];
    delay_index[1] <= delay_index[0];
    delay_data[1] <= delay_data[0];
  end

  assign entry_valid = delay_valid[1];
  assign entry_lane = delay_lane[1];
  assign entry_index = delay_index[1];
  assign entry_data = delay_data[1];
  assign entry_threshold = ram_rdata[11:0];
  assign entry_mask = ram_rdata[15];

  // Hit compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (flush) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_lane <= cmp_lane;
    hit_index <= cmp_index;
    hit_value <= cmp_value;
    hit <= ~cmp_mask & ($signed(cmp_value) >= $signed(cmp_threshold));
  end

  assign busy = (|delay_valid) | hit_valid;

endmodule
