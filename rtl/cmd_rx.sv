// Command line receiver on sys_clk. cmd_in goes through a pad register into a bit
// counter that splits the line into trigger, event number reset, packet and
// reserved symbols. A packet is shifted in whole and its parity is accumulated on
// the way, so the packet is decided in the cycle that holds its parity bit, and the
// core takes the fields straight from the shift register in that cycle.
module cmd_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_in,
  input  logic [3:0]  chip_id,
  input  logic        core_up,
  output logic        trig_now,
  output logic        count_reset_now,
  output logic        packet_now,
  output logic        packet_busy,
  output logic [1:0]  packet_op,
  output logic [11:0] packet_addr,
  output logic [15:0] packet_data
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_FILL = 2'b10;
  localparam logic [1:0] OP_BIST = 2'b11;

  // Bit positions within a symbol: 0 idle, 1 and 2 type, 3 to 37 body, 38 parity
  localparam logic [5:0] POS_TYPE_LOW = 6'd2;
  localparam logic [5:0] POS_BODY_LAST = 6'd37;
  localparam logic [5:0] POS_PARITY = 6'd38;

  logic        cmd_q;
  logic [3:0]  id_q;
  logic        id_loaded;
  logic [5:0]  position;
  logic        type_high;
  logic [34:0] body;
  logic        parity;
  logic        broadcast;
  logic [3:0]  target_id;
  logic        addressed;
  logic        table_target;

  // Pad register and address strap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_q <= 1'b0;
      id_q <= 4'd0;
      id_loaded <= 1'b0;
    end else begin
      cmd_q <= cmd_in;
      if (!id_loaded) begin
        id_q <= chip_id;
        id_loaded <= 1'b1;
      end
    end
  end

  // Symbol framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 6'd0;
      type_high <= 1'b0;
    end else if (position == 6'd0) begin
      if (cmd_q)
        position <= 6'd1;
    end else if (position == 6'd1) begin
      type_high <= cmd_q;
      position <= 6'd2;
    end else if (position == POS_TYPE_LOW) begin
      if (!type_high && cmd_q)
        position <= 6'd3;
      else
        position <= 6'd0;
    end else if (position == POS_PARITY) begin
      position <= 6'd0;
    end else begin
      position <= position + 6'd1;
    end
  end

  // Packet body and running parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body <= '0;
      parity <= 1'b0;
    end else if (position == POS_TYPE_LOW) begin
      parity <= 1'b0;
    end else if (position >= 6'd3 && position <= POS_BODY_LAST) begin
      body <= {body[33:0], cmd_q};
      parity <= parity ^ cmd_q;
    end
  end

  assign broadcast = body[34];
  assign target_id = body[33:30];
  assign packet_op = body[29:28];
  assign packet_addr = body[27:16];
  assign packet_data = body[15:0];

  // Broadcast reads are dropped, since every chip would answer
  assign addressed = broadcast ? (packet_op != OP_READ) : (target_id == id_q);

  assign table_target = (packet_addr[11:9] == 3'b010) || (packet_addr[11:9] == 3'b100);

  assign trig_now = (position == POS_TYPE_LOW) && !type_high && !cmd_q;
  assign count_reset_now = (position == POS_TYPE_LOW) && type_high && !cmd_q;
  assign packet_now = (position == POS_PARITY) && (parity == cmd_q) && addressed && core_up;

  // BIST and fill packets raise busy before the core has seen them
  assign packet_busy = packet_now && ((packet_op == OP_BIST) || ((packet_op == OP_FILL) && table_target));

endmodule
