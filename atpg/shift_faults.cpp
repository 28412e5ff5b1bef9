// Shift fault simulator: three-valued, 63 faulty machines and the good one per word
// shift_faults MODEL PROGRAM FAULTS RESULTS THREADS [TRIES]
#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;
static const Word ALL = ~Word(0);

enum Code { CONST0, CONST1, NOT, AND, OR, XOR };

struct Op { int code, a, b; };
struct Type { int inputs; std::vector<Op> ops; };
struct Comb { int type, out, first_slot; };
struct Flop { int q, clk, d, scd, sce, reset; };
struct Latch { int q, d, gate_n, reset; };
struct Gate { int state, clk, gate, sce; };
struct Output { std::string name; int data, enable; };
struct Chain { std::vector<int> flops, parity_in, parity_out; int scan_in, scan_out; };

struct Model {
    int nets = 0;
    std::vector<Type> types;
    std::vector<Comb> combs;
    std::vector<int> slot_net;
    std::vector<Flop> flops;
    std::vector<Latch> latches;
    std::vector<int> latch_launch;
    std::vector<Gate> gates;
    int clock_pad = -1;
    std::vector<std::string> pi_names;
    std::vector<int> pi_nets;
    std::vector<Output> outputs;
    std::vector<Chain> chains;
    std::vector<int> clock_combs, state_combs;
    std::vector<int> chain_of_flop, position_of_flop;
    std::vector<std::vector<int>> gate_flops;
    std::vector<int> driver_comb;                       // comb index driving each net, -1 for none
    std::vector<int> shift_combs;                       // what the shift needs besides D and GATE cones
    std::vector<std::vector<int>> d_cone, gate_cone;
    std::vector<int> d_support, gate_support;           // highest chain position read, 0 for none
    std::vector<std::vector<int>> d_support_flops, gate_support_flops;
};

struct Pattern {
    int captures = 1;
    std::string pi;                     // one char per PI: 0 1 X
    std::vector<std::string> po;        // per capture strobe, one char per output: 0 1 X ?
    std::vector<std::string> unload;    // per chain, Q values in position order: 0 1 X ?
    std::vector<std::string> load;      // per chain, scan-in pad values for edges 1..N
};

struct Program {
    int length = 0;
    std::string shift_pi;
    std::vector<std::string> chain_test_si, chain_test_q;
    std::vector<Pattern> patterns;
};

struct Fault {
    int id, kind, index, stuck;         // kind 0: input slot, 1: net
    bool always;
    std::vector<int> flop_sources, gate_sources;
    bool self_dependent = false;        // a source reads a flop the fault can change
    int reload = 0;                     // edges after which every flop the sources read is reloaded
    int late = 0;                       // first edge whose changed bit is still in a chain at capture
    std::vector<int> marked;            // flops whose value an earlier unknown departure can change
    std::vector<int> combs;             // what the shift of this fault needs
};

struct Result {
    int state = 0;                      // 0 pooled, 1 running, 2 detected, 3 dropped
    int segment = -1, pattern = -1;
    bool chain = false, departed = false;
    bool contaminated = false;          // chain flops not yet reloaded may differ
    bool dirty = false;                 // the flops the fault can change may differ
    int tries = 0;                      // departures simulated
    int extra = 0;
};

static Model model;
static Program program;
static std::vector<Fault> faults;
static std::vector<Result> results;
static int mismatches = 0;

// Reading

static void fail(const std::string &text) {
    std::cerr << "shift_faults: " << text << std::endl;
    std::exit(1);
}

static void expect(std::istream &in, const std::string &word) {
    std::string got;
    in >> got;
    if (got != word) fail("expected " + word + ", read " + got);
}

static void read_model(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    int count;
    expect(in, "nets"); in >> model.nets;
    expect(in, "types"); in >> count;
    model.types.resize(count);
    for (auto &type : model.types) {
        int ops;
        in >> type.inputs >> ops;
        type.ops.resize(ops);
        for (auto &op : type.ops) in >> op.code >> op.a >> op.b;
    }
    expect(in, "slots"); in >> count;
    model.slot_net.resize(count);
    for (auto &net : model.slot_net) in >> net;
    expect(in, "combs"); in >> count;
    model.combs.resize(count);
    for (auto &comb : model.combs) in >> comb.type >> comb.out >> comb.first_slot;
    expect(in, "flops"); in >> count;
    model.flops.resize(count);
    for (auto &flop : model.flops) in >> flop.q >> flop.clk >> flop.d >> flop.scd >> flop.sce >> flop.reset;
    expect(in, "latches"); in >> count;
    model.latches.resize(count);
    model.latch_launch.resize(count);
    for (int i = 0; i < count; i++) {
        auto &latch = model.latches[i];
        in >> latch.q >> latch.d >> latch.gate_n >> latch.reset >> model.latch_launch[i];
    }
    expect(in, "gates"); in >> count;
    model.gates.resize(count);
    for (auto &gate : model.gates) in >> gate.state >> gate.clk >> gate.gate >> gate.sce;
    expect(in, "clock_pad"); in >> model.clock_pad;
    expect(in, "pis"); in >> count;
    model.pi_names.resize(count);
    model.pi_nets.resize(count);
    for (int i = 0; i < count; i++) in >> model.pi_names[i] >> model.pi_nets[i];
    expect(in, "outputs"); in >> count;
    model.outputs.resize(count);
    for (auto &output : model.outputs) in >> output.name >> output.data >> output.enable;
    expect(in, "chains"); in >> count;
    model.chains.resize(count);
    model.chain_of_flop.assign(model.flops.size(), -1);
    model.position_of_flop.assign(model.flops.size(), -1);
    for (int c = 0; c < count; c++) {
        auto &chain = model.chains[c];
        int length;
        in >> length >> chain.scan_in >> chain.scan_out;
        chain.flops.resize(length);
        chain.parity_in.resize(length);
        chain.parity_out.resize(length);
        for (int j = 0; j < length; j++) {
            in >> chain.flops[j] >> chain.parity_in[j] >> chain.parity_out[j];
            model.chain_of_flop[chain.flops[j]] = c;
            model.position_of_flop[chain.flops[j]] = j;
        }
    }
    expect(in, "clock_combs"); in >> count;
    model.clock_combs.resize(count);
    for (auto &index : model.clock_combs) in >> index;
    expect(in, "state_combs"); in >> count;
    model.state_combs.resize(count);
    for (auto &index : model.state_combs) in >> index;
    expect(in, "gate_flops");
    model.gate_flops.resize(model.gates.size());
    for (auto &members : model.gate_flops) {
        in >> count;
        members.resize(count);
        for (auto &flop : members) in >> flop;
    }
    expect(in, "end");
}

static void read_program(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    int count;
    expect(in, "length"); in >> program.length;
    expect(in, "shift_pi"); in >> program.shift_pi;
    expect(in, "chain_test");
    for (size_t c = 0; c < model.chains.size(); c++) {
        std::string si, q;
        in >> si >> q;
        program.chain_test_si.push_back(si);
        program.chain_test_q.push_back(q);
    }
    expect(in, "patterns"); in >> count;
    program.patterns.resize(count);
    for (auto &pattern : program.patterns) {
        expect(in, "pattern");
        in >> pattern.captures >> pattern.pi;
        pattern.po.resize(pattern.captures);
        for (auto &strobe : pattern.po) in >> strobe;
        pattern.unload.resize(model.chains.size());
        for (auto &bits : pattern.unload) in >> bits;
        pattern.load.resize(model.chains.size());
        for (auto &bits : pattern.load) in >> bits;
    }
    expect(in, "end");
}

static void read_faults(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty()) continue;
        std::istringstream words(line);
        Fault fault;
        std::string sources;
        int always;
        words >> fault.id >> fault.kind >> fault.index >> fault.stuck >> always;
        fault.always = always != 0;
        while (words >> sources) {
            int value = std::atoi(sources.c_str() + 1);
            if (sources[0] == 'f') fault.flop_sources.push_back(value);
            else if (sources[0] == 'g') fault.gate_sources.push_back(value);
        }
        faults.push_back(fault);
    }
}

// Machines

struct Machine {
    std::vector<Word> high, low;        // dual rail: high = known 1, low = known 0
    std::vector<Word> slot_one, slot_zero, net_one, net_zero;
    std::vector<int> forced_slots, forced_nets;
    std::vector<int> lane_fault;        // fault index per lane, -1 free
    Word active = 0;

    Machine() : high(model.nets, 0), low(model.nets, 0), slot_one(model.slot_net.size(), 0),
                slot_zero(model.slot_net.size(), 0), net_one(model.nets, 0), net_zero(model.nets, 0),
                lane_fault(64, -1) {}

    void read(int slot, Word &h, Word &l) const {
        int net = model.slot_net[slot];
        h = (high[net] | slot_one[slot]) & ~slot_zero[slot];
        l = (low[net] | slot_zero[slot]) & ~slot_one[slot];
    }

    void write(int net, Word h, Word l) {
        high[net] = (h | net_one[net]) & ~net_zero[net];
        low[net] = (l | net_zero[net]) & ~net_one[net];
    }

    void set_all(int net, char value) {
        high[net] = value == '1' ? ALL : 0;
        low[net] = value == '0' ? ALL : 0;
    }

    void inject(int lane, const Fault &fault) {
        Word bit = Word(1) << lane;
        lane_fault[lane] = int(&fault - &faults[0]);
        active |= bit;
        if (fault.kind == 0) {
            (fault.stuck ? slot_one : slot_zero)[fault.index] |= bit;
            forced_slots.push_back(fault.index);
        } else {
            (fault.stuck ? net_one : net_zero)[fault.index] |= bit;
            forced_nets.push_back(fault.index);
            write(fault.index, high[fault.index], low[fault.index]);
        }
    }

    void evaluate(int index) {
        const Comb &comb = model.combs[index];
        const Type &type = model.types[comb.type];
        Word h[24], l[24];
        int registers = type.inputs;
        for (int i = 0; i < type.inputs; i++) read(comb.first_slot + i, h[i], l[i]);
        for (const Op &op : type.ops) {
            Word rh, rl;
            switch (op.code) {
            case CONST0: rh = 0; rl = ALL; break;
            case CONST1: rh = ALL; rl = 0; break;
            case NOT: rh = l[op.a]; rl = h[op.a]; break;
            case AND: rh = h[op.a] & h[op.b]; rl = l[op.a] | l[op.b]; break;
            case OR: rh = h[op.a] | h[op.b]; rl = l[op.a] & l[op.b]; break;
            default:
                rh = (h[op.a] & l[op.b]) | (l[op.a] & h[op.b]);
                rl = (h[op.a] & h[op.b]) | (l[op.a] & l[op.b]);
            }
            h[registers] = rh;
            l[registers] = rl;
            registers++;
        }
        write(comb.out, h[registers - 1], l[registers - 1]);
    }

    const std::vector<int> *shift_list = nullptr;      // combs a shift step needs, all when null
    bool shifting = false;

    void settle(const std::string &pi) {
        for (size_t i = 0; i < model.pi_nets.size(); i++) set_all(model.pi_nets[i], pi[i]);
        set_all(model.clock_pad, '0');
        if (shifting && shift_list) {
            for (int index : *shift_list) evaluate(index);
        } else {
            for (size_t i = 0; i < model.combs.size(); i++) evaluate(int(i));
        }
    }

    void unknown(int net, int lane) {
        Word keep = ~(Word(1) << lane);
        high[net] &= keep;
        low[net] &= keep;
    }

    // latches and clock-gate enables, open while their clock is low
    void latch_update() {
        for (size_t i = 0; i < model.latches.size(); i++) {
            const Latch &latch = model.latches[i];
            Word gh, gl, dh, dl;
            read(latch.gate_n, gh, gl);
            read(latch.d, dh, dl);
            Word qh = high[latch.q], ql = low[latch.q];
            Word unknown = ~(gh | gl);
            write(latch.q, (gl & dh) | (gh & qh) | (unknown & dh & qh),
                  (gl & dl) | (gh & ql) | (unknown & dl & ql));
        }
        for (const Gate &gate : model.gates) {
            Word ch, cl, eh, el, sh, sl;
            read(gate.clk, ch, cl);
            read(gate.gate, eh, el);
            read(gate.sce, sh, sl);
            Word oh = eh | sh, ol = el & sl;
            Word qh = high[gate.state], ql = low[gate.state];
            Word unknown = ~(ch | cl);
            write(gate.state, (cl & oh) | (ch & qh) | (unknown & oh & qh),
                  (cl & ol) | (ch & ql) | (unknown & ol & ql));
        }
        for (int index : model.state_combs) evaluate(index);
    }

    // asynchronous resets; true when a state changed
    bool resets() {
        bool changed = false;
        for (const Flop &flop : model.flops) {
            if (flop.reset < 0) continue;
            Word rh, rl;
            read(flop.reset, rh, rl);
            Word h = high[flop.q] & rh, l = low[flop.q] | rl;
            if (h != high[flop.q] || l != low[flop.q]) {
                write(flop.q, h, l);
                changed = true;
            }
        }
        for (const Latch &latch : model.latches) {
            if (latch.reset < 0) continue;
            Word rh, rl;
            read(latch.reset, rh, rl);
            Word h = high[latch.q] & rh, l = low[latch.q] | rl;
            if (h != high[latch.q] || l != low[latch.q]) {
                write(latch.q, h, l);
                changed = true;
            }
        }
        return changed;
    }

    void after_edge(const std::string &pi) {
        settle(pi);
        latch_update();
        for (int pass = 0; pass < 4 && resets(); pass++) {
            settle(pi);
            latch_update();
        }
    }

    void edge() {
        size_t count = model.flops.size();
        std::vector<Word> sample_h(count), sample_l(count), before_h(count), before_l(count);
        for (size_t i = 0; i < count; i++) {
            const Flop &flop = model.flops[i];
            Word sh, sl, ah, al, bh, bl;
            read(flop.sce, sh, sl);
            read(flop.scd, ah, al);
            read(flop.d, bh, bl);
            Word unknown = ~(sh | sl);
            sample_h[i] = (sh & ah) | (sl & bh) | (unknown & ah & bh);
            sample_l[i] = (sh & al) | (sl & bl) | (unknown & al & bl);
            read(flop.clk, before_h[i], before_l[i]);
        }
        set_all(model.clock_pad, '1');
        for (int index : model.clock_combs) evaluate(index);
        for (size_t i = 0; i < count; i++) {
            const Flop &flop = model.flops[i];
            Word ah, al;
            read(flop.clk, ah, al);
            Word rise = before_l[i] & ah;
            Word hold = before_h[i] | al;
            Word unknown = ~(rise | hold);
            Word qh = high[flop.q], ql = low[flop.q];
            write(flop.q, (rise & sample_h[i]) | (hold & qh) | (unknown & sample_h[i] & qh),
                  (rise & sample_l[i]) | (hold & ql) | (unknown & sample_l[i] & ql));
        }
    }

    // lanes whose known value differs from the known good value in lane 0
    Word differ(Word h, Word l) const {
        if (h & 1) return l & active;
        if (l & 1) return h & active;
        return 0;
    }

    Word pad(const Output &output, Word &h, Word &l) const {
        h = high[output.data];
        l = low[output.data];
        if (output.enable >= 0) {
            Word on = high[output.enable];
            h &= on;
            l &= on;
        }
        return 0;
    }

    // 0 differs, 1 equal with some state unknown in both, 2 equal and known
    int compare_lane(int lane) const {
        Word bit = Word(1) << lane;
        int result = 2;
        auto same = [&](int net) {
            bool good_h = high[net] & 1, good_l = low[net] & 1;
            if (bool(high[net] & bit) != good_h || bool(low[net] & bit) != good_l) return false;
            if (!good_h && !good_l) result = 1;
            return true;
        };
        for (const Flop &flop : model.flops) if (!same(flop.q)) return 0;
        for (const Latch &latch : model.latches) if (!same(latch.q)) return 0;
        for (const Gate &gate : model.gates) if (!same(gate.state)) return 0;
        return result;
    }
};

// Good machine over the program

struct Snapshot { std::vector<Word> high, low; };     // lane 0 state nets at a segment start

static std::vector<Snapshot> starts;                  // per segment
static std::vector<std::vector<std::string>> segment_si;   // per segment, per chain

static int segments() { return int(program.patterns.size()) + 2; }

// scan-in pad value captured at edge k (1..N) of a segment, '0' past the end
static char scan_in_bit(int segment, int chain, int k) {
    if (segment >= segments()) return '0';
    const std::string &bits = segment_si[segment][chain];
    return k >= 1 && k <= int(bits.size()) ? bits[k - 1] : '0';
}

static char flip(char value, int parity) {
    if (!parity || value == 'X') return value;
    return value == '0' ? '1' : '0';
}

static char start_value(int segment, int chain, int position) {
    const Snapshot &snapshot = starts[segment];
    int net = model.flops[model.chains[chain].flops[position]].q;
    if (snapshot.high[net] & 1) return '1';
    if (snapshot.low[net] & 1) return '0';
    return 'X';
}

// Q of the flop at position j (0-based) after k edges of a segment
static char shifted_value(int segment, int chain, int j, int k) {
    const Chain &c = model.chains[chain];
    int e = k - (j + 1);
    if (e >= 0) return flip(scan_in_bit(segment, chain, e + 1), c.parity_in[j]);
    int from = -e - 1;
    return flip(flip(start_value(segment, chain, from), c.parity_in[from]), c.parity_in[j]);
}

// state of a machine after k edges of a segment, in every lane
static void load_state(Machine &machine, int segment, int k, const std::string *pi_override = nullptr) {
    const Snapshot &snapshot = starts[segment];
    for (size_t i = 0; i < model.flops.size(); i++) {
        int net = model.flops[i].q;
        int chain = model.chain_of_flop[i];
        if (chain < 0) {
            machine.write(net, snapshot.high[net] & 1 ? ALL : 0, snapshot.low[net] & 1 ? ALL : 0);
        } else {
            machine.set_all(net, shifted_value(segment, chain, model.position_of_flop[i], k));
            machine.write(net, machine.high[net], machine.low[net]);
        }
    }
    for (size_t i = 0; i < model.latches.size(); i++) {
        int launch = model.latch_launch[i];
        int net = model.latches[i].q;
        if (launch >= 0) {
            int q = model.flops[launch].q;
            machine.write(net, machine.high[q], machine.low[q]);
        } else {
            machine.write(net, snapshot.high[net] & 1 ? ALL : 0, snapshot.low[net] & 1 ? ALL : 0);
        }
    }
    for (const Gate &gate : model.gates)
        machine.write(gate.state, snapshot.high[gate.state] & 1 ? ALL : 0, snapshot.low[gate.state] & 1 ? ALL : 0);
    std::string pi = pi_override ? *pi_override : program.shift_pi;
    if (!pi_override)
        for (size_t c = 0; c < model.chains.size(); c++) pi[model.chains[c].scan_in] = scan_in_bit(segment, int(c), k + 1);
    machine.after_edge(pi);
}

static void take_snapshot(const Machine &machine, Snapshot &snapshot) {
    snapshot.high.assign(model.nets, 0);
    snapshot.low.assign(model.nets, 0);
    auto keep = [&](int net) {
        snapshot.high[net] = machine.high[net] & 1;
        snapshot.low[net] = machine.low[net] & 1;
    };
    for (const Flop &flop : model.flops) keep(flop.q);
    for (const Latch &latch : model.latches) keep(latch.q);
    for (const Gate &gate : model.gates) keep(gate.state);
}

static std::string shift_pi_with(int segment, int k) {
    std::string pi = program.shift_pi;
    for (size_t c = 0; c < model.chains.size(); c++) pi[model.chains[c].scan_in] = scan_in_bit(segment, int(c), k);
    return pi;
}

// Strobes and their expectations

static char expected_unload(int segment, int chain, int position) {
    // segment s compares the unload of what was loaded or captured before it
    if (segment == 1) return program.chain_test_q[chain][position];
    return program.patterns[segment - 2].unload[chain][position];
}

static Word compare_scan_out(Machine &machine, int segment, int k) {
    // strobe after k edges of segment shows position n - 1 - k
    if (segment < 1) return 0;
    Word found = 0;
    for (size_t c = 0; c < model.chains.size(); c++) {
        const Chain &chain = model.chains[c];
        int position = int(chain.flops.size()) - 1 - k;
        if (position < 0) continue;
        char expected = expected_unload(segment, int(c), position);
        if (expected == 'X') continue;
        Word h, l;
        machine.pad(model.outputs[chain.scan_out], h, l);
        if (expected != '?') {
            char pad = flip(expected, chain.parity_out[position]);
            bool good_known = (h & 1) || (l & 1);
            if (good_known && ((h & 1) ? '1' : '0') != pad) continue;
        }
        found |= machine.differ(h, l);
    }
    return found;
}

static Word compare_outputs(Machine &machine, const std::string &expected) {
    Word found = 0;
    for (size_t o = 0; o < model.outputs.size(); o++) {
        if (expected[o] == 'X') continue;
        Word h, l;
        machine.pad(model.outputs[o], h, l);
        if (expected[o] != '?') {
            bool good_known = (h & 1) || (l & 1);
            if (good_known && ((h & 1) ? '1' : '0') != expected[o]) continue;
        }
        found |= machine.differ(h, l);
    }
    return found;
}

static void credit(Machine &machine, Word lanes, int segment, int pattern, bool chain) {
    for (int lane = 1; lane < 64; lane++) {
        if (!(lanes >> lane & 1)) continue;
        int index = machine.lane_fault[lane];
        if (index < 0) continue;
        Result &result = results[index];
        if (result.state == 2) continue;
        result.state = 2;
        result.segment = segment;
        result.pattern = pattern;
        result.chain = chain;
        machine.active &= ~(Word(1) << lane);
    }
}

// shift edges from..N of a segment, then the capture that follows it
static void run_segment(Machine &machine, int segment, int from) {
    int length = program.length;
    machine.shifting = true;
    for (int k = from; k <= length && machine.active; k++) {
        machine.edge();
        machine.after_edge(shift_pi_with(segment, k + 1));
        Word found = compare_scan_out(machine, segment, k);
        bool chain = segment == 1;
        credit(machine, found, segment, chain ? -1 : segment - 2, chain);
    }
    machine.shifting = false;
    if (!machine.active) return;
    if (segment == 0) {
        // chain test: no capture; its first unload strobe follows the last load edge
        Word found = 0;
        for (size_t c = 0; c < model.chains.size(); c++) {
            const Chain &chain = model.chains[c];
            int position = int(chain.flops.size()) - 1;
            Word h, l;
            machine.pad(model.outputs[chain.scan_out], h, l);
            if (program.chain_test_q[c][position] != 'X') found |= machine.differ(h, l);
        }
        credit(machine, found, 1, -1, true);
        return;
    }
    int pattern_index = segment - 1;
    if (pattern_index >= int(program.patterns.size())) return;
    const Pattern &pattern = program.patterns[pattern_index];
    std::string capture_pi = pattern.pi;
    machine.after_edge(capture_pi);
    credit(machine, compare_outputs(machine, pattern.po[0]), segment + 1, pattern_index, false);
    for (int pulse = 1; pulse <= pattern.captures && machine.active; pulse++) {
        machine.edge();
        machine.after_edge(capture_pi);
        if (pulse < pattern.captures)
            credit(machine, compare_outputs(machine, pattern.po[pulse]), segment + 1, pattern_index, false);
    }
    machine.after_edge(shift_pi_with(segment + 1, 1));
    credit(machine, compare_scan_out(machine, segment + 1, 0), segment + 1, pattern_index, false);
}

static int unknown_expected = 0;

// the pattern file's expected values against the good machine here
static void check_outputs(Machine &machine, const std::string &expected) {
    for (size_t o = 0; o < model.outputs.size(); o++) {
        if (expected[o] == 'X' || expected[o] == '?') continue;
        Word h, l;
        machine.pad(model.outputs[o], h, l);
        if (!((h | l) & 1)) unknown_expected++;
        else if (((h & 1) ? '1' : '0') != expected[o]) mismatches++;
    }
}

static void good_pass() {
    int count = segments();
    starts.resize(count);
    segment_si.resize(count);
    segment_si[0] = program.chain_test_si;
    for (size_t p = 0; p < program.patterns.size(); p++) segment_si[p + 1] = program.patterns[p].load;
    segment_si[count - 1].assign(model.chains.size(), std::string(program.length, '0'));
    Machine machine;
    machine.after_edge(shift_pi_with(0, 1));
    take_snapshot(machine, starts[0]);
    for (int segment = 0; segment + 1 < count; segment++) {
        load_state(machine, segment, program.length, nullptr);
        if (segment >= 1) {
            const Pattern &pattern = program.patterns[segment - 1];
            machine.after_edge(pattern.pi);
            for (int pulse = 1; pulse <= pattern.captures; pulse++) {
                check_outputs(machine, pattern.po[pulse - 1]);
                machine.edge();
                machine.after_edge(pattern.pi);
            }
            machine.after_edge(shift_pi_with(segment + 1, 1));
            for (size_t c = 0; c < model.chains.size(); c++) {
                const Chain &chain = model.chains[c];
                for (size_t j = 0; j < chain.flops.size(); j++) {
                    char expected = pattern.unload[c][j];
                    int net = model.flops[chain.flops[j]].q;
                    bool known = (machine.high[net] | machine.low[net]) & 1;
                    if (expected == 'X' || expected == '?') continue;
                    if (!known) unknown_expected++;
                    else if (((machine.high[net] & 1) ? '1' : '0') != expected) mismatches++;
                }
            }
        }
        take_snapshot(machine, starts[segment + 1]);
    }
}

// Cones and what each fault needs

static void backward(int net, std::vector<char> &in, std::vector<char> &seen_net) {
    std::vector<int> stack{net};
    while (!stack.empty()) {
        int current = stack.back();
        stack.pop_back();
        if (current < 0 || seen_net[current]) continue;
        seen_net[current] = 1;
        int index = model.driver_comb[current];
        if (index < 0) continue;
        in[index] = 1;
        const Comb &comb = model.combs[index];
        for (int i = 0; i < model.types[comb.type].inputs; i++) stack.push_back(model.slot_net[comb.first_slot + i]);
    }
}

static std::vector<int> listed(const std::vector<char> &in) {
    std::vector<int> result;
    for (size_t i = 0; i < in.size(); i++) if (in[i]) result.push_back(int(i));
    return result;
}

// chain flops whose state a cone reads, with lockup latches standing for their launching flop
static std::vector<int> support(const std::vector<int> &cone, const std::vector<int> &q_flop) {
    std::vector<int> flops;
    for (int index : cone) {
        const Comb &comb = model.combs[index];
        for (int i = 0; i < model.types[comb.type].inputs; i++) {
            int net = model.slot_net[comb.first_slot + i];
            if (q_flop[net] >= 0) flops.push_back(q_flop[net]);
        }
    }
    std::sort(flops.begin(), flops.end());
    flops.erase(std::unique(flops.begin(), flops.end()), flops.end());
    return flops;
}

static void prepare() {
    model.driver_comb.assign(model.nets, -1);
    for (size_t i = 0; i < model.combs.size(); i++) model.driver_comb[model.combs[i].out] = int(i);
    std::vector<int> q_flop(model.nets, -1);
    for (size_t i = 0; i < model.flops.size(); i++)
        if (model.chain_of_flop[i] >= 0) q_flop[model.flops[i].q] = int(i);
    for (size_t i = 0; i < model.latches.size(); i++)
        if (model.latch_launch[i] >= 0) q_flop[model.latches[i].q] = model.latch_launch[i];

    std::vector<char> in(model.combs.size(), 0), seen(model.nets, 0);
    for (const Flop &flop : model.flops)
        for (int slot : {flop.clk, flop.scd, flop.sce, flop.reset})
            if (slot >= 0) backward(model.slot_net[slot], in, seen);
    for (const Latch &latch : model.latches)
        for (int slot : {latch.d, latch.gate_n, latch.reset})
            if (slot >= 0) backward(model.slot_net[slot], in, seen);
    for (const Gate &gate : model.gates)
        for (int slot : {gate.clk, gate.sce}) backward(model.slot_net[slot], in, seen);
    for (const Chain &chain : model.chains) {
        const Output &output = model.outputs[chain.scan_out];
        backward(output.data, in, seen);
        if (output.enable >= 0) backward(output.enable, in, seen);
    }
    for (int index : model.clock_combs) in[index] = 1;
    for (int index : model.state_combs) in[index] = 1;
    model.shift_combs = listed(in);

    auto cone_of = [&](int net) {
        std::vector<char> mark(model.combs.size(), 0), visited(model.nets, 0);
        backward(net, mark, visited);
        return listed(mark);
    };
    auto highest = [&](const std::vector<int> &flops) {
        int best = 0;
        for (int flop : flops) best = std::max(best, model.position_of_flop[flop] + 1);
        return best;
    };
    model.d_cone.resize(model.flops.size());
    model.d_support.assign(model.flops.size(), 0);
    model.d_support_flops.resize(model.flops.size());
    model.gate_cone.resize(model.gates.size());
    model.gate_support.assign(model.gates.size(), 0);
    model.gate_support_flops.resize(model.gates.size());
    std::vector<char> wanted_flop(model.flops.size(), 0), wanted_gate(model.gates.size(), 0);
    for (const Fault &fault : faults) {
        for (int f : fault.flop_sources) wanted_flop[f] = 1;
        for (int g : fault.gate_sources) wanted_gate[g] = 1;
    }
    for (size_t f = 0; f < model.flops.size(); f++) {
        if (!wanted_flop[f]) continue;
        model.d_cone[f] = cone_of(model.slot_net[model.flops[f].d]);
        model.d_support_flops[f] = support(model.d_cone[f], q_flop);
        int direct = q_flop[model.slot_net[model.flops[f].d]];
        if (direct >= 0) model.d_support_flops[f].push_back(direct);
        model.d_support[f] = highest(model.d_support_flops[f]);
    }
    for (size_t g = 0; g < model.gates.size(); g++) {
        if (!wanted_gate[g]) continue;
        model.gate_cone[g] = cone_of(model.slot_net[model.gates[g].gate]);
        model.gate_support_flops[g] = support(model.gate_cone[g], q_flop);
        int direct = q_flop[model.slot_net[model.gates[g].gate]];
        if (direct >= 0) model.gate_support_flops[g].push_back(direct);
        model.gate_support[g] = highest(model.gate_support_flops[g]);
    }

    int length = program.length;
    for (Fault &fault : faults) {
        // flops the fault can change: its sources, the flops below its gates, and what follows them
        std::vector<char> changed(model.flops.size(), 0);
        auto downstream = [&](int flop) {
            int chain = model.chain_of_flop[flop];
            if (chain < 0) return;
            const Chain &c = model.chains[chain];
            for (size_t j = model.position_of_flop[flop]; j < c.flops.size(); j++) changed[c.flops[j]] = 1;
        };
        fault.late = length + 1;
        auto late_of = [&](int flop) {
            int chain = model.chain_of_flop[flop];
            if (chain < 0) return;
            int n = int(model.chains[chain].flops.size());
            fault.late = std::min(fault.late, length - n + model.position_of_flop[flop] + 1);
        };
        for (int f : fault.flop_sources) { downstream(f); late_of(f); }
        for (int g : fault.gate_sources)
            for (int f : model.gate_flops[g]) { downstream(f); late_of(f); }
        fault.marked = listed(changed);
        std::vector<char> cone(model.combs.size(), 0);
        for (int f : fault.flop_sources) {
            fault.reload = std::max(fault.reload, model.d_support[f]);
            for (int index : model.d_cone[f]) cone[index] = 1;
            for (int read : model.d_support_flops[f]) if (changed[read]) fault.self_dependent = true;
        }
        for (int g : fault.gate_sources) {
            fault.reload = std::max(fault.reload, model.gate_support[g]);
            for (int index : model.gate_cone[g]) cone[index] = 1;
            for (int read : model.gate_support_flops[g]) if (changed[read]) fault.self_dependent = true;
        }
        if (!fault.always) {
            for (int index : model.shift_combs) cone[index] = 1;
            fault.combs = listed(cone);
        }
    }
}

// Departures from the good machine, found from the good machine's values in every shift edge

struct Departure {
    int first = -1;                     // first edge that surely changes a flop
    bool unknown_before = false;        // an edge before it may have
    bool contaminates = false;          // without a sure one: the capture may see a change
    bool exact = false;                 // the uncertain flops are listed below
    std::vector<int> uncertain;         // flops that may differ before the first edge
};

// One flop taking D in shift: follow the uncertain bits it puts into its chain, edge by edge,
// so that the simulation starts with exactly those flops unknown.
static void follow_one_flop(const Fault &fault, const Result &result, const Word *sure, const Word *maybe,
                            Departure &departure) {
    int f = fault.flop_sources[0];
    int chain = model.chain_of_flop[f];
    int p = model.position_of_flop[f] + 1;
    const Chain &c = model.chains[chain];
    int n = int(c.flops.size());
    int length = program.length;
    std::vector<char> uncertain_at(length + 1, 0);      // the bit f took at edge k may differ
    uncertain_at[0] = result.contaminated || result.dirty;
    auto start_uncertain = [&](int reader_chain, int position) {
        if (result.contaminated) return true;
        return result.dirty && reader_chain == chain && position >= p;
    };
    auto read_uncertain = [&](int k) {
        for (int s : model.d_support_flops[f]) {
            int reader_chain = model.chain_of_flop[s];
            int q = model.position_of_flop[s] + 1;
            if (reader_chain == chain && q >= p) {
                int distance = q - p;
                if (distance <= k - 1) {
                    if (uncertain_at[k - 1 - distance]) return true;
                } else if (start_uncertain(chain, q - (k - 1))) {
                    return true;
                }
            } else if (q > k - 1 && start_uncertain(reader_chain, q - (k - 1))) {
                return true;
            }
        }
        return false;
    };
    bool any = false;
    for (int k = 1; k <= length; k++) {
        int block = (k - 1) / 64, t = (k - 1) % 64;
        bool is_sure = sure[block] >> t & 1, is_maybe = maybe[block] >> t & 1;
        bool reads = read_uncertain(k);
        // a sure change by the good machine's values starts the simulation; whether D still
        // differs with the uncertain bits it reads is for the simulation to find
        if (is_sure) {
            departure.first = k;
            departure.exact = true;
            for (int j = 0; j <= k - 1; j++) {
                int position = p + (k - 1 - j);
                if (uncertain_at[j] && position <= n) departure.uncertain.push_back(c.flops[position - 1]);
            }
            // start content that has not been pushed out or reloaded yet
            for (size_t other = 0; other < model.chains.size(); other++) {
                const Chain &o = model.chains[other];
                for (int q = 1; q <= int(o.flops.size()); q++) {
                    bool ahead = int(other) == chain && q >= p;
                    int origin = ahead ? q - (k - 1) : q - (k - 1);
                    if (ahead && q - p <= k - 1) continue;
                    if (!ahead && q <= k - 1) continue;
                    if (start_uncertain(int(other), origin)) departure.uncertain.push_back(o.flops[q - 1]);
                }
            }
            departure.unknown_before = !departure.uncertain.empty();
            return;
        }
        uncertain_at[k] = is_maybe || reads;
        any = any || uncertain_at[k];
    }
    bool remains = false;
    for (int k = 1; k <= length; k++)
        if (uncertain_at[k] && p + (length - k) <= n) remains = true;
    departure.contaminates = remains;
    (void)any;
}

static std::vector<Departure> departures(int segment, const std::vector<int> &pool) {
    std::vector<Departure> found(pool.size());
    std::vector<char> needed_flop(model.flops.size(), 0), needed_gate(model.gates.size(), 0);
    bool any = false;
    for (size_t i = 0; i < pool.size(); i++) {
        const Fault &fault = faults[pool[i]];
        if (fault.always) {
            found[i].first = 1;
            continue;
        }
        for (int f : fault.flop_sources) needed_flop[f] = 1;
        for (int g : fault.gate_sources) needed_gate[g] = 1;
        any = true;
    }
    if (!any) return found;
    int length = program.length;
    int blocks = (length + 63) / 64;
    std::vector<int> flop_slot(model.flops.size(), -1), gate_slot(model.gates.size(), -1);
    int count = 0;
    for (size_t f = 0; f < model.flops.size(); f++) if (needed_flop[f]) flop_slot[f] = count++;
    for (size_t g = 0; g < model.gates.size(); g++) if (needed_gate[g]) gate_slot[g] = count++;
    std::vector<Word> sure(size_t(count) * blocks, 0), maybe(size_t(count) * blocks, 0);

    Machine machine;
    for (int block = 0; block < blocks; block++) {
        // lane t holds the state after edge 64 * block + t, before the next edge
        for (size_t i = 0; i < model.flops.size(); i++) {
            int chain = model.chain_of_flop[i];
            int net = model.flops[i].q;
            if (chain < 0) {
                machine.high[net] = starts[segment].high[net] & 1 ? ALL : 0;
                machine.low[net] = starts[segment].low[net] & 1 ? ALL : 0;
                continue;
            }
            Word h = 0, l = 0;
            for (int t = 0; t < 64; t++) {
                char value = shifted_value(segment, chain, model.position_of_flop[i], 64 * block + t);
                if (value == '1') h |= Word(1) << t;
                else if (value == '0') l |= Word(1) << t;
            }
            machine.high[net] = h;
            machine.low[net] = l;
        }
        for (size_t i = 0; i < model.latches.size(); i++) {
            int launch = model.latch_launch[i];
            int net = model.latches[i].q;
            if (launch >= 0) {
                machine.high[net] = machine.high[model.flops[launch].q];
                machine.low[net] = machine.low[model.flops[launch].q];
            }
        }
        for (const Gate &gate : model.gates) {
            machine.high[gate.state] = ALL;
            machine.low[gate.state] = 0;
        }
        for (size_t i = 0; i < model.pi_nets.size(); i++) machine.set_all(model.pi_nets[i], program.shift_pi[i]);
        for (size_t c = 0; c < model.chains.size(); c++) {
            Word h = 0, l = 0;
            for (int t = 0; t < 64; t++) {
                char value = scan_in_bit(segment, int(c), 64 * block + t + 1);
                if (value == '1') h |= Word(1) << t;
                else if (value == '0') l |= Word(1) << t;
            }
            int net = model.pi_nets[model.chains[c].scan_in];
            machine.high[net] = h;
            machine.low[net] = l;
        }
        machine.set_all(model.clock_pad, '0');
        for (size_t i = 0; i < model.combs.size(); i++) machine.evaluate(int(i));
        Word valid = 0;
        for (int t = 0; t < 64; t++)
            if (64 * block + t + 1 <= length) valid |= Word(1) << t;
        for (size_t f = 0; f < model.flops.size(); f++) {
            if (flop_slot[f] < 0) continue;
            Word dh, dl, sh, sl;
            machine.read(model.flops[f].d, dh, dl);
            machine.read(model.flops[f].scd, sh, sl);
            sure[size_t(flop_slot[f]) * blocks + block] = ((dh & sl) | (dl & sh)) & valid;
            maybe[size_t(flop_slot[f]) * blocks + block] = ~((dh & sh) | (dl & sl)) & valid;
        }
        for (size_t g = 0; g < model.gates.size(); g++) {
            if (gate_slot[g] < 0) continue;
            Word eh, el;
            machine.read(model.gates[g].gate, eh, el);
            sure[size_t(gate_slot[g]) * blocks + block] = el & valid;
            maybe[size_t(gate_slot[g]) * blocks + block] = ~eh & valid;
        }
    }
    std::vector<Word> sure_one(blocks), maybe_one(blocks);
    for (size_t i = 0; i < pool.size(); i++) {
        const Fault &fault = faults[pool[i]];
        if (fault.always) continue;
        bool contaminated = results[pool[i]].contaminated;
        Departure &departure = found[i];
        if (fault.flop_sources.size() == 1 && fault.gate_sources.empty()) {
            int slot = flop_slot[fault.flop_sources[0]];
            const Word *sure_words = &sure[size_t(slot) * blocks];
            bool any_sure = false;
            for (int block = 0; block < blocks; block++) any_sure = any_sure || sure_words[block];
            if (any_sure) {
                follow_one_flop(fault, results[pool[i]], sure_words, &maybe[size_t(slot) * blocks], departure);
                continue;
            }
        }
        if (results[pool[i]].dirty && fault.self_dependent) {
            departure.contaminates = true;
            continue;
        }
        bool any_maybe = false, late_maybe = false;
        for (int block = 0; block < blocks && departure.first < 0; block++) {
            Word s = 0, m = 0;
            for (int f : fault.flop_sources) {
                s |= sure[size_t(flop_slot[f]) * blocks + block];
                m |= maybe[size_t(flop_slot[f]) * blocks + block];
            }
            for (int g : fault.gate_sources) {
                s |= sure[size_t(gate_slot[g]) * blocks + block];
                m |= maybe[size_t(gate_slot[g]) * blocks + block];
            }
            if (contaminated) {
                // before every flop the sources read is reloaded, the faulty machine may read other values
                for (int t = 0; t < 64; t++) {
                    int edge = 64 * block + t + 1;
                    if (edge <= fault.reload && edge <= length) {
                        s &= ~(Word(1) << t);
                        m |= Word(1) << t;
                    }
                }
            }
            if (s) {
                int t = __builtin_ctzll(s);
                departure.first = 64 * block + t + 1;
                Word before = m & ((Word(1) << t) - 1);
                if (before || any_maybe) departure.unknown_before = true;
                break;
            }
            if (m) {
                any_maybe = true;
                for (int t = 0; t < 64; t++)
                    if ((m >> t & 1) && 64 * block + t + 1 >= fault.late) late_maybe = true;
            }
        }
        if (departure.first < 0)
            departure.contaminates = late_maybe || (any_maybe && fault.self_dependent) ||
                                     ((contaminated || results[pool[i]].dirty) && fault.self_dependent);
    }
    return found;
}

struct Group {
    Machine machine;
    int start;
    std::vector<int> combs;
};

int main(int argc, char **argv) {
    if (argc < 6) fail("usage: shift_faults MODEL PROGRAM FAULTS RESULTS THREADS [TRIES]");
    read_model(argv[1]);
    read_program(argv[2]);
    read_faults(argv[3]);
    int threads = std::max(1, std::atoi(argv[5]));
    int tries = argc > 6 ? std::max(1, std::atoi(argv[6])) : 4;
    results.assign(faults.size(), Result());
    prepare();
    good_pass();
    std::cerr << "good machine over " << segments() << " shift segments, shift needs "
              << model.shift_combs.size() << " of " << model.combs.size() << " cells" << std::endl;

    std::vector<int> pool(faults.size());
    for (size_t i = 0; i < faults.size(); i++) pool[i] = int(i);
    std::vector<Group *> running;
    for (int segment = 0; segment < segments(); segment++) {
        std::vector<Departure> found = departures(segment, pool);
        std::vector<std::pair<int, int>> leaving;
        std::vector<int> staying;
        for (size_t i = 0; i < pool.size(); i++) {
            int index = pool[i];
            if (found[i].first >= 0) {
                leaving.push_back({found[i].first, int(i)});
            } else {
                if (segment == 0) {
                    results[index].dirty = found[i].contaminates;
                } else {
                    results[index].contaminated = found[i].contaminates;
                    results[index].dirty = false;
                }
                staying.push_back(index);
            }
        }
        std::sort(leaving.begin(), leaving.end());
        std::vector<Group *> fresh;
        for (size_t i = 0; i < leaving.size(); i += 63) {
            Group *group = new Group();
            group->start = leaving[i].first;
            size_t end = std::min(leaving.size(), i + 63);
            std::vector<char> cone(model.combs.size(), 0);
            bool full = false;
            for (size_t j = i; j < end; j++) {
                const Fault &fault = faults[pool[leaving[j].second]];
                if (fault.always) full = true;
                for (int index : fault.combs) cone[index] = 1;
            }
            if (!full) {
                group->combs = listed(cone);
                group->machine.shift_list = &group->combs;
            }
            load_state(group->machine, segment, group->start - 1);
            for (size_t j = i; j < end; j++) {
                int index = pool[leaving[j].second];
                const Departure &departure = found[leaving[j].second];
                Result &result = results[index];
                int lane = int(j - i) + 1;
                // what an earlier, unknown departure or an uncertain capture may have changed
                if (departure.exact) {
                    for (int f : departure.uncertain) group->machine.unknown(model.flops[f].q, lane);
                } else {
                    if (result.contaminated)
                        for (size_t f = 0; f < model.flops.size(); f++)
                            if (model.chain_of_flop[f] >= 0 && model.position_of_flop[f] + 1 > group->start - 1)
                                group->machine.unknown(model.flops[f].q, lane);
                    if (departure.unknown_before || result.contaminated || result.dirty)
                        for (int f : faults[index].marked) group->machine.unknown(model.flops[f].q, lane);
                }
                result.contaminated = result.dirty = false;
                result.tries++;
                result.state = 1;
                result.departed = true;
                result.extra = 0;
                group->machine.inject(lane, faults[index]);
            }
            group->machine.after_edge(shift_pi_with(segment, group->start));
            fresh.push_back(group);
        }
        pool = staying;
        std::vector<Group *> work = running;
        std::vector<int> from(work.size(), 1);
        for (Group *group : fresh) {
            work.push_back(group);
            from.push_back(group->start);
        }
        std::atomic<size_t> next(0);
        auto worker = [&]() {
            for (size_t i; (i = next++) < work.size();) run_segment(work[i]->machine, segment, from[i]);
        };
        std::vector<std::thread> pool_threads;
        for (int t = 0; t < threads; t++) pool_threads.emplace_back(worker);
        for (auto &thread : pool_threads) thread.join();

        // after a capture, faults back in step wait for their next departure; the others
        // run through one more unload and then wait as well, with their state taken as uncertain
        running.clear();
        int back = 0;
        for (Group *group : work) {
            if (segment >= 1) {
                for (int lane = 1; lane < 64; lane++) {
                    int index = group->machine.lane_fault[lane];
                    if (index < 0 || !(group->machine.active >> lane & 1)) continue;
                    Result &result = results[index];
                    int same = group->machine.compare_lane(lane);
                    if (same == 0 && result.extra == 0) {
                        result.extra = 1;
                        continue;
                    }
                    group->machine.active &= ~(Word(1) << lane);
                    if (result.tries >= tries) {
                        result.state = 3;
                        continue;
                    }
                    result.state = 0;
                    result.contaminated = same != 2;
                    result.dirty = false;
                    pool.push_back(index);
                    back++;
                }
            }
            if (group->machine.active) running.push_back(group);
            else delete group;
        }
        if (leaving.empty() && running.empty() && back == 0 && segment + 1 < segments()) continue;
        int detected = 0;
        for (const Result &result : results) detected += result.state == 2;
        std::cerr << "segment " << segment << ": " << leaving.size() << " departed, " << detected
                  << " detected, " << back << " waiting again, " << running.size() << " groups running"
                  << std::endl;
    }

    std::ofstream out(argv[4]);
    for (size_t i = 0; i < faults.size(); i++) {
        const Result &result = results[i];
        const char *state = result.state == 2 ? "detected" : result.state == 3 ? "dropped"
                            : result.departed ? "unseen" : "never";
        out << faults[i].id << ' ' << state << ' ' << (result.chain ? "chain" : "shift") << ' '
            << result.pattern << ' ' << result.segment << '\n';
    }
    out << "mismatches " << mismatches << " unknown " << unknown_expected << '\n';
    return 0;
}
