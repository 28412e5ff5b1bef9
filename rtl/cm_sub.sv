// Common-mode removal for the two lanes of one strip pipeline.
// Each lane has two 32-entry delay lines, one for the even and one for the odd
// groups of 32 strips. A line stands still while the other fills, which gives
// the engine about 99 cycles to find the group's common mode, and the next
// group's samples then push the held one out at the input rate, where
// v = sat12(s - cm) is formed. After a frame's last strip, idle slots keep
// pushing until both lines are empty, so the last two groups come out too.
// A line is four banks of eight entries written in turn, so a push clocks
// one bank only, and the bank being written always holds the oldest entry
// at its tail.
module cm_sub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [1:0]  phase,
  input  logic        in_valid,
  input  logic        in_lane,
  input  logic [6:0]  in_index,
  input  logic [11:0] in_data,
  input  logic [11:0] in_threshold,
  input  logic        in_mask,
  output logic        out_valid,
  output logic        out_lane,
  output logic [6:0]  out_index,
  output logic [11:0] out_value,
  output logic [11:0] out_threshold,
  output logic        out_mask,
  output logic        busy
);

  // Samples of lane A reach this stage eleven cycles after the pipeline
  // input, so lane A owns phase 2 here and lane B phase 0.
  localparam logic [1:0] LANE_A_PHASE = 2'd2;
  localparam logic [1:0] LANE_B_PHASE = 2'd0;

  logic [12:0] in_excess;
  logic        lane_slot [2];
  logic        lane_sample [2];
  logic        lane_held [2];
  logic        lane_drain [2];
  logic        sample_push [2][2];
  logic        drain_push [2][2];
  logic        push [2][2];
  logic        complete [2][2];
  logic        engine_start;
  logic        engine_busy;

  logic [5:0]  virtual_index [2];
  logic [5:0]  remaining [2][2];
  logic        group_half [2][2];
  logic        group_open [2];

  logic [1:0]  bank_count [2][2];
  logic [1:0]  line_bank [2][2];
  logic        bank_push [2][2][4];
  logic [11:0] bank_tail_value [2][2][4];
  logic [12:0] bank_tail_excess [2][2][4];
  logic        bank_tail_mask [2][2][4];
  logic [11:0] exit_value;
  logic [12:0] exit_excess;
  logic        exit_mask;

  logic [1:0][1:0][31:0][11:0] group_value;
  logic [1:0][1:0][31:0][12:0] group_excess;
  logic [1:0][1:0][31:0]       group_mask;
  logic [1:0][1:0][11:0]       common_mode;

  logic        exit_lane;
  logic        exit_parity;
  logic        exit_valid;

  logic        tail_valid;
  logic        tail_lane;
  logic [6:0]  tail_index;
  logic [11:0] tail_value;
  logic [12:0] tail_excess;
  logic        tail_mask;
  logic [11:0] tail_common_mode;

  logic signed [12:0] corrected;

  // Slots and pushes
  assign in_excess = 13'($signed(in_data)) - 13'($signed(in_threshold));

  assign lane_slot[0] = (phase == LANE_A_PHASE);
  assign lane_slot[1] = (phase == LANE_B_PHASE);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_sample[lane] = in_valid & (in_lane == 1'(lane));
    assign lane_held[lane] = (remaining[lane][0] != 6'd0) | (remaining[lane][1] != 6'd0);
    assign lane_drain[lane] = lane_slot[lane] & ~lane_sample[lane] & lane_held[lane];

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      assign sample_push[lane][parity] = lane_sample[lane] & (in_index[5] == 1'(parity));
      assign drain_push[lane][parity] = lane_drain[lane] & (virtual_index[lane][5] == 1'(parity));
      assign push[lane][parity] = sample_push[lane][parity] | drain_push[lane][parity];
      assign complete[lane][parity] = sample_push[lane][parity] & (in_index[4:0] == 5'd31);
    end
  end

  // Slot count that carries on past the frame end, to time the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      virtual_index[0] <= '0;
      virtual_index[1] <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_sample[lane]) begin
          virtual_index[lane] <= in_index[5:0] + 6'd1;
        end else if (lane_drain[lane]) begin
          virtual_index[lane] <= virtual_index[lane] + 6'd1;
        end
      end
    end
  end

  // Strips still to leave each line, and the frame half of its group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        group_open[lane] <= 1'b0;
        for (int parity = 0; parity < 2; parity++) begin
          remaining[lane][parity] <= '0;
          group_half[lane][parity] <= 1'b0;
        end
      end
    end else if (flush) begin
      for (int lane = 0; lane < 2; lane++) begin
        group_open[lane] <= 1'b0;
        for (int parity = 0; parity < 2; parity++) begin
          remaining[lane][parity] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_sample[lane]) begin
          group_open[lane] <= (in_index[4:0] != 5'd31);
        end
        for (int parity = 0; parity < 2; parity++) begin
          if (complete[lane][parity]) begin
            remaining[lane][parity] <= 6'd32;
            group_half[lane][parity] <= in_index[6];
          end else if (push[lane][parity] && remaining[lane][parity] != 6'd0) begin
            remaining[lane][parity] <= remaining[lane][parity] - 6'd1;
          end
        end
      end
    end
  end

  // Push count of each line, samples and drains alike. It picks the bank
  // that is written and the bank whose tail leaves. The strip index must not
  // be used, since a frame that starts after a drain of fewer than four
  // slots would then leave a bank out of turn. Any start is correct, because
  // the engine takes all 32 entries at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int parity = 0; parity < 2; parity++) begin
          bank_count[lane][parity] <= '0;
        end
      end
    end else if (flush) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int parity = 0; parity < 2; parity++) begin
          bank_count[lane][parity] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (push[lane][parity]) begin
            bank_count[lane][parity] <= bank_count[lane][parity] + 2'd1;
          end
        end
      end
    end
  end

  // Delay line banks, each clocked only when it is written
  for (genvar lane = 0; lane < 2; lane++) begin : g_line_lane
    for (genvar parity = 0; parity < 2; parity++) begin : g_line_parity
      assign line_bank[lane][parity] = bank_count[lane][parity];

      for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic        bank_clk;
        logic [11:0] value [8];
        logic [12:0] excess [8];
        logic        mask [8];

        assign bank_push[lane][parity][bank] = push[lane][parity] & (line_bank[lane][parity] == 2'(bank));

        clk_gate u_gate (
          .clk     (clk),
          .enable  (bank_push[lane][parity][bank]),
          .scan_en (scan_en),
          .gclk    (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
          value[0] <= in_data;
          excess[0] <= in_excess;
          mask[0] <= in_mask;
          for (int j = 1; j < 8; j++) begin
            value[j] <= value[j-1];
            excess[j] <= excess[j-1];
            mask[j] <= mask[j-1];
          end
        end

        // The engine only counts, compares and sums the 32 entries, so it
        // takes them in bank order.
        for (genvar j = 0; j < 8; j++) begin : g_entry
          assign group_value[lane][parity][8*bank + j] = value[j];
          assign group_excess[lane][parity][8*bank + j] = excess[j];
          assign group_mask[lane][parity][8*bank + j] = mask[j];
        end

        assign bank_tail_value[lane][parity][bank] = value[7];
        assign bank_tail_excess[lane][parity][bank] = excess[7];
        assign bank_tail_mask[lane][parity][bank] = mask[7];
      end
    end
  end

  // Engine, started by lane A, whose group completes a cycle before lane B's
  assign engine_start = complete[0][0] | complete[0][1];

  cm_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .start        (engine_start),
    .start_parity (in_index[5]),
    .group_value  (group_value),
    .group_excess (group_excess),
    .group_mask   (group_mask),
    .common_mode  (common_mode),
    .busy         (engine_busy)
  );

  // Line exit. The lanes push in different phases, so only one line moves in
  // a cycle, and the bank it writes holds the line's oldest entry at its
  // tail. The bank pushes are one-hot, so the exit is an AND-OR of the tails.
  assign exit_lane = push[1][0] | push[1][1];
  assign exit_parity = exit_lane ? push[1][1] : push[0][1];
  assign exit_valid = push[exit_lane][exit_parity] & (remaining[exit_lane][exit_parity] != 6'd0);

  always_comb begin
    exit_value = '0;
    exit_excess = '0;
    exit_mask = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int bank = 0; bank < 4; bank++) begin
          exit_value = exit_value | ({12{bank_push[lane][parity][bank]}} & bank_tail_value[lane][parity][bank]);
          exit_excess = exit_excess | ({13{bank_push[lane][parity][bank]}} & bank_tail_excess[lane][parity][bank]);
          exit_mask = exit_mask | (bank_push[lane][parity][bank] & bank_tail_mask[lane][parity][bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (flush) begin
      tail_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tail_valid <= exit_valid;
      out_valid <= tail_valid;
    end
  end

  // Strips leave in index order, so the count still to leave gives the index
  always_ff @(posedge clk) begin
    tail_lane <= exit_lane;
    tail_index <= {group_half[exit_lane][exit_parity], exit_parity, 5'(6'd32 - remaining[exit_lane][exit_parity])};
    tail_value <= exit_value;
    tail_excess <= exit_excess;
    tail_mask <= exit_mask;
    tail_common_mode <= common_mode[exit_lane][exit_parity];
  end

  // Subtract and saturate, and recover the threshold as s minus the excess
  assign corrected = 13'($signed(tail_value)) - 13'($signed(tail_common_mode));

  always_ff @(posedge clk) begin
    out_lane <= tail_lane;
    out_index <= tail_index;
    out_mask <= tail_mask;
    out_threshold <= 12'(13'(tail_value) - tail_excess);
    if (corrected[12] != corrected[11]) begin
      out_value <= corrected[12] ? 12'h800 : 12'h7ff;
    end else begin
      out_value <= corrected[11:0];
    end
  end

  assign busy = group_open[0] | group_open[1] | lane_held[0] | lane_held[1] | engine_busy | tail_valid | out_valid;

endmodule
