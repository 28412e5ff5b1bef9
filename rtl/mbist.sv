// Memory BIST: one March C- sequencer drives all eight macros in lockstep through
// their BIST ports, with solid 0 and 1 backgrounds over 512 addresses, or 1,024 on
// the deep-buffer derivative. The 256-word tables take part only while every
// address bit above bit 7 is low. A start request waits until the pipelines and the
// builder are idle. Functional enables are held off two cycles either side of
// BIST_EN, and BIST_EN itself is high one idle cycle before the first access and
// after the last, because the macros allow no access next to a BIST_EN change.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        idle_ok,
  output logic        busy,
  output logic [9:0]  status,
  output logic        func_hold,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
`ifdef AUCUBA_DEEP
  output logic [9:0]  bist_addr,
`else
  output logic [8:0]  bist_addr,
`endif
  output logic [31:0] bist_data,
  input  logic [15:0] dout_ped0,
  input  logic [15:0] dout_thr0,
  input  logic [31:0] dout_evta0,
  input  logic [31:0] dout_evtb0,
  input  logic [15:0] dout_ped1,
  input  logic [15:0] dout_thr1,
  input  logic [31:0] dout_evta1,
  input  logic [31:0] dout_evtb1
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    HOLD_IN,
    ENTER,
    RUN,
    LEAVE,
    HOLD_OUT
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        hold_count;

  // March position: element, operation within it, address
  logic [2:0]  element;
  logic        operation;
`ifdef AUCUBA_DEEP
  localparam logic [9:0] ADDRESS_LAST = 10'd1023;

  logic [9:0]  address;
`else
  logic [8:0]  address;
`endif
  logic        sequence_done;
  logic        downward;
  logic        op_write;
  logic        op_value;
  logic        op_last;
  logic        address_last;
  logic        issue;
  logic        address_load;
  logic        address_clk;
  logic        access_clk;

  // Read check pipeline, two stages behind the access registers
  logic [2:0]  check_read;
  logic [2:0]  check_small;
  logic [2:0]  check_value;
  logic [7:0]  mismatch;
  logic [7:0]  fail;
  logic        done;
  logic [15:0] expect16;
  logic [31:0] expect32;

  always_comb begin
    next_state = state;
    case (state)
      IDLE:
        if (start)
          next_state = PENDING;
      PENDING:
        if (idle_ok)
          next_state = HOLD_IN;
      HOLD_IN:
        if (hold_count)
          next_state = ENTER;
      ENTER:
        next_state = RUN;
      RUN:
        if (sequence_done)
          next_state = LEAVE;
      LEAVE:
        next_state = HOLD_OUT;
      HOLD_OUT:
        if (hold_count)
          next_state = IDLE;
      default:
        next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_count <= 1'b0;
      func_hold <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      state <= next_state;
      if (next_state != state)
        hold_count <= 1'b0;
      else
        hold_count <= ~hold_count;
      func_hold <= (next_state != IDLE) && (next_state != PENDING);
      bist_en <= (next_state == ENTER) || (next_state == RUN) || (next_state == LEAVE);
    end
  end

  assign busy = (state != IDLE);

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign downward = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || operation;
  assign op_value = ((element == 3'd1) || (element == 3'd3)) ? operation : ((element == 3'd2) || (element == 3'd4)) ? ~operation : 1'b0;
  assign op_last = (element == 3'd0) || (element == 3'd5) || operation;
`ifdef AUCUBA_DEEP
  assign address_last = downward ? (address == '0) : (address == ADDRESS_LAST);
`else
  assign address_last = downward ? (address == 9'd0) : (address == 9'd511);
`endif
  assign issue = (next_state == RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= 3'd0;
      operation <= 1'b0;
      sequence_done <= 1'b0;
    end else if (state == HOLD_IN) begin
      element <= 3'd0;
      operation <= 1'b0;
      sequence_done <= 1'b0;
    end else if (issue) begin
      if (!op_last) begin
        operation <= 1'b1;
      end else begin
        operation <= 1'b0;
        if (address_last && element == 3'd5)
          sequence_done <= 1'b1;
        else if (address_last)
          element <= element + 3'd1;
      end
    end
  end

  // March address, held on the last access of the last element
  assign address_load = (state == HOLD_IN) || (issue && op_last && !(address_last && element == 3'd5));

  clk_gate u_address_gate (
    .clk     (clk),
    .enable  (address_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

`ifdef AUCUBA_DEEP
  always_ff @(posedge address_clk) begin
    if (!rst_n)
      address <= '0;
    else if (state == HOLD_IN)
      address <= '0;
    else if (!address_last)
      address <= downward ? address - 1'b1 : address + 1'b1;
    else
      address <= ((element == 3'd2) || (element == 3'd3)) ? ADDRESS_LAST : '0;
  end
`else
  always_ff @(posedge address_clk) begin
    if (!rst_n)
      address <= 9'd0;
    else if (state == HOLD_IN)
      address <= 9'd0;
    else if (!address_last)
      address <= downward ? address - 9'd1 : address + 9'd1;
    else
      address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
  end
`endif

  // Access registers, straight to the macro BIST pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= issue;
      bist_wen <= issue && op_write;
      bist_ren <= issue && !op_write;
    end
  end

  clk_gate u_access_gate (
    .clk     (clk),
    .enable  (issue || !rst_n),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
`ifdef AUCUBA_DEEP
      bist_addr <= '0;
`else
      bist_addr <= 9'd0;
`endif
      bist_data <= 32'd0;
    end else begin
      bist_addr <= address;
      bist_data <= {32{op_value}};
    end
  end

  // Compare: a read issued at edge n is in the wrapper's register after edge n+1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 3'd0;
      check_small <= 3'd0;
      check_value <= 3'd0;
    end else begin
      check_read <= {check_read[1:0], issue && !op_write};
`ifdef AUCUBA_DEEP
      check_small <= {check_small[1:0], address[9:8] == 2'b00};
`else
      check_small <= {check_small[1:0], !address[8]};
`endif
      check_value <= {check_value[1:0], op_value};
    end
  end

  assign expect16 = {16{check_value[2]}};
  assign expect32 = {32{check_value[2]}};

  always_comb begin
    mismatch = 8'd0;
    if (check_read[2]) begin
      mismatch[0] = check_small[2] && (dout_ped0 != expect16);
      mismatch[1] = check_small[2] && (dout_thr0 != expect16);
      mismatch[2] = (dout_evta0 != expect32);
      mismatch[3] = (dout_evtb0 != expect32);
      mismatch[4] = check_small[2] && (dout_ped1 != expect16);
      mismatch[5] = check_small[2] && (dout_thr1 != expect16);
      mismatch[6] = (dout_evta1 != expect32);
      mismatch[7] = (dout_evtb1 != expect32);
    end
  end

  // Status: fail flags per macro, done, running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 8'd0;
      done <= 1'b0;
    end else if (state == PENDING && next_state == HOLD_IN) begin
      fail <= 8'd0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      if (state == HOLD_OUT && next_state == IDLE)
        done <= 1'b1;
    end
  end

  assign status = {busy && (state != PENDING), done, fail};

endmodule
