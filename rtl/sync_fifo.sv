// Small single-clock FIFO with registered storage
module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    store [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                do_push;
  logic                do_pop;
  logic                full;

  assign empty = (count == 0);
  assign full = (count == DEPTH[$clog2(DEPTH+1)-1:0]);
  assign head = store[read_ptr];
  assign do_push = push & ~full;
  assign do_pop = pop & ~empty;

  // Storage, an entry clocked only when it is written. Each entry is a
  // register of its own, since an array written on several clocks reads as
  // a memory that the equivalence flow cannot map.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clk_gate u_gate (
      .clk     (clk),
      .enable  (do_push && (write_ptr == PTR_BITS'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign store[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (do_push)
        write_ptr <= write_ptr + 1'b1;
      if (do_pop)
        read_ptr <= read_ptr + 1'b1;
      if (do_push && !do_pop)
        count <= count + 1'b1;
      else if (do_pop && !do_push)
        count <= count - 1'b1;
    end
  end

endmodule
