// Link-compensation FIR of one strip pipeline.
// Lanes A and B arrive in alternate core cycles and share one array of
// FIR_TAPS multipliers, while each lane keeps its own sample history, which
// starts empty at strip 0 of every frame. Each product is split at the fourth
// coefficient bit over two stages and the sum goes through a three-level adder
// tree, so y leaves eight cycles after the sample for any tap count from 4 to 8.
module link_fir #(
  parameter int FIR_TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  smp_valid,
  input  logic                  smp_lane,
  input  logic [6:0]            smp_index,
  input  logic [7:0]            smp_data,
  input  logic [FIR_TAPS*8-1:0] coef_a,
  input  logic [FIR_TAPS*8-1:0] coef_b,
  output logic                  ahead_valid,
  output logic                  ahead_lane,
  output logic [6:0]            ahead_index,
  output logic                  y_valid,
  output logic                  y_lane,
  output logic [6:0]            y_index,
  output logic [11:0]           y_data,
  output logic                  busy
);

  localparam int STAGES = 8;
  localparam int SUMS1 = (FIR_TAPS + 1) / 2;
  localparam int SUMS2 = (SUMS1 + 1) / 2;

  logic [STAGES-1:0] stage_valid;
  logic              stage_lane [STAGES];
  logic [6:0]        stage_index [STAGES];

  logic              datapath_enable;
  logic              datapath_clk;
  logic              history_enable [2];
  logic              history_clk [2];

  logic signed [7:0]  sample;
  logic signed [7:0]  history_a [FIR_TAPS-1];
  logic signed [7:0]  history_b [FIR_TAPS-1];
  logic signed [7:0]  taps_next [FIR_TAPS];
  logic signed [7:0]  taps [FIR_TAPS];
  logic signed [7:0]  coef [FIR_TAPS];
  logic signed [11:0] product_low [FIR_TAPS];
  logic signed [11:0] product_high [FIR_TAPS];
  logic signed [15:0] product [FIR_TAPS];
  logic signed [16:0] sum1 [SUMS1];
  logic signed [17:0] sum2 [SUMS2];
  logic signed [18:0] sum3;
  logic signed [11:0] y_next;
  logic signed [11:0] y_reg;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], smp_valid};
    end
  end

  // Clock gates
  assign datapath_enable = smp_valid | (|stage_valid[STAGES-2:0]);

  clk_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_history_gate
    assign history_enable[lane] = stage_valid[0] & (stage_lane[0] == 1'(lane));

    clk_gate u_gate (
      .clk     (clk),
      .enable  (history_enable[lane]),
      .scan_en (scan_en),
      .gclk    (history_clk[lane])
    );
  end

  // Strip tags
  always_ff @(posedge datapath_clk) begin
    stage_lane[0] <= smp_lane;
    stage_index[0] <= smp_index;
    for (int s = 1; s < STAGES; s++) begin
      stage_lane[s] <= stage_lane[s-1];
      stage_index[s] <= stage_index[s-1];
    end
  end

  // Sample and taps
  always_ff @(posedge datapath_clk) begin
    sample <= smp_data;
  end

  always_comb begin
    taps_next[0] = sample;
    for (int k = 1; k < FIR_TAPS; k++) begin
      if (stage_index[0] == 7'd0) begin
        taps_next[k] = 8'sd0;
      end else if (stage_lane[0]) begin
        taps_next[k] = history_b[k-1];
      end else begin
        taps_next[k] = history_a[k-1];
      end
    end
  end

  always_ff @(posedge history_clk[0]) begin
    for (int k = 0; k < FIR_TAPS - 1; k++) begin
      history_a[k] <= taps_next[k];
    end
  end

  always_ff @(posedge history_clk[1]) begin
    for (int k = 0; k < FIR_TAPS - 1; k++) begin
      history_b[k] <= taps_next[k];
    end
  end

  always_ff @(posedge datapath_clk) begin
    taps <= taps_next;
  end

  // Coefficients of the lane, registered beside the taps
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      coef[k] <= stage_lane[0] ? coef_b[8*k +: 8] : coef_a[8*k +: 8];
    end
  end

  // Half products, coefficient split into a signed high and an unsigned low nibble
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      product_low[k] <= 12'(taps[k] * $signed({1'b0, coef[k][3:0]}));
      product_high[k] <= 12'(taps[k] * $signed(coef[k][7:4]));
    end
  end

  // Full products
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      product[k] <= 16'(product_high[k] * 16'sd16) + 16'(product_low[k]);
    end
  end

  // Adder tree
  for (genvar j = 0; j < SUMS1; j++) begin : g_sum1
    if (2 * j + 1 < FIR_TAPS) begin : g_pair
      always_ff @(posedge datapath_clk) begin
        sum1[j] <= 17'(product[2*j]) + 17'(product[2*j+1]);
      end
    end else begin : g_single
      always_ff @(posedge datapath_clk) begin
        sum1[j] <= 17'(product[2*j]);
      end
    end
  end

  for (genvar j = 0; j < SUMS2; j++) begin : g_sum2
    if (2 * j + 1 < SUMS1) begin : g_pair
      always_ff @(posedge datapath_clk) begin
        sum2[j] <= 18'(sum1[2*j]) + 18'(sum1[2*j+1]);
      end
    end else begin : g_single
      always_ff @(posedge datapath_clk) begin
        sum2[j] <= 18'(sum1[2*j]);
      end
    end
  end

  // With four taps the last level only carries the sum, to keep the latency
  if (SUMS2 > 1) begin : g_sum3_pair
    always_ff @(posedge datapath_clk) begin
      sum3 <= 19'(sum2[0]) + 19'(sum2[1]);
    end
  end else begin : g_sum3_single
    always_ff @(posedge datapath_clk) begin
      sum3 <= 19'(sum2[0]);
    end
  end

  // Scale and saturate. Only the top end can overflow, and only with eight
  // taps, where 8 x (-128) x (-128) / 64 = 2048. The bottom stays above -2048.
  if (FIR_TAPS * 256 > 2047) begin : g_saturate
    logic signed [12:0] scaled;

    assign scaled = 13'(sum3 >>> 6);
    assign y_next = (scaled > 13'sd2047) ? 12'sd2047 : scaled[11:0];
  end else begin : g_plain
    assign y_next = 12'(sum3 >>> 6);
  end

  always_ff @(posedge datapath_clk) begin
    y_reg <= y_next;
  end

  assign ahead_valid = stage_valid[5];
  assign ahead_lane = stage_lane[5];
  assign ahead_index = stage_index[5];
  assign y_valid = stage_valid[7];
  assign y_lane = stage_lane[7];
  assign y_index = stage_index[7];
  assign y_data = y_reg;
  assign busy = |stage_valid;

endmodule
