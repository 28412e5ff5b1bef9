// Trigger control on sys_clk. Every trigger symbol takes the event number and
// advances it. An accepted trigger reserves a place in the trigger FIFO and loads
// one of two latency slots, which start the 128-strip frame when they run out. The
// FIFO entry is read for the header when its record starts and freed when the
// record has been sent, and busy is formed here from all of its causes.
module trig_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_up,
  input  logic        core_ready,
  input  logic        trig_now,
  input  logic        count_reset_now,
  input  logic        packet_busy,
  input  logic        core_hold,
  input  logic [7:0]  latency_cfg,
  input  logic        header_start,
  input  logic        record_free,
  output logic        busy,
  output logic        frame_valid,
  output logic [6:0]  frame_index,
  output logic        event_waiting,
  output logic [11:0] event_head,
  output logic        events_idle
);

  localparam logic [7:0] SPACING = 8'd128;

  logic [11:0] event_number;
  logic        event_clk;
  logic        busy_before;
  logic [7:0]  since_accept;
  logic        accept;

  logic [11:0] fifo_store [16];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  held;
  logic [4:0]  unstarted;

  logic [7:0]  latency;
  logic [1:0]  slot_busy;
  logic [7:0]  slot_count [2];
  logic        slot_pick;
  logic        frame_start;

  // Acceptance looks at busy in the cycle before the edge that took the last
  // bit. core_up is the core's ready flag as of the last edge. core_ready, the
  // flag one core period before this edge, refuses a trigger whose last bit
  // came after the core reset pad fell, so that it starts no spacing.
  assign accept = trig_now && !busy_before && (since_accept >= SPACING) && core_up && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_before <= 1'b1;
      since_accept <= SPACING;
    end else begin
      busy_before <= busy;
      if (accept)
        since_accept <= 8'd1;
      else if (since_accept < SPACING)
        since_accept <= since_accept + 8'd1;
    end
  end

  // Event number, on a gated clock that is also open during reset
  clk_gate u_event_gate (
    .clk     (clk),
    .enable  (count_reset_now || trig_now || !rst_n),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n)
      event_number <= 12'd0;
    else if (count_reset_now)
      event_number <= 12'd0;
    else
      event_number <= event_number + 12'd1;
  end

  // Trigger FIFO, one clock gate per entry
  for (genvar e = 0; e < 16; e++) begin : g_fifo_entry
    logic        entry_clk;
    logic [11:0] entry;

    clk_gate u_gate (
      .clk     (clk),
      .enable  (accept && write_ptr == 4'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= event_number;
    end

    assign fifo_store[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      held <= 5'd0;
      unstarted <= 5'd0;
    end else if (!core_up) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      held <= 5'd0;
      unstarted <= 5'd0;
    end else begin
      if (accept)
        write_ptr <= write_ptr + 4'd1;
      if (header_start)
        read_ptr <= read_ptr + 4'd1;
      if (accept && !record_free)
        held <= held + 5'd1;
      else if (record_free && !accept)
        held <= held - 5'd1;
      if (accept && !header_start)
        unstarted <= unstarted + 5'd1;
      else if (header_start && !accept)
        unstarted <= unstarted - 5'd1;
    end
  end

  assign event_waiting = (unstarted != 5'd0);
  assign event_head = fifo_store[read_ptr];

  // Latency slots; LATENCY moves only while no accepted trigger waits and no
  // frame runs, so that frames never meet
  assign slot_pick = slot_busy[0];
  assign frame_start = (slot_busy[0] && slot_count[0] == 8'd0) || (slot_busy[1] && slot_count[1] == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= 8'd16;
      slot_busy <= 2'b00;
    end else if (!core_up) begin
      latency <= latency_cfg;
      slot_busy <= 2'b00;
    end else begin
      if (slot_busy == 2'b00 && !accept && !frame_valid)
        latency <= latency_cfg;
      for (int s = 0; s < 2; s++) begin
        if (slot_busy[s] && slot_count[s] == 8'd0)
          slot_busy[s] <= 1'b0;
      end
      if (accept)
        slot_busy[slot_pick] <= 1'b1;
    end
  end

  // Slot counts hold while core_up is low
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       slot_load;
    logic       slot_clk;
    logic [7:0] count;

    assign slot_load = accept && (slot_pick == 1'(s));

    clk_gate u_gate (
      .clk     (clk),
      .enable  ((core_up && (slot_busy[s] || slot_load)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n)
        count <= 8'd0;
      else if (slot_load)
        count <= latency - 8'd2;
      else
        count <= count - 8'd1;
    end

    assign slot_count[s] = count;
  end

  // Frame strip counter, in step with the ADC pad registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_index <= 7'd0;
    end else if (!core_up) begin
      frame_valid <= 1'b0;
      frame_index <= 7'd0;
    end else if (frame_start) begin
      frame_valid <= 1'b1;
      frame_index <= 7'd0;
    end else if (frame_valid) begin
      frame_index <= frame_index + 7'd1;
      if (frame_index == 7'd127)
        frame_valid <= 1'b0;
    end
  end

  // Busy output register, high out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      events_idle <= 1'b1;
    end else begin
      busy <= !core_up || core_hold || packet_busy || (held == 5'd16);
      events_idle <= (held == 5'd0) && (slot_busy == 2'b00) && !frame_valid;
    end
  end

endmodule
