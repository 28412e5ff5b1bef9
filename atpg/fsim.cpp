// Bit-parallel three-valued good-machine and stuck-at fault simulator of the capture window
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;

enum Op { CONST0, CONST1, CONSTX, INPUT, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };

// A value holds 64 patterns: bit set in one means 1, in zero means 0, in neither means X
struct Value {
    Word one;
    Word zero;
};

struct Fault {
    int id;
    int stuck;
    std::vector<std::pair<int, int>> sites;
};

struct Circuit {
    int nodes = 0;
    std::vector<int> op;
    std::vector<int> fanin_start;
    std::vector<int> fanin;
    std::vector<int> reader_start;
    std::vector<int> reader;
    std::vector<int> level;
    std::vector<int> order;
    int levels = 0;
    std::vector<int> inputs;
    std::vector<int> observe_node;
    std::vector<int> observe_guard;
    std::vector<int> observe_start;   // per node, into observe_list
    std::vector<int> observe_list;
    std::vector<int> probes;
    std::vector<Fault> faults;
    bool transition = false;       // records are transition faults: stuck holds the kind
};

static Value evaluate(int op, const Value *in, int count) {
    Value out;
    switch (op) {
    case CONST0: out = {0, ~Word(0)}; break;
    case CONST1: out = {~Word(0), 0}; break;
    case CONSTX: out = {0, 0}; break;
    case INPUT:
    case BUF: out = in[0]; break;
    case NOT: out = {in[0].zero, in[0].one}; break;
    case AND:
    case NAND:
        out = in[0];
        for (int i = 1; i < count; i++) {
            out.one &= in[i].one;
            out.zero |= in[i].zero;
        }
        if (op == NAND) std::swap(out.one, out.zero);
        break;
    case OR:
    case NOR:
        out = in[0];
        for (int i = 1; i < count; i++) {
            out.one |= in[i].one;
            out.zero &= in[i].zero;
        }
        if (op == NOR) std::swap(out.one, out.zero);
        break;
    case XOR:
    case XNOR:
        out = in[0];
        for (int i = 1; i < count; i++) {
            Value next;
            next.one = (out.one & in[i].zero) | (out.zero & in[i].one);
            next.zero = (out.one & in[i].one) | (out.zero & in[i].zero);
            out = next;
        }
        if (op == XNOR) std::swap(out.one, out.zero);
        break;
    case MUX: {
        const Value &s = in[0], &a = in[1], &b = in[2];
        out.one = (s.zero & a.one) | (s.one & b.one) | (a.one & b.one);
        out.zero = (s.zero & a.zero) | (s.one & b.zero) | (a.zero & b.zero);
        break;
    }
    default: out = {0, 0};
    }
    return out;
}

static bool read_circuit(const char *path, Circuit &c) {
    std::ifstream file(path);
    if (!file) return false;
    std::string word;
    int inputs, observes, probes, faults;
    file >> word >> c.nodes >> inputs >> observes >> probes >> faults;
    if (word != "circuit" && word != "transition") return false;
    c.transition = word == "transition";
    c.op.resize(c.nodes);
    c.fanin_start.assign(c.nodes + 1, 0);
    for (int n = 0; n < c.nodes; n++) {
        int count;
        file >> c.op[n] >> count;
        for (int i = 0; i < count; i++) {
            int source;
            file >> source;
            c.fanin.push_back(source);
        }
        c.fanin_start[n + 1] = (int)c.fanin.size();
    }
    c.inputs.resize(inputs);
    for (auto &node : c.inputs) file >> node;
    c.observe_node.resize(observes);
    c.observe_guard.resize(observes);
    for (int i = 0; i < observes; i++) file >> c.observe_node[i] >> c.observe_guard[i];
    c.probes.resize(probes);
    for (auto &node : c.probes) file >> node;
    c.faults.resize(faults);
    for (auto &f : c.faults) {
        int count = 2;
        if (c.transition) file >> f.id >> f.stuck;
        else file >> f.id >> f.stuck >> count;
        f.sites.resize(count);
        for (auto &site : f.sites) file >> site.first >> site.second;
    }
    if (!file) return false;

    // readers, levels and observation lists
    std::vector<int> count(c.nodes + 1, 0);
    for (int source : c.fanin) count[source + 1]++;
    c.reader_start.assign(c.nodes + 1, 0);
    for (int n = 0; n < c.nodes; n++) c.reader_start[n + 1] = c.reader_start[n] + count[n + 1];
    c.reader.resize(c.fanin.size());
    std::vector<int> fill(c.reader_start.begin(), c.reader_start.end() - 1);
    for (int n = 0; n < c.nodes; n++)
        for (int i = c.fanin_start[n]; i < c.fanin_start[n + 1]; i++) c.reader[fill[c.fanin[i]]++] = n;
    c.level.assign(c.nodes, 0);
    std::vector<int> waiting(c.nodes);
    std::vector<int> ready;
    for (int n = 0; n < c.nodes; n++) {
        waiting[n] = c.fanin_start[n + 1] - c.fanin_start[n];
        if (!waiting[n]) ready.push_back(n);
    }
    size_t head = 0;
    while (head < ready.size()) {
        int n = ready[head++];
        for (int i = c.reader_start[n]; i < c.reader_start[n + 1]; i++) {
            int r = c.reader[i];
            c.level[r] = std::max(c.level[r], c.level[n] + 1);
            if (--waiting[r] == 0) ready.push_back(r);
        }
    }
    if ((int)ready.size() != c.nodes) {
        fprintf(stderr, "fsim: combinational loop\n");
        return false;
    }
    for (int n = 0; n < c.nodes; n++) c.levels = std::max(c.levels, c.level[n] + 1);
    std::vector<std::vector<int>> by_level(c.levels);
    for (int n = 0; n < c.nodes; n++) by_level[c.level[n]].push_back(n);
    for (auto &nodes : by_level) c.order.insert(c.order.end(), nodes.begin(), nodes.end());
    std::vector<int> per_node(c.nodes + 1, 0);
    for (int node : c.observe_node) per_node[node + 1]++;
    c.observe_start.assign(c.nodes + 1, 0);
    for (int n = 0; n < c.nodes; n++) c.observe_start[n + 1] = c.observe_start[n] + per_node[n + 1];
    c.observe_list.resize(observes);
    std::vector<int> next(c.observe_start.begin(), c.observe_start.end() - 1);
    for (int i = 0; i < observes; i++) c.observe_list[next[c.observe_node[i]]++] = i;
    return true;
}

struct Block {
    std::vector<Value> good;
    Word valid = 0;
    int first = 0;
};

static void good_machine(const Circuit &c, const std::vector<std::string> &patterns, size_t start, Block &block) {
    block.good.assign(c.nodes, Value{0, 0});
    block.valid = 0;
    std::vector<Value> in(c.inputs.size(), Value{0, 0});
    for (int bit = 0; bit < 64 && start + bit < patterns.size(); bit++) {
        const std::string &text = patterns[start + bit];
        block.valid |= Word(1) << bit;
        for (size_t i = 0; i < c.inputs.size(); i++) {
            char ch = text[i];
            if (ch == '1') in[i].one |= Word(1) << bit;
            else if (ch == '0') in[i].zero |= Word(1) << bit;
        }
    }
    std::vector<Value> fanin_values;
    for (size_t i = 0; i < c.inputs.size(); i++) block.good[c.inputs[i]] = in[i];
    for (int n : c.order) {
        if (c.op[n] == INPUT) continue;
        int a = c.fanin_start[n], b = c.fanin_start[n + 1];
        fanin_values.resize(b - a);
        for (int i = a; i < b; i++) fanin_values[i - a] = block.good[c.fanin[i]];
        block.good[n] = evaluate(c.op[n], fanin_values.data(), b - a);
    }
}

struct Scratch {
    std::vector<Value> faulty;
    std::vector<int> stamp;
    std::vector<int> queued;
    std::vector<int> forced;       // stamp of a site on this node
    std::vector<int> forced_slot;
    std::vector<std::vector<int>> bucket;
    std::vector<int> touched_observe;
    int serial = 0;
    Word launched = 0;             // transition faults: patterns whose launch made the late value
    explicit Scratch(const Circuit &c)
        : faulty(c.nodes), stamp(c.nodes, 0), queued(c.nodes, 0), forced(c.nodes, 0), forced_slot(c.nodes, 0),
          bucket(c.levels) {}
};

// Returns the detection mask and the possible-detection mask of one fault over the block
static void simulate_fault(const Circuit &c, const Block &block, const Fault &fault, Scratch &s, Word &detect,
                           Word &possible) {
    int serial = ++s.serial;
    Value stuck = fault.stuck ? Value{~Word(0), 0} : Value{0, ~Word(0)};
    int low = c.levels, high = -1;
    for (auto &site : fault.sites) {
        int n = site.first;
        s.forced[n] = serial;
        s.forced_slot[n] = site.second;
        if (s.queued[n] != serial) {
            s.queued[n] = serial;
            s.bucket[c.level[n]].push_back(n);
            low = std::min(low, c.level[n]);
            high = std::max(high, c.level[n]);
        }
    }
    s.touched_observe.clear();
    Value fanin_values[64];
    std::vector<Value> wide;
    for (int lv = low; lv <= high && lv < c.levels; lv++) {
        auto &nodes = s.bucket[lv];
        for (size_t k = 0; k < nodes.size(); k++) {
            int n = nodes[k];
            Value out;
            int a = c.fanin_start[n], b = c.fanin_start[n + 1];
            bool site = s.forced[n] == serial;
            if (site && s.forced_slot[n] < 0) {
                out = stuck;
            } else {
                Value *values = fanin_values;
                if (b - a > 64) {
                    wide.resize(b - a);
                    values = wide.data();
                }
                for (int i = a; i < b; i++) {
                    int source = c.fanin[i];
                    values[i - a] = s.stamp[source] == serial ? s.faulty[source] : block.good[source];
                }
                if (site) values[s.forced_slot[n]] = stuck;
                if (c.op[n] == INPUT) out = block.good[n];
                else out = evaluate(c.op[n], values, b - a);
            }
            const Value &g = block.good[n];
            if (((out.one ^ g.one) | (out.zero ^ g.zero)) & block.valid) {
                s.faulty[n] = out;
                s.stamp[n] = serial;
                for (int i = c.reader_start[n]; i < c.reader_start[n + 1]; i++) {
                    int r = c.reader[i];
                    if (s.queued[r] != serial) {
                        s.queued[r] = serial;
                        s.bucket[c.level[r]].push_back(r);
                        high = std::max(high, c.level[r]);
                    }
                }
                for (int i = c.observe_start[n]; i < c.observe_start[n + 1]; i++)
                    s.touched_observe.push_back(c.observe_list[i]);
            }
        }
        nodes.clear();
    }
    detect = possible = 0;
    for (int index : s.touched_observe) {
        int n = c.observe_node[index];
        const Value &g = block.good[n];
        const Value &f = s.faulty[n];
        Word guard = ~Word(0);
        if (c.observe_guard[index] >= 0) guard = block.good[c.observe_guard[index]].one;
        detect |= ((g.one & f.zero) | (g.zero & f.one)) & guard;
        possible |= (g.one | g.zero) & ~(f.one | f.zero) & guard;
    }
    detect &= block.valid;
    possible &= block.valid;
}

// Transition fault: the site keeps its frame-0 value through frame 1. Data sites take
// f0 & f1 (slow to rise) or f0 | f1 (slow to fall) there. A pulse site that is slow to rise
// loses edge 0 and pulses at edge 1 if it pulsed at edge 0 or 1; slow to fall, it loses
// edge 1 where edge 0 pulsed. f0 is the good frame-0 value; f1 is the value the faulty
// machine brings to the site, which for a data site equals the good one.
enum TransitionKind { SLOW_RISE, SLOW_FALL, PULSE_RISE, PULSE_FALL };

static inline Value value_and(const Value &a, const Value &b) { return {a.one & b.one, a.zero | b.zero}; }
static inline Value value_or(const Value &a, const Value &b) { return {a.one | b.one, a.zero & b.zero}; }
static inline Word differ(const Value &a, const Value &b) { return (a.one & b.zero) | (a.zero & b.one); }

static Value late(int kind, const Value &before, const Value &now) {
    switch (kind) {
    case SLOW_RISE: return value_and(before, now);
    case SLOW_FALL: return value_or(before, now);
    case PULSE_RISE: return value_or(before, now);
    default: return value_and(now, Value{before.zero, before.one});
    }
}

static void simulate_transition(const Circuit &c, const Block &block, const Fault &fault, Scratch &s, Word &detect,
                                Word &possible) {
    int serial = ++s.serial;
    const auto &first = fault.sites[0], &second = fault.sites[1];
    const Value &before = first.second < 0 ? block.good[first.first]
                                           : block.good[c.fanin[c.fanin_start[first.first] + first.second]];
    bool lose_first = fault.stuck == PULSE_RISE;
    s.launched = lose_first ? before.one : 0;
    int low = c.levels, high = -1;
    for (int n : {first.first, second.first}) {
        if (s.queued[n] != serial) {
            s.queued[n] = serial;
            s.bucket[c.level[n]].push_back(n);
            low = std::min(low, c.level[n]);
            high = std::max(high, c.level[n]);
        }
    }
    s.touched_observe.clear();
    Value fanin_values[64];
    std::vector<Value> wide;
    const Value zero = {0, ~Word(0)};
    for (int lv = low; lv <= high && lv < c.levels; lv++) {
        auto &nodes = s.bucket[lv];
        for (size_t k = 0; k < nodes.size(); k++) {
            int n = nodes[k];
            int a = c.fanin_start[n], b = c.fanin_start[n + 1];
            Value *values = fanin_values;
            if (b - a > 64) {
                wide.resize(b - a);
                values = wide.data();
            }
            for (int i = a; i < b; i++) {
                int source = c.fanin[i];
                values[i - a] = s.stamp[source] == serial ? s.faulty[source] : block.good[source];
            }
            bool at_first = n == first.first && lose_first;
            bool at_second = n == second.first;
            if (at_first && first.second >= 0) values[first.second] = zero;
            if (at_second && second.second >= 0) {
                Value now = values[second.second];
                values[second.second] = late(fault.stuck, before, now);
                s.launched |= differ(now, values[second.second]);
            }
            Value out = c.op[n] == INPUT ? block.good[n] : evaluate(c.op[n], values, b - a);
            if (at_first && first.second < 0) out = zero;
            if (at_second && second.second < 0) {
                Value now = out;
                out = late(fault.stuck, before, now);
                s.launched |= differ(now, out);
            }
            const Value &g = block.good[n];
            if (((out.one ^ g.one) | (out.zero ^ g.zero)) & block.valid) {
                s.faulty[n] = out;
                s.stamp[n] = serial;
                for (int i = c.reader_start[n]; i < c.reader_start[n + 1]; i++) {
                    int r = c.reader[i];
                    if (s.queued[r] != serial) {
                        s.queued[r] = serial;
                        s.bucket[c.level[r]].push_back(r);
                        high = std::max(high, c.level[r]);
                    }
                }
                for (int i = c.observe_start[n]; i < c.observe_start[n + 1]; i++)
                    s.touched_observe.push_back(c.observe_list[i]);
            }
        }
        nodes.clear();
    }
    detect = possible = 0;
    for (int index : s.touched_observe) {
        int n = c.observe_node[index];
        const Value &g = block.good[n];
        const Value &f = s.faulty[n];
        Word guard = ~Word(0);
        if (c.observe_guard[index] >= 0) guard = block.good[c.observe_guard[index]].one;
        detect |= ((g.one & f.zero) | (g.zero & f.one)) & guard;
        possible |= (g.one | g.zero) & ~(f.one | f.zero) & guard;
    }
    detect &= block.valid;
    possible &= block.valid;
}

static void simulate_any(const Circuit &c, const Block &block, const Fault &fault, Scratch &s, Word &detect,
                         Word &possible) {
    if (c.transition) simulate_transition(c, block, fault, s, detect, possible);
    else simulate_fault(c, block, fault, s, detect, possible);
}

struct Simulator {
    Circuit c;
    int threads = 1;
    std::vector<char> active;      // fault index still targeted
    std::vector<int> detected_at;  // first detecting pattern, -1 none
    std::vector<int> possible_at;
    std::vector<Scratch *> scratch;
    std::vector<std::pair<int, int>> launches;   // transition faults launched but not detected

    void setup() {
        active.assign(c.faults.size(), 1);
        detected_at.assign(c.faults.size(), -1);
        possible_at.assign(c.faults.size(), -1);
        for (int t = 0; t < threads; t++) scratch.push_back(new Scratch(c));
    }

    void run(const std::vector<std::string> &patterns, int first, bool drop, std::vector<std::pair<int, int>> &hits,
             std::vector<std::pair<int, int>> &maybe) {
        std::vector<int> targets;
        for (size_t i = 0; i < c.faults.size(); i++)
            if (active[i]) targets.push_back((int)i);
        std::vector<int> found(c.faults.size(), -1), found_possible(c.faults.size(), -1);
        std::vector<int> found_launch(c.transition ? c.faults.size() : 0, -1);
        launches.clear();
        Block block;
        for (size_t start = 0; start < patterns.size(); start += 64) {
            good_machine(c, patterns, start, block);
            std::atomic<size_t> next(0);
            auto work = [&](int t) {
                Scratch &s = *scratch[t];
                while (true) {
                    size_t k = next.fetch_add(1);
                    if (k >= targets.size()) break;
                    int i = targets[k];
                    if (found[i] >= 0) continue;
                    Word detect, possible;
                    simulate_any(c, block, c.faults[i], s, detect, possible);
                    if (detect) found[i] = first + (int)start + __builtin_ctzll(detect);
                    if (possible && found_possible[i] < 0)
                        found_possible[i] = first + (int)start + __builtin_ctzll(possible);
                    Word launched = s.launched & block.valid;
                    if (c.transition && launched && found_launch[i] < 0)
                        found_launch[i] = first + (int)start + __builtin_ctzll(launched);
                }
            };
            std::vector<std::thread> pool;
            for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
            for (auto &th : pool) th.join();
            if (drop) {
                std::vector<int> left;
                for (int i : targets)
                    if (found[i] < 0) left.push_back(i);
                targets.swap(left);
            }
        }
        for (size_t i = 0; i < c.faults.size(); i++) {
            if (found[i] >= 0) {
                hits.push_back({c.faults[i].id, found[i]});
                if (drop) active[i] = 0;
                if (detected_at[i] < 0) detected_at[i] = found[i];
            } else if (found_possible[i] >= 0) {
                maybe.push_back({c.faults[i].id, found_possible[i]});
            }
            if (c.transition && found[i] < 0 && found_launch[i] >= 0) launches.push_back({c.faults[i].id, found_launch[i]});
        }
    }
};

static bool read_patterns(const std::string &path, size_t width, std::vector<std::string> &patterns) {
    std::ifstream file(path);
    if (!file) return false;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty()) continue;
        if (line.size() != width) {
            fprintf(stderr, "fsim: pattern of %zu values, expected %zu\n", line.size(), width);
            return false;
        }
        patterns.push_back(line);
    }
    return true;
}

int main(int argc, char **argv) {
    if (argc < 3) {
        fprintf(stderr, "usage: fsim CIRCUIT THREADS\n");
        return 2;
    }
    Simulator sim;
    sim.threads = std::max(1, std::min(4, atoi(argv[2])));
    if (!read_circuit(argv[1], sim.c)) {
        fprintf(stderr, "fsim: cannot read %s\n", argv[1]);
        return 1;
    }
    sim.setup();
    std::vector<int> index_of_id;
    for (size_t i = 0; i < sim.c.faults.size(); i++) {
        int id = sim.c.faults[i].id;
        if ((int)index_of_id.size() <= id) index_of_id.resize(id + 1, -1);
        index_of_id[id] = (int)i;
    }
    printf("ready %d %zu %zu %d\n", sim.c.nodes, sim.c.inputs.size(), sim.c.faults.size(), sim.c.levels);
    fflush(stdout);

    std::string line;
    while (std::getline(std::cin, line)) {
        std::istringstream command(line);
        std::string verb;
        command >> verb;
        if (verb == "quit") break;
        if (verb == "sim" || verb == "simkeep") {
            // sim PATTERNS OUT FIRST: fault simulation with dropping
            std::string in, out;
            int first = 0;
            command >> in >> out >> first;
            std::vector<std::string> patterns;
            if (!read_patterns(in, sim.c.inputs.size(), patterns)) {
                printf("error patterns\n");
                fflush(stdout);
                continue;
            }
            std::vector<std::pair<int, int>> hits, maybe;
            sim.run(patterns, first, verb == "sim", hits, maybe);
            FILE *f = fopen(out.c_str(), "w");
            for (auto &h : hits) fprintf(f, "%d %d D\n", h.first, h.second);
            for (auto &h : maybe) fprintf(f, "%d %d P\n", h.first, h.second);
            for (auto &h : sim.launches) fprintf(f, "%d %d L\n", h.first, h.second);
            fclose(f);
            printf("ok %zu %zu\n", hits.size(), maybe.size());
        } else if (verb == "good") {
            // good PATTERNS OUT: observation values of every pattern
            std::string in, out;
            command >> in >> out;
            std::vector<std::string> patterns;
            if (!read_patterns(in, sim.c.inputs.size(), patterns)) {
                printf("error patterns\n");
                fflush(stdout);
                continue;
            }
            FILE *f = fopen(out.c_str(), "w");
            Block block;
            size_t observes = sim.c.observe_node.size();
            std::string text(observes + sim.c.probes.size(), 'X');
            for (size_t start = 0; start < patterns.size(); start += 64) {
                good_machine(sim.c, patterns, start, block);
                for (size_t bit = 0; bit < 64 && start + bit < patterns.size(); bit++) {
                    for (size_t i = 0; i < text.size(); i++) {
                        int node = i < observes ? sim.c.observe_node[i] : sim.c.probes[i - observes];
                        const Value &v = block.good[node];
                        text[i] = (v.one >> bit) & 1 ? '1' : (v.zero >> bit) & 1 ? '0' : 'X';
                    }
                    fprintf(f, "%s\n", text.c_str());
                }
            }
            fclose(f);
            printf("ok %zu\n", patterns.size());
        } else if (verb == "pairs") {
            // pairs PATTERNS FAULTS OUT: pattern i against fault i alone
            std::string in, ids, out;
            command >> in >> ids >> out;
            std::vector<std::string> patterns;
            std::vector<int> targets;
            std::ifstream id_file(ids);
            int id;
            while (id_file >> id) targets.push_back(id);
            if (!read_patterns(in, sim.c.inputs.size(), patterns) || targets.size() != patterns.size()) {
                printf("error patterns\n");
                fflush(stdout);
                continue;
            }
            std::vector<char> result(patterns.size(), '-');
            Block block;
            for (size_t start = 0; start < patterns.size(); start += 64) {
                good_machine(sim.c, patterns, start, block);
                std::atomic<size_t> next(start);
                size_t end = std::min(patterns.size(), start + 64);
                auto work = [&](int t) {
                    while (true) {
                        size_t k = next.fetch_add(1);
                        if (k >= end) break;
                        int fid = targets[k];
                        if (fid < 0 || fid >= (int)index_of_id.size() || index_of_id[fid] < 0) continue;
                        Word detect, possible;
                        simulate_any(sim.c, block, sim.c.faults[index_of_id[fid]], *sim.scratch[t], detect, possible);
                        Word bit = Word(1) << (k - start);
                        result[k] = (detect & bit) ? 'D' : (possible & bit) ? 'P' : '-';
                    }
                };
                std::vector<std::thread> pool;
                for (int t = 0; t < sim.threads; t++) pool.emplace_back(work, t);
                for (auto &th : pool) th.join();
            }
            FILE *f = fopen(out.c_str(), "w");
            for (char ch : result) fprintf(f, "%c\n", ch);
            fclose(f);
            printf("ok %zu\n", patterns.size());
        } else if (verb == "select") {
            // select FILE: the fault ids to target from now on
            std::string in;
            command >> in;
            std::ifstream file(in);
            std::fill(sim.active.begin(), sim.active.end(), 0);
            int id, count = 0;
            while (file >> id) {
                if (id < (int)index_of_id.size() && index_of_id[id] >= 0) {
                    sim.active[index_of_id[id]] = 1;
                    count++;
                }
            }
            printf("ok %d\n", count);
        } else {
            printf("error command\n");
        }
        fflush(stdout);
    }
    return 0;
}
