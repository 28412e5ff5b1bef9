#!/usr/bin/env python3
# Launch-on-capture transition pattern generator for the at-speed bursts
import argparse
import hashlib
import json
import multiprocessing
import os
import random
import shutil
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from generate import FaultSimulator, passes, read_faults, slot_passes, tie_values  # noqa: E402
from model import FLOP_CELLS, LATCH_CELL, MACRO_PREFIX, Model, Reference, levelize  # noqa: E402
from search import Searcher  # noqa: E402

BURSTS = {
    "core": {"period_ns": 8.333, "edges": [[1, 0], [1, 0]]},
    "sys": {"period_ns": 25.0, "edges": [[0, 1], [0, 1]]},
    "aligned": {"period_ns": 8.333, "edges": [[1, 1], [1, 0], [1, 0], [1, 1]]},
}

# compiled circuits: label, burst, domain whose reset release is launched
CIRCUITS = (
    ("core", "core", ""),
    ("sys", "sys", ""),
    ("aligned", "aligned", ""),
    ("core_reset", "core", "core"),
    ("sys_reset", "sys", "sys"),
    ("aligned_sys_reset", "aligned", "sys"),
)

# The two-edge circuits are searched first. An aligned search unrolls four frames and costs
# about forty times as much, so it takes only a capped share of what the others leave.
SEARCH_ORDER = ("core", "sys", "core_reset", "sys_reset", "aligned", "aligned_sys_reset")
LONG = ("aligned", "aligned_sys_reset")

# random fill: patterns per block of each circuit
RANDOM_MIX = {"core": 1024, "sys": 256, "aligned": 256, "core_reset": 64, "sys_reset": 64, "aligned_sys_reset": 64}

SCAN_PATH = ("scan_data", "scan_enable")
STRUCTURAL = ("tied", "unused", "blocked")
UNDETECTABLE = STRUCTURAL + ("redundant",)
RESET_PORTS = ("core_rst_n", "sys_rst_n")


class BurstSimulator(FaultSimulator):
    """fsim on a burst circuit: also reports the faults that a pattern launched without detecting."""

    def simulate(self, patterns, first=0, drop=True):
        source, result = self._file("patterns"), self._file("detect")
        with open(source, "w") as handle:
            handle.write("\n".join(patterns) + "\n")
        self._command("%s %s %s %d" % ("sim" if drop else "simkeep", source, result, first))
        found = {"D": {}, "P": {}, "L": {}}
        with open(result) as handle:
            for line in handle:
                fault_id, pattern, kind = line.split()
                found[kind][int(fault_id)] = int(pattern)
        os.remove(source)
        os.remove(result)
        return found["D"], found["P"], found["L"]


# Reach of a change under fixed values

def reach(circuit, order, readers, values, targets):
    """live[node] is 1 where a change at node can reach a target with the values given."""
    live = bytearray(len(circuit.op))
    for node in targets:
        live[node] = 1
    for node in reversed(order):
        if live[node]:
            continue
        for reader in readers[node]:
            if live[reader] and (values is None or passes(circuit, values, reader, node)):
                live[node] = 1
                break
    return live


def site_value(circuit, values, site):
    node, slot = site
    return values[node] if slot < 0 else values[circuit.fanin[node][slot]]


def site_live(circuit, values, live, site):
    node, slot = site
    if not live[node]:
        return False
    return slot < 0 or values is None or slot_passes(circuit, values, node, slot)


def moving(model, circuit, values, readers):
    """Nodes that can differ from their frame-0 copy: the fan-out of the frame-1 flop outputs
    that edge 0 can change and of the macro outputs. A data site outside it keeps its value."""
    sources = []
    for flop in (name for name, cell, pins in model.netlist.instances if cell in FLOP_CELLS):
        clock = circuit.frame_sites[0][(flop, "CLK")][0]
        resets = [circuit.fanin[circuit.frame_sites[frame][(flop, "RESET_B")][0]][0] for frame in (0, 1)]
        if values[circuit.fanin[clock][0]] != 0 or any(values[node] != 1 for node in resets):
            sources.append(circuit.frame_sites[1][(flop, "Q")][0])
    for name, cell, pins in model.netlist.instances:
        if cell.startswith(MACRO_PREFIX):
            sources.extend(circuit.frame_nets[1][net] for pin, nets in pins.items() if pin.endswith("DOUT")
                           for net in nets if net in circuit.frame_nets[1])
    reached = bytearray(len(circuit.op))
    stack = list(sources)
    while stack:
        node = stack.pop()
        if reached[node]:
            continue
        reached[node] = 1
        stack.extend(readers[node])
    return reached


def macro_cone(model):
    """Combinational cells between the flops and the macros, on either side."""
    members = set()
    stack = []
    for name, cell, pins in model.netlist.instances:
        if cell.startswith(MACRO_PREFIX):
            for pin, nets in pins.items():
                if not pin.endswith("CLK"):
                    stack.extend(("out" if pin.endswith("DOUT") else "in", net) for net in nets)
    seen = set()
    while stack:
        direction, net = stack.pop()
        if (direction, net) in seen:
            continue
        seen.add((direction, net))
        if direction == "in":
            driver = model.driver.get(net)
            cells = [driver[0]] if driver else []
        else:
            cells = [reader for reader, pin in model.readers.get(net, [])]
        for instance in cells:
            cell, pins = model.cells[instance]
            if cell not in model.liberty or cell in FLOP_CELLS or instance in members:
                continue
            members.add(instance)
            wanted = "input" if direction == "in" else "output"
            stack.extend((direction, nets[0]) for pin, nets in pins.items()
                         if model.liberty[cell]["pins"].get(pin) == wanted)
    return members


def can_launch(kind, before, after):
    """Whether the fixed values of the site in frames 0 and 1 leave room for the transition."""
    if kind == 0:
        return before != 1 and after != 0
    if kind == 1:
        return before != 0 and after != 1
    if kind == 2:
        return before != 0
    return before != 0 and after != 0


def no_site_class(model, instance, pin):
    """Class of a clock pin that the burst model leaves out: a lockup latch's clock, whose latch
    feeds only scan data, or a clock buffer whose tree ends at such latches or nowhere."""
    cell, pins = model.cells[instance]
    if cell == LATCH_CELL:
        return ("atpg_untestable", "no solution") if pin == "GATE_N" else ("not_detected", "no model")
    stack = [nets[0] for name, nets in pins.items() if model.liberty.get(cell, {}).get("pins", {}).get(name) == "output"]
    seen = set()
    latches = 0
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for reader, reader_pin in model.readers.get(net, []):
            reader_cell, reader_pins = model.cells[reader]
            if reader_cell == LATCH_CELL and reader_pin == "GATE_N":
                latches += 1
            elif reader in model.clock_cells and not reader_cell.startswith("sg13g2_mux2"):
                stack.extend(nets[0] for name, nets in reader_pins.items()
                             if model.liberty[reader_cell]["pins"].get(name) == "output")
            else:
                return ("not_detected", "no model")
    if not seen:
        return ("not_detected", "no model")
    return ("atpg_untestable", "no solution") if latches else ("unused", "no path")


# Search workers (forked, sharing the searchers)

SEARCHERS = {}


def search_one(task):
    label, fault_id, budget, max_nodes = task
    started = time.time()
    searcher, records, fixed = SEARCHERS[label]
    first, second, kind = records[fault_id]
    status, cube, info = searcher.target_transition(first, second, kind, budget, max_nodes=max_nodes,
                                                    fixed=dict(fixed.values()))
    if status == "unsat" and fixed:
        status = "bounded"
    if status != "sat":
        return fault_id, status, None, None, time.time() - started
    relaxed = searcher.relax(cube, info, [first, second])
    for index, (node, bit) in fixed.items():
        relaxed[index] = cube[index] = bit
    return fault_id, status, relaxed, cube, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
    parser.add_argument("--chains", default="build/chains/scan_chains.csv")
    parser.add_argument("--faults", default="build/faults/faults.tsv")
    parser.add_argument("--out", default="build/transition")
    parser.add_argument("--fsim", default="build/transition/fsim")
    parser.add_argument("--seed", type=int, default=2301)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3000, help="conflicts per search")
    parser.add_argument("--long-budget", type=int, default=1000, help="conflicts per aligned search")
    parser.add_argument("--long-limit", type=int, default=9000, help="searches in the aligned burst")
    parser.add_argument("--long-reset-limit", type=int, default=500,
                        help="searches in the aligned burst that launches a sys reset release")
    parser.add_argument("--nodes", type=int, default=300000, help="size limit of a search")
    parser.add_argument("--batch", type=int, default=512, help="faults per search batch")
    parser.add_argument("--random-rounds", type=int, default=40)
    parser.add_argument("--random-yield", type=int, default=64,
                        help="a circuit's random fill stops after two blocks that detect fewer faults per 1,024")
    parser.add_argument("--early", type=int, default=0,
                        help="random fill only: this many patterns of every circuit, all kept, no compaction")
    parser.add_argument("--limit", type=int, default=0, help="search at most this many faults (trials)")
    parser.add_argument("--fault-limit", type=int, default=0, help="take every Nth fault only (trials)")
    parser.add_argument("--proof-budget", type=int, default=0, help="conflicts per proof search, 0 for no proof pass")
    parser.add_argument("--proof-sample", type=int, default=300, help="detected faults checked in the proof model")
    parser.add_argument("--proof-nodes", type=int, default=600000, help="size limit of a proof search")
    args = parser.parse_args()
    threads = max(1, min(4, args.threads))
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    log_handle = open(os.path.join(args.out, "generate.log"), "w")

    def log(text):
        line = "%7.1f s  %s" % (time.time() - started, text)
        print(line, flush=True)
        log_handle.write(line + "\n")
        log_handle.flush()

    rng = random.Random(args.seed)
    model = Model(args.netlist, args.chains)
    circuits, levels, kinds = {}, {}, {}
    for label, burst, reset_launch in CIRCUITS:
        circuit = model.build_burst([tuple(edge) for edge in BURSTS[burst]["edges"]], reset_launch)
        circuits[label] = circuit
        levels[label] = levelize(circuit)
        kinds[label] = (burst, reset_launch)
        log("circuit %s: %d nodes, %d inputs, %d observed, depth %d" % (
            label, len(circuit.op), len(circuit.inputs), len(circuit.observe), max(levels[label][1])))
    names = [name for name, node in circuits["core"].inputs]
    assert all([name for name, node in circuit.inputs] == names for circuit in circuits.values())
    width = len(names)
    input_index = {name: index for index, name in enumerate(names)}

    # fixed bits of every pattern: reset pads high, synchronizer stages as the burst needs
    fixed_bits = {}
    for label, circuit in circuits.items():
        bits = {input_index["P" + port]: 1 for port in RESET_PORTS if "P" + port in input_index}
        for flop, value in circuit.fixed_loads.items():
            bits[input_index["L%d.%d" % model.chain_position[flop]]] = value
        fixed_bits[label] = bits

    faults = read_faults(args.faults)
    if args.fault_limit:
        faults = faults[::args.fault_limit]
    by_id = {fault["id"]: fault for fault in faults}
    rows = {}
    targets = []
    for fault in faults:
        if fault["site"] in SCAN_PATH:
            rows[fault["id"]] = ("scan_path", "static in operation", "-", "-")
        else:
            targets.append(fault)
    log("%d faults, %d on the scan path, %d targeted" % (len(faults), len(faults) - len(targets), len(targets)))

    # sites in frames 0 and 1 of each circuit
    records = {label: {} for label in circuits}
    kind_of = {}
    for fault in targets:
        key = (fault["instance"], fault["pin"])
        pulse = key in circuits["aligned"].pulse_sites
        kind_of[fault["id"]] = (2 if pulse else 0) + fault["stuck"]
        for label, circuit in circuits.items():
            first = circuit.frame_sites[0].get(key)
            second = circuit.frame_sites[1].get(key)
            if first is not None and second is not None:
                assert first[0] != second[0], key
                records[label][fault["id"]] = (first, second, kind_of[fault["id"]])
    no_site = [fault for fault in targets if fault["id"] not in records["aligned"]]
    for fault in no_site:
        rows[fault["id"]] = no_site_class(model, fault["instance"], fault["pin"]) + ("-", "-")
    log("%d faults without a site in the burst model (%s)" % (len(no_site), ", ".join(sorted(set(
        "%s/%s" % (fault["cell"], fault["pin"]) for fault in no_site)))))

    # structural classes from the tie cells alone, on the aligned burst (which has every path of the others)
    aligned = circuits["aligned"]
    order, level, readers = levels["aligned"]
    ties = tie_values(aligned, order)
    observed = [node for node, guard, label in aligned.observe]
    anywhere = reach(aligned, order, readers, None, observed + aligned.pads)
    tie_live = reach(aligned, order, readers, ties, observed + aligned.pads)
    for fault in targets:
        if fault["id"] in rows:
            continue
        first, second, kind = records["aligned"][fault["id"]]
        starts = [first, second] if kind == 2 else [second]
        if kind < 2 and site_value(aligned, ties, second) is not None:
            rows[fault["id"]] = ("tied", "tie constant", "-", "-")
        elif not any(anywhere[site[0]] for site in starts):
            rows[fault["id"]] = ("unused", "no path", "-", "-")
        elif not any(site_live(aligned, ties, tie_live, site) for site in starts):
            rows[fault["id"]] = ("blocked", "tie constants", "-", "-")
    log("structural: %s" % ", ".join("%s %d" % item for item in sorted(Counter(
        row[0] for row in rows.values()).items())))

    # burst constants: where each fault can launch and reach an unloaded flop
    candidates = defaultdict(list)
    launch_anywhere, pads_anywhere = set(), set()
    moves = defaultdict(set)
    for label, circuit in circuits.items():
        order, level, readers = levels[label]
        values = tie_values(circuit, order, modes=True)
        observed = [node for node, guard, name in circuit.observe]
        live = reach(circuit, order, readers, values, observed)
        pad_live = reach(circuit, order, readers, values, circuit.pads)
        changing = moving(model, circuit, values, readers)
        for fault_id, (first, second, kind) in records[label].items():
            if fault_id in rows:
                continue
            if not can_launch(kind, site_value(circuit, values, first), site_value(circuit, values, second)):
                continue
            if kind < 2 and not changing[second[0] if second[1] < 0 else circuit.fanin[second[0]][second[1]]]:
                continue
            moves[label].add(fault_id)
            launch_anywhere.add(fault_id)
            starts = [first, second] if kind == 2 else [second]
            if any(site_live(circuit, values, live, site) for site in starts):
                candidates[fault_id].append(label)
            elif any(site_live(circuit, values, pad_live, site) for site in starts):
                pads_anywhere.add(fault_id)
    for fault in targets:
        fault_id = fault["id"]
        if fault_id in rows or candidates[fault_id]:
            continue
        if fault_id not in launch_anywhere:
            rows[fault_id] = ("atpg_untestable", "no launch", "-", "-")
        elif fault_id in pads_anywhere:
            rows[fault_id] = ("atpg_untestable", "pads only", "-", "-")
        else:
            rows[fault_id] = ("atpg_untestable", "no solution", "-", "-")
    active = [fault["id"] for fault in targets if fault["id"] not in rows]
    log("burst constants: %s; %d faults left to target" % (", ".join("%s %d" % item for item in sorted(Counter(
        row[1] for row in rows.values() if row[0] == "atpg_untestable").items())), len(active)))
    log("candidate circuits: %s" % ", ".join("%s %d" % (label, sum(1 for f in active if label in candidates[f]))
                                             for label in circuits))

    # compiled circuits for the fault simulator
    simulators = {}
    listed = {}
    for label, circuit in circuits.items():
        listed[label] = set(f for f in active if label in candidates[f])
        path = os.path.join(args.out, "circuit_%s.txt" % label)
        circuit.write_transition(path, [(f,) + tuple(records[label][f][2:]) + tuple(records[label][f][:2])
                                        for f in sorted(listed[label])])
        simulators[label] = BurstSimulator(args.fsim, path, threads, work)

    # BIST controller cubes that hold bist_en through the burst: idle at 0, running at 1
    bist_en, neighbour = model.bist_flops()
    bist_index = input_index["L%d.%d" % model.chain_position[bist_en]] if bist_en in model.chain_position else None
    bist_cubes = {}
    for label, circuit in circuits.items():
        order, level, readers = levels[label]
        searcher = Searcher(circuit, level, readers, constraints=circuit.changes)
        bist_cubes[label] = {}
        if bist_en in circuit.load:
            for value in (0, 1):
                cube = searcher.constraint_cube({circuit.load[bist_en]: value})
                if cube is not None:
                    bist_cubes[label][value] = cube
            log("%s: bist_en held at %s, cubes of %s bits" % (label, sorted(bist_cubes[label]), [
                len(cube) for value, cube in sorted(bist_cubes[label].items())]))
            if 0 not in bist_cubes[label]:
                raise SystemExit("%s: no load holds bist_en at 0 through the burst" % label)
        else:
            bist_cubes[label][0] = {}

    def base_bits(label, bist_value):
        bits = list(format(rng.getrandbits(width), "0%db" % width))
        for index, bit in bist_cubes[label][bist_value].items():
            bits[index] = "1" if bit else "0"
        return bits

    def finish(bits, label, cube=None):
        for index, bit in (cube or {}).items():
            bits[index] = "1" if bit else "0"
        for index, bit in fixed_bits[label].items():
            bits[index] = "1" if bit else "0"
        return "".join(bits)

    def random_pattern(label):
        value = 1 if 1 in bist_cubes[label] and rng.random() < 0.25 else 0
        return finish(base_bits(label, value), label)

    detected = {}
    patterns = []          # {"bits", "label", "route"}
    remaining = set(active)
    launched = defaultdict(set)
    seen_possible = set()

    def record(new):
        for fault_id, pattern in new.items():
            if fault_id in remaining:
                remaining.discard(fault_id)
                detected[fault_id] = pattern

    # random fill, round by round over the circuits
    log("random fill, seed %d" % args.seed)
    quiet = Counter()
    stopped = set()
    drawn = Counter()
    mix = {label: 64 for label in RANDOM_MIX} if args.early else RANDOM_MIX
    rounds = (args.early + 63) // 64 if args.early else args.random_rounds
    for round_index in range(rounds):
        for label, size in mix.items():
            if label in stopped:
                continue
            select = sorted(remaining & listed[label])
            if not select and not args.early:
                stopped.add(label)
                continue
            block = [random_pattern(label) for _ in range(size)]
            simulators[label].select(select)
            new, maybe, launches = simulators[label].simulate(block, 0)
            launched[label].update(launches)
            launched[label].update(new)
            seen_possible.update(maybe)
            useful = list(range(size)) if args.early else sorted(set(new.values()))
            drawn[label] += size
            base = len(patterns)
            renumber = {index: base + k for k, index in enumerate(useful)}
            for index in useful:
                patterns.append({"bits": block[index], "label": label, "route": "random"})
            record({f: renumber[p] for f, p in new.items()})
            log("random %s round %d: %d detected with %d of %d patterns, %d left" % (
                label, round_index, len(new), len(useful), size, len(remaining)))
            if len(new) * 1024 < args.random_yield * size and not args.early:
                quiet[label] += 1
                if quiet[label] >= 2:
                    stopped.add(label)
            else:
                quiet[label] = 0
        if len(stopped) == len(mix):
            break

    # search in the fault's cone, circuit by circuit: first where random fill launched it
    outcome = defaultdict(dict)
    searched = Counter()
    if not args.early:
        for label, circuit in circuits.items():
            order, level, readers = levels[label]
            # The long bursts keep BIST_EN by the idle controller cube, which costs the solver far
            # less than the four frames of the controller, so their no-solution proves nothing.
            if label in LONG:
                fixed = {index: (circuit.inputs[index][1], bit) for index, bit in bist_cubes[label][0].items()}
                constraints = []
            else:
                fixed, constraints = {}, circuit.changes
            SEARCHERS[label] = (Searcher(circuit, level, readers, constraints=constraints, max_nodes=args.nodes),
                                records[label], fixed)
        queue_all = sorted(remaining)
        if args.limit:
            queue_all = queue_all[:args.limit]
        log("search: %d faults left after random fill, %d searched" % (len(remaining), len(queue_all)))
        pool = multiprocessing.get_context("fork").Pool(threads)
        around_macros = macro_cone(model)

        # Long bursts first take what a core burst cannot launch (paths from the sys domain),
        # then the logic around the macros, then what their random fill launched.
        def long_rank(fault_id, label):
            if fault_id not in moves["core"] and fault_id not in moves["core_reset"]:
                return 0
            if by_id[fault_id]["instance"] in around_macros:
                return 1
            return 2 if fault_id in launched[label] else 3
        for label in SEARCH_ORDER:
            queue = [f for f in queue_all if f in remaining and label in candidates[f]]
            budget = args.budget
            if label in LONG:
                queue.sort(key=lambda f: (long_rank(f, label), f))
                log("%s queue by rank: %s" % (label, dict(sorted(Counter(long_rank(f, label) for f in queue).items()))))
                queue = sorted(queue[:args.long_limit if label == "aligned" else args.long_reset_limit])
                budget = args.long_budget
            if not queue:
                continue
            log("search %s: %d faults, %d conflicts each" % (label, len(queue), budget))
            run_search(label, queue, budget, args, pool, simulators[label], circuits[label], outcome, searched,
                       remaining, patterns, record, bist_cubes, bist_index, base_bits, finish, width, log)
        pool.close()
        pool.join()

    # final fault simulation in circuit order, then reverse-order compaction
    order_of = {label: k for k, (label, burst, reset_launch) in enumerate(CIRCUITS)}
    patterns.sort(key=lambda pattern: order_of[pattern["label"]])
    pending = sorted(active)

    def forward(patterns):
        detected, possible = {}, {}
        offset = 0
        for label in circuits:
            group = [p for p in patterns if p["label"] == label]
            if group:
                simulators[label].select([f for f in pending if f not in detected and f in listed[label]])
                new, maybe, launches = simulators[label].simulate([p["bits"] for p in group], offset)
                detected.update(new)
                for fault_id, pattern in maybe.items():
                    possible.setdefault(fault_id, pattern)
            offset += len(group)
        return detected, possible

    final_detected, final_possible = forward(patterns)
    log("forward simulation: %d patterns detect %d faults" % (len(patterns), len(final_detected)))
    if not args.early:
        keep = set()
        left = set(final_detected)
        for label in reversed(list(circuits)):
            indices = [k for k, p in enumerate(patterns) if p["label"] == label][::-1]
            if not indices:
                continue
            simulators[label].select(sorted(left & listed[label]))
            new, maybe, launches = simulators[label].simulate([patterns[k]["bits"] for k in indices], 0)
            left.difference_update(new)
            keep.update(indices[position] for position in set(new.values()))
        patterns = [pattern for k, pattern in enumerate(patterns) if k in keep]
        final_detected, final_possible = forward(patterns)
        log("reverse-order compaction: %d patterns kept, %d faults detected, %d lost" % (
            len(patterns), len(final_detected), len(left)))
        firsts = set(final_detected.values())
        keep = [index for index in range(len(patterns)) if index in firsts]
        renumber = {old: new for new, old in enumerate(keep)}
        patterns = [patterns[index] for index in keep]
        final_detected = {fault_id: renumber[p] for fault_id, p in final_detected.items()}
        final_possible = {fault_id: renumber.get(p, -1) for fault_id, p in final_possible.items()}

    # good machine: unload and the BIST_EN check of every pattern
    pattern_records = [None] * len(patterns)
    refused = 0
    for label, circuit in circuits.items():
        indices = [k for k, p in enumerate(patterns) if p["label"] == label]
        if not indices:
            continue
        rows_good = simulators[label].good([patterns[k]["bits"] for k in indices])
        observes = len(circuit.observe)
        labels = [name for node, guard, name in circuit.observe]
        burst, reset_launch = kinds[label]
        for k, row in zip(indices, rows_good):
            if any(value != "0" for value in row[observes:]):
                refused += 1
            values = dict(zip(labels, row))
            bits = patterns[k]["bits"]
            load = ["".join(bits[input_index["L%d.%d" % (chain, position)]] for position in range(len(flops)))
                    for chain, flops in enumerate(model.chains)]
            unload = ["".join(values["U%d.%d" % (chain, position)] for position in range(len(flops)))
                      for chain, flops in enumerate(model.chains)]
            pi = {port: int(bits[input_index["P" + port]]) for port in model.pi_names}
            pattern_records[k] = {"burst": burst, "route": patterns[k]["route"], "reset_launch": reset_launch,
                                  "load": load, "pi": pi, "unload": unload}
    for simulator in simulators.values():
        simulator.close()
    if refused:
        raise SystemExit("%d patterns change BIST_EN in the burst" % refused)

    # classes of the faults left
    for fault_id in active:
        if fault_id in final_detected:
            index = final_detected[fault_id]
            rows[fault_id] = ("detected", "-", "%s/%s" % (patterns[index]["route"], patterns[index]["label"]),
                              str(index))
            continue
        statuses = [outcome[fault_id].get(label) for label in candidates[fault_id]]
        route = "possible" if fault_id in final_possible or fault_id in seen_possible else "-"
        if statuses and all(status == "unsat" for status in statuses):
            rows[fault_id] = ("atpg_untestable", "no solution", route, "-")
        elif "abort" in statuses:
            rows[fault_id] = ("not_detected", "aborted", route, "-")
        elif "bounded" in statuses:
            rows[fault_id] = ("not_detected", "bist idle only", route, "-")
        elif "lost" in statuses or "sat" in statuses:
            rows[fault_id] = ("not_detected", "lost", route, "-")
        else:
            rows[fault_id] = ("not_detected", "not searched", route, "-")
    with open(args.netlist, "rb") as handle:
        netlist_hash = hashlib.sha256(handle.read()).hexdigest()
    run_seconds = round(time.time() - started, 1)
    with open(os.path.join(args.out, "patterns.json"), "w") as handle:
        json.dump({"kind": "transition", "netlist_sha256": netlist_hash, "seed": args.seed, "threads": threads,
                   "run_seconds": run_seconds, "chains": model.chains, "bursts": BURSTS,
                   "patterns": pattern_records}, handle)

    # The proof pass runs after patterns.json is written, so the set and its run time are the
    # generator's own whether or not the pass runs.
    proof_lines = []
    if args.proof_budget:
        proof_lines = prove(model, faults, rows, args.seed, threads, args.proof_budget, args.proof_sample,
                            args.proof_nodes, log, burst=circuits["core"])
        if proof_lines is None:
            raise SystemExit(1)
    write_detections(os.path.join(args.out, "detections.tsv"), faults, rows)
    extra = ["patterns %d (%s)" % (len(pattern_records), ", ".join(
                 "%s %d" % item for item in sorted(Counter(p["label"] for p in patterns).items()))),
             "search outcomes %s" % dict(sorted(searched.items()))]
    extra += proof_lines
    extra += ["run time %.1f s" % run_seconds, "seed %d" % args.seed, "threads %d" % threads]
    write_summary(os.path.join(args.out, "summary.txt"), rows, extra)
    log(open(os.path.join(args.out, "summary.txt")).read())


def write_detections(path, faults, rows):
    with open(path, "w") as handle:
        handle.write("id\ttransition\tclass\treason\troute\tpattern\n")
        for fault in faults:
            handle.write("%d\t%s\t%s\t%s\t%s\t%s\n" % ((fault["id"], "stf" if fault["stuck"] else "str")
                                                      + rows[fault["id"]]))


def write_summary(path, rows, extra):
    by_class = Counter(row[0] for row in rows.values())
    by_reason = Counter((row[0], row[1]) for row in rows.values() if row[1] != "-")
    by_route = Counter(row[2] for row in rows.values() if row[0] == "detected")
    undetectable = sum(by_class[name] for name in UNDETECTABLE)
    at_speed = len(rows) - by_class["scan_path"] - undetectable
    coverage = 100.0 * by_class["detected"] / max(1, at_speed)
    with open(path, "w") as handle:
        handle.write("transition faults %d\n" % len(rows))
        for name, count in sorted(by_class.items()):
            handle.write("class %-16s %d\n" % (name, count))
        for (name, reason), count in sorted(by_reason.items()):
            handle.write("reason %-16s %-20s %d\n" % (name, reason, count))
        for name, count in sorted(by_route.items()):
            handle.write("route %-28s %d\n" % (name, count))
        handle.write("possibly detected %d\n" % sum(1 for row in rows.values() if row[2] == "possible"))
        handle.write("test coverage %.3f %% (detected over all faults less scan_path, tied, unused, blocked and "
                     "redundant, %d)\n" % (coverage, at_speed))
        handle.write("fault coverage %.3f %%\n" % (100.0 * by_class["detected"] / max(1, len(rows))))
        for line in extra:
            handle.write(line + "\n")


# Proof pass: no launch and capture at speed

PROOF = {}


def prove_one(task):
    fault_id, budget, max_nodes = task
    searcher, records = PROOF["searcher"], PROOF["records"]
    first, second, kind = records[fault_id]
    status, reason, info = searcher.target_transition(first, second, kind, budget, want_cube=False,
                                                      max_nodes=max_nodes)
    if status == "abort":
        status = "abort " + reason
    return fault_id, status


def canary_faults(model, faults):
    """Faults that operation launches but no burst can: the D pins of the first flops behind each
    data input pad.

    The bursts hold every input pad, so none of these is ever detected and the detected sample
    cannot show a proof model that is narrower than operation at the pads."""
    by_pin = defaultdict(list)
    for fault in faults:
        by_pin[(fault["instance"], fault["pin"])].append(fault["id"])
    chosen = set()
    for net, port in sorted(model.pad_input.items(), key=lambda item: item[1]):
        if port in ("core_clk", "sys_clk", "test_mode", "scan_en"):
            continue
        seen, frontier, first = {net}, [net], None
        while frontier and first is None:
            following = []
            for current in frontier:
                for instance, pin in sorted(model.readers.get(current, []), key=str):
                    cell, pins = model.cells[instance]
                    if cell in FLOP_CELLS and pin == "D":
                        first = first or (instance, pin)
                        continue
                    if cell in FLOP_CELLS or cell not in model.liberty or instance in model.clock_cells:
                        continue
                    for out_pin, nets in pins.items():
                        if model.liberty[cell]["pins"].get(out_pin) == "output" and nets[0] not in seen:
                            seen.add(nets[0])
                            following.append(nets[0])
            frontier = following
        if first is not None:
            chosen.update(by_pin[first])
    return sorted(chosen)


def prove(model, faults, rows, seed, threads, budget, sample_size, max_nodes, log, burst=None,
          launch_pulse=True, sample_only=False, hold_pads=False):
    """Search the faults left in the proof model, two edges with everything free that runs at speed.

    No solution there makes a fault redundant. A seeded sample of detected faults must each find
    a solution first, or the model is wrong and the pass fails (returns None)."""
    started = time.time()
    proof = model.build_burst([(None, None), (None, None)], relaxed=True, launch_pulse=launch_pulse,
                              hold_pads=hold_pads)
    order, level, readers = levelize(proof)
    log("proof model: %d nodes, %d inputs, %d observed, depth %d%s%s" % (
        len(proof.op), len(proof.inputs), len(proof.observe), max(level),
        "" if launch_pulse else ", no pulse at the launch edge",
        ", input pads held over both frames" if hold_pads else ""))
    if burst is None:
        burst = model.build_burst([tuple(edge) for edge in BURSTS["core"]["edges"]])
    for frame in (0, 1):
        if set(burst.frame_sites[frame]) != set(proof.frame_sites[frame]):
            log("FAIL: the proof model's frame %d sites differ from the burst's" % frame)
            return None
    if burst.pulse_sites != proof.pulse_sites:
        log("FAIL: the proof model's clock pins differ from the burst's")
        return None

    records = {}
    for fault in faults:
        key = (fault["instance"], fault["pin"])
        first = proof.frame_sites[0].get(key)
        second = proof.frame_sites[1].get(key)
        if first is not None and second is not None:
            records[fault["id"]] = (first, second, (2 if key in proof.pulse_sites else 0) + fault["stuck"])
    PROOF["searcher"] = Searcher(proof, level, readers, max_nodes=max_nodes)
    PROOF["records"] = records
    pool = multiprocessing.get_context("fork").Pool(threads)

    # soundness: detected faults must have a solution, a seeded sample over all of them and at
    # least 30 of every route, and so must the canaries at the pads
    detected = sorted(f for f, row in rows.items() if row[0] == "detected" and f in records)
    draw = random.Random(seed)
    sample = set(draw.sample(detected, min(sample_size, len(detected))))
    by_route = defaultdict(list)
    for fault_id in detected:
        by_route[rows[fault_id][2]].append(fault_id)
    for route in sorted(by_route):
        members = by_route[route]
        sample.update(draw.sample(members, min(30, len(members))))
    canaries = [f for f in canary_faults(model, faults) if f in records]
    log("soundness sample: %d detected faults over %d routes, %d canaries at the input pads" % (
        len(sample), len(by_route), len(canaries)))
    sample = sorted(sample | set(canaries))
    if not detected or not canaries:
        log("FAIL: no detected fault or no canary to check the proof model on")
        pool.close()
        return None
    # The sample gets a far larger budget, since an abort there fails the pass like a missing
    # solution; the reset tree's cones are the largest.
    results = pool.map(prove_one, [(f, budget * 50, max_nodes) for f in sample], chunksize=4)
    retried = [f for f, status in results if status.startswith("abort")]
    if retried:
        again = dict(pool.map(prove_one, [(f, budget * 1000, max_nodes * 4) for f in retried], chunksize=1))
        log("soundness sample: %d aborted searches tried again, %s" % (
            len(retried), dict(sorted(Counter(again.values()).items()))))
        results = [(f, again.get(f, status)) for f, status in results]
    outcomes = Counter(status for f, status in results)
    wrong = [f for f, status in results if status != "sat"]
    log("soundness sample: %d faults, %s" % (len(sample), dict(sorted(outcomes.items()))))
    if wrong:
        log("FAIL: %d detected or canary faults have no solution in the proof model, first %s" % (
            len(wrong), ", ".join(["%d (%s)" % (f, status) for f, status in results if status != "sat"][:5])))
        pool.close()
        return None
    if sample_only:
        pool.close()
        return ["soundness sample %d faults (%d canaries at the input pads), all with a solution" % (
            len(sample), len(canaries))]

    # the faults left, unchanged unless proved
    # What the plan counts against the coverage stays out of the pass: faults that test_mode hides,
    # pins that never change in a burst or reach only pads, and the reset network (the reset tree
    # and every flop's RESET_B), which a burst reaches only through a release launch.
    by_fault = {fault["id"]: fault for fault in faults}
    kept = Counter()

    def searched(fault_id, row):
        fault = by_fault[fault_id]
        if fault["site"] == "hidden":
            kept["hidden"] += 1
        elif row[0] == "atpg_untestable" and row[1] in ("no launch", "pads only"):
            kept[row[1]] += 1
        elif fault["unit"] == "reset" or fault["pin"] == "RESET_B":
            kept["reset network"] += 1
        else:
            return True
        return False

    queue = sorted(f for f, row in rows.items()
                   if row[0] in ("not_detected", "atpg_untestable") and f in records and searched(f, row))
    log("proof pass leaves out %s" % ", ".join("%s %d" % item for item in sorted(kept.items())))
    log("proof pass: %d faults, %d conflicts each" % (len(queue), budget))
    statuses = Counter()
    step = 4096
    for start in range(0, len(queue), step):
        for fault_id, status in pool.map(prove_one, [(f, budget, max_nodes) for f in queue[start:start + step]],
                                         chunksize=8):
            statuses[status] += 1
            if status == "unsat":
                statuses["was " + rows[fault_id][1]] += 1
                rows[fault_id] = ("redundant", "no launch and capture at speed", "-", "-")
        log("proof pass: %d of %d, %s" % (min(start + step, len(queue)), len(queue), dict(sorted(statuses.items()))))
    pool.close()
    pool.join()
    proved = [f for f in queue if rows[f][0] == "redundant"]
    by_unit = Counter(by_fault[f]["unit"] for f in proved)
    by_pin = Counter("%s/%s" % (by_fault[f]["cell"], by_fault[f]["pin"]) for f in proved)
    log("redundant by unit: %s" % ", ".join("%s %d" % item for item in by_unit.most_common()))
    log("redundant by pin: %s" % ", ".join("%s %d" % item for item in by_pin.most_common()))
    aborted = sum(count for status, count in statuses.items() if status.startswith("abort"))
    return ["soundness sample %d faults (%d canaries at the input pads), all with a solution" % (
                len(sample), len(canaries)),
            "proof pass %d faults at %d conflicts: %d redundant, %d with a solution, %d aborted, %.1f s" % (
                len(queue), budget, statuses["unsat"], statuses["sat"], aborted, time.time() - started)]


def prove_existing(args):
    """The proof pass on a finished set: patterns.json copied, detections and summary updated."""
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    log_handle = open(os.path.join(args.out, "prove.log"), "w")

    def log(text):
        line = "%7.1f s  %s" % (time.time() - started, text)
        print(line, flush=True)
        log_handle.write(line + "\n")
        log_handle.flush()

    faults = read_faults(args.faults)
    rows = {}
    with open(os.path.join(args.input, "detections.tsv")) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["id", "transition", "class", "reason", "route", "pattern"]:
            log("FAIL: unexpected detections header")
            return 1
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                log("FAIL: unparsed detections line %r" % line)
                return 1
            rows[int(fields[0])] = tuple(fields[2:])
    if sorted(rows) != sorted(fault["id"] for fault in faults):
        log("FAIL: the detections and the fault list have different ids")
        return 1
    with open(os.path.join(args.input, "summary.txt")) as handle:
        summary = handle.read().splitlines()
    model = Model(args.netlist, args.chains)
    threads = max(1, min(4, args.threads))
    lines = prove(model, faults, rows, args.seed, threads, args.budget, args.sample, args.nodes, log,
                  launch_pulse=not args.drop_launch_pulse, sample_only=args.sample_only,
                  hold_pads=args.hold_pads)
    if lines is None:
        return 1
    if args.sample_only:
        log(lines[0])
        return 0
    if os.path.realpath(args.input) != os.path.realpath(args.out):
        shutil.copyfile(os.path.join(args.input, "patterns.json"), os.path.join(args.out, "patterns.json"))
    write_detections(os.path.join(args.out, "detections.tsv"), faults, rows)
    extra = [line for line in summary if line.startswith(("patterns ", "search outcomes "))] + lines
    extra += [line for line in summary if line.startswith(("run time ", "seed ", "threads "))]
    write_summary(os.path.join(args.out, "summary.txt"), rows, extra)
    log(open(os.path.join(args.out, "summary.txt")).read())
    return 0


def run_search(label, queue, budget, args, pool, simulator, circuit, outcome, searched, remaining, patterns, record,
               bist_cubes, bist_index, base_bits, finish, width, log):
    for start in range(0, len(queue), args.batch):
        batch = [fault_id for fault_id in queue[start:start + args.batch] if fault_id in remaining]
        results = pool.map(search_one, [(label, fault_id, budget, args.nodes) for fault_id in batch],
                           chunksize=4)
        slowest = max((r[4], r[0]) for r in results) if results else (0, -1)
        if slowest[0] > 20:
            log("slowest search %.1f s on fault %d" % slowest)
        cubes = []
        for fault_id, status, relaxed_cube, full_cube, seconds in results:
            searched[(label, status)] += 1
            outcome[fault_id][label] = status
            if status == "sat":
                cubes.append((fault_id, relaxed_cube, full_cube))

        # each cube alone, unknown elsewhere, must detect its fault
        checks = simulator.pairs([finish(["X"] * width, label, cube) for fault_id, cube, full in cubes],
                                 [fault_id for fault_id, cube, full in cubes]) if cubes else []
        retry = [(k, cubes[k]) for k, result in enumerate(checks) if result != "D"]
        if retry:
            again = simulator.pairs([finish(["X"] * width, label, full) for k, (fault_id, cube, full) in retry],
                                    [fault_id for k, (fault_id, cube, full) in retry])
            for (k, (fault_id, cube, full)), result in zip(retry, again):
                if result == "D":
                    cubes[k] = (fault_id, full, full)
                else:
                    cubes[k] = (fault_id, None, None)
                    outcome[fault_id][label] = "abort"
                    searched[(label, "mismatch")] += 1

        # merge compatible cubes, most specified first
        merged = []
        for fault_id, cube, full in sorted((c for c in cubes if c[1] is not None), key=lambda c: (-len(c[1]), c[0])):
            for entry in merged:
                assigned = entry["cube"]
                if all(assigned.get(index, value) == value for index, value in cube.items()):
                    assigned.update(cube)
                    entry["faults"].append(fault_id)
                    break
            else:
                merged.append({"cube": dict(cube), "faults": [fault_id]})
        block = []
        for entry in merged:
            cube = entry["cube"]
            value = cube.get(bist_index, 0) if bist_index is not None else 0
            block.append(finish(base_bits(label, value if value in bist_cubes[label] else 0), label, cube))

        # a filled pattern that moves BIST_EN is dropped
        if block:
            observes = len(circuit.observe)
            still = [row[observes:].strip("0") == "" for row in simulator.good(block)]
            searched[(label, "bist_en")] += still.count(False)
            for entry, keep in zip(merged, still):
                if not keep:
                    for fault_id in entry["faults"]:
                        outcome[fault_id][label] = "abort"
            block = [pattern for pattern, keep in zip(block, still) if keep]
        if block:
            simulator.select(sorted(remaining))
            new, maybe, launches = simulator.simulate(block, 0)
            useful = sorted(set(new.values()))
            base = len(patterns)
            renumber = {index: base + k for k, index in enumerate(useful)}
            for index in useful:
                patterns.append({"bits": block[index], "label": label, "route": "search"})
            record({f: renumber[p] for f, p in new.items()})
            for fault_id in (f for entry in merged for f in entry["faults"]):
                if fault_id in remaining:
                    outcome[fault_id][label] = "lost"
                    searched[(label, "lost")] += 1
        log("search %s: %d of %d, %d patterns, %d left, %s" % (
            label, min(start + args.batch, len(queue)), len(queue), len(patterns), len(remaining),
            dict(sorted((key[1], count) for key, count in searched.items() if key[0] == label))))


# Checks of the generator's output

def apply_mutation(document, spec_path):
    """Bad inputs: a flipped expected unload bit, or a synchronizer stage loaded wrong."""
    with open(spec_path) as handle:
        spec = json.load(handle)
    pattern = document["patterns"][spec["pattern"]]
    if spec["kind"] == "flip_unload":
        bits = list(pattern["unload"][spec["chain"]])
        position = next(k for k in range(spec["position"], len(bits)) if bits[k] in "01")
        bits[position] = "1" if bits[position] == "0" else "0"
        pattern["unload"][spec["chain"]] = "".join(bits)
    elif spec["kind"] == "flip_load":
        chain, position = next((chain, position) for chain, flops in enumerate(document["chains"])
                               for position, flop in enumerate(flops) if flop.startswith(spec["flop"]))
        bits = list(pattern["load"][chain])
        bits[position] = "1" if bits[position] == "0" else "0"
        pattern["load"][chain] = "".join(bits)
    else:
        raise ValueError("unknown mutation %s" % spec["kind"])
    return document


def check_patterns(args):
    """Load rules on every pattern, and the unload of a sample against the netlist reference."""
    with open(args.patterns) as handle:
        document = json.load(handle)
    if args.mutate:
        document = apply_mutation(document, args.mutate)
    model = Model(args.netlist, args.chains)
    with open(args.netlist, "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() != document["netlist_sha256"]:
            print("FAIL: patterns were made for another netlist")
            return 1
    if document["chains"] != model.chains:
        print("FAIL: chain order differs from the scan chain view")
        return 1
    patterns = document["patterns"]
    if not patterns:
        print("FAIL: no patterns")
        return 1
    failures = 0
    stages = model.synchronizers()
    bist_en, neighbour = model.bist_flops()

    def loaded(pattern, flop):
        chain, position = model.chain_position[flop]
        return pattern["load"][chain][position]
    for index, pattern in enumerate(patterns):
        problems = []
        if pattern["burst"] not in BURSTS or pattern["reset_launch"] not in ("", "core", "sys"):
            problems.append("unknown burst %s / %s" % (pattern["burst"], pattern["reset_launch"]))
        for domain, (stage1, stage2) in sorted(stages.items()):
            expected = "0" if pattern["reset_launch"] == domain else "1"
            if loaded(pattern, stage1) != "1" or loaded(pattern, stage2) != expected:
                problems.append("%s synchronizer loaded %s%s, expected 1%s" % (
                    domain, loaded(pattern, stage1), loaded(pattern, stage2), expected))
        for port in RESET_PORTS:
            if pattern["pi"].get(port) != 1:
                problems.append("%s at %s" % (port, pattern["pi"].get(port)))
        if neighbour is not None and loaded(pattern, bist_en) != loaded(pattern, neighbour):
            problems.append("bist_en loaded %s beside %s %s" % (loaded(pattern, bist_en), neighbour,
                                                                 loaded(pattern, neighbour)))
        if problems:
            failures += 1
            print("FAIL: pattern %d: %s" % (index, "; ".join(problems)))

    reference = Reference(model)
    sample = set()
    for burst in BURSTS:
        for reset_launch in ("", "core", "sys"):
            sample.update([k for k, p in enumerate(patterns)
                           if p["burst"] == burst and p["reset_launch"] == reset_launch][:args.sample])
    if args.mutate:
        with open(args.mutate) as handle:
            sample.add(json.load(handle)["pattern"])
    for index in sorted(sample):
        pattern = patterns[index]
        load = {}
        for chain, flops in enumerate(model.chains):
            for k, flop in enumerate(flops):
                load[flop] = int(pattern["load"][chain][k])
        edges = [tuple(edge) for edge in document["bursts"][pattern["burst"]]["edges"]]
        state = reference.simulate_burst(load, pattern["pi"], edges)
        bad = []
        unknown = 0
        for chain, flops in enumerate(model.chains):
            for k, flop in enumerate(flops):
                expected = pattern["unload"][chain][k]
                value = state[flop]
                if expected == "X":
                    unknown += 1
                    continue
                if value is None or str(value) != expected:
                    bad.append("unload %s expected %s reference %s" % (flop, expected,
                                                                       "X" if value is None else value))
        if bad:
            failures += 1
            print("FAIL: pattern %d (%s%s): %d differences, first %s" % (
                index, pattern["burst"], "+reset " + pattern["reset_launch"] if pattern["reset_launch"] else "",
                len(bad), "; ".join(bad[:3])))
        else:
            print("pattern %d (%s%s): unload agrees, %d X expected" % (
                index, pattern["burst"], "+reset " + pattern["reset_launch"] if pattern["reset_launch"] else "",
                unknown))
    print("%d patterns checked by rule, %d by the reference simulation, %d failing" % (
        len(patterns), len(sample), failures))
    return 1 if failures else 0


def check_repeat(args):
    """Two runs with the same seed and threads: the same patterns and classes, run time aside."""
    documents = []
    for path in (args.patterns, args.other):
        with open(path) as handle:
            document = json.load(handle)
        document.pop("run_seconds", None)
        documents.append(document)
    if args.mutate:
        documents[1] = apply_mutation(documents[1], args.mutate)
    failures = 0
    if documents[0] != documents[1]:
        differing = [k for k, (a, b) in enumerate(zip(documents[0]["patterns"], documents[1]["patterns"])) if a != b]
        print("FAIL: the pattern sets differ (%d and %d patterns, first differing pattern %s)" % (
            len(documents[0]["patterns"]), len(documents[1]["patterns"]), differing[:1]))
        failures += 1
    tables = []
    for path in (args.patterns, args.other):
        with open(os.path.join(os.path.dirname(path), "detections.tsv"), "rb") as handle:
            tables.append(handle.read())
    if tables[0] != tables[1]:
        print("FAIL: the fault classes differ")
        failures += 1
    print("%s against %s: %s" % (args.patterns, args.other, "different" if failures else "the same"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "prove":
        prover = argparse.ArgumentParser(prog="transition.py prove")
        prover.add_argument("--input", required=True, help="folder of the generator's set")
        prover.add_argument("--out", required=True)
        prover.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
        prover.add_argument("--chains", default="build/chains/scan_chains.csv")
        prover.add_argument("--faults", default="build/faults/faults.tsv")
        prover.add_argument("--seed", type=int, default=2301)
        prover.add_argument("--threads", type=int, default=4)
        prover.add_argument("--budget", type=int, default=2000, help="conflicts per proof search")
        prover.add_argument("--sample", type=int, default=300, help="detected faults checked in the proof model")
        prover.add_argument("--nodes", type=int, default=600000, help="size limit of a proof search")
        prover.add_argument("--sample-only", action="store_true", help="the soundness check alone")
        prover.add_argument("--drop-launch-pulse", action="store_true",
                            help="bad input: both pads held low at the launch edge")
        prover.add_argument("--hold-pads", action="store_true",
                            help="bad input: each data pad held at one value over both frames")
        sys.exit(prove_existing(prover.parse_args(sys.argv[2:])))
    if len(sys.argv) > 1 and sys.argv[1] == "check":
        checker = argparse.ArgumentParser(prog="transition.py check")
        checker.add_argument("what", choices=("patterns", "repeat"))
        checker.add_argument("--other", help="the second run's patterns.json, for repeat")
        checker.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
        checker.add_argument("--chains", default="build/chains/scan_chains.csv")
        checker.add_argument("--patterns", default="build/transition/patterns.json")
        checker.add_argument("--sample", type=int, default=2, help="patterns of each burst kind simulated")
        checker.add_argument("--mutate", help="bad-input spec applied before the check")
        options = checker.parse_args(sys.argv[2:])
        checks = {"patterns": check_patterns, "repeat": check_repeat}
        sys.exit(checks[options.what](options))
    main()
