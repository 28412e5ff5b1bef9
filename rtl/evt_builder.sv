// Event builder. The core side waits for both pipelines to hold a finished part,
// latches the two counts and overflow flags as the next header, then reads the
// words of part 0 and part 1 in the idle phase into a small FIFO and pops each
// part once its words are in. Header and words are offered to the sys-side
// serializer through registers that change only at the end of phase 0, and the
// serializer hands back one-cycle take pulses.
module evt_builder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic        phase_ok,
  input  logic        sys_up,
  input  logic        core_up,
  input  logic        part_valid0,
  input  logic [7:0]  part_count0,
  input  logic        part_ovf0,
  output logic        part_pop0,
  output logic        word_req0,
  input  logic        word_valid0,
  input  logic [31:0] word_data0,
  input  logic        part_valid1,
  input  logic [7:0]  part_count1,
  input  logic        part_ovf1,
  output logic        part_pop1,
  output logic        word_req1,
  input  logic        word_valid1,
  input  logic [31:0] word_data1,
  input  logic        readback_valid,
  input  logic [27:0] readback_word,
  input  logic [2:0]  readback_count,
  output logic        readback_take,
  input  logic        event_waiting,
  input  logic [11:0] event_head,
  output logic        header_start,
  output logic        record_free,
  input  logic        tok_in,
  output logic        tok_out,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_drive,
  output logic        idle
);

  localparam int FIFO_DEPTH = 2;

  typedef enum logic [1:0] {
    WAIT,
    FETCH,
    SETTLE
  } state_t;

  state_t      state;
  logic        clear;
  logic        select;
  logic [7:0]  left;
  logic        left_load;
  logic        left_clk;
  logic [1:0]  outstanding;
  logic        settle_count;
  logic        request;
  logic        returned;
  logic        part_done;

  logic        header_valid;
  logic [7:0]  header_count0;
  logic [7:0]  header_count1;
  logic        header_ovf0;
  logic        header_ovf1;
  logic        header_take;
  logic        latch;
  logic        header_clk;

  logic        fifo_push;
  logic [31:0] fifo_data;
  logic        fifo_pop;
  logic [31:0] fifo_head;
  logic        fifo_empty;
  logic [1:0]  fifo_count;

  logic        transfer_valid;
  logic [31:0] transfer_word;
  logic        transfer_clk;
  logic        transfer_take;
  logic        phase0;

  assign clear = !sys_up || !phase_ok;
  assign phase0 = phase_ok && (phase == 2'd0);

  // Header latch, only at the end of phase 0 since the sys side reads it
  assign latch = phase0 && (state == WAIT) && part_valid0 && part_valid1 && (!header_valid || header_take);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      header_valid <= 1'b0;
    else if (clear)
      header_valid <= 1'b0;
    else if (latch)
      header_valid <= 1'b1;
    else if (phase0 && header_take)
      header_valid <= 1'b0;
  end

  clk_gate u_header_gate (
    .clk     (core_clk),
    .enable  ((latch && !clear) || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!core_rst_n) begin
      header_count0 <= 8'd0;
      header_count1 <= 8'd0;
      header_ovf0 <= 1'b0;
      header_ovf1 <= 1'b0;
    end else begin
      header_count0 <= part_count0;
      header_count1 <= part_count1;
      header_ovf0 <= part_ovf0;
      header_ovf1 <= part_ovf1;
    end
  end

  // Word fetch: one request per idle slot while the FIFO has room for it
  assign request = (state == FETCH) && (left != 8'd0) && (phase == 2'd1) && ({1'b0, fifo_count} + {1'b0, outstanding} < 3'(FIFO_DEPTH));
  assign returned = word_valid0 || word_valid1;
  assign part_done = (state == FETCH) && (left == 8'd0) && (outstanding == 2'd0) && !part_pop0 && !part_pop1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= WAIT;
      select <= 1'b0;
      outstanding <= 2'd0;
      settle_count <= 1'b0;
      word_req0 <= 1'b0;
      word_req1 <= 1'b0;
      part_pop0 <= 1'b0;
      part_pop1 <= 1'b0;
    end else if (clear) begin
      state <= WAIT;
      select <= 1'b0;
      outstanding <= 2'd0;
      settle_count <= 1'b0;
      word_req0 <= 1'b0;
      word_req1 <= 1'b0;
      part_pop0 <= 1'b0;
      part_pop1 <= 1'b0;
    end else begin
      word_req0 <= request && !select;
      word_req1 <= request && select;
      part_pop0 <= part_done && !select;
      part_pop1 <= part_done && select;
      if (request && !returned)
        outstanding <= outstanding + 2'd1;
      else if (returned && !request)
        outstanding <= outstanding - 2'd1;
      case (state)
        WAIT: begin
          if (latch) begin
            state <= FETCH;
            select <= 1'b0;
          end
        end
        FETCH: begin
          if (part_done) begin
            if (!select) begin
              select <= 1'b1;
            end else begin
              state <= SETTLE;
              settle_count <= 1'b0;
            end
          end
        end
        default: begin
          settle_count <= 1'b1;
          if (settle_count)
            state <= WAIT;
        end
      endcase
    end
  end

  // Words left in the part being fetched
  assign left_load = clear || latch || request || (part_done && !select);

  clk_gate u_left_gate (
    .clk     (core_clk),
    .enable  (left_load || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (!core_rst_n)
      left <= 8'd0;
    else if (clear)
      left <= 8'd0;
    else if (latch)
      left <= part_count0;
    else if (request)
      left <= left - 8'd1;
    else
      left <= header_count1;
  end

  // Word FIFO and the register the sys side reads
  assign fifo_push = returned && !clear;
  assign fifo_data = word_valid1 ? word_data1 : word_data0;
  assign fifo_pop = phase0 && (!transfer_valid || transfer_take) && !fifo_empty;

  sync_fifo #(
    .WIDTH (32),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (fifo_push),
    .push_data (fifo_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      transfer_valid <= 1'b0;
    else if (clear)
      transfer_valid <= 1'b0;
    else if (fifo_pop)
      transfer_valid <= 1'b1;
    else if (phase0 && transfer_take)
      transfer_valid <= 1'b0;
  end

  clk_gate u_transfer_gate (
    .clk     (core_clk),
    .enable  ((fifo_pop && !clear) || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (!core_rst_n)
      transfer_word <= 32'd0;
    else
      transfer_word <= fifo_head;
  end

  assign idle = (state == WAIT) && !header_valid && fifo_empty && !transfer_valid && !part_valid0 && !part_valid1;

  bus_serializer u_serializer (
    .clk           (sys_clk),
    .rst_n         (sys_rst_n),
    .core_up       (core_up),
    .tok_in        (tok_in),
    .header_valid     (header_valid),
    .header_count0    (header_count0),
    .header_count1    (header_count1),
    .header_ovf0      (header_ovf0),
    .header_ovf1      (header_ovf1),
    .event_waiting (event_waiting),
    .event_head    (event_head),
    .transfer_valid    (transfer_valid),
    .transfer_word     (transfer_word),
    .readback_valid      (readback_valid),
    .readback_word       (readback_word),
    .readback_count      (readback_count),
    .header_take      (header_take),
    .transfer_take     (transfer_take),
    .readback_take       (readback_take),
    .record_free   (record_free),
    .tok_out       (tok_out),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof)
  );

  assign header_start = header_take;
  assign out_drive = out_valid;

endmodule
