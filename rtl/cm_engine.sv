// Common-mode estimate for the 32-strip groups held in the delay lines.
// Once a group of lane A is complete the engine works on it, then on the
// matching group of lane B, one bit per cycle, so that each strip needs two
// bit selects and a few flags rather than a comparator. Twelve count-below
// steps find the first estimate m, the 8th smallest value, and the compare of
// s - t against m follows them one step behind for the unmasked strips.
// Twelve more steps add up the included values bit plane by bit plane, and a
// restoring divider then gives their mean, rounded toward minus infinity, well
// before the group starts to leave its delay line.
module cm_engine (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        flush,
  input  logic                        start,
  input  logic                        start_parity,
  input  logic [1:0][1:0][31:0][11:0] group_value,
  input  logic [1:0][1:0][31:0][12:0] group_excess,
  input  logic [1:0][1:0][31:0]       group_mask,
  output logic [1:0][1:0][11:0]       common_mode,
  output logic                        busy
);

  // Cycle 0 fetches the first bit plane, lane A steps through cycles 1 to 27
  // and lane B through 28 to 54, each lane's division follows its last step.
  localparam logic [6:0] LANE_B_FIRST = 7'd28;
  localparam logic [4:0] SEARCH_LAST = 5'd11;
  localparam logic [4:0] INCLUDE_FIRST = 5'd1;
  localparam logic [4:0] INCLUDE_LAST = 5'd13;
  localparam logic [4:0] COUNT_STEP = 5'd14;
  localparam logic [4:0] SUM_FIRST = 5'd15;
  localparam logic [4:0] SUM_LAST = 5'd26;
  localparam logic [6:0] DIVIDE_LOAD_A = 7'd28;
  localparam logic [6:0] DIVIDE_WRITE_A = 7'd46;
  localparam logic [6:0] DIVIDE_LOAD_B = 7'd55;
  localparam logic [6:0] DIVIDE_WRITE_B = 7'd73;

  logic        parity;
  logic [6:0]  cycle;
  logic        engine_clk;

  logic [6:0]  next_cycle;
  logic        next_lane;
  logic [4:0]  next_step;
  logic        next_busy;
  logic        next_stepping;
  logic [4:0]  step;
  logic        search_step;
  logic        include_step;
  logic        count_step;
  logic        sum_step;
  logic        first_step;
  logic        sum_first;
  logic        lane_begin;

  logic [3:0]  value_position;
  logic [11:0] value_select;
  logic [3:0]  excess_position;
  logic [12:0] excess_select;
  logic [15:0] reference_code;
  logic        reference_bit;
  logic [31:0] value_bits;
  logic [31:0] excess_bits;
  logic [31:0] mask_bits;
  logic [31:0] plane;
  logic [31:0] code_bits;
  logic [31:0] below;
  logic [31:0] counted;
  logic [5:0]  total;
  logic        take_one;

  logic [11:0]        estimate_code;
  logic [31:0]        less;
  logic [31:0]        equal;
  logic [31:0]        include_less;
  logic [31:0]        include_equal;
  logic [5:0]         included_count;
  logic signed [17:0] sum;

  logic               divide_lane;
  logic               divide_load;
  logic               divide_write;
  logic [16:0]        divide_quotient;
  logic [5:0]         divide_remainder;
  logic [5:0]         divide_divisor;
  logic               divide_negative;
  logic [5:0]         divide_shifted;
  logic               divide_fits;
  logic [12:0]        mean_magnitude;
  logic [11:0]        mean;

  // Full adders written out as logic, not with +. From + synthesis builds
  // its own carry-save tree, which the equivalence check cannot prove equal
  // to the RTL's adders. Each level takes rows 3i to 3i+2 into sum row 2i
  // and carry row 2i+1, and eight levels bring 32 rows down to two.
  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [31:0][5:0] rows;
    logic [31:0][5:0] next_rows;
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic [5:0] count;
    logic carry;

    rows = '0;
    for (int i = 0; i < 32; i++) begin
      rows[i][0] = bits[i];
    end

    // Carry-save levels
    for (int level = 0; level < 8; level++) begin
      next_rows = '0;
      for (int i = 0; i < 10; i++) begin
        a = rows[3*i];
        b = rows[3*i+1];
        c = rows[3*i+2];
        next_rows[2*i] = a ^ b ^ c;
        next_rows[2*i+1] = {(a[4:0] & b[4:0]) | (a[4:0] & c[4:0]) | (b[4:0] & c[4:0]), 1'b0};
      end
      next_rows[20] = rows[30];
      next_rows[21] = rows[31];
      rows = next_rows;
    end

    // Ripple adder of the last two rows
    carry = 1'b0;
    for (int k = 0; k < 6; k++) begin
      count[k] = rows[0][k] ^ rows[1][k] ^ carry;
      carry = (rows[0][k] & rows[1][k]) | (carry & (rows[0][k] ^ rows[1][k]));
    end
    return count;
  endfunction

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
      parity <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      busy <= 1'b1;
      cycle <= '0;
      parity <= start_parity;
    end else if (busy) begin
      busy <= (cycle != DIVIDE_WRITE_B);
      cycle <= cycle + 7'd1;
    end
  end

  clk_gate u_engine_gate (
    .clk     (clk),
    .enable  (busy | start),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // Step decode, registered a cycle ahead to keep it off the count paths
  assign next_cycle = start ? 7'd0 : cycle + 7'd1;
  assign next_lane = (next_cycle >= LANE_B_FIRST);
  assign next_step = next_lane ? 5'(next_cycle - LANE_B_FIRST) : 5'(next_cycle - 7'd1);
  assign next_busy = (start | (busy & (cycle != DIVIDE_WRITE_B))) & ~flush;
  assign next_stepping = next_busy & (next_cycle != 7'd0) & (next_cycle <= LANE_B_FIRST + 7'(SUM_LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      search_step <= 1'b0;
      include_step <= 1'b0;
      count_step <= 1'b0;
      sum_step <= 1'b0;
      first_step <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      step <= next_step;
      search_step <= next_stepping & (next_step <= SEARCH_LAST);
      include_step <= next_stepping & (next_step >= INCLUDE_FIRST) & (next_step <= INCLUDE_LAST);
      count_step <= next_stepping & (next_step == COUNT_STEP);
      sum_step <= next_stepping & (next_step >= SUM_FIRST) & (next_step <= SUM_LAST);
      first_step <= next_stepping & (next_step == 5'd0);
      sum_first <= next_stepping & (next_step == SUM_FIRST);
    end
  end

  assign lane_begin = busy & ((cycle == 7'd0) | (cycle == LANE_B_FIRST - 7'd1));

  // Bit planes, s fetched a cycle ahead of its step
  assign value_position = (next_step <= SEARCH_LAST) ? 4'(SEARCH_LAST - next_step) : 4'(SUM_LAST - next_step);
  assign value_select = 12'd1 << value_position;
  assign excess_position = 4'(INCLUDE_LAST - step);
  assign excess_select = 13'd1 << excess_position;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      value_bits[j] = |(group_value[next_lane][parity][j] & value_select);
      excess_bits[j] = |(group_excess[next_lane][parity][j] & excess_select);
      mask_bits[j] = group_mask[next_lane][parity][j];
    end
  end

  always_ff @(posedge engine_clk) begin
    plane <= value_bits;
  end

  // Offset codes flip the sign bit, so that unsigned order is signed order
  assign code_bits = plane ^ {32{first_step}};
  assign below = less | (equal & ~code_bits);

  // m as a 13-bit offset code, for the compare with s - t
  assign reference_code = {3'b000, estimate_code[11], ~estimate_code[11], estimate_code[10:0]};
  assign reference_bit = reference_code[excess_position];

  // Count below, count included, or count a bit plane of the included values
  always_comb begin
    if (search_step) begin
      counted = below;
    end else if (count_step) begin
      counted = include_less;
    end else begin
      counted = include_less & plane;
    end
  end

  assign total = popcount32(counted);
  assign take_one = ~|total[5:3];

  // Search for the 8th smallest value
  always_ff @(posedge engine_clk) begin
    if (lane_begin) begin
      estimate_code <= '0;
      less <= '0;
      equal <= '1;
    end else if (search_step) begin
      for (int b = 0; b < 12; b++) begin
        if (step == SEARCH_LAST - 5'(b)) begin
          estimate_code[b] <= take_one;
        end
      end
      if (take_one) begin
        less <= below;
        equal <= equal & code_bits;
      end else begin
        equal <= equal & ~code_bits;
      end
    end
  end

  // Excess compare, one step behind the bits of m. A masked strip starts as
  // unequal, so it is never included.
  always_ff @(posedge engine_clk) begin
    if (lane_begin) begin
      include_less <= '0;
      include_equal <= ~mask_bits;
    end else if (include_step) begin
      include_less <= include_less | (include_equal & ~(excess_bits ^ {32{excess_position == 4'd12}}) & {32{reference_bit}});
      include_equal <= include_equal & ~(excess_bits ^ {32{excess_position == 4'd12}} ^ {32{reference_bit}});
    end
  end

  // Count and sum of the included strips
  always_ff @(posedge engine_clk) begin
    if (count_step) begin
      included_count <= total;
    end
    if (sum_step) begin
      if (sum_first) begin
        sum <= -$signed(18'(total));
      end else begin
        sum <= (sum <<< 1) + $signed(18'(total));
      end
    end
  end

  // Divider
  assign divide_lane = (cycle >= DIVIDE_LOAD_B);
  assign divide_load = busy & ((cycle == DIVIDE_LOAD_A) | (cycle == DIVIDE_LOAD_B));
  assign divide_write = busy & ((cycle == DIVIDE_WRITE_A) | (cycle == DIVIDE_WRITE_B));
  assign divide_shifted = {divide_remainder[4:0], divide_quotient[16]};
  assign divide_fits = (divide_shifted >= divide_divisor);

  always_ff @(posedge engine_clk) begin
    if (divide_load) begin
      divide_negative <= sum[17];
      divide_quotient <= sum[17] ? 17'(-sum) : 17'(sum);
      divide_divisor <= included_count;
      divide_remainder <= '0;
    end else begin
      divide_quotient <= {divide_quotient[15:0], divide_fits};
      divide_remainder <= divide_fits ? (divide_shifted - divide_divisor) : divide_shifted;
    end
  end

  assign mean_magnitude = divide_quotient[12:0] + 13'(divide_negative & (divide_remainder != 6'd0));
  assign mean = divide_negative ? 12'(-mean_magnitude) : mean_magnitude[11:0];

  always_ff @(posedge engine_clk) begin
    if (divide_write) begin
      common_mode[divide_lane][parity] <= (divide_divisor == 6'd0) ? 12'd0 : mean;
    end
  end

endmodule
