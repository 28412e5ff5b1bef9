// Cluster encoder of one strip pipeline.
// Each lane grows a run of hit strips and closes it at the first strip that is
// not hit, after 16 strips, or at the lane end, and the word is written in the
// slot after the cluster's last strip, lane A before lane B. The lane-end
// clusters use the slot after strip 127. Three cycles after a frame's first
// strip, once the previous part's last words are in the ring, the previous
// part is queued and the new one is kept only if the ring has 128 free words.
module clus_enc #(
  parameter int PIPELINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_lane,
  input  logic [6:0]  in_index,
  input  logic [11:0] in_value,
  input  logic        in_hit,
  input  logic        room,
  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        part_push,
  output logic [7:0]  part_push_count,
  output logic        part_push_ovf,
  output logic        busy
);

  logic [2:0]  end_delay;
  logic [2:0]  end_lane_delay;
  logic [2:0]  start_delay;
  logic [2:0]  close_delay;

  logic        lane_end;
  logic        lane;
  logic        strip_hit;
  logic        run_full;
  logic        run_close;
  logic        part_start;
  logic        part_close;

  logic        run_open [2];
  logic [6:0]  run_first [2];
  logic [3:0]  run_width [2];
  logic signed [16:0] run_charge [2];
  logic signed [16:0] charge_next;
  logic [15:0] charge_clamped;

  logic        word_valid;
  logic [7:0]  word_strip;
  logic [3:0]  word_width;
  logic [15:0] word_charge;
  logic        part_open;
  logic        part_ovf;
  logic [7:0]  part_count;

  // Lane end, three cycles after strip 127 in the same lane slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay <= '0;
      end_lane_delay <= '0;
      start_delay <= '0;
      close_delay <= '0;
    end else if (flush) begin
      end_delay <= '0;
      end_lane_delay <= '0;
      start_delay <= '0;
      close_delay <= '0;
    end else begin
      end_delay <= {end_delay[1:0], in_valid & (in_index == 7'd127)};
      end_lane_delay <= {end_lane_delay[1:0], in_lane};
      start_delay <= {start_delay[1:0], in_valid & ~in_lane & (in_index == 7'd0)};
      close_delay <= {close_delay[1:0], lane_end & ~lane};
    end
  end

  assign lane_end = end_delay[2];
  assign lane = lane_end ? end_lane_delay[2] : in_lane;

  // Runs
  assign strip_hit = in_valid & in_hit;
  assign run_full = (run_width[lane] == 4'd15);
  assign run_close = run_open[lane] & (lane_end | ~strip_hit | run_full);
  assign charge_next = run_charge[lane] + 17'($signed(in_value));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open[0] <= 1'b0;
      run_open[1] <= 1'b0;
    end else if (flush) begin
      run_open[0] <= 1'b0;
      run_open[1] <= 1'b0;
    end else if (in_valid | lane_end) begin
      run_open[lane] <= strip_hit | (run_open[lane] & ~run_close);
    end
  end

  always_ff @(posedge clk) begin
    if (strip_hit) begin
      if (run_close | ~run_open[lane]) begin
        run_first[lane] <= in_index;
        run_width[lane] <= 4'd0;
        run_charge[lane] <= 17'($signed(in_value));
      end else begin
        run_width[lane] <= run_width[lane] + 4'd1;
        run_charge[lane] <= charge_next;
      end
    end
  end

  // Cluster word. The charge of 16 strips stays below 2^15, so it only clamps at zero.
  assign charge_clamped = run_charge[lane][16] ? 16'd0 : run_charge[lane][15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (in_valid | lane_end) & run_close;
    end
  end

  always_ff @(posedge clk) begin
    word_strip <= {lane, run_first[lane]};
    word_width <= run_width[lane];
    word_charge <= charge_clamped;
  end

  assign write_valid = word_valid & part_open & ~part_ovf;
  assign write_data = {1'(PIPELINE), word_strip, word_width, 3'b000, word_charge};

  // Part boundaries
  assign part_start = start_delay[2];
  assign part_close = close_delay[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_open <= 1'b0;
      part_ovf <= 1'b0;
      part_count <= '0;
    end else if (flush) begin
      part_open <= 1'b0;
      part_ovf <= 1'b0;
      part_count <= '0;
    end else if (part_start) begin
      part_open <= 1'b1;
      part_ovf <= ~room;
      part_count <= '0;
    end else begin
      if (part_close) begin
        part_open <= 1'b0;
      end
      if (write_valid) begin
        part_count <= part_count + 8'd1;
      end
    end
  end

  assign part_push = part_close & part_open;
  assign part_push_count = part_count;
  assign part_push_ovf = part_ovf;

  assign busy = part_open | run_open[0] | run_open[1] | word_valid | (|end_delay) | (|start_delay) | (|close_delay);

endmodule
