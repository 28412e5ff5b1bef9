// At-speed transition patterns through a routed Aucuba-SPP netlist with
// slow-corner delays. Each pattern is loaded in one test-mode edge with the
// chain flops' scan mux outputs forced, so the 50 ns load is not timed. The
// mode switch and the burst follow with the tester's edges, and every chain
// flop is then compared with the pattern's unload where it is 0 or 1.
`timescale 1ns/1ps

package timing_sim_pkg;
  int pattern = -1;
  int burst_edge = -1;
  bit survey = 0;
endpackage

module timing_sim_tb;
  import timing_sim_pkg::*;

  typedef string string_queue [$];

  localparam int INPUTS = 44;
  localparam int CHAINS = 4;
  localparam int KINDS = 3;
  localparam int LONGEST_BURST = 8;
  localparam int CORE_CLK = 0;
  localparam int SYS_CLK = 1;
  localparam int CORE_RST_N = 2;
  localparam int SYS_RST_N = 3;
  localparam int TEST_MODE = 4;
  localparam int SCAN_EN = 5;
  localparam realtime DEAD_CYCLE = 50.0;

  localparam string INPUT_NAMES [INPUTS] = '{
    "core_clk", "sys_clk", "core_rst_n", "sys_rst_n", "test_mode", "scan_en", "cmd_in", "tok_in",
    "adc0_data[0]", "adc0_data[1]", "adc0_data[2]", "adc0_data[3]",
    "adc0_data[4]", "adc0_data[5]", "adc0_data[6]", "adc0_data[7]",
    "adc1_data[0]", "adc1_data[1]", "adc1_data[2]", "adc1_data[3]",
    "adc1_data[4]", "adc1_data[5]", "adc1_data[6]", "adc1_data[7]",
    "adc2_data[0]", "adc2_data[1]", "adc2_data[2]", "adc2_data[3]",
    "adc2_data[4]", "adc2_data[5]", "adc2_data[6]", "adc2_data[7]",
    "adc3_data[0]", "adc3_data[1]", "adc3_data[2]", "adc3_data[3]",
    "adc3_data[4]", "adc3_data[5]", "adc3_data[6]", "adc3_data[7]",
    "chip_id[0]", "chip_id[1]", "chip_id[2]", "chip_id[3]"};

  logic [INPUTS-1:0] pin;
  wire  [11:0]       pad;

  aucuba_chip dut (
    .core_clk   (pin[0]),
    .sys_clk    (pin[1]),
    .core_rst_n (pin[2]),
    .sys_rst_n  (pin[3]),
    .test_mode  (pin[4]),
    .scan_en    (pin[5]),
    .cmd_in     (pin[6]),
    .tok_in     (pin[7]),
    .adc0_data  (pin[15:8]),
    .adc1_data  (pin[23:16]),
    .adc2_data  (pin[31:24]),
    .adc3_data  (pin[39:32]),
    .chip_id    (pin[43:40]),
    .busy       (pad[0]),
    .tok_out    (pad[1]),
    .out_valid  (pad[2]),
    .out_sof    (pad[3]),
    .out_data   (pad[11:4])
  );

  // Chain flops: FLOPS, CHAIN_LENGTHS, flop_q, load_value, flop_name,
  // force_load and release_load
  `include "timing_probes.svh"

  // Stimulus header
  int     pattern_inputs;
  int     pattern_input [INPUTS];
  string  kind_name [KINDS];
  realtime kind_period [KINDS];
  int     kind_edges [KINDS];
  bit     kind_core [KINDS][LONGEST_BURST];
  bit     kind_sys [KINDS][LONGEST_BURST];

  // Tester edges: core_clk 4.167 ns high in 8.333 ns and sys_clk 12.5 ns
  // high, both scaled together when the core period is cut
  realtime core_period = 8.333;
  realtime scale;

  // Results
  int     report_limit = 20;
  int     reported;
  int     patterns;
  int     failed_patterns;
  longint compared;
  longint errors;
  int     kind_count [KINDS];
  int     kind_failed [KINDS];
  bit     stop_at_first;

  function automatic string_queue split(string line);
    string words [$];
    string word = "";
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] == " " || line[k] == "\n") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[k])};
      end
    end
    if (word.len() > 0) words.push_back(word);
    return words;
  endfunction

  task automatic fail_now(string message);
    $display("TIMING SIM FAIL: %s", message);
    $finish;
  endtask

  function automatic int index_of(string name);
    foreach (INPUT_NAMES[i]) begin
      if (INPUT_NAMES[i] == name) return i;
    end
    return -1;
  endfunction

  function automatic int kind_of(string name);
    foreach (kind_name[k]) begin
      if (kind_name[k] == name) return k;
    end
    return -1;
  endfunction

  function automatic int chain_offset(int chain);
    int offset = 0;
    for (int c = 0; c < chain; c++) offset += CHAIN_LENGTHS[c];
    return offset;
  endfunction

  task automatic read_header(int stimulus, output string line);
    string words [$];
    int    kinds = 0;
    forever begin
      if ($fgets(line, stimulus) == 0) fail_now("the stimulus ends in its header");
      if (line.substr(0, 0) == "#") continue;
      words = split(line);
      if (words.size() == 0) continue;
      if (words[0] == "INPUTS") begin
        pattern_inputs = words[1].atoi();
        if (words.size() != pattern_inputs + 2) fail_now("the INPUTS line does not count its names");
        for (int k = 0; k < pattern_inputs; k++) begin
          pattern_input[k] = index_of(words[k + 2]);
          if (pattern_input[k] < 0) fail_now($sformatf("the stimulus drives %s, which the testbench has not", words[k + 2]));
        end
      end else if (words[0] == "BURST") begin
        int edges = words[3].atoi();
        if (kinds == KINDS || edges < 1 || edges > LONGEST_BURST || words.size() != edges + 4) begin
          fail_now($sformatf("cannot read the burst line '%s'", line));
        end
        kind_name[kinds] = words[1];
        kind_period[kinds] = words[2].atoi() / 1000.0;
        kind_edges[kinds] = edges;
        for (int e = 0; e < edges; e++) begin
          kind_core[kinds][e] = words[e + 4][0] == "1";
          kind_sys[kinds][e] = words[e + 4][1] == "1";
        end
        kinds++;
      end else if (words[0] == "PATTERN" || words[0] == "END") begin
        break;
      end else begin
        fail_now($sformatf("cannot read the stimulus line '%s'", line));
      end
    end
    if (kinds != KINDS || pattern_inputs == 0) fail_now("the stimulus header lacks its inputs or a burst");
  endtask

  // Clock pad events of one burst, in time order
  typedef struct {
    realtime at;
    int      index;
    logic    value;
    int      edge_number;
  } pad_event;

  task automatic run_burst(int kind);
    pad_event events [$];
    realtime  period = kind_period[kind] * scale;
    realtime  now = 0.0;
    realtime  finish;
    for (int e = 0; e < kind_edges[kind]; e++) begin
      if (kind_core[kind][e]) begin
        events.push_back('{e * period, CORE_CLK, 1'b1, e});
        events.push_back('{e * period + core_period / 2.0, CORE_CLK, 1'b0, e});
      end
      if (kind_sys[kind][e]) begin
        events.push_back('{e * period, SYS_CLK, 1'b1, e});
        events.push_back('{e * period + 12.5 * scale, SYS_CLK, 1'b0, e});
      end
    end
    events.sort() with (item.at);
    finish = kind_edges[kind] * period;
    foreach (events[k]) begin
      if (events[k].at > now) #(events[k].at - now);
      now = events[k].at;
      if (events[k].value) burst_edge = events[k].edge_number;
      pin[events[k].index] = events[k].value;
      if (events[k].at > finish) finish = events[k].at;
    end
    #(finish - now);
    burst_edge = -1;
  endtask

  task automatic compare_unload(int index, int kind, string unload [CHAINS]);
    int earlier = errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int offset = chain_offset(chain);
      for (int position = 1; position <= CHAIN_LENGTHS[chain]; position++) begin
        byte  want = unload[chain][position - 1];
        logic got = flop_q[offset + position - 1];
        if (want == "X") continue;
        compared++;
        if (got !== (want == "1")) begin
          errors++;
          if (reported < report_limit) begin
            $display("MISCOMPARE pattern %0d (%s), chain %0d cell %0d %s: expected %s, got %b",
                     index, kind_name[kind], chain, position, flop_name[offset + position - 1], string'(want), got);
          end
          reported++;
        end
      end
    end
    if (errors > earlier) begin
      $display("PATTERN %0d (%s) MISCOMPARED: %0d flops", index, kind_name[kind], errors - earlier);
      failed_patterns++;
      kind_failed[kind]++;
    end
  endtask

  task automatic apply_pattern(int index, int kind, string pi, string load [CHAINS], string unload [CHAINS]);
    pattern = index;

    // Load
    pin[TEST_MODE] = 1'b1;
    pin[SCAN_EN] = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int offset = chain_offset(chain);
      for (int position = 0; position < CHAIN_LENGTHS[chain]; position++) begin
        load_value[offset + position] = load[chain][position] == "1";
      end
    end
    force_load();
    #20 pin[CORE_CLK] = 1'b1;
    #25 pin[CORE_CLK] = 1'b0;
    #5 release_load();

    // Mode switch with both clock pads low
    pin[SCAN_EN] = 1'b0;
    for (int k = 0; k < pattern_inputs; k++) pin[pattern_input[k]] = pi[k] == "1";
    #(DEAD_CYCLE);
    pin[TEST_MODE] = 1'b0;
    #(DEAD_CYCLE);

    run_burst(kind);

    // Back to test mode, then the unload
    pin[TEST_MODE] = 1'b1;
    #(DEAD_CYCLE);
    pin[SCAN_EN] = 1'b1;
    #(DEAD_CYCLE);
    compare_unload(index, kind, unload);
    patterns++;
    kind_count[kind]++;
  endtask

  initial begin
    string path;
    string sdf;
    string line;
    string words [$];
    int    stimulus;
    int    core_period_ps;
    int    index;
    int    kind;
    string pi;
    string load [CHAINS];
    string unload [CHAINS];
    int    chain;
    string bits;

    if (!$value$plusargs("stimulus=%s", path)) fail_now("no +stimulus=FILE");
    if (!$value$plusargs("sdf=%s", sdf)) fail_now("no +sdf=FILE");
    if ($value$plusargs("core_period=%d", core_period_ps)) core_period = core_period_ps / 1000.0;
    void'($value$plusargs("report=%d", report_limit));
    survey = $test$plusargs("survey");
    stop_at_first = $test$plusargs("stop");
    scale = core_period / 8.333;

    $sdf_annotate(sdf, dut);
    pin = '0;
    pin[CORE_RST_N] = 1'b1;
    pin[SYS_RST_N] = 1'b1;
    pin[TEST_MODE] = 1'b1;
    pin[SCAN_EN] = 1'b1;
    #(DEAD_CYCLE);

    stimulus = $fopen(path, "r");
    if (stimulus == 0) fail_now($sformatf("cannot open the stimulus %s", path));
    read_header(stimulus, line);
    $display("core_clk period %.3f ns, sys_clk %.3f ns", core_period, 3 * core_period);

    // The header ends on the first PATTERN line
    forever begin
      words = split(line);
      if (words.size() == 1 && words[0] == "END") break;
      if (words.size() != 4 || words[0] != "PATTERN") fail_now($sformatf("cannot read the stimulus line '%s'", line));
      index = words[1].atoi();
      kind = kind_of(words[2]);
      if (kind < 0) fail_now($sformatf("pattern %0d has the burst %s, which the header lacks", index, words[2]));
      for (int k = 0; k < 2 * CHAINS + 1; k++) begin
        if ($fgets(line, stimulus) == 0) fail_now($sformatf("the stimulus ends in pattern %0d", index));
        words = split(line);
        if (k == 0) begin
          if (words.size() != 2 || words[0] != "PI" || words[1].len() != pattern_inputs) begin
            fail_now($sformatf("pattern %0d: cannot read '%s'", index, line));
          end
          pi = words[1];
        end else begin
          chain = words.size() == 3 ? words[1].atoi() : -1;
          bits = words.size() == 3 ? words[2] : "";
          if (chain < 0 || chain >= CHAINS || bits.len() != CHAIN_LENGTHS[chain]
              || words[0] != (k <= CHAINS ? "LOAD" : "UNLOAD")) begin
            fail_now($sformatf("pattern %0d: cannot read '%s'", index, line.substr(0, 60)));
          end
          if (k <= CHAINS) load[chain] = bits;
          else unload[chain] = bits;
        end
      end
      apply_pattern(index, kind, pi, load, unload);
      if (stop_at_first && errors > 0) break;
      if ($fgets(line, stimulus) == 0) fail_now("the stimulus ends without END");
    end

    if (patterns == 0) fail_now("the stimulus holds no pattern");
    $display("patterns by burst: %s %0d (%0d miscompared), %s %0d (%0d), %s %0d (%0d)",
             kind_name[0], kind_count[0], kind_failed[0], kind_name[1], kind_count[1], kind_failed[1],
             kind_name[2], kind_count[2], kind_failed[2]);
    if (errors > 0) begin
      $display("TIMING SIM FAIL: %0d miscompares in %0d of %0d patterns, %0d flop values compared",
               errors, failed_patterns, patterns, compared);
    end else begin
      $display("TIMING SIM PASS: %0d patterns, %0d flop values compared, no miscompare", patterns, compared);
    end
    $finish;
  end

endmodule

// Accesses of one macro port at burst edges, and the delay from its clock
// pins to each change of its data outputs
module macro_watch #(
  parameter int    BITS = 32,
  parameter string NAME = "",
  parameter string PORT = "A"
) (
  input wire            clk,
  input wire            men,
  input wire            wen,
  input wire            ren,
  input wire            bist_clk,
  input wire            bist_en,
  input wire            bist_men,
  input wire            bist_wen,
  input wire            bist_ren,
  input wire [BITS-1:0] dout
);
  import timing_sim_pkg::*;

  realtime edge_time = -1.0e9;
  realtime read_time = -1.0e9;
  int      read_pattern = -1;
  int      reads;
  int      changes;
  realtime shortest = 1.0e9;
  realtime longest = 0.0;

  // The functional and BIST clock pins of one edge arrive a few ps apart.
  // Only a read changes the outputs, and at a cut period they may change
  // after the next edge, so the delay is taken from the read's edge.
  always @(posedge clk or posedge bist_clk) begin
    bit read;
    bit write;
    if ($realtime - edge_time > 1.0) begin
      edge_time = $realtime;
      if (burst_edge >= 0) begin
        if (bist_en === 1'b1) begin
          read = bist_men === 1'b1 && bist_ren === 1'b1;
          write = bist_men === 1'b1 && bist_wen === 1'b1;
        end else begin
          read = men === 1'b1 && ren === 1'b1;
          write = men === 1'b1 && wen === 1'b1;
        end
        reads += read;
        if (read) begin
          read_time = $realtime;
          read_pattern = pattern;
        end
        if (survey && (read || write)) begin
          $display("ACCESS pattern %0d edge %0d %s %s %s", pattern, burst_edge, NAME, PORT,
                   read && write ? "RW" : read ? "R" : "W");
        end
      end
    end
  end

  always @(dout) begin
    realtime delay;
    delay = $realtime - read_time;
    if (read_pattern == pattern && delay < 20.0) begin
      changes++;
      if (delay < shortest) shortest = delay;
      if (delay > longest) longest = delay;
    end
  end

  final begin
    if (changes > 0) begin
      $display("MACRO %s %s: %0d reads at burst edges, outputs %.3f to %.3f ns after the clock pin",
               NAME, PORT, reads, shortest, longest);
    end else begin
      $display("MACRO %s %s: %0d reads at burst edges, no output change", NAME, PORT, reads);
    end
  end
endmodule

// Both ports of a two-port macro on one address at one edge, one of them
// writing. The kit's model then returns the word of whichever clock pin
// rises first, so the result rests on the picoseconds between them.
module port_collision #(
  parameter string NAME = ""
) (
  input wire       a_clk,
  input wire       a_men,
  input wire       a_wen,
  input wire       a_ren,
  input wire [7:0] a_addr,
  input wire       a_bist_en,
  input wire       b_clk,
  input wire       b_men,
  input wire       b_wen,
  input wire       b_ren,
  input wire [7:0] b_addr,
  input wire       b_bist_en
);
  import timing_sim_pkg::*;

  realtime a_time = -1.0e9;
  realtime b_time = -1.0e9;
  bit      a_read;
  bit      a_write;
  bit      b_read;
  bit      b_write;
  logic [7:0] a_address;
  logic [7:0] b_address;

  task automatic compare();
    if (burst_edge >= 0 && a_bist_en !== 1'b1 && b_bist_en !== 1'b1 && a_address === b_address
        && ((a_write && (b_read || b_write)) || (b_write && a_read))) begin
      $display("COLLISION pattern %0d edge %0d %s: port A %s, port B %s, address %h", pattern, burst_edge, NAME,
               a_write ? "writes" : "reads", b_write ? "writes" : "reads", a_address);
    end
  endtask

  always @(posedge a_clk) begin
    a_time = $realtime;
    a_read = a_men === 1'b1 && a_ren === 1'b1;
    a_write = a_men === 1'b1 && a_wen === 1'b1;
    a_address = a_addr;
    if (a_time - b_time < 1.0) compare();
  end

  always @(posedge b_clk) begin
    b_time = $realtime;
    b_read = b_men === 1'b1 && b_ren === 1'b1;
    b_write = b_men === 1'b1 && b_wen === 1'b1;
    b_address = b_addr;
    if (b_time - a_time < 1.0) compare();
  end
endmodule
