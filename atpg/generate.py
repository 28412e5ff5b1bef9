#!/usr/bin/env python3
# Stuck-at capture pattern generator for the routed netlist
import argparse
import hashlib
import json
import multiprocessing
import os
import random
import subprocess
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import model as model_module  # noqa: E402
from model import (AND, BUF, CONST0, CONST1, CONSTX, INPUT, MUX, NAND, NOR, NOT, OR, XNOR, XOR,  # noqa: E402
                   GATE_CELL, FLOP_CELLS, Model, Reference, levelize)
from search import Searcher  # noqa: E402

TARGET_SITES = ("logic", "tie", "hidden", "scan_enable")


class FaultSimulator:
    """One fsim process on one compiled circuit, driven over a pipe."""

    def __init__(self, binary, circuit_path, threads, work):
        self.work = work
        self.process = subprocess.Popen([binary, circuit_path, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        banner = self.process.stdout.readline().split()
        if not banner or banner[0] != "ready":
            raise RuntimeError("fsim did not start on %s" % circuit_path)
        self.calls = 0

    def _command(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()
        reply = self.process.stdout.readline().split()
        if not reply or reply[0] != "ok":
            raise RuntimeError("fsim failed on '%s': %s" % (text, reply))
        return reply

    def _file(self, name):
        self.calls += 1
        return os.path.join(self.work, "%s_%d_%d.txt" % (name, os.getpid(), self.calls))

    def select(self, fault_ids):
        path = self._file("select")
        with open(path, "w") as handle:
            handle.write("\n".join(map(str, fault_ids)) + "\n")
        self._command("select %s" % path)
        os.remove(path)

    def simulate(self, patterns, first=0, drop=True):
        source, result = self._file("patterns"), self._file("detect")
        with open(source, "w") as handle:
            handle.write("\n".join(patterns) + "\n")
        self._command("%s %s %s %d" % ("sim" if drop else "simkeep", source, result, first))
        detected, possible = {}, {}
        with open(result) as handle:
            for line in handle:
                fault_id, pattern, kind = line.split()
                (detected if kind == "D" else possible)[int(fault_id)] = int(pattern)
        os.remove(source)
        os.remove(result)
        return detected, possible

    def good(self, patterns):
        source, result = self._file("patterns"), self._file("good")
        with open(source, "w") as handle:
            handle.write("\n".join(patterns) + "\n")
        self._command("good %s %s" % (source, result))
        with open(result) as handle:
            rows = [line.rstrip("\n") for line in handle]
        os.remove(source)
        os.remove(result)
        return rows

    def pairs(self, patterns, fault_ids):
        source, ids, result = self._file("patterns"), self._file("ids"), self._file("pairs")
        with open(source, "w") as handle:
            handle.write("\n".join(patterns) + "\n")
        with open(ids, "w") as handle:
            handle.write("\n".join(map(str, fault_ids)) + "\n")
        self._command("pairs %s %s %s" % (source, ids, result))
        with open(result) as handle:
            rows = [line.strip() for line in handle]
        for path in (source, ids, result):
            os.remove(path)
        return rows

    def close(self):
        self.process.stdin.write("quit\n")
        self.process.stdin.flush()
        self.process.wait()


def read_faults(path):
    faults = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["id", "instance", "cell", "pin", "direction", "stuck", "unit", "site"]:
            raise ValueError("unexpected fault list header in %s" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError("unparsed fault line: %r" % line)
            faults.append({"id": int(fields[0]), "instance": fields[1], "cell": fields[2], "pin": fields[3],
                           "stuck": int(fields[5]), "unit": fields[6], "site": fields[7]})
    return faults


# Structural classes

def tie_values(circuit, order, modes=False):
    """Good values fixed by tie cells alone, or by the ties and the test mode constants."""
    values = [None] * len(circuit.op)
    for node in order:
        op = circuit.op[node]
        if op in (CONST0, CONST1):
            values[node] = (1 if op == CONST1 else 0) if circuit.tie[node] or modes else None
        elif op in (CONSTX, INPUT):
            values[node] = None
        else:
            values[node] = evaluate([values[source] for source in circuit.fanin[node]], op)
    return values


def evaluate(inputs, op):
    if op == BUF:
        return inputs[0]
    if op == NOT:
        return None if inputs[0] is None else 1 - inputs[0]
    if op in (AND, NAND):
        if 0 in inputs:
            out = 0
        elif None in inputs:
            out = None
        else:
            out = 1
        return out if op == AND or out is None else 1 - out
    if op in (OR, NOR):
        if 1 in inputs:
            out = 1
        elif None in inputs:
            out = None
        else:
            out = 0
        return out if op == OR or out is None else 1 - out
    if op in (XOR, XNOR):
        if None in inputs:
            return None
        out = 0
        for value in inputs:
            out ^= value
        return out if op == XOR else 1 - out
    if op == MUX:
        select, low, high = inputs
        if select == 0:
            return low
        if select == 1:
            return high
        return low if low is not None and low == high else None
    if op == CONST0:
        return 0
    if op == CONST1:
        return 1
    return None


def structural_classes(circuit, order, readers, faults):
    values = tie_values(circuit, order)
    observed = set(node for node, guard, label in circuit.observe)
    reach = bytearray(len(circuit.op))
    live = bytearray(len(circuit.op))
    for node in observed:
        reach[node] = 1
        live[node] = 1
    for node in reversed(order):
        if reach[node] and live[node]:
            continue
        for reader in readers[node]:
            if reach[reader]:
                reach[node] = 1
            if live[reader] and passes(circuit, values, reader, node):
                live[node] = 1
    classes = {}
    for fault in faults:
        sites = circuit.sites.get((fault["instance"], fault["pin"]))
        if not sites:
            continue
        node, slot = sites[0]
        site_value = values[node] if slot < 0 else values[circuit.fanin[node][slot]]
        if site_value == fault["stuck"]:
            classes[fault["id"]] = "tied"
            continue
        if not any(reach[node] for node, slot in sites):
            classes[fault["id"]] = "unused"
            continue
        open_path = False
        for node, slot in sites:
            if slot < 0:
                open_path = open_path or bool(live[node])
            elif live[node] and slot_passes(circuit, values, node, slot):
                open_path = True
        if not open_path:
            classes[fault["id"]] = "blocked"
    return classes


def slot_passes(circuit, values, node, slot):
    inputs = [values[source] for source in circuit.fanin[node]]
    results = set()
    for forced in (0, 1):
        inputs[slot] = forced
        results.add(evaluate(inputs, circuit.op[node]))
    return len(results) > 1 or None in results


def passes(circuit, values, reader, node):
    return any(slot_passes(circuit, values, reader, slot)
               for slot, source in enumerate(circuit.fanin[reader]) if source == node)


def gate_cone(model):
    """Instances on a clock gate or in the combinational fan-in of a gate's GATE pin."""
    members = set()
    stack = []
    for name, cell, pins in model.netlist.instances:
        if cell == GATE_CELL:
            members.add(name)
            stack.append(pins["GATE"][0])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if driver is None:
            continue
        instance, pin = driver
        cell, pins = model.cells[instance]
        if cell not in model.liberty or cell in FLOP_CELLS or cell.startswith("sg13g2_tie"):
            if cell in FLOP_CELLS:
                members.add(instance)
            continue
        members.add(instance)
        for pin_name, nets in pins.items():
            if pin_name != pin and model.liberty[cell]["pins"].get(pin_name) == "input":
                stack.extend(nets)
    return members


# Search workers (forked, sharing the searchers)

SEARCHERS = {}


def search_one(task):
    key, fault_id, budget, max_nodes = task
    started = time.time()
    searcher, sites_of = SEARCHERS[key]
    sites, stuck = sites_of[fault_id]
    status, cube, info = searcher.target(sites, stuck, budget, want_cube=(key != "relaxed"), max_nodes=max_nodes)
    if status != "sat" or key == "relaxed":
        return fault_id, status, None, None, time.time() - started
    relaxed = searcher.relax(cube, info, sites)
    return fault_id, status, relaxed, cube, time.time() - started


def fill(cube, width, rng, base=None):
    bits = list(base) if base is not None else [rng.choice("01") for _ in range(width)]
    for index, value in cube.items():
        bits[index] = "1" if value else "0"
    return "".join(bits)


def x_fill(cube, width):
    bits = ["X"] * width
    for index, value in cube.items():
        bits[index] = "1" if value else "0"
    return "".join(bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
    parser.add_argument("--chains", default="build/views/scan_chains.csv")
    parser.add_argument("--faults", default="build/faults/faults.tsv")
    parser.add_argument("--out", default="build/atpg")
    parser.add_argument("--fsim", default="build/atpg/fsim")
    parser.add_argument("--seed", type=int, default=2101)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=20000, help="conflicts per search")
    parser.add_argument("--macro-budget", type=int, default=3000, help="conflicts per macro-route search")
    parser.add_argument("--macro-nodes", type=int, default=120000, help="size limit of a macro-route search")
    parser.add_argument("--retry-budget", type=int, default=20000, help="conflicts per retried macro search")
    parser.add_argument("--retry-nodes", type=int, default=250000, help="size limit of a retried macro search")
    parser.add_argument("--retry-count", type=int, default=300, help="aborted macro searches retried")
    parser.add_argument("--random-batches", type=int, default=64)
    parser.add_argument("--random-yield", type=int, default=64,
                        help="random fill stops after two blocks that detect fewer faults")
    parser.add_argument("--reset-share", type=float, default=0.125, help="random patterns with a reset pad low")
    parser.add_argument("--batch", type=int, default=512, help="faults per search batch")
    parser.add_argument("--frames", type=int, default=4, help="capture pulses of the macro route")
    parser.add_argument("--limit", type=int, default=0, help="search at most this many faults (trials)")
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
    circuits = {"one": model.build(frames=1), "macro": model.build(frames=args.frames),
                "relaxed": model.build(frames=1, relaxed=True)}
    levels = {}
    for key, circuit in circuits.items():
        order, level, readers = levelize(circuit)
        levels[key] = (order, level, readers)
        log("circuit %s: %d nodes, %d inputs, %d observed, depth %d" % (
            key, len(circuit.op), len(circuit.inputs), len(circuit.observe), max(level)))
    one, macro = circuits["one"], circuits["macro"]
    width = len(one.inputs)
    assert [name for name, node in one.inputs] == [name for name, node in macro.inputs]
    input_index = {name: index for index, (name, node) in enumerate(one.inputs)}

    faults = read_faults(args.faults)
    by_id = {fault["id"]: fault for fault in faults}
    targets = [fault for fault in faults if fault["site"] in TARGET_SITES]
    log("%d faults, %d in capture (%s)" % (len(faults), len(targets),
                                           ", ".join("%s %d" % item for item in sorted(Counter(
                                               fault["site"] for fault in targets).items()))))

    # structural classes on the macro-route circuit, where paths through the macros exist
    classes = structural_classes(macro, levels["macro"][0], levels["macro"][2], targets)
    for fault in targets:
        if fault["id"] in classes:
            continue
        if (fault["instance"], fault["pin"]) not in one.sites:
            cell, pins = model.cells[fault["instance"]]
            if fault["site"] == "hidden":
                classes[fault["id"]] = "hidden"
            elif cell in FLOP_CELLS and fault["pin"] == "CLK":
                reset_net = pins["RESET_B"][0]
                driver = model.driver.get(reset_net)
                tied_low = driver is not None and model.cells[driver[0]][0] == "sg13g2_tielo"
                classes[fault["id"]] = "blocked" if tied_low else "not_detected"
            else:
                classes[fault["id"]] = "not_detected"
    log("structural: %s" % ", ".join("%s %d" % item for item in sorted(Counter(classes.values()).items())))

    active = [fault for fault in targets if fault["id"] not in classes]
    gate_members = gate_cone(model)

    # compiled circuits for the fault simulator
    simulators = {}
    for key in ("one", "macro"):
        circuit = circuits[key]
        records = [(fault["id"], fault["stuck"], circuit.sites[(fault["instance"], fault["pin"])])
                   for fault in active]
        path = os.path.join(args.out, "circuit_%s.txt" % key)
        circuit.write(path, records)
        simulators[key] = FaultSimulator(args.fsim, path, threads, work)
    observe_labels = {key: [label for node, guard, label in circuits[key].observe] for key in circuits}

    # BIST controller cubes that hold bist_en through the window: idle at 0, running at 1
    bist_en, neighbour = model.bist_flops()
    constraint_searcher = {}
    for key in ("one", "macro"):
        circuit = circuits[key]
        order, level, readers = levels[key]
        constraint_searcher[key] = Searcher(circuit, level, readers, constraints=circuit.changes)
    bist_cubes = {0: {}, 1: {}}
    bist_index = None
    if bist_en in macro.load:
        for value in (0, 1):
            cube = constraint_searcher["macro"].constraint_cube({macro.load[bist_en]: value})
            bist_cubes[value] = cube
            log("bist_en held at %d: cube of %d bits" % (value, len(cube) if cube else -1))
        bist_index = input_index["L%d.%d" % model.chain_position[bist_en]]
    reset_ports = [input_index["P" + port] for port in ("core_rst_n", "sys_rst_n") if "P" + port in input_index]

    detected = {}
    patterns = []          # {"bits", "captures", "route", "origin"}
    remaining = set(fault["id"] for fault in active)

    def record(new):
        for fault_id, pattern in new.items():
            if fault_id in remaining:
                remaining.discard(fault_id)
                detected[fault_id] = pattern

    def random_pattern(reset_low=None):
        value = 1 if rng.random() < 0.25 else 0
        bits = [rng.choice("01") for _ in range(width)]
        if reset_low is not None:
            bits[reset_low] = "0"
            value = 0
        else:
            for index in reset_ports:
                bits[index] = "1"
        for index, bit in bist_cubes[value].items():
            bits[index] = "1" if bit else "0"
        return "".join(bits)

    # random fill
    log("random fill, seed %d" % args.seed)
    quiet = 0
    for batch in range(args.random_batches):
        block = []
        for _ in range(64 * 16):
            reset_low = None
            if reset_ports and rng.random() < args.reset_share:
                reset_low = rng.choice(reset_ports)
            block.append(random_pattern(reset_low))
        simulators["one"].select(sorted(remaining))
        new, maybe = simulators["one"].simulate(block, 0)
        useful = sorted(set(new.values()))
        base = len(patterns)
        renumber = {index: base + k for k, index in enumerate(useful)}
        for index in useful:
            patterns.append({"bits": block[index], "captures": 1, "route": "random"})
        record({f: renumber[p] for f, p in new.items()})
        log("random batch %d: %d detected with %d patterns, %d left" % (batch, len(new), len(useful), len(remaining)))
        if len(new) < args.random_yield:
            quiet += 1
            if quiet >= 2:
                break
        else:
            quiet = 0

    # search: one pulse, then the macro route, then the proof model
    relaxed = circuits["relaxed"]
    sites_of = {}
    for key in circuits:
        circuit = circuits[key]
        sites_of[key] = {fault["id"]: (circuit.sites[(fault["instance"], fault["pin"])], fault["stuck"])
                         for fault in active if (fault["instance"], fault["pin"]) in circuit.sites}
    for key in circuits:
        order, level, readers = levels[key]
        constraints = [] if key == "relaxed" else circuits[key].changes
        limit = args.macro_nodes if key == "macro" else 400000
        SEARCHERS[key] = (Searcher(circuits[key], level, readers, constraints=constraints, max_nodes=limit),
                          sites_of[key])

    # faults that the test mode constants never activate need no search in capture
    outcome = {}
    mode_values = tie_values(one, levels["one"][0], modes=True)
    for fault_id in sorted(remaining):
        sites, stuck = sites_of["one"][fault_id]
        if all((mode_values[node] if slot < 0 else mode_values[one.fanin[node][slot]]) == stuck
               for node, slot in sites):
            outcome[fault_id] = {"one": "unsat", "macro": "unsat"}
    queue_one = sorted(fault_id for fault_id in remaining if fault_id not in outcome)
    if args.limit:
        queue_one = queue_one[:args.limit]
    log("search: %d faults left after random fill, %d never activated in capture" % (len(queue_one), len(outcome)))
    pool = multiprocessing.get_context("fork").Pool(threads)
    to_macro, to_proof = [], []
    searched = Counter()

    def run_search(key, queue, captures, route_default, budget=args.budget, max_nodes=None, label=None):
        label = label or key
        for start in range(0, len(queue), args.batch):
            batch = [fault_id for fault_id in queue[start:start + args.batch] if fault_id in remaining]
            results = pool.map(search_one, [(key, fault_id, budget, max_nodes) for fault_id in batch], chunksize=4)
            cubes = []
            slowest = max((r[4], r[0]) for r in results) if results else (0, -1)
            if slowest[0] > 20:
                log("slowest search %.1f s on fault %d" % slowest)
            for fault_id, status, relaxed_cube, full_cube, seconds in results:
                searched[(label, status)] += 1
                if status == "sat":
                    cubes.append((fault_id, relaxed_cube, full_cube))
                else:
                    outcome.setdefault(fault_id, {})[key] = status
            # each cube alone, unknown elsewhere, must detect its fault
            simulator = simulators[key]
            checks = simulator.pairs([x_fill(relaxed_cube, width) for fault_id, relaxed_cube, full in cubes],
                                     [fault_id for fault_id, relaxed_cube, full in cubes]) if cubes else []
            retry = [(k, cubes[k]) for k, result in enumerate(checks) if result != "D"]
            if retry:
                again = simulator.pairs([x_fill(full, width) for k, (fault_id, relaxed_cube, full) in retry],
                                        [fault_id for k, (fault_id, relaxed_cube, full) in retry])
                for (k, (fault_id, relaxed_cube, full)), result in zip(retry, again):
                    if result == "D":
                        cubes[k] = (fault_id, full, full)
                    else:
                        cubes[k] = (fault_id, None, None)
                        outcome.setdefault(fault_id, {})[key] = "abort"
                        searched[(label, "mismatch")] += 1
            # merge compatible cubes, most specified first
            merged = []
            for fault_id, cube, full in sorted((c for c in cubes if c[1] is not None), key=lambda c: -len(c[1])):
                for entry in merged:
                    assigned = entry["cube"]
                    if all(assigned.get(index, value) == value for index, value in cube.items()):
                        assigned.update(cube)
                        entry["faults"].append(fault_id)
                        break
                else:
                    merged.append({"cube": dict(cube), "faults": [fault_id]})
            block = []
            routes = []
            for entry in merged:
                cube = entry["cube"]
                bits = [rng.choice("01") for _ in range(width)]
                for index in reset_ports:
                    bits[index] = "1"
                value = cube.get(bist_index, 0)
                # keep the BIST controller cube where the search left it free
                for index, bit in bist_cubes[value].items():
                    bits[index] = "1" if bit else "0"
                for index, bit in cube.items():
                    bits[index] = "1" if bit else "0"
                block.append("".join(bits))
                first_fault = entry["faults"][0]
                gate = by_id[first_fault]["instance"] in gate_members
                routes.append("gate" if gate and captures == 1 else route_default)
            if block:
                simulator.select(sorted(remaining))
                new, maybe = simulator.simulate(block, 0)
                useful = sorted(set(new.values()))
                base = len(patterns)
                renumber = {index: base + k for k, index in enumerate(useful)}
                for index in useful:
                    patterns.append({"bits": block[index], "captures": captures, "route": routes[index]})
                record({f: renumber[p] for f, p in new.items()})
                for fault_id in (f for entry in merged for f in entry["faults"]):
                    if fault_id in remaining:
                        outcome.setdefault(fault_id, {})[key] = "abort"
                        searched[(label, "lost")] += 1
            log("search %s: %d of %d, %d patterns, %d left, %s" % (
                key, min(start + args.batch, len(queue)), len(queue), len(patterns), len(remaining),
                dict(searched)))

    run_search("one", queue_one, 1, "search")

    # proof model for what one pulse did not detect: UNSAT there is redundant in every mode
    queue_proof = [fault_id for fault_id in sorted(remaining) if fault_id in sites_of["relaxed"]]
    log("proof model: %d faults" % len(queue_proof))
    proof = {}
    for start in range(0, len(queue_proof), args.batch):
        batch = queue_proof[start:start + args.batch]
        for fault_id, status, cube, full, seconds in pool.map(
                search_one, [("relaxed", f, args.budget * 5, None) for f in batch], chunksize=4):
            proof[fault_id] = status
            searched[("relaxed", status)] += 1
    log("proof model: %s" % dict(Counter(proof.values())))

    # macro route for the rest that the test mode constants can activate
    queue_macro = [fault_id for fault_id in queue_one if fault_id in remaining and fault_id in sites_of["macro"]
                   and proof.get(fault_id) != "unsat"]
    run_search("macro", queue_macro, args.frames, "macro", budget=args.macro_budget)

    # aborted macro searches again, with a larger budget and size limit
    queue_retry = [fault_id for fault_id in queue_macro if fault_id in remaining
                   and outcome.get(fault_id, {}).get("macro") == "abort"][:args.retry_count]
    log("macro retry: %d faults" % len(queue_retry))
    run_search("macro", queue_retry, args.frames, "macro", budget=args.retry_budget, max_nodes=args.retry_nodes,
               label="retry")
    pool.close()
    pool.join()

    # final fault simulation of the kept patterns, in order: one pulse first, then macro
    patterns.sort(key=lambda pattern: pattern["captures"])
    pending = sorted(fault["id"] for fault in active)

    def forward(patterns):
        detected, possible = {}, {}
        offset = 0
        for captures in sorted(set(p["captures"] for p in patterns)):
            group = [p for p in patterns if p["captures"] == captures]
            simulator = simulators["one" if captures == 1 else "macro"]
            simulator.select([f for f in pending if f not in detected])
            new, maybe = simulator.simulate([p["bits"] for p in group], offset)
            detected.update(new)
            for fault_id, pattern in maybe.items():
                possible.setdefault(fault_id, pattern)
            offset += len(group)
        return detected, possible

    final_detected, final_possible = forward(patterns)
    log("forward simulation: %d patterns detect %d faults" % (len(patterns), len(final_detected)))

    # Reverse-order compaction: the last patterns are the searched ones, which target few
    # faults each, so simulated first they take over most of what the early random
    # patterns found, and a pattern that detects nothing new in that order is dropped.
    keep = set()
    left = set(final_detected)
    offset = len(patterns)
    for captures in sorted(set(p["captures"] for p in patterns), reverse=True):
        indices = [k for k, p in enumerate(patterns) if p["captures"] == captures][::-1]
        simulator = simulators["one" if captures == 1 else "macro"]
        simulator.select(sorted(left))
        new, maybe = simulator.simulate([patterns[k]["bits"] for k in indices], 0)
        left.difference_update(new)
        keep.update(indices[position] for position in set(new.values()))
    patterns = [pattern for k, pattern in enumerate(patterns) if k in keep]
    final_detected, final_possible = forward(patterns)
    log("reverse-order compaction: %d patterns kept, %d faults detected, %d lost" % (
        len(patterns), len(final_detected), len(left)))

    # patterns that detect nothing first are dropped
    firsts = set(final_detected.values())
    keep = [index for index in range(len(patterns)) if index in firsts]
    renumber = {old: new for new, old in enumerate(keep)}
    patterns = [patterns[index] for index in keep]
    final_detected = {fault_id: renumber[p] for fault_id, p in final_detected.items()}
    final_possible = {fault_id: renumber.get(p, -1) for fault_id, p in final_possible.items()}

    # good machine: strobes, unload, and the BIST_EN check of every pattern
    good_rows = []
    for captures in sorted(set(p["captures"] for p in patterns)):
        key = "one" if captures == 1 else "macro"
        rows = simulators[key].good([p["bits"] for p in patterns if p["captures"] == captures])
        good_rows.extend(zip([p for p in patterns if p["captures"] == captures], [key] * len(rows), rows))
    for simulator in simulators.values():
        simulator.close()

    pattern_records = []
    refused = 0
    for pattern, key, row in good_rows:
        circuit = circuits[key]
        labels = observe_labels[key]
        values = dict(zip(labels, row))
        probes = row[len(labels):]
        if any(value != "0" for value in probes):
            refused += 1
        bits = pattern["bits"]
        load = []
        unload = []
        for chain, flops in enumerate(model.chains):
            load.append("".join(bits[input_index["L%d.%d" % (chain, position)]] for position in range(len(flops))))
            unload.append("".join(values["U%d.%d" % (chain, position)] for position in range(len(flops))))
        pi = {port: int(bits[input_index["P" + port]]) for port in model.pi_names}
        pi["sys_clk"] = 0
        strobes = []
        for frame in range(pattern["captures"]):
            strobe = {}
            for port in model.netlist.outputs:
                value = values["S%d.%s" % (frame, port)]
                enable = values.get("S%d.%s.en" % (frame, port), "1")
                strobe[port] = value if enable == "1" else "X"
            strobes.append(strobe)
        pattern_records.append({"route": pattern["route"], "captures": pattern["captures"], "load": load,
                                "pi": pi, "po": strobes, "unload": unload})
    if refused:
        raise SystemExit("%d patterns change BIST_EN in the capture window" % refused)

    # classes and routes
    rows = []
    counts = Counter()
    for fault in targets:
        fault_id = fault["id"]
        if fault_id in classes:
            rows.append((fault_id, classes[fault_id], "-", "-"))
        elif fault_id in final_detected:
            index = final_detected[fault_id]
            pattern = pattern_records[index]
            if fault["instance"] in gate_members:
                route = "gate"
            elif pattern["captures"] > 1:
                route = "macro"
            else:
                route = "search" if pattern["route"] == "gate" else pattern["route"]
            rows.append((fault_id, "detected", route, str(index)))
        else:
            status = outcome.get(fault_id, {})
            if fault["site"] == "hidden":
                fault_class = "hidden"
            elif proof.get(fault_id) == "unsat":
                fault_class = "redundant"
            elif proof.get(fault_id) == "sat" and status.get("one") == "unsat" and status.get("macro") == "unsat":
                fault_class = "atpg_untestable"
            else:
                fault_class = "not_detected"
            route = "possible" if fault_id in final_possible else "-"
            rows.append((fault_id, fault_class, route, "-"))
    for fault_id, fault_class, route, index in rows:
        counts[(fault_class, route)] += 1
    with open(os.path.join(args.out, "detections.tsv"), "w") as handle:
        handle.write("id\tclass\troute\tpattern\n")
        for row in sorted(rows):
            handle.write("%d\t%s\t%s\t%s\n" % row)

    with open(args.netlist, "rb") as handle:
        netlist_hash = hashlib.sha256(handle.read()).hexdigest()
    run_seconds = round(time.time() - started, 1)
    with open(os.path.join(args.out, "patterns.json"), "w") as handle:
        json.dump({"netlist_sha256": netlist_hash, "seed": args.seed, "threads": threads,
                   "run_seconds": run_seconds, "chains": model.chains,
                   "chain_test": {"load": [("0011" * (len(flops) // 4 + 1))[:len(flops)] for flops in model.chains]},
                   "patterns": pattern_records}, handle)

    by_class = Counter(row[1] for row in rows)
    by_route = Counter(row[2] for row in rows if row[1] == "detected")
    undetectable = sum(by_class[name] for name in ("tied", "unused", "blocked", "redundant"))
    coverage = 100.0 * by_class["detected"] / max(1, len(rows) - undetectable)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("capture faults %d\n" % len(rows))
        for name, count in sorted(by_class.items()):
            handle.write("class %-16s %d\n" % (name, count))
        for name, count in sorted(by_route.items()):
            handle.write("route %-16s %d\n" % (name, count))
        handle.write("possibly detected %d\n" % sum(1 for row in rows if row[2] == "possible"))
        handle.write("test coverage of capture faults %.3f %%\n" % coverage)
        handle.write("patterns %d (%s)\n" % (len(pattern_records), ", ".join(
            "%s %d" % item for item in sorted(Counter(p["route"] for p in pattern_records).items()))))
        handle.write("search outcomes %s\n" % dict(sorted(searched.items())))
        handle.write("run time %.1f s\nseed %d\nthreads %d\n" % (run_seconds, args.seed, threads))
    log(open(os.path.join(args.out, "summary.txt")).read())


# Checks of the generator's output

def apply_mutation(document, spec_path):
    """Bad inputs: a flipped expected bit, or a load that moves bist_en off its neighbour."""
    with open(spec_path) as handle:
        spec = json.load(handle)
    pattern = document["patterns"][spec["pattern"]]
    if spec["kind"] == "flip_unload":
        bits = list(pattern["unload"][spec["chain"]])
        position = next(k for k in range(spec["position"], len(bits)) if bits[k] in "01")
        bits[position] = "1" if bits[position] == "0" else "0"
        pattern["unload"][spec["chain"]] = "".join(bits)
    elif spec["kind"] == "flip_strobe":
        strobe = pattern["po"][0]
        port = next(p for p in sorted(strobe) if strobe[p] in "01")
        strobe[port] = "1" if strobe[port] == "0" else "0"
    elif spec["kind"] in ("flip_load", "flip_bist_neighbour"):
        if spec["kind"] == "flip_load":
            chain, position = spec["chain"], spec["position"]
        else:
            chain, position = next((chain, position + 1) for chain, flops in enumerate(document["chains"])
                                   for position, flop in enumerate(flops)
                                   if flop.startswith(spec["bist_en"] + "$"))
        bits = list(pattern["load"][chain])
        bits[position] = "1" if bits[position] == "0" else "0"
        pattern["load"][chain] = "".join(bits)
    else:
        raise ValueError("unknown mutation %s" % spec["kind"])
    return document


def check_patterns(args):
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
    failures = 0
    bist_en, neighbour = model.bist_flops()
    position = {flop: model.chain_position[flop] for flop in (bist_en, neighbour) if flop in model.chain_position}
    patterns = document["patterns"]
    if not patterns:
        print("FAIL: no patterns")
        return 1

    # BIST_EN rule on every pattern: neighbour loaded at bist_en's value, bist_en 0 under a reset
    for index, pattern in enumerate(patterns):
        if len(position) == 2:
            value = pattern["load"][position[bist_en][0]][position[bist_en][1]]
            next_value = pattern["load"][position[neighbour][0]][position[neighbour][1]]
            if value != next_value:
                print("FAIL: pattern %d loads bist_en %s beside %s %s" % (index, value, neighbour, next_value))
                failures += 1
            if value == "1" and 0 in (pattern["pi"].get("core_rst_n"), pattern["pi"].get("sys_rst_n")):
                print("FAIL: pattern %d holds a reset low with bist_en at 1" % index)
                failures += 1

    # good machine of a sample by the netlist reference, against the expected strobes and unload
    reference = Reference(model)
    sample = list(range(min(args.sample, len(patterns))))
    macro_patterns = [k for k, p in enumerate(patterns) if p["captures"] > 1][:max(1, args.sample // 4)]
    if args.mutate:
        with open(args.mutate) as handle:
            sample = sorted(set(sample + [json.load(handle)["pattern"]]))
    sample = sorted(set(sample + macro_patterns))
    for index in sample:
        pattern = patterns[index]
        load = {}
        for chain, flops in enumerate(model.chains):
            for k, flop in enumerate(flops):
                load[flop] = int(pattern["load"][chain][k])
        strobes, unload = reference.simulate(load, pattern["pi"], pattern["captures"])
        bad = []
        for frame, strobe in enumerate(strobes):
            for port, value in strobe.items():
                if pattern["po"][frame].get(port) != value:
                    bad.append("strobe %d %s expected %s reference %s" % (frame, port, pattern["po"][frame].get(port), value))
        for chain, flops in enumerate(model.chains):
            for k, flop in enumerate(flops):
                value = unload[flop]
                value = "X" if value is None else str(value)
                if pattern["unload"][chain][k] != value:
                    bad.append("unload %s expected %s reference %s" % (flop, pattern["unload"][chain][k], value))
        if len(position) == 2 and bist_en in unload:
            value = pattern["load"][position[bist_en][0]][position[bist_en][1]]
            if str(unload[bist_en]) != value:
                bad.append("bist_en changes in the capture window")
        if bad:
            failures += 1
            print("FAIL: pattern %d (%s, %d pulses): %d differences, first %s" % (
                index, pattern["route"], pattern["captures"], len(bad), "; ".join(bad[:3])))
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


def check_case(args):
    """Run the generator on a small hand netlist and compare the classes with the expected ones."""
    case = args.case
    out = os.path.join(args.out, "case_" + os.path.basename(os.path.normpath(case)))
    command = [sys.executable, os.path.abspath(__file__), "--netlist", os.path.join(case, "netlist.v"),
               "--chains", os.path.join(case, "chains.csv"), "--faults", os.path.join(case, "faults.tsv"),
               "--out", out, "--fsim", args.fsim, "--threads", "1", "--random-batches", "1"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        print("FAIL: the generator stopped on %s" % case)
        return 1
    found = {}
    with open(os.path.join(out, "detections.tsv")) as handle:
        handle.readline()
        for line in handle:
            fault_id, fault_class, route, pattern = line.split()
            found[int(fault_id)] = fault_class
    failures = 0
    with open(os.path.join(case, "expected.tsv")) as handle:
        handle.readline()
        for line in handle:
            fault_id, expected = line.split()
            if found.get(int(fault_id)) != expected:
                print("FAIL: fault %s classed %s, expected %s" % (fault_id, found.get(int(fault_id)), expected))
                failures += 1
    print("%s: %d faults compared, %d failing" % (case, len(found), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "check":
        checker = argparse.ArgumentParser(prog="generate.py check")
        checker.add_argument("what", choices=("patterns", "case", "repeat"))
        checker.add_argument("--other", help="the second run's patterns.json, for repeat")
        checker.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
        checker.add_argument("--chains", default="build/views/scan_chains.csv")
        checker.add_argument("--patterns", default="build/atpg/patterns.json")
        checker.add_argument("--sample", type=int, default=24)
        checker.add_argument("--mutate", help="bad-input spec applied before the check")
        checker.add_argument("--case", help="folder with netlist.v, chains.csv, faults.tsv, expected.tsv")
        checker.add_argument("--out", default="build/atpg/checks")
        checker.add_argument("--fsim", default="build/atpg/fsim")
        options = checker.parse_args(sys.argv[2:])
        os.makedirs(options.out, exist_ok=True)
        checks = {"patterns": check_patterns, "case": check_case, "repeat": check_repeat}
        sys.exit(checks[options.what](options))
    main()
