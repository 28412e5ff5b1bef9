// Tester program replayed through the pads of an Aucuba-SPP gate netlist
`timescale 1ns/1ps

package pattern_replay_pkg;
  byte    role = "D";
  string  label = "";
  longint cycle = 0;
  int     monitor_errors = 0;
  int     capture_accesses = 0;
  int     burst_accesses = 0;
  int     last_shift_changes = 0;
  int     report_limit = 20;
endpackage

module pattern_replay_tb;
  import pattern_replay_pkg::*;

  typedef string string_queue [$];

  localparam int INPUTS = 44;
  localparam int OUTPUTS = 12;
  localparam int TABLES = 4;
  localparam int CHAINS = 4;
  localparam int LONGEST = 4096;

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
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "busy", "tok_out", "out_valid", "out_sof",
    "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]",
    "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]"};

  logic [INPUTS-1:0]  pin;
  wire  [OUTPUTS-1:0] pad;
  logic               pad_enable [OUTPUTS];
  int                 fault = 0;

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
`ifdef FAULT_SELECT
    .fault_select (fault),
`endif
    .busy       (pad[0]),
    .tok_out    (pad[1]),
    .out_valid  (pad[2]),
    .out_sof    (pad[3]),
    .out_data   (pad[11:4])
  );

  // Flop outputs and pad enables, from the netlist
  `include "pattern_taps.svh"

  // Stream header
  int     bench_input [INPUTS];
  int     bench_output [OUTPUTS];
  int     stream_inputs;
  int     stream_outputs;
  longint period [TABLES];
  longint strobe [TABLES];
  string  table_name [TABLES];
  int     events [TABLES][INPUTS][256];
  longint event_time [TABLES][INPUTS][256][2];
  logic   event_value [TABLES][INPUTS][256][2];
  longint slot [TABLES][$];
  int     chain_length [CHAINS];
  int     chain_of_output [OUTPUTS];
  string  chain_name [CHAINS];
  int     cell_tap [CHAINS][LONGEST + 1];
  string  cell_name [CHAINS][LONGEST + 1];
  int     tap_of [string];

  // Results
  longint strobes;
  longint high_z_strobes;
  longint cells_checked;
  longint loads;
  longint functional_vectors;
  longint burst_cycles;
  int     patterns;
  int     transition_patterns;
  int     errors;
  int     reported;
  bit     stop_at_first;
  string  last_pattern = "";
  string  counted = "";
  int     record = 0;
  byte    last_role = "D";

  function automatic int index_of(string names [], string name);
    foreach (names[i]) begin
      if (names[i] == name) return i;
    end
    return -1;
  endfunction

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
    $display("PATTERN REPLAY FAIL: %s", message);
    $fatal(1, "PATTERN REPLAY FAIL");
  endtask

  task automatic note(string message);
    if (reported < report_limit) begin
      $display("%s", message);
    end
    reported++;
  endtask

  function automatic string scan_cell(int output_index, int unload);
    int chain = chain_of_output[output_index];
    int position;
    if (chain < 0 || unload < 0) return "";
    position = chain_length[chain] - unload;
    if (position < 1) return "";
    return $sformatf(", %s cell %0d %s", chain_name[chain], position, cell_name[chain][position]);
  endfunction

  task automatic compare_outputs(string expected, int unload);
    for (int stream_index = 0; stream_index < stream_outputs; stream_index++) begin
      int    o = bench_output[stream_index];
      byte   want = expected[stream_index];
      logic  value = pad[o];
      logic  enable = pad_enable[o];
      bit    match;
      string got;
      if (want == "X") continue;
      if (want == "Z") begin
        match = enable === 1'b0;
        high_z_strobes++;
      end else begin
        match = enable === 1'b1 && value === (want == "1");
      end
      strobes++;
      if (!match) begin
        errors++;
        got = enable === 1'b0 ? "Z" : enable === 1'b1 ? $sformatf("%b", value) : $sformatf("%b (enable %b)", value, enable);
        note($sformatf("MISCOMPARE cycle %0d, %s, pin %s: expected %s, got %s%s",
                       cycle, label, OUTPUT_NAMES[o], want == "Z" ? "Z" : string'(want), got,
                       scan_cell(o, unload)));
      end
    end
  endtask

  // Responses of the netlist itself, from which a pattern set with known
  // expectations is made to try this testbench before a generator exists
  task automatic record_outputs();
    string text = "";
    for (int o = 0; o < OUTPUTS; o++) begin
      text = {text, pad_enable[o] === 1'b0 ? "Z" : pad[o] === 1'b1 ? "1" : pad[o] === 1'b0 ? "0" : "X"};
    end
    $fdisplay(record, "S %s %s %s", label, string'(role), text);
  endtask

  task automatic record_flops();
    string text = "";
    for (int t = 0; t < TAPS; t++) text = {text, tap[t] === 1'b1 ? "1" : tap[t] === 1'b0 ? "0" : "X"};
    $fdisplay(record, "U %s %s", last_pattern, text);
  endtask

  task automatic check_load(string line);
    int    chain;
    string values;
    if ($sscanf(line, "LOAD %d %s", chain, values) != 2 || chain < 0 || chain >= CHAINS
        || values.len() != chain_length[chain]) begin
      fail_now($sformatf("cannot read the stream line '%s'", line.substr(0, 60)));
    end
    for (int position = 1; position <= chain_length[chain]; position++) begin
      byte  want = values[position - 1];
      logic got = tap[cell_tap[chain][position]];
      if (want == "X") continue;
      cells_checked++;
      if (got !== (want == "1")) begin
        errors++;
        note($sformatf("LOAD MISMATCH cycle %0d, %s, %s cell %0d %s: loaded %s, holds %b",
                       cycle, label, chain_name[chain], position, cell_name[chain][position],
                       string'(want), got));
      end
    end
    if (chain == 0) loads++;
  endtask

  task automatic apply_cycle(int table_index, string drives, string expected, int unload);
    longint now = 0;
    for (int j = 0; j < slot[table_index].size(); j++) begin
      longint at = slot[table_index][j];
      if (at > now) #((at - now) / 1000.0);
      now = at;
      for (int stream_index = 0; stream_index < stream_inputs; stream_index++) begin
        int  i = bench_input[stream_index];
        byte wave = drives[stream_index];
        for (int e = 0; e < events[table_index][i][wave]; e++) begin
          if (event_time[table_index][i][wave][e] == at) pin[i] = event_value[table_index][i][wave][e];
        end
      end
      if (at == strobe[table_index]) begin
        compare_outputs(expected, unload);
        if (record != 0 && label.substr(0, 0) == "p") record_outputs();
      end
    end
    #((period[table_index] - now) / 1000.0);
  endtask

  task automatic read_header(int stream);
    string line;
    string word;
    forever begin
      if ($fgets(line, stream) == 0) fail_now("the stream ends in its header");
      void'($sscanf(line, "%s", word));
      if (word == "BEGIN") break;
      if (word == "INPUTS" || word == "OUTPUTS") begin
        string names [$] = split(line);
        int    count = names[1].atoi();
        names = names[2:$];
        if (names.size() != count) fail_now($sformatf("%s line lists %0d names, not %0d", word, names.size(), count));
        foreach (names[k]) begin
          int found = word == "INPUTS" ? index_of(INPUT_NAMES, names[k]) : index_of(OUTPUT_NAMES, names[k]);
          if (found < 0) fail_now($sformatf("the stream names %s, which the testbench does not drive or read", names[k]));
          if (word == "INPUTS") bench_input[k] = found;
          else bench_output[k] = found;
        end
        if (word == "INPUTS") stream_inputs = count;
        else stream_outputs = count;
      end else if (word == "TABLE") begin
        int     t;
        longint p;
        longint s;
        string  name;
        void'($sscanf(line, "TABLE %d %d %d %s", t, p, s, name));
        if (t < 0 || t >= TABLES) fail_now($sformatf("more than %0d waveform tables", TABLES));
        period[t] = p;
        strobe[t] = s;
        table_name[t] = name;
        slot[t].push_back(s);
      end else if (word == "EVENT") begin
        int     t;
        int     i;
        string  wave;
        longint at;
        int     value;
        int     input_index;
        void'($sscanf(line, "EVENT %d %d %s %d %d", t, i, wave, at, value));
        input_index = bench_input[i];
        event_time[t][input_index][wave[0]][events[t][input_index][wave[0]]] = at;
        event_value[t][input_index][wave[0]][events[t][input_index][wave[0]]] = value[0];
        events[t][input_index][wave[0]]++;
        if (!(at inside {slot[t]})) slot[t].push_back(at);
      end else if (word == "CHAIN") begin
        int    k;
        int    length;
        int    output_index;
        string name;
        void'($sscanf(line, "CHAIN %d %d %d %s", k, length, output_index, name));
        if (k < 0 || k >= CHAINS || length > LONGEST) fail_now($sformatf("cannot take chain %0d of %0d cells", k, length));
        chain_length[k] = length;
        chain_name[k] = name;
        chain_of_output[bench_output[output_index]] = k;
      end else if (word == "CELL") begin
        int    k;
        int    position;
        int    inverted;
        string name;
        void'($sscanf(line, "CELL %d %d %d %s", k, position, inverted, name));
        if (!tap_of.exists(name)) fail_now($sformatf("scan cell %s of %s is no flop of the netlist", name, chain_name[k]));
        cell_tap[k][position] = tap_of[name];
        cell_name[k][position] = name;
      end else begin
        fail_now($sformatf("cannot read the stream line '%s'", line));
      end
    end
    foreach (slot[t]) slot[t].sort();
  endtask

  task automatic read_taps(string path);
    int    file = $fopen(path, "r");
    int    number;
    string name;
    if (file == 0) fail_now($sformatf("cannot open the probe list %s", path));
    while ($fscanf(file, "%d %s", number, name) == 2) tap_of[name] = number;
    $fclose(file);
    if (tap_of.size() != TAPS) fail_now($sformatf("%s lists %0d flops, the testbench probes %0d", path, tap_of.size(), TAPS));
  endtask

`ifdef FAULT_SELECT
  // Launch period of an injected transition fault: from edge L of each
  // burst (+launch=L) to 1 ns after edge L+1, so that the capture edge
  // still samples the late value
  logic launch_window = 1'b0;
  logic capture_edge = 1'b0;
  int   launch_edge = -1;
  int   burst_edge = 0;

  initial void'($value$plusargs("launch=%d", launch_edge));

  task automatic mark_launch(int table_index, string drives);
    bit rises = 1'b0;
    if (role != "B") begin
      burst_edge = 0;
      launch_window = 1'b0;
      return;
    end
    for (int stream_index = 0; stream_index < stream_inputs; stream_index++) begin
      int  i = bench_input[stream_index];
      byte wave = drives[stream_index];
      if (i > 1 || pin[i] !== 1'b0) continue;
      for (int e = 0; e < events[table_index][i][wave]; e++) begin
        if (event_time[table_index][i][wave][e] == 0 && event_value[table_index][i][wave][e] === 1'b1) rises = 1'b1;
      end
    end
    if (!rises || launch_edge < 0) return;
    if (burst_edge == launch_edge) launch_window = 1'b1;
    if (burst_edge == launch_edge + 1) begin
      capture_edge = 1'b1;
      fork
        begin
          #1;
          launch_window = 1'b0;
          capture_edge = 1'b0;
        end
      join_none
    end
    burst_edge++;
  endtask
`endif

  initial begin
    string path;
    string record_path;
    string taps;
    string line;
    int    stream;
    int    table_index;
    string role_text;
    string label_text;
    int    unload;
    string drives;
    string expected;

    if (!$value$plusargs("stream=%s", path)) fail_now("no +stream=FILE");
    if (!$value$plusargs("taps=%s", taps)) fail_now("no +taps=FILE");
    void'($value$plusargs("report=%d", report_limit));
    stop_at_first = $test$plusargs("stop");
    if ($value$plusargs("fault=%d", fault)) $display("fault %0d selected", fault);
    if ($value$plusargs("record=%s", record_path)) begin
      record = $fopen(record_path, "w");
      if (record == 0) fail_now($sformatf("cannot write %s", record_path));
    end
    foreach (chain_of_output[o]) chain_of_output[o] = -1;
    read_taps(taps);
    stream = $fopen(path, "r");
    if (stream == 0) fail_now($sformatf("cannot open the stream %s", path));
    read_header(stream);

    forever begin
      if ($fgets(line, stream) == 0) fail_now("the stream ends without END");
      if (line.substr(0, 1) == "V ") begin
        if ($sscanf(line, "V %d %s %s %d %s %s", table_index, role_text, label_text, unload, drives, expected) != 6
            || drives.len() != stream_inputs || expected.len() != stream_outputs) begin
          fail_now($sformatf("cannot read the stream line '%s'", line));
        end
        if (record != 0 && last_role inside {"C", "B"} && role_text[0] != last_role) record_flops();
        last_role = role_text[0];
        role = role_text[0];
        label = label_text;
        if (role inside {"C", "B"} && label != counted) begin
          patterns += label.substr(0, 0) == "p";
          transition_patterns += label.substr(0, 0) == "t";
          counted = label;
        end
        last_pattern = label;
        functional_vectors += role == "F";
        burst_cycles += role == "B";
`ifdef FAULT_SELECT
        mark_launch(table_index, drives);
`endif
        apply_cycle(table_index, drives, expected, unload);
        cycle++;
      end else if (line.substr(0, 4) == "LOAD ") begin
        check_load(line);
      end else if (line.substr(0, 2) == "END") begin
        break;
      end else begin
        fail_now($sformatf("cannot read the stream line '%s'", line));
      end
      if (stop_at_first && (errors > 0 || monitor_errors > 0)) break;
    end

    if (record != 0) $fclose(record);
    if (errors > 0 || monitor_errors > 0) begin
      $display("PATTERN REPLAY FAIL: %0d miscompares, %0d macro accesses next to a BIST_EN change, in %0d cycles",
               errors, monitor_errors, cycle);
      $fatal(1, "PATTERN REPLAY FAIL");
    end
    $display("PATTERN REPLAY PASS: %0d cycles, %0d scan patterns, %0d transition patterns (%0d burst cycles), %0d strobes compared (%0d at high impedance), %0d cells checked after %0d loads, %0d functional vectors, %0d capture-edge macro accesses, %0d burst-edge macro accesses, %0d BIST_EN changes at a last shift edge",
             cycle, patterns, transition_patterns, burst_cycles, strobes, high_z_strobes, cells_checked, loads,
             functional_vectors, capture_accesses, burst_accesses, last_shift_changes);
    $finish;
  end

endmodule

// BIST_EN rule of the SRAM macros: no read, write or write-through within
// one edge of a BIST_EN change. Shift edges other than the last are free,
// because the contents are unknown at the start of every capture anyway.
module macro_monitor (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_clk,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren,
  input wire bist_en
);
  import pattern_replay_pkg::*;

  realtime edge_time = -1.0;
  byte     edge_role = "D";
  bit      edge_access;
  bit      pending;
  bit      access;
  string   where;

  initial where = $sformatf("%m");

  function automatic void violation(string message);
    monitor_errors++;
    if (monitor_errors <= report_limit) begin
      $display("MONITOR cycle %0d, %s, %s: %s", cycle, label, where, message);
    end
  endfunction

  always @(posedge clk or posedge bist_clk) begin
    if ($realtime != edge_time) begin
      access = (men === 1'b1 && (wen === 1'b1 || ren === 1'b1))
            || (bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1));
      if (access && role == "C") capture_accesses++;
      if (access && role == "B") burst_accesses++;
      if (pending && access && role inside {"C", "F", "B"}) begin
        violation("access at the edge after a BIST_EN change");
      end
      pending = 1'b0;
      edge_time = $realtime;
      edge_role = role;
      edge_access = access;
    end
  end

  always @(bist_en) begin
    if (edge_time < 0.0 || edge_role == "S") begin
      pending = 1'b0;
    end else if (edge_role == "L" && $realtime == edge_time) begin
      last_shift_changes++;
      pending = 1'b1;
    end else begin
      if (edge_access && edge_role inside {"L", "C", "F", "B"}) begin
        violation("access at the edge before a BIST_EN change");
      end
      pending = 1'b1;
    end
  end
endmodule

// One bind per kit macro, each switched on by the replay script for the
// macros that the netlist holds, so that the event banks of either level
// are watched
`ifdef MONITOR_RM_IHPSG13_1P_512x32_c2_bm_bist
bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_monitor u_monitor (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_en(A_BIST_EN));
`endif
`ifdef MONITOR_RM_IHPSG13_1P_1024x32_c2_bm_bist
bind RM_IHPSG13_1P_1024x32_c2_bm_bist macro_monitor u_monitor (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_en(A_BIST_EN));
`endif
`ifdef MONITOR_RM_IHPSG13_1P_256x16_c2_bm_bist
bind RM_IHPSG13_1P_256x16_c2_bm_bist macro_monitor u_monitor (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_en(A_BIST_EN));
`endif
`ifdef MONITOR_RM_IHPSG13_2P_256x16_c2_bm_bist
bind RM_IHPSG13_2P_256x16_c2_bm_bist macro_monitor u_monitor_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_en(A_BIST_EN));
bind RM_IHPSG13_2P_256x16_c2_bm_bist macro_monitor u_monitor_b (
  .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN), .bist_clk(B_BIST_CLK),
  .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN), .bist_en(B_BIST_EN));
`endif
