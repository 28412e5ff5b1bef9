// ADC capture: pad registers on sys_clk, a core-side holding stage taken at the end
// of phase 0, and the sample registers that give each pipeline lane A in phase 0
// and lane B in phase 1 of the following sys_clk cycle.
module adc_capture (
  input  logic       sys_clk,
  input  logic       sys_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic [1:0] phase,
  input  logic       phase_ok,
  input  logic       sys_up,
  input  logic [7:0] adc0_data,
  input  logic [7:0] adc1_data,
  input  logic [7:0] adc2_data,
  input  logic [7:0] adc3_data,
  input  logic       frame_valid,
  input  logic [6:0] frame_index,
  output logic       smp_valid,
  output logic       smp_lane,
  output logic [6:0] smp_index,
  output logic [7:0] smp_data0,
  output logic [7:0] smp_data1
);

  logic [7:0] lane_q [4];
  logic [7:0] hold_lane [4];
  logic       hold_valid;
  logic [6:0] hold_index;
  logic       live;
  logic       sample_clk;

  // Pad registers
  always_ff @(posedge sys_clk) begin
    if (!sys_rst_n) begin
      for (int l = 0; l < 4; l++)
        lane_q[l] <= 8'd0;
    end else begin
      lane_q[0] <= adc0_data;
      lane_q[1] <= adc1_data;
      lane_q[2] <= adc2_data;
      lane_q[3] <= adc3_data;
    end
  end

  assign live = phase_ok && sys_up;

  // Holding stage, taken at the end of phase 0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
      hold_index <= 7'd0;
      for (int l = 0; l < 4; l++)
        hold_lane[l] <= 8'd0;
    end else if (phase == 2'd0) begin
      hold_valid <= frame_valid && live;
      hold_index <= frame_index;
      for (int l = 0; l < 4; l++)
        hold_lane[l] <= lane_q[l];
    end
  end

  // Sample registers: lane A for phase 0, lane B for phase 1, nothing in phase 2
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      smp_valid <= 1'b0;
    else if (phase == 2'd2 || phase == 2'd0)
      smp_valid <= hold_valid && live;
    else
      smp_valid <= 1'b0;
  end

  clk_gate u_sample_gate (
    .clk     (core_clk),
    .enable  (phase == 2'd2 || phase == 2'd0 || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  // smp_index also loads at the phase 0 edge, so that it needs no enable of its
  // own. It gets the same value there, because hold_index moves only at phase 0
  // edges, a phase 2 edge comes between any two of them, and both reset to 0.
  always_ff @(posedge sample_clk) begin
    if (!core_rst_n) begin
      smp_lane <= 1'b0;
      smp_index <= 7'd0;
      smp_data0 <= 8'd0;
      smp_data1 <= 8'd0;
    end else if (phase == 2'd2) begin
      smp_lane <= 1'b0;
      smp_index <= hold_index;
      smp_data0 <= hold_lane[0];
      smp_data1 <= hold_lane[2];
    end else begin
      smp_lane <= 1'b1;
      smp_index <= hold_index;
      smp_data0 <= hold_lane[1];
      smp_data1 <= hold_lane[3];
    end
  end

endmodule
