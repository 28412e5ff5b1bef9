// Event ring of one strip pipeline.
// The two event banks form one ring of 1,024 cluster words (2,048 on the
// deep-buffer derivative), written in phases 0 and 1 and read for the event
// builder in phase 2. The top bit of the ring address selects the bank. A
// 16-deep FIFO keeps the word count and overflow flag of every finished part.
// The ring has room for a new part while at least 128 words are free, counting
// words not yet read out.
module evt_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        func_hold,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        part_push,
  input  logic [7:0]  part_push_count,
  input  logic        part_push_ovf,
  output logic        room,
  output logic        part_valid,
  output logic [7:0]  part_count,
  output logic        part_ovf,
  input  logic        part_pop,
  input  logic        word_req,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [1:0]  bank_men,
  output logic        bank_wen,
`ifdef AUCUBA_DEEP
  output logic [9:0]  bank_addr,
`else
  output logic [8:0]  bank_addr,
`endif
  output logic [31:0] bank_din,
  input  logic [31:0] bank_dout_a,
  input  logic [31:0] bank_dout_b
);

`ifdef AUCUBA_DEEP
  localparam int RING_WORDS = 2048;
  localparam int BANK_BIT = $clog2(RING_WORDS) - 1;
  localparam logic [BANK_BIT+1:0] ROOM_LIMIT = RING_WORDS - 128;

  logic [BANK_BIT+1:0] write_pointer;
  logic [BANK_BIT+1:0] read_pointer;
  logic [BANK_BIT+1:0] used;
`else
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic [10:0] used;
`endif
  logic [1:0]  read_delay;
  logic [1:0]  bank_delay;

  logic [4:0]  fifo_write;
  logic [4:0]  fifo_read;
  logic        fifo_clk;
  logic [8:0]  fifo_entry [16];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid) begin
`ifdef AUCUBA_DEEP
        write_pointer <= write_pointer + 1'b1;
`else
        write_pointer <= write_pointer + 11'd1;
`endif
      end
      if (word_req) begin
`ifdef AUCUBA_DEEP
        read_pointer <= read_pointer + 1'b1;
`else
        read_pointer <= read_pointer + 11'd1;
`endif
      end
    end
  end

  assign used = write_pointer - read_pointer;
`ifdef AUCUBA_DEEP
  assign room = (used <= ROOM_LIMIT);
`else
  assign room = (used <= 11'd896);
`endif

  // Bank access, writes and reads never share a cycle
`ifdef AUCUBA_DEEP
  assign bank_men[0] = ((write_valid & ~write_pointer[BANK_BIT]) | (word_req & ~read_pointer[BANK_BIT])) & ~func_hold;
  assign bank_men[1] = ((write_valid & write_pointer[BANK_BIT]) | (word_req & read_pointer[BANK_BIT])) & ~func_hold;
`else
  assign bank_men[0] = ((write_valid & ~write_pointer[9]) | (word_req & ~read_pointer[9])) & ~func_hold;
  assign bank_men[1] = ((write_valid & write_pointer[9]) | (word_req & read_pointer[9])) & ~func_hold;
`endif
  assign bank_wen = ~word_req;
`ifdef AUCUBA_DEEP
  assign bank_addr = word_req ? read_pointer[BANK_BIT-1:0] : write_pointer[BANK_BIT-1:0];
`else
  assign bank_addr = word_req ? read_pointer[8:0] : write_pointer[8:0];
`endif
  assign bank_din = write_data;

  // Read data two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else if (flush) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], word_req};
    end
  end

  always_ff @(posedge clk) begin
`ifdef AUCUBA_DEEP
    bank_delay <= {bank_delay[0], read_pointer[BANK_BIT]};
`else
    bank_delay <= {bank_delay[0], read_pointer[9]};
`endif
  end

  assign word_valid = read_delay[1];
  assign word_data = bank_delay[1] ? bank_dout_b : bank_dout_a;

  // Part FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else if (flush) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (part_push) begin
        fifo_write <= fifo_write + 5'd1;
      end
      if (part_pop) begin
        fifo_read <= fifo_read + 5'd1;
      end
    end
  end

  clk_gate u_fifo_gate (
    .clk     (clk),
    .enable  (part_push),
    .scan_en (scan_en),
    .gclk    (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_entry[fifo_write[3:0]] <= {part_push_ovf, part_push_count};
  end

  assign part_valid = (fifo_write != fifo_read);
  assign part_ovf = fifo_entry[fifo_read[3:0]][8];
  assign part_count = fifo_entry[fifo_read[3:0]][7:0];

endmodule
