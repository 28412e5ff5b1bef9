// Core phase finder and the ready flags that each domain takes from the other.
// A toggle register in the sys domain flips at every sys_clk edge, and the core
// samples it at every core edge, so the change shows up in phase 1. A free-running
// mod-3 counter is aligned on the first change and the phase counts as found once
// a later change lands where the counter expects it.
module core_phase (
  input  logic       core_clk,
  input  logic       sys_clk,
  input  logic       core_rst_n,
  input  logic       sys_rst_n,
  output logic [1:0] phase,
  output logic       phase_ok,
  output logic       phase_ok_late,
  output logic       sys_up,
  output logic       core_up
);

  logic sys_toggle;
  logic sys_alive;
  logic toggle_seen;
  logic toggle_last;
  logic toggle_changed;
  logic [1:0] warm;

  // Sys side toggle and the core ready flag
  always_ff @(posedge sys_clk) begin
    if (!sys_rst_n) begin
      sys_toggle <= 1'b0;
      sys_alive <= 1'b0;
      core_up <= 1'b0;
    end else begin
      sys_toggle <= ~sys_toggle;
      sys_alive <= 1'b1;
      core_up <= phase_ok;
    end
  end

  // Toggle sampled at every core edge, the phase-2 edge included
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
      warm <= 2'b00;
    end else begin
      toggle_seen <= sys_toggle;
      toggle_last <= toggle_seen;
      warm <= {warm[0], 1'b1};
    end
  end

  // The first compare after reset is against the reset value, not a sample
  assign toggle_changed = (toggle_seen ^ toggle_last) & warm[1];

  // Phase counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 2'd0;
      phase_ok <= 1'b0;
    end else if (toggle_changed) begin
      phase <= 2'd2;
      phase_ok <= (phase == 2'd1);
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The ready flag one core edge late, cleared by the core reset at the same
  // edge as phase_ok: at a sys_clk edge it is low when the core reset's first
  // stage had taken the pad's fall by the sys_clk edge before, whichever core
  // period the pad fell in
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      phase_ok_late <= 1'b0;
    else
      phase_ok_late <= phase_ok;
  end

  // Sys domain state seen from the core
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sys_up <= 1'b0;
    else if (phase != 2'd2 || !phase_ok)
      sys_up <= sys_alive;
  end

endmodule
