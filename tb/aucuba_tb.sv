// Top-level self-checking testbench of Aucuba-SPP
`timescale 1ns/1ps

module aucuba_tb;

  // Case file sections, in 64-bit words
  localparam int PROGRAM_BASE = 'h00000;
  localparam int READ_BASE = 'h08000;
  localparam int INDEX_BASE = 'h0C000;
  localparam int ADC_BASE = 'h10000;
  localparam int PART_BASE = 'h20000;
  localparam int CASE_WORDS = 'h40000;

  // Operation codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_QUIET = 8'h03;
  localparam logic [7:0] OP_BUSY = 8'h04;
  localparam logic [7:0] OP_TRIGGER = 8'h05;
  localparam logic [7:0] OP_PACKET = 8'h06;
  localparam logic [7:0] OP_TOKEN = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_RESET_WAIT = 8'h09;
  localparam logic [7:0] OP_BYTE = 8'h0A;
  localparam logic [7:0] OP_RANDOM_WAIT = 8'h0B;
  localparam logic [7:0] OP_MEASURE = 8'h0C;
  localparam logic [7:0] OP_STEADY = 8'h0D;
  localparam logic [7:0] OP_CHECK_BUSY = 8'h0E;
  localparam logic [7:0] OP_LABEL = 8'h0F;
  localparam logic [7:0] OP_SYMBOL = 8'h10;
  localparam logic [7:0] OP_EVENT_RESET = 8'h11;
  localparam logic [7:0] OP_TEST_MODE = 8'h12;
  localparam logic [7:0] OP_CHIP_ID = 8'h13;
  localparam logic [7:0] OP_FAULT = 8'h14;
  localparam logic [7:0] OP_GRANT = 8'h15;

  localparam int ACCEPT_REFUSED = 0;
  localparam int ACCEPT_EXPECTED = 1;

  localparam int TOKEN_LOW = 0;
  localparam int TOKEN_HIGH = 1;
  localparam int TOKEN_RING = 2;
  localparam int TOKEN_PULSE = 3;

  localparam int NO_READ = 'hFFFF;
  localparam logic [3:0] CHIP_ID = 4'd5;

  // Limits taken from the interface specification
  localparam int MIN_SPACING = 128;
  localparam int FIFO_DEPTH = 16;
  localparam int READY_CYCLES = 16;
`ifdef AUCUBA_DEEP
  localparam int RING_WORDS = 2048;
`else
  localparam int RING_WORDS = 1024;
`endif
  localparam int PART_ROOM = 128;
  localparam int LONGEST_TURN = 1046;

  // Parts of 128 words that a ring takes while the bus is held
  localparam int PARTS_HELD = (RING_WORDS - PART_ROOM) / PART_ROOM + 1;

  // Allowances of the bench: cycles for a pad edge to pass its synchronizer
  // and reach an output, words the builder may read ahead of the bus, and
  // the longest plausible delay from a frame's first strip to the encoder.
  // busy has to follow the sys reset pad within three cycles, which covers
  // the two synchronizer stages, the synchronous reset of the registers
  // behind them and busy's own register, and the core reset pad within two,
  // whose synchronizer and reset take three core periods.
  localparam int RESET_SEEN = 4;
  localparam int BUSY_SEEN_SYS = 3;
  localparam int BUSY_SEEN_CORE = 2;
  // busy follows the trigger FIFO's room within two cycles.
  localparam int BUSY_FOLLOWS = 2;
  localparam int CUT_CYCLES = 20;
  localparam int ROOM_MARGIN = 16;
  localparam int FIRST_STRIP_WINDOW = 128;
  localparam int READBACK_SLACK = 6;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int MAX_ERRORS = 30;

  // Clocks. The sys_clk pad can be held low for the test-mode section, and
  // sys_level keeps counting so that the pad restarts in step with core_clk.
  real core_period_ns;
  logic core_clk;
  logic sys_clk;
  logic sys_level;
  bit sys_stopped;

  initial begin
    int half;
    core_period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    sys_clk = 1'b0;
    sys_level = 1'b0;
    sys_stopped = 1'b0;
    half = 0;

    // The scan shift and burst tests drive the clocks themselves, in tester cycles
    if ($test$plusargs("test=scan_shift") || $test$plusargs("test=scan_burst"))
      sys_stopped = 1'b1;
    else forever begin
      #(core_period_ns / 2.0);
      half = half + 1;
      core_clk = ~core_clk;
      if (half % 3 == 1)
        sys_level = ~sys_level;
      sys_clk = sys_level & ~sys_stopped;
    end
  end

  // Chip and bus
  logic [7:0] adc_data [4];
  logic cmd_in;
  logic tok_in;
  logic core_rst_n;
  logic sys_rst_n;
  logic [3:0] chip_id_pins;
  logic test_mode_pin;
  logic scan_en_pin;
  wire busy;
  wire tok_out;
  wire [7:0] out_data;
  wire out_valid;
  wire out_sof;

  pulldown data_pulls [7:0] (out_data);
  pulldown valid_pull (out_valid);
  pulldown sof_pull (out_sof);

  aucuba_chip dut (
    .adc0_data (adc_data[0]),
    .adc1_data (adc_data[1]),
    .adc2_data (adc_data[2]),
    .adc3_data (adc_data[3]),
    .core_clk  (core_clk),
    .sys_clk   (sys_clk),
    .core_rst_n(core_rst_n),
    .sys_rst_n (sys_rst_n),
    .cmd_in    (cmd_in),
    .tok_in    (tok_in),
    .chip_id   (chip_id_pins),
    .scan_en   (scan_en_pin),
    .test_mode (test_mode_pin),
    .busy      (busy),
    .tok_out   (tok_out),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sof   (out_sof)
  );

  // A neighbour chip drives the bus in its own turns of the token ring
  logic neighbour_drive;
  logic [7:0] neighbour_data;
  logic neighbour_sof;
  assign out_data = neighbour_drive ? neighbour_data : 8'bz;
  assign out_valid = neighbour_drive ? 1'b1 : 1'bz;
  assign out_sof = neighbour_drive ? neighbour_sof : 1'bz;

  // Case data
  logic [63:0] case_words [0:CASE_WORDS-1];
  string test_name;
  int seed;

  // Bench state
  int cycle;
  int errors;
  bit judging;
  bit finished;
  int event_number;
  bit have_accepted;
  int last_accepted_edge;
  int triggers_sent;
  int triggers_accepted;
  int events_checked;
  int parts_overflowed;
  int reads_checked;
  int truncations;

  // Triggers accepted since the chip was last quiet, the earliest of them
  // whose part overflowed, and the triggers that busy refused
  int burst_accepted;
  int first_overflow;
  int refused_full;
  int refused_other;
  int last_event_end;

  typedef struct {
    int number;
    int part_index;
    bit unchecked;
    int trigger_edge;
    int latency;
    int position;
  } event_t;

  typedef struct {
    int entry;
    int queued;
  } readback_t;

  typedef struct {
    int start;
    int dataset;
  } frame_t;

  event_t expected_events[$];
  readback_t expected_reads[$];
  frame_t frames[$];
  int sent_cycles [2][$];

  // Reset pads as driven
  bit reset_running;
  int core_fall_cycle;
  int sys_fall_cycle;
  int core_fall_due;
  int sys_fall_due;
  int sys_ready_edge;
  bit core_flush_pending;

  // Token driver
  int token_mode;
  int ring_delay_min;
  int ring_delay_max;
  bit ring_neighbour;
  bit stray_pulses;
  bit pulse_pending;
  int ring_due[$];
  int neighbour_first;
  int neighbour_last;
  bit regrant_pending;
  int grant_cycles[$];

  // Monitor state
  int byte_position;
  logic [31:0] word;
  bit record_open;
  bit record_is_event;
  int record_words_left;
  int record_word_index;
  event_t record_event;
  bit [1:0] record_flags;
  int record_counts [2];
  int record_part;
  int record_part_word;
  logic [63:0] record_read;
  bit record_truncation;
  bit byte_last;
  bit turn_had_event;
  int turn_first_cycle;
  bit truncation_open;
  event monitor_done;

  // Throughput window
  bit measuring;
  int measure_first_byte;
  int measure_last_byte;
  int measure_words;
  int measure_frames;
  int measure_first_frame;
  int measure_last_frame;
  realtime measure_first_ns;
  realtime measure_last_ns;

  // Reporting

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string cluster_text(input logic [31:0] value);
    return $sformatf("%08h (strip %0d, width %0d, charge %0d)", value, value[31:23],
                     value[22:19] + 1, value[18:0]);
  endfunction

  // Case access

  function automatic logic [63:0] read_entry(input int index);
    return case_words[READ_BASE + index];
  endfunction

  function automatic int part_count(input int index, input int pipeline);
    logic [63:0] entry;
    entry = case_words[INDEX_BASE + index];
    return pipeline == 0 ? int'(entry[7:0]) : int'(entry[15:8]);
  endfunction

  function automatic logic [31:0] part_word(input int index, input int pipeline, input int position);
    logic [63:0] entry;
    int offset;
    entry = case_words[INDEX_BASE + index];
    offset = int'(entry[55:32]) + position + (pipeline == 1 ? int'(entry[7:0]) : 0);
    return case_words[PART_BASE + offset][31:0];
  endfunction

  function automatic logic [7:0] sample(input int dataset, input int index, input int lane);
    logic [63:0] entry;
    entry = case_words[ADC_BASE + 128 * dataset + index];
    return entry[8 * lane +: 8];
  endfunction

  // Expected records

  function automatic int outstanding_events();
    return expected_events.size() + ((record_open && record_is_event) ? 1 : 0);
  endfunction

  function automatic void flush_expected(input bit sys_side);
    expected_events.delete();
    expected_reads.delete();
    sent_cycles[0].delete();
    sent_cycles[1].delete();
    if (sys_side) begin
      frames.delete();
      have_accepted = 1'b0;
      event_number = 0;
    end
    burst_accepted = 0;
  endfunction

  // Words of a pipeline sent after a given cycle and not freed before it
  function automatic int words_sent_after(input int pipeline, input int after);
    int count;
    count = 0;
    for (int k = sent_cycles[pipeline].size() - 1; k >= 0; k--) begin
      if (sent_cycles[pipeline][k] <= after)
        break;
      count++;
    end
    return count;
  endfunction

  function automatic void check_room(input event_t expected, input int pipeline, input bit flag);
    int early;
    int late;
    int free_least;
    int free_most;
    early = expected.trigger_edge + expected.latency;
    late = early + FIRST_STRIP_WINDOW;
    free_least = RING_WORDS - words_sent_after(pipeline, early);
    free_most = RING_WORDS - words_sent_after(pipeline, late);
    if (flag && free_least >= PART_ROOM + ROOM_MARGIN)
      fail($sformatf("event %0d: pipeline %0d overflow flagged with %0d words of the ring free",
                     expected.number, pipeline, free_least));
    if (!flag && free_most < PART_ROOM - ROOM_MARGIN)
      fail($sformatf("event %0d: pipeline %0d part stored with only %0d words of the ring free",
                     expected.number, pipeline, free_most));
  endfunction

  function automatic void check_header(input logic [31:0] header);
    event_t expected;
    expected = record_event;
    if ($test$plusargs("verbose"))
      $display("cycle %0d: header %08h", cycle, header);
    record_flags = {header[17], header[16]};
    record_counts[0] = int'(header[7:0]);
    record_counts[1] = int'(header[15:8]);
    if (header[31:30] != 2'b10)
      fail($sformatf("header %08h has type %b", header, header[31:30]));
    if (int'(header[29:18]) != expected.number)
      fail($sformatf("header %08h carries event %0d, expected %0d", header, header[29:18],
                     expected.number));
    for (int p = 0; p < 2; p++) begin
      if (record_counts[p] > 128)
        fail($sformatf("event %0d: pipeline %0d count %0d", expected.number, p, record_counts[p]));
      if (record_flags[p]) begin
        parts_overflowed++;
        if (expected.position > 0 && expected.position < first_overflow)
          first_overflow = expected.position;
        if (record_counts[p] != 0)
          fail($sformatf("event %0d: pipeline %0d overflow with count %0d", expected.number, p,
                         record_counts[p]));
      end else if (!expected.unchecked && record_counts[p] != part_count(expected.part_index, p)) begin
        fail($sformatf("event %0d: pipeline %0d sends %0d words, expected %0d", expected.number, p,
                       record_counts[p], part_count(expected.part_index, p)));
      end
      check_room(expected, p, record_flags[p]);
    end
    record_words_left = record_counts[0] + record_counts[1];
    record_part = record_counts[0] > 0 ? 0 : 1;
    record_part_word = 0;
  endfunction

  function automatic void check_cluster(input logic [31:0] value);
    event_t expected;
    logic [31:0] wanted;
    expected = record_event;
    if ($test$plusargs("verbose"))
      $display("cycle %0d: event %0d word %s", cycle, expected.number, cluster_text(value));
    while (record_part == 0 && record_part_word >= record_counts[0]) begin
      record_part = 1;
      record_part_word = 0;
    end
    if ((record_part == 0) != (value[31:23] < 256))
      fail($sformatf("event %0d: pipeline %0d word %s from the other pipeline", expected.number,
                     record_part, cluster_text(value)));
    if (!expected.unchecked && record_part_word < part_count(expected.part_index, record_part)) begin
      wanted = part_word(expected.part_index, record_part, record_part_word);
      if (value !== wanted)
        fail($sformatf("event %0d: pipeline %0d word %0d is %s, expected %s", expected.number,
                       record_part, record_part_word, cluster_text(value), cluster_text(wanted)));
    end
    sent_cycles[record_part].push_back(cycle);
    record_part_word++;
  endfunction

  function automatic void check_readback(input logic [31:0] value);
    logic [63:0] entry;
    logic [15:0] mask;
    logic [15:0] wanted;
    logic [15:0] other;
    entry = record_read;
    if ($test$plusargs("verbose"))
      $display("cycle %0d: read-back %08h", cycle, value);
    mask = entry[15:0];
    wanted = entry[47:32];
    other = entry[31:16];
    if (value[29:28] != 2'b00)
      fail($sformatf("read-back %08h has bits 29:28 set", value));
    if (value[27:16] != entry[59:48])
      fail($sformatf("read-back %08h is for address %03h, expected %03h", value, value[27:16],
                     entry[59:48]));
    else if ((value[15:0] & mask) != (wanted & mask) &&
             !(entry[62] && (value[15:0] & mask) == (other & mask)))
      fail($sformatf("read-back of %03h gives %04h, expected %04h%s", entry[59:48], value[15:0],
                     wanted, entry[62] ? $sformatf(" or %04h", other) : ""));
    reads_checked++;
  endfunction

  // Start of a record, from its first byte
  function automatic void open_record(input logic [7:0] first);
    record_open = 1'b1;
    record_word_index = 0;
    if (first[7:6] == 2'b10) begin
      record_is_event = 1'b1;
      record_words_left = 1;
      if (expected_events.size() == 0) begin
        fail($sformatf("event record %02h.. with no accepted trigger waiting", first));
        record_event = '{number: -1, part_index: 0, unchecked: 1'b1, trigger_edge: cycle,
                         latency: 0, position: 0};
      end else begin
        record_event = expected_events.pop_front();
      end
      if (turn_had_event)
        fail("second event record in one turn");
      turn_had_event = 1'b1;
      foreach (expected_reads[k])
        if (expected_reads[k].queued + READBACK_SLACK < turn_first_cycle)
          fail($sformatf("read-back queued in cycle %0d waits behind an event record of a turn granted in cycle %0d",
                         expected_reads[k].queued, turn_first_cycle - 1));
    end else if (first[7:6] == 2'b01) begin
      record_is_event = 1'b0;
      record_words_left = 1;
      if (turn_had_event)
        fail("read-back record after an event record in one turn");
      if (expected_reads.size() == 0) begin
        fail($sformatf("read-back record %02h.. with no read waiting", first));
        record_read = 64'h0;
      end else begin
        // A turn sends only the read-backs that wait at the edge taking its grant
        if (expected_reads[0].queued >= turn_first_cycle)
          fail($sformatf("read-back of the read whose parity bit was sampled at edge %0d sent in the turn granted in cycle %0d",
                         expected_reads[0].queued, turn_first_cycle - 1));
        record_read = read_entry(expected_reads.pop_front().entry);
      end
    end else begin
      fail($sformatf("record starts with byte %02h", first));
      record_is_event = 1'b0;
      record_words_left = 1;
      record_read = 64'h0;
    end
  endfunction

  // A complete word on the bus
  function automatic void take_word(input logic [31:0] value);
    if (measuring)
      measure_words++;
    if (value == 32'hFFFF_FFFF && (record_truncation || (record_is_event && record_word_index > 0))) begin
      if (!truncation_open)
        fail("truncation word with no core reset");
      truncations++;
      record_open = 1'b0;
      return;
    end
    if (record_truncation) begin
      fail($sformatf("word %08h without out_sof after a record", value));
      record_open = 1'b0;
      return;
    end
    if (!record_is_event) begin
      check_readback(value);
      record_open = 1'b0;
      return;
    end
    if (record_word_index == 0) begin
      check_header(value);
    end else begin
      check_cluster(value);
      record_words_left--;
    end
    record_word_index++;
    if (record_words_left == 0) begin
      events_checked++;
      last_event_end = cycle;
      record_open = 1'b0;
    end
  endfunction

  // Per-cycle bus and token rules. tin is the tok_in value that the chip
  // sampled at the edge that began this cycle.
  task automatic monitor_cycle();
    bit tin;
    bit valid;
    bit sof;
    bit tout;
    logic [7:0] data;
    bit sys_quiet;
    bit core_cut;
    bit boundary;

    valid = (out_valid === 1'b1);
    sof = (out_sof === 1'b1);
    tout = (tok_out === 1'b1);
    data = out_data;
    tin = (tok_in === 1'b1);

    if (!judging)
      return;

    if ($isunknown(busy) || $isunknown(tok_out) || $isunknown(out_valid))
      fail($sformatf("unknown control output: busy %b tok_out %b out_valid %b", busy, tok_out,
                     out_valid));
    if (out_valid === 1'b1 && ($isunknown(out_data) || $isunknown(out_sof)))
      fail($sformatf("unknown bus byte %h sof %b", out_data, out_sof));

    // Neighbour's turn: our pads must be released
    if (cycle >= neighbour_first && cycle <= neighbour_last) begin
      if (out_valid !== 1'b1 || out_data !== neighbour_data)
        fail($sformatf("bus contention in the neighbour's turn: %h valid %b", out_data, out_valid));
      if (tout)
        fail("tok_out while the neighbour holds the token");
      byte_last = 1'b0;
      return;
    end

    // System reset: the bus is released at once. From the edge after the
    // synchronizer asserts up to the second edge after the pad rises, every
    // grant is passed on in the cycle after it.
    sys_quiet = (sys_fall_cycle >= 0) && (cycle >= sys_fall_cycle) && (cycle < sys_ready_edge);
    if (sys_quiet) begin
      if (cycle >= sys_fall_cycle + RESET_SEEN - 1) begin
        if (valid)
          fail("bus driven during a system reset");
        if (tout != tin)
          fail($sformatf("tok_out %b during a system reset, with tok_in %b at the edge before", tout, tin));
      end
      byte_position = 0;
      record_open = 1'b0;
      byte_last = 1'b0;
      turn_had_event = 1'b0;
      return;
    end

    core_cut = (core_fall_cycle >= 0) && (cycle >= core_fall_cycle) &&
               (cycle <= core_fall_cycle + CUT_CYCLES);
    truncation_open = core_cut;
    if (core_flush_pending && cycle >= core_fall_cycle + RESET_SEEN) begin
      core_flush_pending = 1'b0;
      flush_expected(1'b0);
    end

    boundary = byte_last && byte_position == 0 && !record_open;

    // Continuity inside a word and a record
    if (byte_last && !boundary) begin
      if (!valid) begin
        fail($sformatf("gap in a record: byte %0d of word %0d", byte_position, record_word_index));
        byte_position = 0;
        record_open = 1'b0;
      end else if (tout) begin
        fail("tok_out inside a record");
      end
    end else if (byte_last && boundary) begin
      // Record ended in the previous cycle
      if (tout) begin
        turn_had_event = 1'b0;
        if (valid && !tin)
          fail("bus driven after tok_out with no new grant");
        if (valid && tin)
          turn_first_cycle = cycle;
      end else if (!valid) begin
        fail("no tok_out in the cycle after the last byte of a turn");
      end else if (turn_had_event && !(truncation_open && !sof && data == 8'hFF)) begin
        fail("record after the event record of a turn");
      end
    end else begin
      // Idle: only a grant starts a turn
      if (tin) begin
        if (!valid && !tout)
          fail("grant neither answered with a byte nor passed on");
        if (!valid && tout)
          foreach (expected_reads[k])
            if (expected_reads[k].queued + READBACK_SLACK < cycle)
              fail($sformatf("grant passed on with the read-back of cycle %0d waiting",
                             expected_reads[k].queued));
        if (valid && tout)
          fail("tok_out together with the first byte of a turn");
        turn_had_event = 1'b0;
        turn_first_cycle = cycle;
      end else begin
        if (valid)
          fail($sformatf("bus driven outside a turn: %h", data));
        if (tout)
          fail("tok_out outside a turn");
      end
    end

    // Bytes and words
    if (valid) begin
      if (measuring) begin
        if (measure_first_byte < 0)
          measure_first_byte = cycle;
        measure_last_byte = cycle;
      end
      if (byte_position == 0) begin
        if (!record_open) begin
          record_truncation = 1'b0;
          if (sof) begin
            open_record(data);
          end else begin
            if (!(truncation_open && data == 8'hFF))
              fail($sformatf("record starts without out_sof: %02h", data));
            record_open = 1'b1;
            record_truncation = 1'b1;
            record_word_index = 0;
          end
        end else if (sof) begin
          fail("out_sof inside a record");
        end
        word = {data, 24'h0};
      end else begin
        if (sof)
          fail($sformatf("out_sof on byte %0d of a word", byte_position));
        word[31 - 8 * byte_position -: 8] = data;
      end
      byte_position = (byte_position + 1) % 4;
      if (byte_position == 0)
        take_word(word);
    end
    byte_last = valid;

    // A turn counts from its grant cycle to its tok_out cycle, both included
    if (tout && cycle - turn_first_cycle + 2 > LONGEST_TURN)
      fail($sformatf("turn granted in cycle %0d lasts %0d cycles", turn_first_cycle - 1,
                     cycle - turn_first_cycle + 2));

    // Trigger FIFO of 16 events
    if (outstanding_events() >= FIFO_DEPTH && busy !== 1'b1 && cycle > last_accepted_edge + 2)
      fail($sformatf("busy low with %0d events not sent", outstanding_events()));

    // Ring: pass the token on, through the neighbour if there is one
    if (tout && token_mode == TOKEN_RING) begin
      int delay;
      int words;
      delay = $urandom_range(ring_delay_max, ring_delay_min);
      words = ring_neighbour ? $urandom_range(2, 0) : 0;
      if (words > 0) begin
        neighbour_first = cycle + 1;
        neighbour_last = cycle + 4 * words;
        ring_due.push_back(neighbour_last + 1 + delay);
      end else begin
        ring_due.push_back(cycle + delay);
      end
    end
  endtask

  // Stimulus at the middle of each cycle, for the next edge
  task automatic drive_cycle();
    int edge_number;
    bit grant;
    edge_number = cycle + 1;

    // ADC lanes
    while (frames.size() > 0 && frames[0].start + 128 <= edge_number)
      void'(frames.pop_front());
    for (int lane = 0; lane < 4; lane++)
      adc_data[lane] = 8'($urandom);
    if (frames.size() > 0 && frames[0].start <= edge_number)
      for (int lane = 0; lane < 4; lane++)
        adc_data[lane] = sample(frames[0].dataset, edge_number - frames[0].start, lane);

    // Token
    grant = 1'b0;
    case (token_mode)
      TOKEN_HIGH: grant = 1'b1;
      TOKEN_RING: begin
        while (ring_due.size() > 0 && ring_due[0] < cycle)
          void'(ring_due.pop_front());
        if (ring_due.size() > 0 && ring_due[0] == cycle) begin
          grant = 1'b1;
          void'(ring_due.pop_front());
        end
      end
      default: grant = 1'b0;
    endcase
    if (pulse_pending) begin
      grant = 1'b1;
      pulse_pending = 1'b0;
    end
    while (grant_cycles.size() > 0 && grant_cycles[0] < cycle)
      void'(grant_cycles.pop_front());
    if (grant_cycles.size() > 0 && grant_cycles[0] == cycle) begin
      grant = 1'b1;
      void'(grant_cycles.pop_front());
    end
    if (regrant_pending && cycle + 1 >= sys_ready_edge) begin
      regrant_pending = 1'b0;
      if (token_mode == TOKEN_RING)
        grant = 1'b1;
    end
    if (stray_pulses && record_open && record_words_left >= 2 && $urandom_range(15, 0) == 0)
      grant = 1'b1;
    tok_in = grant;
  endtask

  // Neighbour bytes change just after the edge, as a chip's outputs do
  always @(posedge sys_clk) begin
    #1;
    if (cycle >= neighbour_first && cycle <= neighbour_last) begin
      neighbour_drive = 1'b1;
      neighbour_data = 8'($urandom);
      neighbour_sof = ((cycle - neighbour_first) % 4) == 0;
    end else begin
      neighbour_drive = 1'b0;
    end
  end

  always @(posedge sys_clk)
    cycle <= cycle + 1;

  // The scan burst test drives every pad itself, in tester cycles
  bit tester_drives = 1'b0;

  always @(negedge sys_clk) begin
    if (!tester_drives) begin
      monitor_cycle();
      drive_cycle();
    end
    -> monitor_done;
  end

  // Command line

  task automatic tick();
    @(negedge sys_clk);
    cmd_in = 1'b0;
  endtask

  task automatic send_bit(input bit value);
    @(negedge sys_clk);
    cmd_in = value;
  endtask

  // A trigger sampled in the three edges after the sys reset pad falls, or in
  // the two after the core reset pad falls, is refused, though busy cannot
  // show it yet. The fall is taken from the reset's plan,
  // because a pad that falls late in the cycle before the edge is still high
  // when the trigger's last bit is driven.
  function automatic bit reset_unseen(input int edge_number);
    return (core_fall_due >= 0 && edge_number > core_fall_due && edge_number <= core_fall_due + BUSY_SEEN_CORE) ||
           (sys_fall_due >= 0 && edge_number > sys_fall_due && edge_number <= sys_fall_due + BUSY_SEEN_SYS);
  endfunction

  task automatic send_trigger(input logic [63:0] op);
    int mode;
    int edge_number;
    bit accept;
    event_t expected;
    realtime frame_ns;
    mode = int'(op[55:54]);
    send_bit(1'b1);
    send_bit(1'b0);
    send_bit(1'b0);
    edge_number = cycle + 1;
    accept = (busy === 1'b0) && !reset_unseen(edge_number) &&
             (!have_accepted || edge_number - last_accepted_edge >= MIN_SPACING);
    triggers_sent++;
    if (mode == ACCEPT_EXPECTED && !accept)
      fail($sformatf("trigger for event %0d at edge %0d is refused: busy %b, %0d cycles after the last accept",
                     event_number, edge_number, busy, edge_number - last_accepted_edge));
    if (mode == ACCEPT_REFUSED && accept)
      fail($sformatf("trigger for event %0d at edge %0d should meet busy, a reset or the spacing rule",
                     event_number, edge_number));
    if (!accept && busy === 1'b1) begin
      if (outstanding_events() >= FIFO_DEPTH || cycle - last_event_end <= BUSY_FOLLOWS + 1)
        refused_full++;
      else
        refused_other++;
    end
    if (accept) begin
      triggers_accepted++;
      burst_accepted++;
      have_accepted = 1'b1;
      last_accepted_edge = edge_number;
      expected = '{number: event_number, part_index: int'(op[43:28]), unchecked: op[53],
                   trigger_edge: edge_number, latency: int'(op[51:44]),
                   position: burst_accepted};
      expected_events.push_back(expected);
      if (!op[52])
        frames.push_back('{start: edge_number + int'(op[51:44]), dataset: int'(op[15:0])});
      if (measuring) begin
        frame_ns = $realtime;
        frame_ns = frame_ns + core_period_ns * (1.5 + 3.0 * real'(op[51:44]));
        if (measure_frames == 0) begin
          measure_first_frame = edge_number + int'(op[51:44]);
          measure_first_ns = frame_ns;
        end
        measure_last_frame = edge_number + int'(op[51:44]);
        measure_last_ns = frame_ns;
        measure_frames++;
      end
    end
    event_number = (event_number + 1) % 4096;
  endtask

  task automatic send_packet(input logic [63:0] op);
    logic [38:0] bits;
    logic [34:0] body;
    int index;
    body = {op[54], op[53:50], op[49:48], op[47:36], op[35:20]};
    bits = {3'b101, body, ^body ^ op[55]};
    for (int k = 38; k >= 0; k--)
      send_bit(bits[k]);
    index = int'(op[19:0]);
    if ($test$plusargs("verbose"))
      $display("cycle %0d: packet op %0d address %03h data %04h", cycle + 1, op[49:48], op[47:36],
               op[35:20]);
    if (index != NO_READ && !read_entry(index)[63])
      expected_reads.push_back('{entry: index, queued: cycle + 1});
  endtask

  // Resets, asserted in a chosen core phase or at a given time after an edge.
  // With a time, the pad is held for exactly length core periods.

  task automatic reset_pads(input int kind, input int phase, input int length, input int delay,
                            input real offset_ns);
    realtime edge_ns;
    if (kind[0])
      core_fall_due = cycle + 1 + delay;
    if (kind[1])
      sys_fall_due = cycle + 1 + delay;
    @(posedge sys_clk);
    repeat (delay) @(posedge sys_clk);
    edge_ns = $realtime;
    if (offset_ns > 0.0) begin
      #(offset_ns);
    end else begin
      repeat (phase) @(posedge core_clk);
      @(negedge core_clk);
    end
    if ($test$plusargs("verbose"))
      $display("cycle %0d: reset %0d asserted %0.1f ns after the edge during byte %0d of a word", cycle,
               kind, $realtime - edge_ns, byte_position);
    if (kind[0]) begin
      core_rst_n = 1'b0;
      core_fall_cycle = cycle;
      core_flush_pending = 1'b1;
    end
    if (kind[1]) begin
      sys_rst_n = 1'b0;
      sys_fall_cycle = cycle;
      sys_ready_edge = 32'h7FFF_FFFF;
      flush_expected(1'b1);
      ring_due.delete();
      neighbour_first = -1;
      neighbour_last = -2;
    end
    if (offset_ns > 0.0) begin
      #(real'(length) * core_period_ns);
    end else begin
      repeat (length) @(posedge core_clk);
      @(negedge core_clk);
    end
    if (kind[0])
      core_rst_n = 1'b1;
    if (kind[1]) begin
      sys_rst_n = 1'b1;
      sys_ready_edge = cycle + 3;
      regrant_pending = 1'b1;
    end
  endtask

  task automatic run_reset(input int kind, input int phase, input int length, input int delay,
                           input real offset_ns, input bit still_busy);
    int release_edge;
    reset_running = 1'b1;
    reset_pads(kind, phase, length, delay, offset_ns);
    release_edge = cycle + 1;
    reset_running = 1'b0;
    while (cycle < release_edge + READY_CYCLES && !still_busy) begin
      @(negedge sys_clk);
      if (cycle == release_edge + READY_CYCLES && busy !== 1'b0)
        fail($sformatf("busy still high %0d cycles after the reset ends", READY_CYCLES));
    end
  endtask

  // Busy must stay high through a reset once the pad has been seen
  always @(negedge sys_clk) begin
    if (judging && !core_rst_n && core_fall_cycle >= 0 && cycle >= core_fall_cycle + BUSY_SEEN_CORE &&
        busy !== 1'b1)
      fail("busy low during a core reset");
    if (judging && !sys_rst_n && sys_fall_cycle >= 0 && cycle >= sys_fall_cycle + BUSY_SEEN_SYS &&
        busy !== 1'b1)
      fail("busy low during a system reset");
  end

  task automatic wait_reset_done();
    while (reset_running)
      tick();
    while (cycle < sys_ready_edge - 2 && sys_ready_edge < 32'h7FFF_FFFF)
      tick();
  endtask

  // Test mode with scan_en low. Both trees run from the core_clk pad and the
  // resets act straight from their pads, so a grant is passed on at the next
  // core_clk edge, with the sys reset pad low as well as high. The sys_clk pad
  // is held low meanwhile, so only core_clk can move the token.
  task automatic expect_token(input logic level, input string step);
    if (tok_out !== level)
      fail($sformatf("test mode, %s: tok_out %b, expected %b", step, tok_out, level));
  endtask

  task automatic run_test_mode();
    int release_edge;
    judging = 1'b0;
    tok_in = 1'b0;

    // Enter with both resets low, then stop the sys_clk pad
    @(negedge core_clk);
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    repeat (30) @(negedge core_clk);
    test_mode_pin = 1'b1;
    @(negedge sys_clk);
    sys_stopped = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);

    // One grant, passed on in the next core_clk cycle
    expect_token(1'b0, "before a grant");
    tok_in = 1'b1;
    @(negedge core_clk);
    tok_in = 1'b0;
    expect_token(1'b1, "cycle after a grant");
    repeat (3) begin
      @(negedge core_clk);
      expect_token(1'b0, "after the grant");
    end

    // Grants held high through the sys reset pad, then one grant while it is low
    tok_in = 1'b1;
    repeat (3) begin
      @(negedge core_clk);
      expect_token(1'b1, "grants held high");
    end
    sys_rst_n = 1'b0;
    #(core_period_ns / 4.0);
    expect_token(1'b1, "sys reset pad low, before any edge");
    if (busy !== 1'b1)
      fail($sformatf("test mode: busy %b with the sys reset pad low", busy));
    repeat (2) begin
      @(negedge core_clk);
      expect_token(1'b1, "sys reset pad low, grants held high");
    end
    tok_in = 1'b0;
    @(negedge core_clk);
    expect_token(1'b0, "sys reset pad low, grants stopped");
    tok_in = 1'b1;
    @(negedge core_clk);
    tok_in = 1'b0;
    expect_token(1'b1, "sys reset pad low, cycle after a grant");
    @(negedge core_clk);
    expect_token(1'b0, "sys reset pad low, after the grant");
    tok_in = 1'b1;
    sys_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    expect_token(1'b1, "grants held high after the sys reset");
    tok_in = 1'b0;

    // Back to functional mode through a reset of both domains, as at power-on
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    test_mode_pin = 1'b0;
    @(negedge sys_level);
    sys_stopped = 1'b0;
    core_fall_cycle = cycle;
    sys_fall_cycle = cycle;
    sys_ready_edge = 32'h7FFF_FFFF;
    core_flush_pending = 1'b0;
    regrant_pending = 1'b0;
    flush_expected(1'b1);
    byte_position = 0;
    record_open = 1'b0;
    byte_last = 1'b0;
    turn_had_event = 1'b0;
    repeat (RESET_SEEN) @(negedge sys_clk);
    judging = 1'b1;
    repeat (10) @(negedge sys_clk);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    sys_ready_edge = cycle + 3;
    release_edge = cycle + 1;
    while (cycle < release_edge + READY_CYCLES) begin
      tick();
      if (cycle == release_edge + READY_CYCLES && busy !== 1'b0)
        fail($sformatf("busy still high %0d cycles after leaving test mode", READY_CYCLES));
    end
  endtask

  // Program

  function automatic bit all_sent();
    return expected_events.size() == 0 && expected_reads.size() == 0 && !record_open &&
           frames.size() == 0 && busy === 1'b0;
  endfunction

  task automatic wait_quiet(input int timeout);
    int start;
    start = cycle;
    while (!all_sent()) begin
      if (cycle - start > timeout) begin
        fail($sformatf("not quiet after %0d cycles: %0d events and %0d read-backs outstanding, busy %b",
                       timeout, expected_events.size(), expected_reads.size(), busy));
        if (expected_events.size() > 0)
          fail($sformatf("no record for event %0d, whose trigger at edge %0d was taken as accepted",
                         expected_events[0].number, expected_events[0].trigger_edge));
        break;
      end
      tick();
    end
    burst_accepted = 0;
    tick();
  endtask

  task automatic wait_busy(input bit level, input int timeout);
    int start;
    start = cycle;
    while (busy !== level) begin
      if (cycle - start >= timeout) begin
        fail($sformatf("busy did not %s within %0d cycles", level ? "rise" : "fall", timeout));
        break;
      end
      tick();
    end
  endtask

  task automatic hold_busy(input bit level, input int cycles);
    int start;
    start = cycle;
    while (cycle - start < cycles) begin
      tick();
      if (busy !== level) begin
        fail($sformatf("busy %b after %0d of %0d cycles that it should hold at %b", busy,
                       cycle - start, cycles, level));
        break;
      end
    end
  endtask

  task automatic wait_byte(input int position, input int timeout);
    int start;
    start = cycle;
    forever begin
      @(monitor_done);
      cmd_in = 1'b0;
      if (record_open && record_is_event && record_words_left >= 2 &&
          byte_position == position && byte_last)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("no event record on the bus within %0d cycles", timeout));
        break;
      end
    end
  endtask

  task automatic set_token(input logic [63:0] op);
    int mode;
    mode = int'(op[3:0]);
    if (mode == TOKEN_PULSE) begin
      pulse_pending = 1'b1;
      return;
    end
    if (mode == TOKEN_RING && token_mode != TOKEN_RING)
      pulse_pending = 1'b1;
    if (mode != TOKEN_RING) begin
      while (cycle <= neighbour_last)
        tick();
      ring_due.delete();
    end
    token_mode = mode;
    ring_delay_min = int'(op[15:8]);
    ring_delay_max = int'(op[23:16]);
    ring_neighbour = op[24];
    stray_pulses = op[25];
  endtask

  // Memory fault in one macro, named in the order of the BIST_STATUS flags
  function automatic void set_fault(input logic [63:0] op);
    string places [8] = '{"u_pipe0.u_ped", "u_pipe0.u_thr", "u_pipe0.u_evta", "u_pipe0.u_evtb",
                          "u_pipe1.u_ped", "u_pipe1.u_thr", "u_pipe1.u_evta", "u_pipe1.u_evtb"};
    sram_faults::place = places[op[2:0]];
    sram_faults::kind = sram_faults::kind_t'(op[7:4]);
    sram_faults::bit_index = int'(op[12:8]);
    sram_faults::address = int'(op[25:16]);
    sram_faults::other = int'(op[41:32]);
    if ($test$plusargs("verbose"))
      $display("cycle %0d: fault %0d in %s at %03h, other %03h, bit %0d", cycle, op[7:4],
               sram_faults::place, op[25:16], op[41:32], op[12:8]);
  endfunction

  task automatic run_program();
    int pc;
    logic [63:0] op;
    int count;
    pc = PROGRAM_BASE;
    forever begin
      op = case_words[pc];
      pc++;
      if ($isunknown(op)) begin
        fail($sformatf("case program word %0d is unknown", pc - 1));
        return;
      end
      case (op[63:56])
        OP_END: return;
        OP_WAIT: repeat (int'(op[31:0])) tick();
        OP_QUIET: wait_quiet(int'(op[31:0]));
        OP_BUSY: wait_busy(op[32], int'(op[31:0]));
        OP_CHECK_BUSY: wait_busy(op[32], int'(op[31:0]));
        OP_STEADY: hold_busy(op[32], int'(op[31:0]));
        OP_TRIGGER: begin
          count = int'(op[27:16]);
          if (count == 0)
            count = 1;
          repeat (count) send_trigger(op);
        end
        OP_PACKET: send_packet(op);
        OP_SYMBOL:
          for (int k = int'(op[55:48]) - 1; k >= 0; k--)
            send_bit(op[k]);
        OP_EVENT_RESET: begin
          send_bit(1'b1);
          send_bit(1'b1);
          send_bit(1'b0);
          event_number = 0;
        end
        OP_TOKEN: set_token(op);
        OP_CHIP_ID: chip_id_pins = op[3:0];
        OP_FAULT: set_fault(op);
        OP_GRANT: grant_cycles.push_back(cycle + int'(op[31:0]));
        OP_TEST_MODE: run_test_mode();
        OP_RESET: begin
          int kind;
          int phase;
          int length;
          kind = int'(op[1:0]);
          phase = int'(op[9:8]);
          length = int'(op[31:16]);
          if (phase == 3)
            phase = $urandom_range(2, 0);
          if (op[33])
            length = length + $urandom_range(90, 0);
          fork
            run_reset(kind, phase, length, int'(op[47:40]), real'(op[55:48]) / 10.0, op[34]);
          join_none
          #0.1;
          if (op[32])
            wait_reset_done();
        end
        OP_RESET_WAIT: wait_reset_done();
        OP_BYTE: wait_byte(int'(op[1:0]), int'(op[31:8]));
        OP_RANDOM_WAIT: repeat ($urandom_range(int'(op[31:0]), 0)) tick();
        OP_MEASURE: measuring = op[0];
        OP_LABEL:
          if ($test$plusargs("verbose"))
            $display("cycle %0d: step %0d", cycle, op[31:0]);
        default: begin
          fail($sformatf("unknown operation %h", op));
          return;
        end
      endcase
    end
  endtask

  // Scan shift workload. Each stimulus word is one 50 ns tester cycle:
  //   [31:0] adc3..adc0_data, [32] core_clk pulse, [33] scan_en, [34] test_mode,
  //   [35] core_rst_n, [36] sys_rst_n, [37] cmd_in, [38] tok_in, [43:40] chip_id,
  //   [44] power window opens, [45] power window closes, [51:48] expected
  //   out_data[3:0], [55:52] which of them to compare, [63] word in use.
  // core_clk rises at 0 ns and falls at 25 ns, inputs change at 5 ns and the
  // scan outputs are strobed at 45 ns. Cycles that pulse with scan_en low are
  // capture cycles, and +capture=N picks the N-th group of them (from 1) for
  // the capture_start_ns and capture_end_ns figures. The power count leaves
  // out a change at the very start of its window, so the capture window opens
  // 1 ns before the first capture edge and closes 1 ns before the next edge.
  localparam int SHIFT_WORDS = 'h40000;
  localparam real TEST_PERIOD_NS = 50.0;

  logic [63:0] shift_words [0:SHIFT_WORDS-1];

  task automatic run_scan_shift();
    string path;
    logic [63:0] word;
    int words;
    int pulses;
    int captures;
    int strobes;
    int chosen;
    bit in_capture;
    realtime window_start;
    realtime window_end;
    realtime capture_start;
    realtime capture_end;
    logic [3:0] scan_out;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("no +stimulus= given");
      $display("BENCH FAIL");
      return;
    end
    chosen = 1;
    void'($value$plusargs("capture=%d", chosen));
    for (int k = 0; k < SHIFT_WORDS; k++)
      shift_words[k] = 64'h0;
    $readmemh(path, shift_words);
    words = 0;
    while (words < SHIFT_WORDS && shift_words[words][63] === 1'b1)
      words++;
    if (words == 0) begin
      $display("stimulus %s is missing or empty", path);
      $display("BENCH FAIL");
      return;
    end

    // Tester cycles
    pulses = 0;
    captures = 0;
    strobes = 0;
    in_capture = 1'b0;
    window_start = -1.0;
    window_end = -1.0;
    capture_start = -1.0;
    capture_end = -1.0;
    for (int k = 0; k < words; k++) begin
      word = shift_words[k];
      if ($isunknown(word)) begin
        fail($sformatf("stimulus word %0d is unknown", k));
        break;
      end
      if (word[44])
        window_start = $realtime;
      if (word[45])
        window_end = $realtime;
      if (word[32] && !scan_en_pin) begin
        if (!in_capture)
          captures++;
        if (captures == chosen) begin
          if (!in_capture)
            capture_start = $realtime - 1.0;
          capture_end = $realtime + TEST_PERIOD_NS - 1.0;
        end
      end
      in_capture = word[32] && !scan_en_pin;
      if (word[32]) begin
        core_clk = 1'b1;
        pulses++;
      end

      #(TEST_PERIOD_NS / 10.0);
      for (int lane = 0; lane < 4; lane++)
        adc_data[lane] = word[8 * lane +: 8];
      scan_en_pin = word[33];
      test_mode_pin = word[34];
      core_rst_n = word[35];
      sys_rst_n = word[36];
      cmd_in = word[37];
      tok_in = word[38];
      chip_id_pins = word[43:40];

      #(TEST_PERIOD_NS * 0.4);
      core_clk = 1'b0;

      #(TEST_PERIOD_NS * 0.4);
      scan_out = out_data[3:0];
      for (int chain = 0; chain < 4; chain++)
        if (word[52 + chain]) begin
          strobes++;
          if (scan_out[chain] !== word[48 + chain])
            fail($sformatf("tester cycle %0d: out_data[%0d] is %b, expected %b", k, chain,
                           scan_out[chain], word[48 + chain]));
        end

      #(TEST_PERIOD_NS / 10.0);
    end

    // Figures
    if (window_start < 0.0 || window_end <= window_start)
      fail($sformatf("stimulus %s has no power window", path));
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", window_end);
    if (capture_start >= 0.0) begin
      $display("FIGURE capture_start_ns %0.0f", capture_start);
      $display("FIGURE capture_end_ns %0.0f", capture_end);
    end
    $display("scan_shift: %0d tester cycles, %0d pulses, %0d capture groups, %0d strobes compared",
             words, pulses, captures, strobes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors in the scan shift test", errors);
      $display("BENCH FAIL");
    end
  endtask

  // Transition burst workload. A stimulus word is one tester cycle, with the
  // fields of the scan shift test and these:
  //   [56] burst cycle of 8.333 ns, in which no input changes,
  //   [57] sys_clk rises at 0 ns, [58] sys_clk falls at half the cycle.
  // A 50 ns cycle is timed as in the scan shift test. In a burst cycle
  // core_clk is high for the first half, so a sys_clk pulse that rises in
  // one cycle and falls in the next is 12.5 ns long. [44] and [45] open and
  // close a power window 1 ns before the cycle starts, and +burst=N picks the
  // N-th window (from 1) for the window_start_ns and window_end_ns figures.
  localparam real BURST_PERIOD_NS = 8.333;

  logic [63:0] burst_words [0:SHIFT_WORDS-1];

  task automatic run_scan_burst();
    string path;
    logic [63:0] word;
    int words;
    int chosen;
    int windows;
    int bursts;
    int core_pulses;
    int sys_pulses;
    int strobes;
    bit in_burst;
    realtime window_start;
    realtime window_end;
    logic [3:0] scan_out;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("no +stimulus= given");
      $display("BENCH FAIL");
      return;
    end
    tester_drives = 1'b1;
    chosen = 1;
    void'($value$plusargs("burst=%d", chosen));
    for (int k = 0; k < SHIFT_WORDS; k++)
      burst_words[k] = 64'h0;
    $readmemh(path, burst_words);
    words = 0;
    while (words < SHIFT_WORDS && burst_words[words][63] === 1'b1)
      words++;
    if (words == 0) begin
      $display("stimulus %s is missing or empty", path);
      $display("BENCH FAIL");
      return;
    end

    windows = 0;
    bursts = 0;
    core_pulses = 0;
    sys_pulses = 0;
    strobes = 0;
    in_burst = 1'b0;
    window_start = -1.0;
    window_end = -1.0;
    for (int k = 0; k < words; k++) begin
      word = burst_words[k];
      if ($isunknown(word)) begin
        fail($sformatf("stimulus word %0d is unknown", k));
        break;
      end
      if (word[44]) begin
        windows++;
        if (windows == chosen)
          window_start = $realtime - 1.0;
      end
      if (word[45] && windows == chosen && window_end < 0.0)
        window_end = $realtime - 1.0;

      // Burst cycle: clock edges only, the inputs stay as the dead cycle left them
      if (word[56]) begin
        if (!in_burst)
          bursts++;
        if ({word[43:40], word[38:33], word[31:0]} !== {chip_id_pins, tok_in, cmd_in, sys_rst_n, core_rst_n,
            test_mode_pin, scan_en_pin, adc_data[3], adc_data[2], adc_data[1], adc_data[0]})
          fail($sformatf("tester cycle %0d: an input changes in a burst", k));
        if (test_mode_pin !== 1'b0 || scan_en_pin !== 1'b0)
          fail($sformatf("tester cycle %0d: a burst in test mode", k));
        if (word[55:52] != 4'h0)
          fail($sformatf("tester cycle %0d: an output is strobed in a burst", k));
        in_burst = 1'b1;
        if (word[32]) begin
          core_clk = 1'b1;
          core_pulses++;
        end
        if (word[57]) begin
          sys_clk = 1'b1;
          sys_pulses++;
        end
        #(BURST_PERIOD_NS / 2.0);
        core_clk = 1'b0;
        if (word[58])
          sys_clk = 1'b0;
        #(BURST_PERIOD_NS / 2.0);
        continue;
      end
      in_burst = 1'b0;
      if (sys_clk)
        fail($sformatf("tester cycle %0d: sys_clk is still high after the burst", k));

      // Tester cycle of 50 ns, as in the scan shift test
      if (word[32])
        core_clk = 1'b1;

      #(TEST_PERIOD_NS / 10.0);
      for (int lane = 0; lane < 4; lane++)
        adc_data[lane] = word[8 * lane +: 8];
      scan_en_pin = word[33];
      test_mode_pin = word[34];
      core_rst_n = word[35];
      sys_rst_n = word[36];
      cmd_in = word[37];
      tok_in = word[38];
      chip_id_pins = word[43:40];

      #(TEST_PERIOD_NS * 0.4);
      core_clk = 1'b0;

      #(TEST_PERIOD_NS * 0.4);
      scan_out = out_data[3:0];
      for (int chain = 0; chain < 4; chain++)
        if (word[52 + chain]) begin
          strobes++;
          if (scan_out[chain] !== word[48 + chain])
            fail($sformatf("tester cycle %0d: out_data[%0d] is %b, expected %b", k, chain,
                           scan_out[chain], word[48 + chain]));
        end

      #(TEST_PERIOD_NS / 10.0);
    end

    // Figures
    if (window_start < 0.0 || window_end <= window_start)
      fail($sformatf("stimulus %s has no power window %0d", path, chosen));
    $display("FIGURE window_start_ns %0.3f", window_start);
    $display("FIGURE window_end_ns %0.3f", window_end);
    $display("scan_burst: %0d tester cycles, %0d runs of burst cycles, %0d core_clk and %0d sys_clk pulses in them, %0d strobes compared",
             words, bursts, core_pulses, sys_pulses, strobes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors in the scan burst test", errors);
      $display("BENCH FAIL");
    end
  endtask

  // Figures of the workload run
  task automatic report_figures();
    real sys_period_ns;
    real frame_us;
    sys_period_ns = 3.0 * core_period_ns;
    if (measure_frames > 0) begin
      frame_us = real'(measure_last_frame + 128 - measure_first_frame) * sys_period_ns / 1000.0;
      $display("FIGURE strip_msps %0.1f", 512.0 * measure_frames / frame_us);
    end
    if (measure_words > 0)
      $display("FIGURE out_cycles_per_word %0.3f",
               real'(measure_last_byte - measure_first_byte + 1) / measure_words);
    $display("FIGURE window_start_ns %0.0f", measure_first_ns);
    $display("FIGURE window_end_ns %0.0f", measure_last_ns + 128.0 * sys_period_ns);
    $display("FIGURE triggers_accepted %0d", triggers_accepted);
    $display("FIGURE triggers_refused %0d", triggers_sent - triggers_accepted);
  endtask

  // Back-to-back parts of 128 words. The chip's ring takes 8 of them and the
  // ninth overflows. The derivative's ring takes 16, as many as the trigger
  // FIFO, so no part overflows and busy refuses triggers only with the FIFO full.
  task automatic check_ring_depth();
    if (PARTS_HELD < FIFO_DEPTH) begin
      if (first_overflow != PARTS_HELD + 1)
        fail($sformatf("ring of %0d words: the first part to overflow is that of trigger %0d after a quiet bus, expected %0d",
                       RING_WORDS, first_overflow, PARTS_HELD + 1));
    end else begin
      if (parts_overflowed != 0)
        fail($sformatf("ring of %0d words: %0d parts overflowed, expected none", RING_WORDS,
                       parts_overflowed));
      if (refused_full == 0)
        fail("no trigger met a full trigger FIFO");
      if (refused_other != 0)
        fail($sformatf("%0d triggers refused by busy with room in the trigger FIFO", refused_other));
    end
    $display("ring of %0d words, %0d parts held: first overflow at trigger %s after a quiet bus, %0d triggers refused with the trigger FIFO full, %0d others refused by busy",
             RING_WORDS, PARTS_HELD, parts_overflowed > 0 ? $sformatf("%0d", first_overflow) : "none",
             refused_full, refused_other);
  endtask

  // Run

  task automatic finish_run(input string reason);
    finished = 1'b1;
    if (measure_frames > 0)
      report_figures();
    $display("%s: %0d triggers, %0d accepted, %0d event records checked, %0d parts overflowed, %0d read-backs, %0d truncations, %0d cycles",
             test_name, triggers_sent, triggers_accepted, events_checked, parts_overflowed,
             reads_checked, truncations, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches with the specification%s", errors, reason);
      $display("BENCH FAIL%s", reason);
    end
    $finish;
  endtask

  initial begin
    string path;
    string directory;
    int file;
    errors = 0;
    judging = 1'b0;
    finished = 1'b0;
    cycle = 0;
    event_number = 0;
    have_accepted = 1'b0;
    last_accepted_edge = -1000;
    triggers_sent = 0;
    triggers_accepted = 0;
    events_checked = 0;
    parts_overflowed = 0;
    reads_checked = 0;
    truncations = 0;
    burst_accepted = 0;
    first_overflow = 32'h7FFF_FFFF;
    refused_full = 0;
    refused_other = 0;
    last_event_end = -1000;
    reset_running = 1'b0;
    core_fall_cycle = -1;
    sys_fall_cycle = -1;
    core_fall_due = -1;
    sys_fall_due = -1;
    sys_ready_edge = 0;
    core_flush_pending = 1'b0;
    token_mode = TOKEN_LOW;
    ring_delay_min = 0;
    ring_delay_max = 0;
    ring_neighbour = 1'b0;
    stray_pulses = 1'b0;
    pulse_pending = 1'b0;
    regrant_pending = 1'b0;
    grant_cycles.delete();
    neighbour_first = -1;
    neighbour_last = -2;
    neighbour_drive = 1'b0;
    neighbour_data = 8'h00;
    neighbour_sof = 1'b0;
    byte_position = 0;
    word = 32'h0;
    record_open = 1'b0;
    record_is_event = 1'b0;
    record_words_left = 0;
    record_word_index = 0;
    record_truncation = 1'b0;
    byte_last = 1'b0;
    turn_had_event = 1'b0;
    turn_first_cycle = 0;
    truncation_open = 1'b0;
    measuring = 1'b0;
    measure_first_byte = -1;
    measure_last_byte = -1;
    measure_words = 0;
    measure_frames = 0;
    measure_first_frame = 0;
    measure_last_frame = 0;
    measure_first_ns = 0.0;
    measure_last_ns = 0.0;
    cmd_in = 1'b0;
    tok_in = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      adc_data[lane] = 8'h00;
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    chip_id_pins = CHIP_ID;
    test_mode_pin = 1'b0;
    scan_en_pin = 1'b0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    if (test_name == "scan_shift") begin
      run_scan_shift();
      $finish;
    end else if (test_name == "scan_burst") begin
      run_scan_burst();
      $finish;
    end else begin
      directory = "tests/cases";
      void'($value$plusargs("cases=%s", directory));
      path = {directory, "/", test_name, ".hex"};
`ifdef AUCUBA_DEEP
      // The derivative's own case, where it differs from the chip's
      file = $fopen({directory, "/deep/", test_name, ".hex"}, "r");
      if (file != 0) begin
        $fclose(file);
        path = {directory, "/deep/", test_name, ".hex"};
      end
`endif
      for (int k = 0; k < CASE_WORDS; k++)
        case_words[k] = 64'h0;
      $readmemh(path, case_words);
      if (case_words[PROGRAM_BASE] == 64'h0) begin
        $display("case %s is missing or empty", path);
        $display("BENCH FAIL");
        $finish;
      end

      // Power-on reset of both domains
      sys_fall_cycle = 0;
      core_fall_cycle = 0;
      sys_ready_edge = 32'h7FFF_FFFF;
      repeat (RESET_SEEN) @(negedge sys_clk);
      judging = 1'b1;
      repeat (10) @(negedge sys_clk);
      core_rst_n = 1'b1;
      sys_rst_n = 1'b1;
      sys_ready_edge = cycle + 3;
      core_flush_pending = 1'b0;

      run_program();
      wait_quiet(20000);
      if (test_name == "overflow")
        check_ring_depth();
      finish_run("");
    end
  end

  // Watchdog
  always @(posedge sys_clk) begin
    if (cycle > WATCHDOG_CYCLES && !finished) begin
      fail("watchdog");
      finish_run(" (watchdog)");
    end
    if (errors > 3 * MAX_ERRORS && !finished)
      finish_run(" (too many errors)");
  end

endmodule
