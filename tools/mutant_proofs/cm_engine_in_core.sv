// cm_engine with the core around it, as far as its reset and flush go.
// In the core the flush is evt_clear, the inverse of core_phase's sys_up,
// which the core reset clears at its first edge, and the engine's busy
// reaches only the BIST sequencer's start, which the same reset holds.
module cm_engine_in_core #(parameter bit MUTANT = 1'b0) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sys_alive,
  input  logic                        start,
  input  logic                        start_parity,
  input  logic [1:0][1:0][31:0][11:0] group_value,
  input  logic [1:0][1:0][31:0][12:0] group_excess,
  input  logic [1:0][1:0][31:0]       group_mask,
  output logic [1:0][1:0][11:0]       common_mode,
  output logic                        busy
);

  logic rst_last_n;
  logic core_rst_n;
  logic sys_up;
  logic flush;
  logic engine_busy;

  // Two edges of reset at least; the shortest the chip allows is 24
  always_ff @(posedge clk)
    rst_last_n <= rst_n;
  assign core_rst_n = rst_n & rst_last_n;

  // sys_up, which takes any value outside the reset
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      sys_up <= 1'b0;
    else
      sys_up <= sys_alive;
  end
  assign flush = !sys_up;

  // The reference is built from rtl/, whose engine has no MUTANT parameter
  if (MUTANT) begin : g_engine
    cm_engine #(.MUTANT(1'b1)) u_engine (.*, .rst_n(core_rst_n), .busy(engine_busy));
  end else begin : g_engine
    cm_engine u_engine (.*, .rst_n(core_rst_n), .busy(engine_busy));
  end

  assign busy = core_rst_n & engine_busy;

endmodule
