#!/usr/bin/env python3
"""Transition fault injection into the routed netlist, drawn by detection route, to check the claims of the
at-speed pattern set"""

import argparse
import collections
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_inject  # noqa: E402
from fault_inject import Netlist, bound_of, counted, read_faults, read_table, sample_sizes  # noqa: E402

NETLIST = "build/flow/results/ihp-sg13g2/aucuba/base/6_final.v"
CHAINS = "build/chains/scan_chains.csv"
FAULTS = "build/faults/faults.tsv"
DETECTIONS = "build/transition/detections.tsv"
PATTERNS = "build/transition/patterns.json"
WORK = "build/transition_injection"

TARGET = 0.85
BOUND = 0.01
UNDETECTABLE_SAMPLE = 30
INFORMATION_SAMPLE = 20
# An undetectable fault is replayed on every 400th transition pattern of
# each burst kind and one for information on every 800th, so that every
# kind is among them. A pattern takes about a second, so the whole block
# would take nearly two hours a fault.
UNDETECTABLE_STRIDE = 400
INFORMATION_STRIDE = 800

DETECTED = ("detected",)
UNDETECTABLE = ("tied", "unused", "blocked", "redundant")
OUTSIDE = ("scan_path",)
INFORMATION = ("atpg_untestable",)
INFORMATION_REASONS = ("no launch", "pads only")
CLASSES = DETECTED + UNDETECTABLE + OUTSIDE + ("atpg_untestable", "not_detected")
TRANSITIONS = {"str": 0, "stf": 1}

# How the netlist holds a fault in the period after the launch edge L.
# A data pin keeps its value from before edge L until edge L+1. A clock pin
# that is slow to rise loses edge L's pulse and pulses at edge L+1 where
# edge L or L+1 pulsed; slow to fall, it loses edge L+1's pulse where edge
# L pulsed.
INJECTIONS = {
    "hold_rise": "data pin slow to rise, value before edge L ANDed in until edge L+1",
    "hold_fall": "data pin slow to fall, value before edge L ORed in until edge L+1",
    "late_launch": "clock pin slow to rise, edge L's pulse moved to edge L+1",
    "lost_capture": "clock pin slow to fall, edge L+1's pulse lost where edge L pulsed",
}
# A wrong way, which only the refusal case asks for
WRONG = {"lost_launch": "clock pin slow to fall injected as a lost launch edge"}


def fail(message):
    print(f"TRANSITION INJECTION FAIL: {message}")
    sys.exit(1)


fault_inject.fail = fail


def injection_of(pulse, transition):
    """The generator's model of a fault as an injection: fsim's late() and the pulse rule"""
    if pulse:
        return "late_launch" if transition == "str" else "lost_capture"
    return "hold_rise" if transition == "str" else "hold_fall"


def pulse_sites(netlist, chains):
    """Pins that the generator models as pulses: the clock trees from the pads to the flops"""
    from model import Model
    from transition import BURSTS
    model = Model(netlist, chains)
    circuit = model.build_burst([tuple(edge) for edge in BURSTS["aligned"]["edges"]])
    return circuit.pulse_sites


# Classes

def read_classes(faults, path, partial=False):
    """Class, route and first detecting pattern of every fault, and the reasons and injections by id"""
    reasons, injections = {}, {}
    rows = read_table(path, ["id", "transition", "class", "reason", "route", "pattern"], "detection table")
    seen = set()
    for row in rows:
        try:
            key = int(row["id"])
        except ValueError:
            fail(f"{path}: unreadable fault id {row['id']!r}")
        if key not in faults:
            fail(f"{path}: fault {key} is not in the fault list")
        if key in seen:
            fail(f"{path}: fault {key} classed twice")
        seen.add(key)
        fault = faults[key]
        if TRANSITIONS.get(row["transition"]) != fault.stuck:
            fail(f"{path}: fault {key} is {row['transition']}, the fault list's row has stuck {fault.stuck}")
        if row["class"] not in CLASSES:
            fail(f"{path}: fault {key} has class {row['class']!r}, which the injection does not know")
        fault.fault_class = row["class"]
        fault.route = row["route"] if row["route"] != "-" else ""
        fault.pattern = row["pattern"] if row["pattern"] != "-" else ""
        reasons[key] = row["reason"]
        injections[key] = row.get("injection", "-")
        if fault.fault_class in DETECTED:
            if not fault.route or not re.fullmatch(r"\d+", fault.pattern):
                fail(f"{path}: detected fault {key} has route {row['route']!r} and pattern {row['pattern']!r}")
    if len(seen) != len(faults) and not partial:
        fail(f"{path} classes {len(seen)} of {len(faults)} faults")
    return len(seen), reasons, injections


# Draw

SAMPLE_COLUMNS = ["select", "id", "group", "instance", "cell", "pin", "direction", "transition", "unit", "site",
                  "class", "reason", "route", "pattern", "launch", "burst", "injection", "replay", "expect"]


def draw(args):
    if not 0.0 < args.bound < 1.0:
        fail(f"the bound is a fraction of the detections between 0 and 1, not {args.bound}")
    faults = read_faults(args.faults)
    for fault in faults.values():
        fault.fault_class = fault.route = fault.pattern = ""
    classed, reasons, injections = read_classes(faults, args.detections, args.partial)
    if not os.path.isfile(args.patterns):
        fail(f"no pattern set at {args.patterns}")
    with open(args.patterns) as handle:
        patterns = json.load(handle)["patterns"]
    netlist = Netlist(args.netlist)
    netlist.connect(faults)
    pulses = pulse_sites(args.netlist, args.chains)
    generator = random.Random(args.seed)

    counts = collections.Counter(fault.fault_class for fault in faults.values() if fault.fault_class)
    detected = [fault for fault in faults.values() if fault.fault_class in DETECTED]
    if not detected:
        fail(f"{args.detections} claims no detected fault")
    excluded = sum(counts[name] for name in UNDETECTABLE + OUTSIDE)
    coverage = len(detected) / (classed - excluded)

    routes = collections.defaultdict(list)
    for fault in detected:
        if int(fault.pattern) >= len(patterns):
            fail(f"fault {fault.id} names pattern {fault.pattern}, the set has {len(patterns)}")
        routes[fault.route].append(fault.id)
    counts_by_route = {route: len(ids) for route, ids in sorted(routes.items())}
    shares, sizes, _ = sample_sizes(counts_by_route, coverage, args.bound)
    planned = bound_of(shares, sizes)
    # A case's routes hold a few faults each and are drawn whole
    if planned > args.bound and not args.partial:
        fail(f"no sample of at most {fault_inject.SAMPLE_CAP} faults reaches a bound of {100 * args.bound:.3f}% "
             f"({100 * planned:.3f}% with {sum(sizes.values())})")

    entries = []

    def entry(fault, group, replay, expect):
        pulse = (fault.instance, fault.pin) in pulses
        transition = "str" if fault.stuck == 0 else "stf"
        injection = injection_of(pulse, transition)
        asked = injections.get(fault.id, "-")
        if asked not in ("-", "", injection):
            if asked not in WRONG or not pulse:
                fail(f"fault {fault.id}: no injection {asked!r} at {fault.instance}/{fault.pin}")
            injection = asked
        pattern = patterns[int(fault.pattern)] if fault.pattern else {}
        entries.append({"select": fault.id + 1, "id": fault.id, "group": group, "instance": fault.instance,
                        "cell": fault.cell, "pin": fault.pin, "direction": fault.direction,
                        "transition": transition, "unit": fault.unit, "site": fault.site,
                        "class": fault.fault_class, "reason": reasons.get(fault.id) or "-", "route": fault.route or "-",
                        "pattern": fault.pattern or "-", "launch": pattern.get("launch", 0) if pattern else "-",
                        "burst": pattern.get("burst", "-") if pattern else "-", "injection": injection,
                        "replay": replay, "expect": expect})

    # Detected faults by route, each on its first detecting pattern
    for route in sorted(routes):
        for key in sorted(generator.sample(sorted(routes[route]), sizes[route])):
            entry(faults[key], f"route:{route}", f"pattern:{faults[key].pattern}", "miscompare")

    # Undetectable, proofs first. A pin left open (on a spare cell) has
    # nothing to inject.
    def connected(fault):
        pins = netlist.instances.get(fault.instance, (None, {}))[1]
        return fault.pin in pins and bool(pins[fault.pin][0].strip())

    proved = sorted(fault.id for fault in faults.values()
                    if fault.fault_class in ("redundant", "blocked") and connected(fault))
    structural = sorted(fault.id for fault in faults.values()
                        if fault.fault_class in ("tied", "unused") and connected(fault))
    chosen = generator.sample(proved, min(args.undetectable, len(proved)))
    chosen += generator.sample(structural, min(args.undetectable - len(chosen), len(structural)))
    for key in sorted(chosen):
        entry(faults[key], "undetectable", f"stride:{args.undetectable_stride}", "pass")

    # ATPG untestable without a launch or reaching only pads, for information
    left = sorted(fault.id for fault in faults.values()
                  if fault.fault_class in INFORMATION and reasons.get(fault.id) in INFORMATION_REASONS
                  and connected(fault))
    for key in sorted(generator.sample(left, min(args.information, len(left)))):
        entry(faults[key], "information", f"stride:{args.information_stride}", "either")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\t".join(SAMPLE_COLUMNS) + "\n")
        for item in entries:
            handle.write("\t".join(str(item[name]) for name in SAMPLE_COLUMNS) + "\n")
    groups = collections.Counter(item["group"].split(":")[0] for item in entries)
    record = {
        "seed": args.seed, "detections": os.path.abspath(args.detections),
        "patterns": os.path.abspath(args.patterns), "faults": classed,
        "classes": dict(sorted(counts.items())), "detected": len(detected), "excluded": excluded,
        "coverage": coverage, "bound_goal": args.bound,
        "routes": {route: {"detections": counts_by_route[route], "share": shares[route], "sample": sizes[route]}
                   for route in counts_by_route},
        "planned_bound": planned, "undetectable_pool": {"proved": len(proved), "structural": len(structural)},
        "information_pool": len(left), "strides": {"undetectable": args.undetectable_stride,
                                                   "information": args.information_stride},
    }
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(record, handle, indent=1)

    # The plan goes into the report before any simulation
    lines = plan_lines(record)
    lines.append(f"{groups['undetectable']} undetectable faults ({len(proved)} proved or blocked, "
                 f"{len(structural)} tied or unused in the pool) on every {args.undetectable_stride}th pattern "
                 f"of each burst kind, must pass")
    lines.append(f"{groups['information']} ATPG untestable faults ({', '.join(INFORMATION_REASONS)}) on every "
                 f"{args.information_stride}th pattern of each burst kind, for information")
    lines.append(f"scan_path faults ({counts['scan_path']}) are outside the figure and not sampled")
    with open(os.path.join(os.path.dirname(os.path.abspath(args.out)), "plan.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def plan_lines(record):
    lines = [f"Transition fault injection, seed {record['seed']}, classes from {record['detections']}",
             f"{record['faults']} faults, {record['detected']} detected, {record['excluded']} outside the figure "
             f"(scan_path, tied, unused, blocked, redundant), claimed test coverage {100 * record['coverage']:.3f}%",
             f"planned before the run for a bound of {100 * record['bound_goal']:.3f}%:", "",
             f"{'route':<28} {'detections':>10} {'share':>8} {'sample':>7} {'bound':>8}"]
    for route, value in sorted(record["routes"].items()):
        lines.append(f"{route:<28} {value['detections']:>10} {100 * value['share']:>7.3f}% {value['sample']:>7} "
                     f"{300 * value['share'] / value['sample']:>7.3f}%")
    total = sum(value["sample"] for value in record["routes"].values())
    lines.append(f"{'all':<28} {record['detected']:>10} {100.0:>7.3f}% {total:>7} "
                 f"{100 * record['planned_bound']:>7.3f}%")
    lines.append("")
    lines.append(f"planned bound {100 * record['planned_bound']:.3f}%, test coverage after it "
                 f"{100 * record['coverage'] * (1 - record['planned_bound']):.3f}% if every fault miscompares")
    return lines


def read_sample(path):
    rows = read_table(path, SAMPLE_COLUMNS, "fault sample")
    for row in rows:
        for name in ("select", "id"):
            row[name] = int(row[name])
    return rows


# Instrumented netlist

def escaped(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def instrument(args):
    sample = read_sample(args.sample)
    netlist = Netlist(args.netlist)
    text = netlist.text
    by_pin = collections.defaultdict(dict)
    for row in sample:
        by_pin[(row["instance"], row["pin"], row["direction"])][row["select"]] = row["injection"]

    edits = []
    declarations = ["", " // Fault K is present while fault_select is K; the replay bench marks",
                    " // the launch period and the capture edge",
                    " input [31:0] fault_select;",
                    " wire launch_window;",
                    " wire capture_edge;"]
    body = [" assign launch_window = pattern_replay_tb.launch_window;",
            " assign capture_edge = pattern_replay_tb.capture_edge;"]
    for number, ((instance, pin, direction), selects) in enumerate(sorted(by_pin.items())):
        if instance not in netlist.instances:
            fail(f"instance {instance} of the sample is not in {args.netlist}")
        cell, pins = netlist.instances[instance]
        if pin not in pins or not pins[pin][0].strip():
            fail(f"{instance} ({cell}) has no connection on pin {pin}")
        net, start, end = pins[pin]
        source = f"transition_source_{number}"
        site = f"transition_site_{number}"
        declarations.append(f" wire {source};")
        declarations.append(f" wire {site};")
        if direction == "in":
            body.append(f" assign {source} = {escaped(net)};")
            edits.append((start, end, site + (" " if net.endswith(" ") else "")))
        else:
            edits.append((start, end, source + (" " if net.endswith(" ") else "")))
            body.append(f" assign {escaped(net)}= {site};")

        kinds = set(selects.values())
        held, pulsed, suppress = f"transition_held_{number}", f"transition_pulsed_{number}", \
            f"transition_suppress_{number}"
        if kinds & {"hold_rise", "hold_fall"}:
            declarations.append(f" reg {held};")
            body.append(f" always_latch if (!launch_window) {held} = {source};")
        if kinds & {"late_launch", "lost_launch", "lost_capture"}:
            declarations.append(f" reg {pulsed} = 1'b0;")
            body.append(f" always @(posedge {source} or negedge launch_window)")
            body.append(f"   if (!launch_window) {pulsed} = 1'b0;")
            body.append(f"   else if (!capture_edge) {pulsed} = 1'b1;")
        if "lost_capture" in kinds:
            declarations.append(f" reg {suppress} = 1'b0;")
            body.append(f" always_latch")
            body.append(f"   if (capture_edge) {suppress} = {pulsed};")
            body.append(f"   else if (!{source}) {suppress} = 1'b0;")

        forced = source
        for select, injection in sorted(selects.items(), reverse=True):
            if injection == "hold_rise":
                late = f"launch_window ? {held} & {source} : {source}"
            elif injection == "hold_fall":
                late = f"launch_window ? {held} | {source} : {source}"
            elif injection in ("late_launch", "lost_launch"):
                late = (f"capture_edge ? {source} | {pulsed} : launch_window ? 1'b0 : {source}")
            elif injection == "lost_capture":
                late = f"{source} & !({suppress} | (capture_edge & {pulsed}))"
            else:
                fail(f"fault {select - 1}: no injection {injection!r}")
            forced = f"(fault_select == {select}) ? ({late}) : {forced}"
        body.append(f" assign {site} = {forced};")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    shift = sum(len(replacement) - (end - start) for start, end, replacement in edits)
    end = netlist.end + shift
    text = text[:end] + "\n".join(body) + "\n" + text[end:]
    text = text[:netlist.header_end] + "\n".join(declarations) + "\n\n" + text[netlist.header_end:]
    text = text[:netlist.ports] + "fault_select,\n    " + text[netlist.ports:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"instrumented netlist {args.out}: {len({row['select'] for row in sample})} faults on {len(by_pin)} pins")


# Programs cut from the STIL file

class Program:
    """The STIL program as the scan_test pattern's top-level statements"""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no STIL file at {path}")
        with open(path) as handle:
            self.text = handle.read()
        self.directions = dict(re.findall(r'^\s*"([^"]+)"\s+(In|Out)\b', self.text, re.M))
        block = re.search(r'^Pattern\s+"scan_test"\s*\{\n(.*?)^\}\n', self.text, re.M | re.S)
        if not block:
            fail(f"{path} has no scan_test pattern")
        self.body = block.span(1)
        statements = []
        for line in block.group(1).splitlines(keepends=True):
            if re.match(r"  \S", line) and not re.match(r"  \}", line):
                statements.append(line)
            elif statements:
                statements[-1] += line
            else:
                fail(f"{path}: cannot read the pattern block at {line.strip()[:40]}")
        self.statements = statements
        self.shifts = [index for index, text in enumerate(statements) if text.lstrip().startswith('Call "load_unload"')]
        if not self.shifts:
            fail(f"{path} has no scan loads")
        # Transition pattern K: its annotation, the mode switch, the burst
        # and the return to test mode, between two loads
        self.transitions = []
        for index, text in enumerate(statements):
            found = re.match(r"\s*Ann \{\* transition pattern (\d+): ", text)
            if not found:
                continue
            calls = statements[index + 1:index + 4]
            if int(found.group(1)) != len(self.transitions) or len(calls) != 3 \
                    or not calls[0].lstrip().startswith('Call "leave_test_mode"') \
                    or not calls[1].lstrip().startswith('Call "burst_') \
                    or not calls[2].lstrip().startswith('Call "enter_test_mode"'):
                fail(f"{path}: transition pattern {found.group(1)} is not a mode switch, a burst and a return")
            loading = max(shift for shift in self.shifts if shift < index)
            unloading = min((shift for shift in self.shifts if shift > index), default=None)
            if unloading is None:
                fail(f"{path}: transition pattern {found.group(1)} is not unloaded")
            self.transitions.append((loading, index, unloading))

    @staticmethod
    def _parameters(text):
        return {name: re.sub(r"\s+", "", data) for name, data in re.findall(r'"([^"]+)"\s*=\s*([^;]*);', text)}

    def merged(self, loading, unloading):
        inputs = self._parameters(self.statements[loading])
        outputs = self._parameters(self.statements[unloading])
        lines = [self.statements[loading].splitlines()[0]]
        for name in inputs:
            value = inputs[name] if self.directions.get(name) == "In" else outputs.get(name)
            if value is None:
                fail(f"the unload at statement {unloading} has no data for {name}")
            lines.append(f'    "{name}"={value};')
        lines.append("  }\n")
        return "\n".join(lines)

    def reduced(self, numbers):
        """The setup, the chain test and the transition patterns NUMBERS alone, numbered from 0 in that
        order, each load shifting out the unload before it. The chain test is kept for the reader, which
        labels the first load as the chain test's, and is not replayed."""
        for number in numbers:
            if not 0 <= number < len(self.transitions):
                fail(f"transition pattern {number} is not in the program ({len(self.transitions)} patterns)")
        statements = self.statements
        kept = [text for text in statements[:self.shifts[0]] if not text.lstrip().startswith("Ann")]
        kept.append(statements[self.shifts[0]])
        unloading = self.shifts[1]
        for number in numbers:
            loading, start, after = self.transitions[number]
            kept.append(self.merged(loading, unloading))
            kept.extend(statements[start + 1:start + 4])
            unloading = after
        kept.append(self.merged(self.shifts[-1], unloading))
        kept += [text for text in statements[self.shifts[-1] + 1:] if not text.lstrip().startswith("Ann")]
        start, end = self.body
        return self.text[:start] + "".join(kept) + self.text[end:]


def replay_patterns(replay, patterns):
    """Transition patterns of a replay, split by launch edge, since the bench takes one launch per run"""
    if replay.startswith("pattern:"):
        numbers = [int(replay.split(":")[1])]
    elif replay.startswith("stride:"):
        stride = int(replay.split(":")[1])
        kinds = collections.defaultdict(list)
        for number, pattern in enumerate(patterns):
            kinds[(pattern["burst"], pattern["reset_launch"])].append(number)
        numbers = sorted(number for members in kinds.values() for number in members[::stride])
    else:
        fail(f"unknown replay {replay}")
    parts = collections.defaultdict(list)
    for number in numbers:
        parts[int(patterns[number].get("launch", 0))].append(number)
    return sorted(parts.items())


# Runs

VERDICT = re.compile(r"PATTERN REPLAY (PASS|FAIL)\b.*")
LOG_LINES = 200


def run_one(binary, taps, stream, select, launch, log, timeout):
    """One replay with one fault, stopped at the first miscompare at a pin"""
    command = [binary, f"+stream={stream}", f"+taps={taps}", "+verilator+quiet", "+verilator+rand+reset+2",
               "+verilator+seed+1", f"+fault={select}", f"+launch={launch}", "+report=1000000000"]
    started = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace")
    expired = threading.Event()

    def expire():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, expire)
    timer.start()
    kept = []
    first = verdict = None
    loads = monitors = 0
    for line in process.stdout:
        line = line.rstrip("\n")
        if len(kept) < LOG_LINES:
            kept.append(line)
        if line.startswith("MISCOMPARE"):
            first = line
            process.kill()
            break
        if line.startswith("LOAD MISMATCH"):
            loads += 1
        elif line.startswith("MONITOR"):
            monitors += 1
        elif VERDICT.search(line):
            verdict = VERDICT.search(line).group(0)
    process.stdout.close()
    status = process.wait()
    timer.cancel()
    seconds = time.monotonic() - started
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + "\n".join(kept) + "\n")
        handle.write(f"exit {status}, {loads} load mismatches, {monitors} monitor findings, {seconds:.1f} s\n")
    internal = [text for count, text in ((loads, f"{loads} load mismatches"),
                                         (monitors, f"{monitors} monitor findings")) if count]
    note = f" ({', '.join(internal)} before it)" if internal else ""
    if first:
        return "miscompare", first + note, seconds
    if expired.is_set():
        return "error", f"timed out after {timeout} s", seconds
    if verdict is None:
        return "error", f"no verdict (exit {status})", seconds
    if verdict.startswith("PATTERN REPLAY PASS"):
        return "pass", verdict, seconds
    if internal:
        return "pass", f"no pin miscompare, {', '.join(internal)}", seconds
    return "error", verdict, seconds


def run(args):
    sample = read_sample(args.sample)
    binary = os.path.join(args.build, "obj", "pattern_replay_tb")
    taps = os.path.join(args.build, "taps.txt")
    for path in (binary, taps, args.stil, args.patterns):
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    with open(args.patterns) as handle:
        generated = json.load(handle)
    patterns = generated["patterns"]
    program = Program(args.stil)
    if len(program.transitions) != len(patterns):
        fail(f"{args.stil} holds {len(program.transitions)} transition patterns, {args.patterns} {len(patterns)}")
    seed = re.search(r"transition patterns seed (\S+?)[\",]", program.text[:4000])
    if not seed or seed.group(1) != str(generated.get("seed")):
        fail(f"{args.stil} does not name the transition patterns' seed {generated.get('seed')}")

    chosen = [(index, row) for index, row in enumerate(sample)
              if not args.only or row["group"].split(":")[0] in args.only.split(",")]
    replays = sorted({row["replay"] for index, row in chosen})
    streams = os.path.join(args.work, "streams")
    os.makedirs(streams, exist_ok=True)
    os.makedirs(os.path.join(args.work, "runs"), exist_ok=True)
    parts = {replay: replay_patterns(replay, patterns) for replay in replays}

    with open(args.sample, "rb") as handle:
        key = hashlib.sha256(handle.read()).hexdigest()
    with open(args.stil, "rb") as handle:
        key += " " + hashlib.sha256(handle.read()).hexdigest()
    with open(binary, "rb") as handle:
        key += " " + hashlib.sha256(handle.read()).hexdigest()
    journal = os.path.join(args.work, "results.journal")
    controls, results = {}, {}
    if args.resume and os.path.isfile(journal):
        with open(journal) as handle:
            lines = handle.read().splitlines()
        if lines and lines[0] == key:
            for line in lines[1:]:
                words = line.split("\t")
                if len(words) != 6:
                    continue
                outcome = (words[3], words[5], float(words[4]))
                if words[0] == "control":
                    controls[words[2]] = outcome
                else:
                    results[int(words[0])] = outcome
    if not controls and not results:
        with open(journal, "w") as handle:
            handle.write(key + "\n")
    lock = threading.Lock()

    # Runs of an earlier draw on the same STIL file, for the entries that it
    # drew alike (a new class table that keeps the detections draws the
    # same routes). Only the fault's own select is active in a run, so the
    # other pins of either netlist do not matter.
    if args.reuse:
        earlier = read_sample(os.path.join(args.reuse, "sample.tsv"))
        with open(os.path.join(args.reuse, "results.journal")) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split()[1] != key.split()[1]:
            fail(f"the runs in {args.reuse} are not of {args.stil}")
        done, passed = {}, set()
        for line in lines[1:]:
            words = line.split("\t")
            if len(words) != 6:
                continue
            if words[0] == "control":
                if words[3] == "pass":
                    passed.add(words[2])
            else:
                row = earlier[int(words[0])]
                done[(row["id"], row["group"], row["replay"], row["injection"])] = (words[3], words[5], float(words[4]))
        taken = 0
        for index, row in chosen:
            found = done.get((row["id"], row["group"], row["replay"], row["injection"]))
            if index in results or found is None or row["replay"] not in passed:
                continue
            results[index] = (found[0], f"earlier run: {found[1]}", found[2])
            controls.setdefault(row["replay"], ("pass", f"earlier run of {args.reuse}", 0.0))
            taken += 1
        with open(journal, "a") as handle:
            for replay, outcome in sorted(controls.items()):
                handle.write(f"control\t-\t{replay}\t{outcome[0]}\t{outcome[2]:.1f}\t{outcome[1]}\n")
            for index, outcome in sorted(results.items()):
                handle.write(f"{index}\t{sample[index]['id']}\t{sample[index]['replay']}\t{outcome[0]}\t"
                             f"{outcome[2]:.1f}\t{outcome[1]}\n")
        print(f"{taken} runs taken from {args.reuse}")

    def record(text):
        with lock, open(journal, "a") as handle:
            handle.write(text + "\n")

    def stream_of(replay, launch):
        return os.path.join(streams, f"{replay.replace(':', '')}_L{launch}.stream")

    def prepare(replay):
        for launch, numbers in parts[replay]:
            path = stream_of(replay, launch)
            if os.path.isfile(path):
                continue
            reduced = path[:-len(".stream")] + ".stil"
            with open(reduced, "w") as handle:
                handle.write(program.reduced(numbers))
            result = subprocess.run([sys.executable, "atpg/stil_read.py", "stream", reduced, "--part", "transition",
                                     "-o", path + ".new"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            os.remove(reduced)
            if result.returncode != 0:
                return f"the STIL reader refused the cut of {replay}: {result.stdout.strip()[-300:]}"
            os.replace(path + ".new", path)
        return None

    def replay_with(replay, select, name):
        total = 0.0
        outcome = ("pass", "", 0.0)
        for launch, numbers in parts[replay]:
            log = os.path.join(args.work, "runs", f"{name}_L{launch}.log")
            result, detail, seconds = run_one(binary, taps, stream_of(replay, launch), select, launch, log,
                                              args.timeout)
            total += seconds
            if replay.startswith("pattern:"):
                detail = detail.replace(", t0,", f", t{numbers[0]},")
            outcome = (result, detail, total)
            if result != "pass":
                break
        return outcome

    tasks = []
    for replay in replays:
        waiting = [(index, row) for index, row in chosen if row["replay"] == replay and index not in results]
        if waiting or replay not in controls:
            tasks.append(("control", replay, None))
            tasks.extend(("fault", replay, item) for item in waiting)
    weight = {"pattern": 0, "stride": 1}
    tasks.sort(key=lambda task: (weight[task[1].split(":")[0]], task[1], task[0] != "control"))
    ready = {replay: threading.Event() for replay in replays}
    failed = {}
    started = time.monotonic()
    total = len(chosen)

    def work(task):
        kind, replay, item = task
        if kind == "control":
            try:
                problem = prepare(replay)
            except Exception as error:
                problem = f"the cut program could not be made: {error}"
            if problem:
                failed[replay] = problem
            ready[replay].set()
            if replay in controls:
                return
            name = f"control_{replay.replace(':', '')}"
            outcome = ("error", problem, 0.0) if problem else replay_with(replay, 0, name)
            if "load mismatch" in outcome[1]:
                outcome = ("error",) + outcome[1:]
            controls[replay] = outcome
            record(f"control\t-\t{replay}\t{outcome[0]}\t{outcome[2]:.1f}\t{outcome[1]}")
            return
        ready[replay].wait()
        index, row = item
        if replay in failed:
            outcome = ("error", failed[replay], 0.0)
        else:
            outcome = replay_with(replay, row["select"], f"{row['id']}_{replay.replace(':', '')}")
        results[index] = outcome
        record(f"{index}\t{row['id']}\t{replay}\t{outcome[0]}\t{outcome[2]:.1f}\t{outcome[1]}")
        done = len(results)
        if done % 100 == 0 or done == total:
            print(f"{done} of {total} runs, {time.monotonic() - started:.0f} s", flush=True)

    slots = threading.Semaphore(args.jobs)

    def slotted(task):
        if task[0] == "fault":
            ready[task[1]].wait()
        with slots:
            work(task)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(slotted, tasks))

    with open(os.path.join(args.work, "results.tsv"), "w") as handle:
        handle.write("index\tid\treplay\tresult\tseconds\tdetail\n")
        for replay in sorted(controls):
            result, detail, seconds = controls[replay]
            handle.write(f"control\t-\t{replay}\t{result}\t{seconds:.1f}\t{detail}\n")
        for index, row in sorted(chosen):
            result, detail, seconds = results[index]
            handle.write(f"{index}\t{row['id']}\t{row['replay']}\t{result}\t{seconds:.1f}\t{detail}\n")
    with open(os.path.join(args.work, "results.json"), "w") as handle:
        json.dump({"wall_seconds": time.monotonic() - started, "jobs": args.jobs}, handle)
    print(f"{total} runs and {len(controls)} controls in {time.monotonic() - started:.0f} s with {args.jobs} jobs")


# Report

def report(args):
    sample = read_sample(args.sample)
    with open(os.path.splitext(args.sample)[0] + ".json") as handle:
        drawn = json.load(handle)
    columns = ["index", "id", "replay", "result", "seconds", "detail"]
    if args.interim:
        with open(os.path.join(args.work, "results.journal")) as handle:
            lines = handle.read().splitlines()[1:]
        rows = [dict(zip(columns, line.split("\t"))) for line in lines if line.count("\t") == 5]
        wall = {"wall_seconds": 0, "jobs": 0}
    else:
        rows = read_table(os.path.join(args.work, "results.tsv"), columns, "run results")
        with open(os.path.join(args.work, "results.json")) as handle:
            wall = json.load(handle)
    results = {int(row["index"]): row for row in rows if row["index"] != "control"}
    controls = [row for row in rows if row["index"] == "control"]

    unchecked = {row["replay"] for row in controls if row["result"] != "pass"}
    failed_controls = [f"the {row['replay']} replay with no fault gave {row['result']}: {row['detail']}"
                       for row in controls if row["result"] != "pass"]
    problems, defects, rows_out = [], [], []
    route_runs = collections.defaultdict(lambda: [0, 0])
    groups = collections.defaultdict(lambda: [0, 0, 0])
    for index, row in enumerate(sample):
        outcome = results.get(index)
        if outcome is None:
            problems.append(f"fault {row['id']} ({row['group']}, {row['replay']}) was not run")
            continue
        result, detail = outcome["result"], outcome["detail"]
        if row["replay"] in unchecked:
            result, detail = "error", f"the {row['replay']} replay does not pass with no fault"
        group = row["group"].split(":")[0]
        verdict = "ok"
        if result == "error":
            verdict = "error"
            problems.append(f"fault {row['id']} ({row['group']}, {row['replay']}): no verdict, {detail}")
        elif row["expect"] == "miscompare" and result != "miscompare":
            verdict = "defect"
        elif row["expect"] == "pass" and result != "pass":
            verdict = "miscompared"
        if group == "route" and result != "error":
            route = row["group"].split(":", 1)[1]
            route_runs[route][0] += 1
            route_runs[route][1] += result == "miscompare"
        groups[group][0] += 1
        groups[group][1] += result == "miscompare"
        groups[group][2] += verdict != "ok"
        if verdict in ("defect", "miscompared"):
            text = (f"fault {row['id']} {row['instance']}/{row['pin']} {row['transition']} ({row['cell']}, site "
                    f"{row['site']}), class {row['class']}, route {row['route']}, pattern {row['pattern']} "
                    f"(burst {row['burst']}, launch {row['launch']}), injection {row['injection']}, "
                    f"replay {row['replay']}: {result}")
            if verdict == "miscompared":
                text += f" at {detail}"
            defects.append((verdict, text))
        rows_out.append({**row, "result": result, "verdict": verdict, "seconds": outcome["seconds"],
                         "detail": detail})

    # Injections that disagree with the generator's model
    wrong = [row for row in sample if row["injection"] in WRONG]

    shares = {route: value["share"] for route, value in drawn["routes"].items()}
    sizes = {route: route_runs[route][0] for route in shares}
    if any(size == 0 for size in sizes.values()):
        problems.append("a route has no fault run: " + ", ".join(route for route, size in sizes.items() if not size))
        bound = 1.0
    else:
        bound = bound_of(shares, sizes)
    coverage = drawn["coverage"]
    after = coverage * (1.0 - bound)

    reasons = []
    if failed_controls:
        reasons.append(f"{counted(len(failed_controls), 'replay')} did not pass with no fault")
    if problems:
        reasons.append(f"{counted(len(problems), 'run')} could not be judged")
    passed = [text for verdict, text in defects if verdict == "defect"]
    miscompared = [text for verdict, text in defects if verdict == "miscompared"]
    if passed:
        reasons.append(f"{counted(len(passed), 'sampled detected fault')} did not miscompare")
    if miscompared:
        reasons.append(f"{counted(len(miscompared), 'undetectable fault')} miscompared")
    if wrong:
        reasons.append(f"{counted(len(wrong), 'fault')} injected otherwise than the generator's model")
    if after < TARGET:
        reasons.append(f"test coverage after the bound is {100 * after:.3f}%, below {100 * TARGET:.0f}%")

    plan = os.path.join(os.path.dirname(os.path.abspath(args.sample)), "plan.txt")
    lines = []
    if os.path.isfile(plan):
        with open(plan) as handle:
            lines.extend(handle.read().rstrip("\n").splitlines())
        lines.append("")
    lines.append("results:")
    lines.append("")
    lines.append(f"{'route':<28} {'detections':>10} {'share':>8} {'run':>5} {'miscompares':>11} {'bound':>8}")
    for route in sorted(shares):
        count = drawn["routes"][route]["detections"]
        run_count, caught = route_runs[route]
        term = 3.0 * shares[route] / run_count if run_count else float("nan")
        lines.append(f"{route:<28} {count:>10} {100 * shares[route]:>7.3f}% {run_count:>5} {caught:>11} "
                     f"{100 * term:>7.3f}%")
    lines.append(f"{'all':<28} {drawn['detected']:>10} {100.0:>7.3f}% {sum(sizes.values()):>5} "
                 f"{sum(value[1] for value in route_runs.values()):>11} {100 * bound:>7.3f}%")
    lines.append("")
    lines.append(f"claimed test coverage {100 * coverage:.3f}%, bound {100 * bound:.3f}% of the detections, "
                 f"test coverage after the bound {100 * after:.3f}% (target {100 * TARGET:.0f}%)")
    for group, title in (("undetectable", "undetectable sample (must pass)"),
                         ("information", "ATPG untestable sample (for information)")):
        runs, caught, against = groups[group]
        lines.append(f"{title}: {runs} run, {caught} miscompared"
                     + (f", {against} against expectation" if group == "undetectable" else ""))
    injections = collections.Counter(row["injection"] for row in sample)
    lines.append("injections:")
    lines.extend(f"  {name:<13} {count:>5}  {INJECTIONS.get(name) or WRONG[name]}"
                 for name, count in sorted(injections.items()))
    seconds = sum(float(row["seconds"]) for row in rows_out)
    lines.append(f"{len(rows_out)} runs and {len(controls)} controls, {seconds:.0f} s of simulation in the runs, "
                 f"{wall['wall_seconds']:.0f} s with {wall['jobs']} jobs")
    earlier = sum(1 for row in rows_out if row["detail"].startswith("earlier run: "))
    if earlier:
        lines.append(f"{earlier} runs taken from an earlier draw that drew the same faults on the same STIL file")
    if defects or wrong:
        lines.append("")
        lines.append("disagreements:")
        lines.extend(f"  {text}" for _, text in defects)
        lines.extend(f"  fault {row['id']} {row['instance']}/{row['pin']} {row['transition']}: "
                     f"{WRONG[row['injection']]}, the generator's model is "
                     f"{injection_of(True, row['transition'])}" for row in wrong)
    if failed_controls or problems:
        lines.append("")
        lines.append("not judged:")
        listed = failed_controls + problems
        lines.extend(f"  {text}" for text in listed[:40])
        if len(listed) > 40:
            lines.append(f"  and {len(listed) - 40} more")
    lines.append("")
    if reasons:
        lines.append("TRANSITION INJECTION FAIL: " + "; ".join(reasons))
    else:
        lines.append(f"TRANSITION INJECTION PASS: {sum(sizes.values())} detected faults in {len(sizes)} routes all "
                     f"miscompared, {groups['undetectable'][0]} undetectable passed, test coverage "
                     f"{100 * coverage:.3f}% less a bound of {100 * bound:.3f}% is {100 * after:.3f}%")

    name = "interim" if args.interim else "injection"
    with open(os.path.join(args.work, f"{name}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    columns = SAMPLE_COLUMNS + ["result", "verdict", "seconds", "detail"]
    with open(os.path.join(args.work, f"{name}.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows_out:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")
    print("\n".join(lines))
    sys.exit(1 if reasons else 0)


# Bad inputs: faults given by name become a detection table

def case_table(args):
    faults = read_faults(args.faults)
    by_pin = {(fault.instance, fault.pin, fault.stuck): fault.id for fault in faults.values()}
    rows = read_table(args.case, ["instance", "pin", "transition", "class", "route", "pattern", "injection"], "case")
    with open(args.out, "w") as handle:
        handle.write("id\ttransition\tclass\treason\troute\tpattern\tinjection\n")
        for row in rows:
            key = (row["instance"], row["pin"], TRANSITIONS.get(row["transition"], -1))
            if key not in by_pin:
                fail(f"{args.case}: {row['instance']}/{row['pin']} {row['transition']} is not in the fault list")
            handle.write(f"{by_pin[key]}\t{row['transition']}\t{row['class']}\t-\t{row['route']}\t{row['pattern']}"
                         f"\t{row['injection']}\n")
    print(f"case table {args.out}: {len(rows)} faults")


def cut(args):
    program = Program(args.stil)
    numbers = [int(word) for word in args.patterns.split(",") if word.strip()]
    with open(args.out, "w") as handle:
        handle.write(program.reduced(numbers))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("draw", help="draw the sample by detection route")
    step.add_argument("--faults", default=FAULTS)
    step.add_argument("--detections", default=DETECTIONS)
    step.add_argument("--patterns", default=PATTERNS)
    step.add_argument("--netlist", default=NETLIST)
    step.add_argument("--chains", default=CHAINS)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--bound", type=float, default=BOUND)
    step.add_argument("--undetectable", type=int, default=UNDETECTABLE_SAMPLE)
    step.add_argument("--information", type=int, default=INFORMATION_SAMPLE)
    step.add_argument("--undetectable-stride", type=int, default=UNDETECTABLE_STRIDE)
    step.add_argument("--information-stride", type=int, default=INFORMATION_STRIDE)
    step.add_argument("--partial", action="store_true", help="accept a table that classes only some faults")
    step.add_argument("--out", default=f"{WORK}/sample.tsv")

    step = commands.add_parser("instrument", help="one netlist with every sampled fault behind fault_select")
    step.add_argument("--sample", default=f"{WORK}/sample.tsv")
    step.add_argument("--netlist", default=NETLIST)
    step.add_argument("--out", default=f"{WORK}/netlist.v")

    step = commands.add_parser("run", help="replay every sampled fault")
    step.add_argument("--sample", default=f"{WORK}/sample.tsv")
    step.add_argument("--build", default=f"{WORK}/build", help="the replay's build folder of the netlist")
    step.add_argument("--stil", default="build/patterns/aucuba.stil")
    step.add_argument("--patterns", default=PATTERNS)
    step.add_argument("--work", default=WORK)
    step.add_argument("--jobs", type=int, default=4)
    step.add_argument("--timeout", type=int, default=3600)
    step.add_argument("--only", default="", help="groups to run, comma-separated")
    step.add_argument("--resume", action="store_true", help="keep the results of a stopped run")
    step.add_argument("--reuse", default="", help="work folder of an earlier draw whose like runs are kept")

    step = commands.add_parser("report", help="figures by route, bound and verdict")
    step.add_argument("--sample", default=f"{WORK}/sample.tsv")
    step.add_argument("--work", default=WORK)
    step.add_argument("--interim", action="store_true", help="from the journal of a run still going")

    step = commands.add_parser("case", help="a detection table from faults given by instance and pin")
    step.add_argument("case")
    step.add_argument("--faults", default=FAULTS)
    step.add_argument("--out", required=True)

    step = commands.add_parser("cut", help="the chain test and a few transition patterns alone")
    step.add_argument("stil")
    step.add_argument("--patterns", default="", help="transition pattern numbers, comma-separated")
    step.add_argument("-o", "--out", required=True)

    args = parser.parse_args()
    steps = {"draw": draw, "instrument": instrument, "run": run, "report": report, "case": case_table, "cut": cut}
    steps[args.command](args)


if __name__ == "__main__":
    main()
