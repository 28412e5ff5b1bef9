// Readout bus on sys_clk: the token turn, the choice of record and the byte
// serializer. At every word boundary the next word is picked: the rest of an open
// event record, else a read-back, else one event record per turn, else the turn
// ends and tok_out pulses. A turn sends only the read-backs that wait at its
// first edge. tok_in is used straight from its pad at the boundary, so a grant
// taken at the edge that ends a turn continues without an idle cycle. While the
// sys reset is held, tok_out passes every grant on in the next cycle.
module bus_serializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,
  input  logic        tok_in,
  input  logic        header_valid,
  input  logic [7:0]  header_count0,
  input  logic [7:0]  header_count1,
  input  logic        header_ovf0,
  input  logic        header_ovf1,
  input  logic        event_waiting,
  input  logic [11:0] event_head,
  input  logic        transfer_valid,
  input  logic [31:0] transfer_word,
  input  logic        readback_valid,
  input  logic [27:0] readback_word,
  input  logic [2:0]  readback_count,
  output logic        header_take,
  output logic        transfer_take,
  output logic        readback_take,
  output logic        record_free,
  output logic        tok_out,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_sof
);

  localparam logic [31:0] TRUNCATION = 32'hFFFF_FFFF;

  logic [23:0] rest;
  logic [1:0]  byte_count;
  logic        in_turn;
  logic        event_sent;
  logic        in_event;
  logic [8:0]  words_left;
  logic [2:0]  reads_left;
  logic        buffer_valid;
  logic [31:0] buffer_word;

  logic        boundary;
  logic        record_open;
  logic        event_ready;
  logic        readback_ready;
  logic        turn_readback;
  logic        send_readback;
  logic        more_in_turn;
  logic        turn_end;
  logic        grant;
  logic        new_turn;
  logic        load_cluster;
  logic        load_truncation;
  logic        load_readback;
  logic        load_header;
  logic        load_any;
  logic        record_done;
  logic [31:0] header_word;
  logic [31:0] next_word;

  assign boundary = !out_valid || (byte_count == 2'd3);
  assign record_open = in_event && (words_left != 9'd0);
  assign event_ready = header_valid && event_waiting && core_up;
  assign readback_ready = readback_valid && core_up;

  // Turn decisions, taken only at a word boundary outside an open record. A
  // read-back that completes during a turn waits for the next one, which keeps
  // a turn to four read-backs and one event record.
  assign turn_readback = readback_ready && (reads_left != 3'd0);
  assign more_in_turn = in_turn && !event_sent && (turn_readback || event_ready);
  assign turn_end = in_turn && boundary && !record_open && !more_in_turn;
  assign grant = tok_in && (!in_turn || turn_end);
  assign new_turn = grant && (readback_ready || event_ready);
  assign send_readback = more_in_turn ? turn_readback : readback_ready;

  assign load_truncation = boundary && record_open && !core_up;
  assign load_cluster = boundary && record_open && core_up && buffer_valid;
  assign load_readback = boundary && !record_open && (more_in_turn || new_turn) && send_readback;
  assign load_header = boundary && !record_open && (more_in_turn || new_turn) && !send_readback && event_ready;
  assign load_any = load_truncation || load_cluster || load_readback || load_header;
  assign record_done = in_event && !record_open && out_valid && (byte_count == 2'd3);

  assign header_word = {2'b10, event_head, header_ovf1, header_ovf0, header_count1, header_count0};

  always_comb begin
    next_word = TRUNCATION;
    if (load_cluster)
      next_word = buffer_word;
    else if (load_readback)
      next_word = {4'b0100, readback_word};
    else if (load_header)
      next_word = header_word;
  end

  // Byte serializer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      rest <= 24'd0;
      byte_count <= 2'd0;
    end else if (load_any) begin
      out_data <= next_word[31:24];
      rest <= next_word[23:0];
      out_valid <= 1'b1;
      out_sof <= load_readback || load_header;
      byte_count <= 2'd0;
    end else if (boundary) begin
      out_data <= 8'd0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_data <= rest[23:16];
      rest <= {rest[15:0], 8'd0};
      out_sof <= 1'b0;
      byte_count <= byte_count + 2'd1;
    end
  end

  // Token out, with no reset of its own: while the reset is held it passes
  // tok_in on, so a chip in reset does not end the tokens of the bus
  always_ff @(posedge clk) begin
    if (!rst_n)
      tok_out <= tok_in;
    else
      tok_out <= turn_end || (grant && !new_turn);
  end

  // Turn and record state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_turn <= 1'b0;
      event_sent <= 1'b0;
      in_event <= 1'b0;
      words_left <= 9'd0;
      reads_left <= 3'd0;
      record_free <= 1'b0;
    end else begin
      record_free <= record_done && core_up;
      if (turn_end || !in_turn)
        in_turn <= new_turn;
      if (new_turn)
        reads_left <= readback_ready ? readback_count - 3'd1 : 3'd0;
      else if (load_readback)
        reads_left <= reads_left - 3'd1;
      if (new_turn)
        event_sent <= 1'b0;
      if (load_header) begin
        event_sent <= 1'b1;
        in_event <= 1'b1;
        words_left <= {1'b0, header_count0} + {1'b0, header_count1};
      end else if (load_cluster) begin
        words_left <= words_left - 9'd1;
      end else if (load_truncation) begin
        words_left <= 9'd0;
      end else if (record_done) begin
        in_event <= 1'b0;
      end
    end
  end

  // Next cluster word, taken from the core one word ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_word <= 32'd0;
      transfer_take <= 1'b0;
    end else if (!core_up) begin
      buffer_valid <= 1'b0;
      transfer_take <= 1'b0;
    end else if ((!buffer_valid || load_cluster) && transfer_valid && !transfer_take) begin
      buffer_valid <= 1'b1;
      buffer_word <= transfer_word;
      transfer_take <= 1'b1;
    end else begin
      if (load_cluster)
        buffer_valid <= 1'b0;
      transfer_take <= 1'b0;
    end
  end

  // Hand-back pulses for the core queues and the trigger FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_take <= 1'b0;
      readback_take <= 1'b0;
    end else begin
      header_take <= load_header;
      readback_take <= load_readback;
    end
  end

endmodule
