#!/usr/bin/env python3
"""Stuck-at fault injection into the routed netlist, drawn by detection route, to check the generator's claims"""

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

NETLIST = "build/flow/results/ihp-sg13g2/aucuba/base/6_final.v"
FAULTS = "build/faults/faults.tsv"
COVERAGE = "build/faults/coverage.tsv"
DETECTIONS = "build/atpg/detections.tsv"
SHIFT_DETECTIONS = "build/faults/shift_detections.tsv"
PATTERNS = "build/atpg/patterns.json"
WORK = "build/injection"

TARGET = 0.97
ROUTE_MINIMUM = 100
UNDETECTABLE_SAMPLE = 50
INFORMATION_SAMPLE = 50
SCAN_ENABLE_SAMPLE = 6
SAMPLE_CAP = 20000
INFORMATION_PATTERNS = 100
# An undetectable fault is replayed on the chain test, every tenth pattern
# and the functional block: the whole program takes about 14 minutes a
# fault in the simulator, a tenth of it under 2
UNDETECTABLE_STRIDE = 10
LONG_REPLAYS = ("all", "window", f"stride:{UNDETECTABLE_STRIDE}")
BUILD_SIZE = 2000

DETECTED = ("detected", "shift_detected")
UNDETECTABLE = ("tied", "unused", "blocked", "redundant")
PROVED_FIRST = ("redundant", "blocked")
INFORMATION = ("atpg_untestable", "not_detected")
LEFT = ("atpg_untestable", "not_detected", "hidden", "possibly_detected")
CLASSES = DETECTED + UNDETECTABLE + LEFT
FUNCTIONAL_ROUTES = ("functional", "bist_block", "functional_block")

FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
GATE = "sg13g2_slgcp_1"
LATCH = "sg13g2_dllrq_1"
TIE_VALUE = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
PAD_TRI = "sg13g2_IOPadTriOut30mA"
PAD_OUT = "sg13g2_IOPadOut30mA"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|dlyb)_")
INVERTER = re.compile(r"sg13g2_inv_")


def fail(message):
    print(f"FAULT INJECTION FAIL: {message}")
    sys.exit(1)


def read_table(path, required, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        fail(f"{path} is empty")
    header = [name.strip() for name in rows[0]]
    missing = [name for name in required if name not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if not row or row[0].startswith("#"):
            continue
        if len(row) < len(required):
            fail(f"{path} line {number} is cut short: {row}")
        table.append(dict(zip(header, (value.strip() for value in row))))
    return table


# Faults and classes

class Fault:
    __slots__ = ("id", "instance", "cell", "pin", "direction", "stuck", "unit", "site",
                 "fault_class", "route", "pattern")

    def select(self):
        return self.id + 1


def read_faults(path):
    faults = {}
    for row in read_table(path, ["id", "instance", "cell", "pin", "direction", "stuck", "unit", "site"],
                          "fault list"):
        fault = Fault()
        try:
            fault.id = int(row["id"])
            fault.stuck = int(row["stuck"])
        except ValueError:
            fail(f"{path}: unreadable id or stuck value in {row}")
        if fault.stuck not in (0, 1) or row["direction"] not in ("in", "out"):
            fail(f"{path}: fault {fault.id} has stuck {row['stuck']}, direction {row['direction']}")
        fault.instance = row["instance"]
        fault.cell = row["cell"]
        fault.pin = row["pin"]
        fault.direction = row["direction"]
        fault.unit = row["unit"]
        fault.site = row["site"]
        fault.fault_class = fault.route = fault.pattern = ""
        if fault.id in faults:
            fail(f"{path}: fault {fault.id} listed twice")
        faults[fault.id] = fault
    return faults


def read_classes(faults, coverage, detections, shift_detections):
    """Final class, route and first detecting pattern of every fault"""
    if os.path.isfile(coverage):
        rows = read_table(coverage, ["id", "class"], "coverage table")
        sources = [coverage]
        if rows and "pattern" not in rows[0]:
            # The report may leave out the pattern, which detections.tsv holds
            first = {}
            for path in (detections, shift_detections):
                if os.path.isfile(path):
                    for row in read_table(path, ["id", "class", "route", "pattern"], "detection table"):
                        first.setdefault(row["id"], row["pattern"])
                    sources.append(path)
            for row in rows:
                row["pattern"] = first.get(row["id"], "")
    else:
        if not os.path.isfile(detections):
            fail(f"neither {coverage} nor {detections} exists")
        capture = {row["id"]: row for row in read_table(detections, ["id", "class", "route", "pattern"],
                                                        "detection table")}
        shift = {}
        sources = [detections]
        if os.path.isfile(shift_detections):
            shift = {row["id"]: row for row in read_table(shift_detections, ["id", "class", "route", "pattern"],
                                                          "shift detection table")}
            sources.append(shift_detections)
        rows = []
        for key in sorted(set(capture) | set(shift), key=lambda text: int(text) if text.isdigit() else -1):
            captured = capture.get(key)
            shifted = shift.get(key)
            if captured and captured["class"] == "detected":
                rows.append(captured)
            elif shifted and shifted["class"] == "shift_detected":
                rows.append(shifted)
            else:
                rows.append(captured or shifted)

    seen = set()
    for row in rows:
        try:
            key = int(row["id"])
        except ValueError:
            fail(f"{sources[0]}: unreadable fault id {row['id']!r}")
        if key not in faults:
            fail(f"{sources[0]}: fault {key} is not in the fault list")
        if key in seen:
            fail(f"{sources[0]}: fault {key} classed twice")
        seen.add(key)
        fault = faults[key]
        fault.fault_class = row["class"]
        fault.route = row.get("route", "") or ""
        fault.pattern = row.get("pattern", "") or ""
        if fault.fault_class == "not_detected" and fault.route == "possible":
            fault.fault_class = "possibly_detected"
        if fault.fault_class not in CLASSES:
            fail(f"{sources[0]}: fault {key} has class {fault.fault_class!r}, which the injection does not know")
        if fault.fault_class in DETECTED:
            if not fault.route or fault.route in ("-", "possible"):
                fail(f"{sources[0]}: detected fault {key} has no route")
            replay_of(fault)
    return sources, len(seen)


def replay_of(fault):
    """What a detected fault is replayed on: the chain test, one pattern after it, or the functional block"""
    pattern = fault.pattern
    if fault.route in FUNCTIONAL_ROUTES or pattern == "functional":
        return "functional"
    if pattern == "chain" or fault.route == "chain":
        return "chain"
    if re.fullmatch(r"\d+", pattern):
        return f"pattern:{int(pattern)}"
    fail(f"fault {fault.id} (route {fault.route}) names no pattern that a replay can run: {pattern!r}")


# Sample sizes

def bound_of(shares, sizes):
    return sum(3.0 * shares[route] / sizes[route] for route in shares)


def sample_sizes(counts, coverage, bound=None):
    """Fewest faults per route, at least 100 or the whole route, with coverage x (1 - bound) >= 97%,
    or with the bound given"""
    total = sum(counts.values())
    shares = {route: count / total for route, count in counts.items()}
    sizes = {route: min(ROUTE_MINIMUM, count) for route, count in counts.items()}
    if bound is not None:
        allowed = bound
    else:
        allowed = 1.0 - TARGET / coverage if coverage > 0 else -1.0
    # Greedy on the largest drop of the bound per added fault, which is
    # optimal for a sum of convex terms. Past the cap the claim is too close
    # to 97% for any sample, and the report fails on the bound. A bound
    # given that the cap does not reach fails the draw.
    while bound_of(shares, sizes) > allowed and allowed > 0 and sum(sizes.values()) < SAMPLE_CAP:
        growable = [route for route in sizes if sizes[route] < counts[route]]
        if not growable:
            break
        best = max(growable, key=lambda route: shares[route] / (sizes[route] * (sizes[route] + 1)))
        step = max(1, sizes[best] // 50)
        sizes[best] = min(counts[best], sizes[best] + step)
    return shares, sizes, allowed


# Netlist

class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no netlist at {path}")
        with open(path) as handle:
            self.text = handle.read()
        module = re.search(r"^module\s+(\w+)\s*\(", self.text, re.M)
        if not module:
            fail(f"no module in {path}")
        self.top = module.group(1)
        self.instances = {}
        self.drivers = {}
        self.readers = collections.defaultdict(list)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for match in pattern.finditer(self.text, module.end()):
            cell = match.group(1)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(2).strip().lstrip("\\")
            pins = {}
            for pin in pin_pattern.finditer(match.group(3)):
                start = match.start(3) + pin.start(2)
                pins[pin.group(1)] = (pin.group(2), start, start + len(pin.group(2)))
            self.instances[name] = (cell, pins)
        self.ports = module.end()
        self.end = self.text.rfind("endmodule")
        first_wire = re.search(r"^ *wire\b", self.text, re.M)
        self.header_end = first_wire.start() if first_wire else module.end()

    def net(self, instance, pin):
        return self.instances[instance][1][pin][0].strip().lstrip("\\")

    def connect(self, faults):
        """Driver and readers of every net, from the pin directions of the fault list"""
        direction = {}
        for fault in faults.values():
            direction[(fault.cell, fault.pin)] = fault.direction
        for name, (cell, pins) in self.instances.items():
            for pin, (net, _, _) in pins.items():
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                way = direction.get((cell, pin))
                if way is None:
                    way = "out" if pin in ("p2c", "X", "Y", "Q", "GCLK", "L_HI", "L_LO") else "in"
                if way == "out":
                    self.drivers[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))

    def tie_value(self, net):
        driver = self.drivers.get(net)
        if driver and self.instances[driver[0]][0] in TIE_VALUE:
            return TIE_VALUE[self.instances[driver[0]][0]][1]
        return None

    def source(self, net):
        """The first driver behind buffers"""
        path = []
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, path
            cell = self.instances[driver[0]][0]
            if not PASS_THROUGH.match(cell):
                return driver, path
            path.append(driver)
            net = self.net(driver[0], "A")
        return None, path

    def pads(self, cell):
        return sorted(name for name, (kind, _) in self.instances.items() if kind == cell)


def no_operation(fault, netlist):
    """A stuck value that the pin already holds from a tie cell, which no injection can show"""
    if fault.cell in TIE_VALUE:
        return fault.stuck == TIE_VALUE[fault.cell][1]
    if fault.direction == "in" and fault.instance in netlist.instances:
        pins = netlist.instances[fault.instance][1]
        if fault.pin in pins:
            return netlist.tie_value(netlist.net(fault.instance, fault.pin)) == fault.stuck
    return False


# Named cases of the design review

def enable_sources(netlist, net):
    """The first logic cell behind an output enable, and the buffers and inverters on the way,
    each with the value at its output that turns the enable on"""
    path = []
    value = 1
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, path
        cell = netlist.instances[driver[0]][0]
        if not (PASS_THROUGH.match(cell) or INVERTER.match(cell)):
            return (driver, value), path
        path.append((driver, value))
        if INVERTER.match(cell):
            value = 1 - value
        net = netlist.net(driver[0], "A")
    return None, path


def named_cases(faults, netlist, generator):
    by_pin = {(fault.instance, fault.pin, fault.stuck): fault for fault in faults.values()}
    cases = []

    def add(instance, pin, stuck, replay, expect, reason):
        fault = by_pin.get((instance, pin, stuck))
        if fault is None:
            fail(f"named case {instance}/{pin} stuck-at-{stuck} is not in the fault list")
        cases.append((fault, replay, expect, reason))

    # The readout enable: the logic cell behind the ten pads' c2p_en, and
    # every buffer and inverter between it and a pad, each stuck at the
    # value that turns the enable on. Repair may split the net into
    # inverter pairs; a root that drives only some pads is named with them.
    roots = collections.defaultdict(list)
    buffers = set()
    pads = netlist.pads(PAD_TRI)
    for pad in pads:
        root, path = enable_sources(netlist, netlist.net(pad, "c2p_en"))
        if root is None:
            fail(f"no driver behind {pad}'s c2p_en")
        roots[root].append(pad)
        buffers.update(path)
    for (name, pin), stuck in sorted(roots):
        count = len(roots[((name, pin), stuck)])
        share = f"all {count}" if count == len(pads) else f"{count} of the {len(pads)}"
        add(name, pin, stuck, "functional", "miscompare",
            f"readout enable of {share} pads forced on, seen at the functional block's Z strobes")
    for (name, pin), stuck in sorted(buffers):
        add(name, pin, stuck, "functional", "miscompare", "readout enable buffer forced on, seen at Z strobes")

    # Scan-out muxes' functional inputs, seen by the functional read-back
    for pad in pads:
        driver, _ = netlist.source(netlist.net(pad, "c2p"))
        if driver and "g_scan_out" in driver[0]:
            add(driver[0], "A0", 0, "functional", "miscompare",
                "scan-out mux functional input stuck at 0, seen by the read-back on every lane")

    # scan_en stuck-at-1 on chain flops shows only in capture, never in the
    # chain test
    candidates = sorted(fault.id for fault in faults.values()
                        if fault.cell in FLOPS and fault.pin == "SCE" and fault.stuck == 1
                        and not fault.instance.startswith("spare_"))
    for key in generator.sample(candidates, min(SCAN_ENABLE_SAMPLE, len(candidates))):
        fault = faults[key]
        cases.append((fault, "chain", "pass", "scan_en stuck-at-1 on a flop, invisible in the chain test"))
    gates = sorted(fault.id for fault in faults.values()
                   if fault.cell == GATE and fault.pin == "SCE" and fault.stuck == 1)
    for key in generator.sample(gates, min(2, len(gates))):
        cases.append((faults[key], "chain", "pass", "scan_en stuck-at-1 on a clock gate, invisible in the chain test"))
    return cases


# Draw

SAMPLE_COLUMNS = ["select", "id", "group", "instance", "cell", "pin", "direction", "stuck", "unit", "site",
                  "class", "route", "pattern", "replay", "expect", "reason", "build"]


def assign_builds(entries, parts):
    """The build that replays each entry. The whole-program runs get one of their own, and the rest are
    spread over PARTS builds by replay, largest first, so that a replay and its control share a build
    and every build holds about as many faults."""
    sizes = collections.Counter(item["replay"] for item in entries if item["replay"] not in LONG_REPLAYS)
    load = [0] * parts
    home = {}
    for replay, size in sorted(sizes.items(), key=lambda pair: (-pair[1], pair[0])):
        target = load.index(min(load))
        home[replay] = f"claims{target}"
        load[target] += size
    for item in entries:
        item["build"] = "long" if item["replay"] in LONG_REPLAYS else home[item["replay"]]


def draw(args):
    if args.bound is not None and not 0.0 < args.bound < 1.0:
        fail(f"the bound is a fraction of the detections between 0 and 1, not {args.bound}")
    faults = read_faults(args.faults)
    sources, classed = read_classes(faults, args.coverage, args.detections, args.shift_detections)
    netlist = Netlist(args.netlist)
    netlist.connect(faults)
    generator = random.Random(args.seed)

    counts = collections.Counter(fault.fault_class for fault in faults.values() if fault.fault_class)
    detected = [fault for fault in faults.values() if fault.fault_class in DETECTED]
    undetectable = sum(counts[name] for name in UNDETECTABLE)
    if classed != len(faults) and not args.partial:
        fail(f"{sources[0]} classes {classed} of {len(faults)} faults")
    testable = classed - undetectable
    if not detected:
        fail(f"{sources[0]} claims no detected fault")
    coverage = len(detected) / testable

    routes = collections.defaultdict(list)
    for fault in detected:
        routes[fault.route].append(fault.id)
    counts_by_route = {route: len(ids) for route, ids in sorted(routes.items())}
    shares, sizes, allowed = sample_sizes(counts_by_route, coverage, args.bound)
    if args.bound is not None and bound_of(shares, sizes) > args.bound:
        fail(f"no sample of at most {SAMPLE_CAP} faults reaches a bound of {100 * args.bound:.3f}% "
             f"({100 * bound_of(shares, sizes):.3f}% with {sum(sizes.values())})")

    entries = []

    def entry(fault, group, replay, expect, reason=""):
        entries.append({"select": fault.select(), "id": fault.id, "group": group, "instance": fault.instance,
                        "cell": fault.cell, "pin": fault.pin, "direction": fault.direction,
                        "stuck": fault.stuck, "unit": fault.unit, "site": fault.site,
                        "class": fault.fault_class or "-", "route": fault.route or "-",
                        "pattern": fault.pattern or "-", "replay": replay, "expect": expect,
                        "reason": reason or "-"})

    # Detected faults by route
    for route in sorted(routes):
        for key in sorted(generator.sample(sorted(routes[route]), sizes[route])):
            entry(faults[key], f"route:{route}", replay_of(faults[key]), "miscompare")

    # Undetectable, proofs first, leaving out stuck values that a tie cell
    # already gives the pin
    proved = sorted(fault.id for fault in faults.values() if fault.fault_class in PROVED_FIRST)
    structural = sorted(fault.id for fault in faults.values()
                        if fault.fault_class in ("tied", "unused") and not no_operation(fault, netlist))
    chosen = generator.sample(proved, min(args.undetectable, len(proved)))
    chosen += generator.sample(structural, min(args.undetectable - len(chosen), len(structural)))
    for key in sorted(chosen):
        entry(faults[key], "undetectable", f"stride:{UNDETECTABLE_STRIDE}", "pass")

    # Left undetected, for information only
    left = sorted(fault.id for fault in faults.values() if fault.fault_class in INFORMATION)
    for key in sorted(generator.sample(left, min(args.information, len(left)))):
        entry(faults[key], "information", "window", "either")

    if not args.no_named:
        for fault, replay, expect, reason in named_cases(faults, netlist, generator):
            entry(fault, "named", replay, expect, reason)

    assign_builds(entries, max(1, min(args.builds, math.ceil(len(entries) / BUILD_SIZE))))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\t".join(SAMPLE_COLUMNS) + "\n")
        for item in entries:
            handle.write("\t".join(str(item[name]) for name in SAMPLE_COLUMNS) + "\n")
    draw_record = {
        "seed": args.seed, "sources": sources, "faults": classed, "classes": dict(sorted(counts.items())),
        "detected": len(detected), "undetectable": undetectable, "coverage": coverage,
        "allowed_bound": allowed, "routes": {route: {"detections": counts_by_route[route],
                                                      "share": shares[route], "sample": sizes[route]}
                                             for route in counts_by_route},
        "planned_bound": bound_of(shares, sizes),
        "undetectable_pool": {"proved": len(proved), "structural": len(structural)},
        "information_pool": len(left),
    }
    if args.bound is not None:
        draw_record["bound_goal"] = args.bound
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(draw_record, handle, indent=1)
    groups = collections.Counter(item["group"].split(":")[0] for item in entries)
    print(f"drawn with seed {args.seed} from {', '.join(sources)}: test coverage {100 * coverage:.3f}%, "
          f"{len(detected)} detected in {len(routes)} routes, "
          f"{sum(sizes.values())} drawn ({', '.join(f'{route} {sizes[route]}' for route in sorted(sizes))}), "
          f"planned bound {100 * bound_of(shares, sizes):.3f}% against {100 * allowed:.3f}% "
          f"{'allowed' if args.bound is None else 'given'}; "
          f"{groups['undetectable']} undetectable, {groups['information']} for information, "
          f"{groups['named']} named cases")


def read_sample(path):
    rows = read_table(path, SAMPLE_COLUMNS, "fault sample")
    for row in rows:
        for name in ("select", "id", "stuck"):
            row[name] = int(row[name])
    return rows


# Instrumented netlist

def instrument(args):
    sample = read_sample(args.sample)
    if args.build:
        sample = [row for row in sample if row["build"] == args.build]
    if not sample:
        fail(f"no fault of {args.sample} goes to build {args.build}")
    netlist = Netlist(args.netlist)
    text = netlist.text
    by_pin = collections.defaultdict(dict)
    for row in sample:
        by_pin[(row["instance"], row["pin"], row["direction"])][row["select"]] = row["stuck"]

    edits = []
    new_nets = []
    assigns = []
    for (instance, pin, direction), selects in sorted(by_pin.items()):
        if instance not in netlist.instances:
            fail(f"instance {instance} of the sample is not in {args.netlist}")
        cell, pins = netlist.instances[instance]
        if pin not in pins or not pins[pin][0].strip():
            fail(f"{instance} ({cell}) has no connection on pin {pin}")
        net, start, end = pins[pin]
        forced = net
        if direction == "out":
            forced = f"fault_net_{len(new_nets)}"
            new_nets.append(forced)
        for select, stuck in sorted(selects.items(), reverse=True):
            forced = f"(fault_select == {select}) ? 1'b{stuck} : {forced}"
        if direction == "in":
            edits.append((start, end, f"{forced.rstrip()} " if net.endswith(" ") else forced))
        else:
            edits.append((start, end, new_nets[-1]))
            assigns.append(f" assign {net.rstrip()} = {forced.rstrip()};")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    # The select is a port that the replay bench drives from its +fault=N
    # and holds at 0 otherwise. Declarations go after the ports and the
    # assignments before endmodule.
    shift = sum(len(replacement) - (end - start) for start, end, replacement in edits)
    declarations = ["", " // Fault K is present while fault_select is K", " input [31:0] fault_select;"]
    declarations += [f" wire {name};" for name in new_nets]
    end = netlist.end + shift
    text = text[:end] + "\n".join(assigns) + "\n" + text[end:]
    text = text[:netlist.header_end] + "\n".join(declarations) + "\n\n" + text[netlist.header_end:]
    text = text[:netlist.ports] + "fault_select,\n    " + text[netlist.ports:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    selects = len({row["select"] for row in sample})
    print(f"instrumented netlist {args.out}: {selects} faults on {len(by_pin)} pins "
          f"({len(new_nets)} outputs moved to new nets)")


# Runs

VERDICT = re.compile(r"PATTERN REPLAY (PASS|FAIL)\b.*")
LOG_LINES = 200


class Program:
    """The STIL program as text, cut into the scan pattern's top-level statements"""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.directions = dict(re.findall(r'^\s*"([^"]+)"\s+(In|Out)\b', self.text, re.M))
        self.body = None
        for block in re.finditer(r'^Pattern\s+"[^"]+"\s*\{\n(.*?)^\}\n', self.text, re.M | re.S):
            statements = []
            for line in block.group(1).splitlines(keepends=True):
                if re.match(r"  \S", line) and not re.match(r"  \}", line):
                    statements.append(line)
                elif statements:
                    statements[-1] += line
                else:
                    fail(f"{path}: cannot read the pattern block at {line.strip()[:40]}")
            shifts = [index for index, text in enumerate(statements) if self._is_shift(text)]
            if shifts:
                self.body = block.span(1)
                self.statements = statements
                self.shifts = shifts
                self.captures = [index for index, text in enumerate(statements)
                                 if text.lstrip().startswith("Call") and index not in shifts]
                break
        if self.body is None:
            fail(f"{path} has no pattern with scan loads")
        # Chain load, one load per scan pattern, final unload
        if len(self.shifts) != len(self.captures) + 2:
            fail(f"{path}: {len(self.shifts)} loads for {len(self.captures)} captures")
        self.patterns = len(self.captures)

    def _is_shift(self, text):
        return text.lstrip().startswith("Call") and any(
            self.directions.get(name) == "In" and not name.startswith(("core_", "sys_", "scan_en", "test_mode"))
            for name in self._parameters(text))

    @staticmethod
    def _parameters(text):
        return {name: re.sub(r"\s+", "", data) for name, data in re.findall(r'"([^"]+)"\s*=\s*([^;]*);', text)}

    def merged(self, loading, unloading):
        """A load call with the scan inputs of one call and the scan outputs of another"""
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
        """The program with the chain test and the scan patterns NUMBERS alone, numbered from 0 in
        that order. Each load shifts out the unload before it, as in the full program."""
        for number in numbers:
            if not 0 <= number < self.patterns:
                fail(f"pattern {number} is not in the program ({self.patterns} patterns)")
        statements = self.statements
        kept = [text for text in statements[:self.shifts[0]] if not text.lstrip().startswith("Ann")]
        kept.append(statements[self.shifts[0]])
        unloading = self.shifts[1]
        for number in numbers:
            kept.append(self.merged(self.shifts[number + 1], unloading))
            kept.append(statements[self.captures[number]])
            unloading = self.shifts[number + 2]
        kept.append(self.merged(self.shifts[-1], unloading))
        kept += [text for text in statements[self.shifts[-1] + 1:] if not text.lstrip().startswith("Ann")]
        start, end = self.body
        return self.text[:start] + "".join(kept) + self.text[end:]


def cut_of(replay, patterns):
    """The scan patterns that a replay keeps from the program (None for all of them) and the STIL
    reader's part of the cut program"""
    if replay.startswith("pattern:"):
        return [int(replay.split(":")[1])], "chain,0"
    if replay.startswith("stride:"):
        numbers = list(range(0, patterns, int(replay.split(":")[1])))
        return numbers, f"chain,0:{len(numbers) - 1},functional" if numbers else "chain,functional"
    if replay == "window":
        count = min(INFORMATION_PATTERNS, patterns)
        return list(range(count)), f"chain,0:{count - 1},functional" if count else "chain,functional"
    if replay in ("chain", "functional"):
        return [], replay
    return None, replay


def stream_name(replay):
    return replay.replace(":", "")


def write_stream(stil, part, path):
    """The cycle stream of one part of the program, from the replay's own STIL reader"""
    if os.path.isfile(path):
        return None
    result = subprocess.run([sys.executable, "atpg/stil_read.py", "stream", stil, "--part", part, "-o", path + ".new"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return f"the STIL reader refused part {part} of {stil}: {result.stdout.strip()[-300:]}"
    os.replace(path + ".new", path)
    return None


def run_one(binary, taps, stream, select, log, timeout):
    """One replay with one fault. It stops at the first miscompare at a pin, which is what a tester sees;
    load mismatches at the bench's flop probes and macro monitor findings are counted but do not stop it."""
    command = [binary, f"+stream={stream}", f"+taps={taps}", "+verilator+quiet", "+verilator+rand+reset+2",
               "+verilator+seed+1", f"+fault={select}", "+report=1000000000"]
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
    internal = []
    if loads:
        internal.append(f"{loads} load mismatches")
    if monitors:
        internal.append(f"{monitors} monitor findings")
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
        # Probes inside the chip are no tester strobe
        return "pass", f"no pin miscompare, {', '.join(internal)}", seconds
    return "error", verdict, seconds


def simulator_of(folder, build):
    return (os.path.join(folder, build, "obj", "pattern_replay_tb"), os.path.join(folder, build, "taps.txt"))


def run(args):
    sample = read_sample(args.sample)
    builds = {row["replay"]: row["build"] for row in sample}
    for name in set(builds.values()) | {None}:
        for path in (simulator_of(args.builds, name) if name else (args.stil,)):
            if not os.path.isfile(path):
                fail(f"no file at {path}")

    def simulator(replay):
        return simulator_of(args.builds, builds[replay])
    streams = os.path.join(args.work, "streams")
    os.makedirs(os.path.join(args.work, "runs"), exist_ok=True)
    os.makedirs(streams, exist_ok=True)
    program = Program(args.stil)
    if args.patterns and os.path.isfile(args.patterns):
        with open(args.patterns) as handle:
            generated = json.load(handle)
        if len(generated["patterns"]) != program.patterns:
            fail(f"{args.stil} holds {program.patterns} scan patterns, {args.patterns} {len(generated['patterns'])}")
        seed = re.search(r"patterns seed (\S+?)\"", program.text[:4000])
        if seed and seed.group(1) != str(generated.get("seed")):
            fail(f"{args.stil} was written from patterns of seed {seed.group(1)}, {args.patterns} has seed "
                 f"{generated.get('seed')}")
    chosen = [(index, row) for index, row in enumerate(sample)
              if not args.only or row["group"].split(":")[0] in args.only.split(",")]
    groups = collections.defaultdict(list)
    for index, row in chosen:
        groups[row["replay"]].append((index, row))
    paths = {replay: os.path.join(streams, stream_name(replay) + ".stream") for replay in groups}
    started = time.monotonic()

    # Results go to a journal as they come, so that a stopped run can be
    # taken up again with the same sample, program and netlist
    with open(args.sample, "rb") as handle:
        key = hashlib.sha256(handle.read()).hexdigest()
    with open(args.stil, "rb") as handle:
        key += " " + hashlib.sha256(handle.read()).hexdigest()
    for name in sorted(set(builds.values())):
        with open(simulator_of(args.builds, name)[0], "rb") as handle:
            key += " " + hashlib.sha256(handle.read()).hexdigest()
    journal = os.path.join(args.work, "results.journal")
    controls = {}
    results = {}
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

    def record(text):
        with lock, open(journal, "a") as handle:
            handle.write(text + "\n")

    # Every group's stream is also replayed with no fault, which must pass.
    # Streams other than the whole program's come from a program cut down to
    # the chain test, the patterns replayed and the functional block, which
    # the reader expands much faster.
    def prepare(replay):
        stream = paths[replay]
        numbers, part = cut_of(replay, program.patterns)
        if numbers is None:
            return write_stream(args.stil, part, stream)
        reduced = os.path.join(streams, stream_name(replay) + ".stil")
        with open(reduced, "w") as handle:
            handle.write(program.reduced(numbers))
        problem = write_stream(reduced, part, stream)
        os.remove(reduced)
        return problem

    def control(replay):
        if replay == "all" and args.all_checked:
            return "pass", "replayed with no fault beside the runs", 0.0
        log = os.path.join(args.work, "runs", f"control_{stream_name(replay)}.log")
        result, detail, seconds = run_one(*simulator(replay), paths[replay], 0, log, args.timeout)
        if "load mismatch" in detail:
            result = "error"
        return result, detail, seconds

    # Pattern runs first, the replays of the whole program last. A group's
    # faults wait for its stream, not for its control.
    weight = {"chain": 1, "functional": 2, "window": 3, f"stride:{UNDETECTABLE_STRIDE}": 3, "all": 4}
    tasks = []
    for replay, members in groups.items():
        waiting = [item for item in members if item[0] not in results]
        if waiting or replay not in controls:
            tasks.append(("control", replay, None))
            tasks.extend(("fault", replay, item) for item in waiting)
    tasks.sort(key=lambda task: (weight.get(task[1], 0), task[1], task[0] != "control"))
    ready = {replay: threading.Event() for replay in groups}
    failed = {}
    users = collections.Counter(task[1] for task in tasks)
    total = len(chosen)

    def release(replay):
        with lock:
            users[replay] -= 1
            if users[replay] == 0 and os.path.isfile(paths[replay]):
                os.remove(paths[replay])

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
            if problem:
                outcome = ("error", problem, 0.0)
            elif replay in controls:
                outcome = controls[replay]
            else:
                outcome = control(replay)
            if replay not in controls:
                controls[replay] = outcome
                record(f"control\t-\t{replay}\t{outcome[0]}\t{outcome[2]:.1f}\t{outcome[1]}")
            release(replay)
            return
        ready[replay].wait()
        index, row = item
        if replay in failed:
            outcome = ("error", failed[replay], 0.0)
        else:
            log = os.path.join(args.work, "runs", f"{row['id']}_{stream_name(replay)}.log")
            result, detail, seconds = run_one(*simulator(replay), paths[replay], row["select"], log, args.timeout)
            if replay.startswith("pattern:"):
                detail = detail.replace(", p0,", f", p{replay.split(':')[1]},")
            outcome = (result, detail, seconds)
        results[index] = outcome
        record(f"{index}\t{row['id']}\t{replay}\t{outcome[0]}\t{outcome[2]:.1f}\t{outcome[1]}")
        release(replay)
        done = len(results)
        if done % 100 == 0 or done == total:
            print(f"{done} of {total} runs, {time.monotonic() - started:.0f} s", flush=True)

    # While other replays named by --busy run, fewer slots are open
    busy = [int(word) for word in args.busy.split(",") if word.strip()]
    slots = threading.Semaphore(max(1, args.jobs - len(busy)))

    def watch():
        for pid in busy:
            while os.path.exists(f"/proc/{pid}"):
                time.sleep(10)
            if args.jobs - len(busy) >= 1:
                slots.release()

    if busy:
        threading.Thread(target=watch, daemon=True).start()

    # A fault waits for its stream before it takes a slot, and a control
    # always leaves the queue before its faults, so no slot is held idle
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
        json.dump({"wall_seconds": time.monotonic() - started, "jobs": args.jobs, "patterns": program.patterns},
                  handle)
    print(f"{total} runs and {len(controls)} controls in {time.monotonic() - started:.0f} s "
          f"with {args.jobs} jobs")


# Report

def observation_points(netlist, instance, pin, direction, limit=400):
    """Flops and outputs that a fault at a pin reaches through logic in one capture"""
    start = [netlist.net(instance, pin)] if direction == "out" else [
        net.strip().lstrip("\\") for name, (net, _, _) in netlist.instances[instance][1].items()
        if (netlist.drivers.get(net.strip().lstrip("\\")) or (None, None))[0] == instance]
    cell = netlist.instances[instance][0]
    seen = set()
    points = []
    queue = collections.deque(start)
    if direction == "in" and (cell in FLOPS or cell in (PAD_TRI, PAD_OUT)):
        queue = collections.deque()
        points.append((instance, pin))
    while queue and len(seen) < limit:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for reader, reader_pin in netlist.readers.get(net, []):
            kind = netlist.instances[reader][0]
            if kind in FLOPS or kind in (PAD_TRI, PAD_OUT, GATE, LATCH) or kind.startswith("RM_"):
                points.append((reader, reader_pin))
                continue
            for out_pin, (out_net, _, _) in netlist.instances[reader][1].items():
                name = out_net.strip().lstrip("\\")
                if netlist.drivers.get(name) == (reader, out_pin):
                    queue.append(name)
    return points


def expected_values(points, netlist, patterns, pattern_index):
    """The generator's good values at the strobes a fault reaches in one pattern"""
    if patterns is None or pattern_index is None or pattern_index >= len(patterns["patterns"]):
        return "no pattern values"
    pattern = patterns["patterns"][pattern_index]
    position = {}
    for chain, flops in enumerate(patterns["chains"]):
        for index, name in enumerate(flops):
            position[name] = (chain, index)
    values = []
    for name, pin in points[:6]:
        kind = netlist.instances[name][0]
        if name in position:
            chain, index = position[name]
            values.append(f"{name}/{pin}: unload chain {chain} cell {index + 1} expected "
                          f"{pattern['unload'][chain][index]}")
        elif kind in (PAD_TRI, PAD_OUT):
            port = netlist.net(name, "pad")
            strobes = "".join(strobe.get(port, "X") for strobe in pattern["po"])
            values.append(f"{port} ({pin}) expected {strobes} before each pulse")
        else:
            values.append(f"{name}/{pin} ({kind})")
    more = f" and {len(points) - 6} more" if len(points) > 6 else ""
    return "; ".join(values) + more if values else "no strobe reached in one capture"


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def report(args):
    sample = read_sample(args.sample)
    with open(os.path.splitext(args.sample)[0] + ".json") as handle:
        drawn = json.load(handle)
    results = {}
    controls = []
    columns = ["index", "id", "replay", "result", "seconds", "detail"]
    if args.interim:
        # The journal of a run still going, whose missing runs count as not run
        with open(os.path.join(args.work, "results.journal")) as handle:
            lines = handle.read().splitlines()[1:]
        rows = [dict(zip(columns, line.split("\t"))) for line in lines if line.count("\t") == 5]
        wall = {"wall_seconds": 0, "jobs": 0}
    else:
        rows = read_table(os.path.join(args.work, "results.tsv"), columns, "run results")
        with open(os.path.join(args.work, "results.json")) as handle:
            wall = json.load(handle)
    for row in rows:
        if row["index"] == "control":
            controls.append(row)
        else:
            results[int(row["index"])] = row
    patterns = None
    if os.path.isfile(args.patterns):
        with open(args.patterns) as handle:
            patterns = json.load(handle)
    netlist = None

    failed_controls = [f"the {row['replay']} replay with no fault gave {row['result']}: {row['detail']}"
                       for row in controls if row["result"] != "pass"]
    unchecked = {row["replay"] for row in controls if row["result"] != "pass"}
    problems = []
    defects = []
    route_runs = collections.defaultdict(lambda: [0, 0])
    groups = collections.defaultdict(lambda: [0, 0, 0])
    rows_out = []
    for index, row in enumerate(sample):
        outcome = results.get(index)
        if outcome is None:
            problems.append(f"fault {row['id']} ({row['group']}, {row['replay']}) was not run")
            continue
        result = outcome["result"]
        if row["replay"] in unchecked:
            result = "error"
            outcome = {**outcome, "detail": f"the {row['replay']} replay does not pass with no fault"}
        group = row["group"].split(":")[0]
        verdict = "ok"
        if result == "error":
            verdict = "error"
            problems.append(f"fault {row['id']} ({row['group']}, {row['replay']}): the replay gave no verdict, "
                            f"{outcome['detail']}")
        elif row["expect"] == "miscompare" and result != "miscompare":
            verdict = "defect" if group == "route" else "missed"
        elif row["expect"] == "pass" and result != "pass":
            verdict = "miscompared"
        if group == "route" and result != "error":
            route = row["group"].split(":", 1)[1]
            route_runs[route][0] += 1
            route_runs[route][1] += result == "miscompare"
        groups[group][0] += 1
        groups[group][1] += result == "miscompare"
        groups[group][2] += verdict not in ("ok",)
        if verdict in ("defect", "missed", "miscompared"):
            if netlist is None:
                netlist = Netlist(args.netlist)
                netlist.connect(read_faults(args.faults))
            where = ""
            if row["replay"].startswith("pattern:") and row["instance"] in netlist.instances:
                points = observation_points(netlist, row["instance"], row["pin"], row["direction"])
                where = expected_values(points, netlist, patterns, int(row["replay"].split(":")[1]))
            text = (f"fault {row['id']} {row['instance']}/{row['pin']} stuck-at-{row['stuck']} ({row['cell']}, "
                    f"site {row['site']}), class {row['class']}, route {row['route']}, pattern {row['pattern']}, "
                    f"replay {row['replay']}: {result}")
            if verdict == "miscompared":
                text += f" at {outcome['detail']}"
            elif where:
                text += f"; the faulty run matched the good values where the fault reaches: {where}"
            defects.append((verdict, text))
        rows_out.append({**row, "result": result, "verdict": verdict, "seconds": outcome["seconds"],
                         "detail": outcome["detail"]})

    # Bound from the sizes that were run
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
        reasons.append(f"{counted(len(failed_controls), 'part')} of the program did not pass with no fault")
    if problems:
        reasons.append(f"{counted(len(problems), 'run')} could not be judged")
    passed_detected = [text for verdict, text in defects if verdict == "defect"]
    missed_named = [text for verdict, text in defects if verdict == "missed"]
    miscompared = [text for verdict, text in defects if verdict == "miscompared"]
    if passed_detected:
        reasons.append(f"{counted(len(passed_detected), 'sampled detected fault')} did not miscompare")
    if miscompared:
        undetectable = sum(1 for row in rows_out if row["verdict"] == "miscompared" and row["group"] == "undetectable")
        if undetectable:
            reasons.append(f"{counted(undetectable, 'undetectable fault')} miscompared")
        if len(miscompared) > undetectable:
            reasons.append(f"{counted(len(miscompared) - undetectable, 'named case')} that must pass miscompared")
    if missed_named:
        reasons.append(f"{counted(len(missed_named), 'named case')} that must miscompare passed")
    if after < TARGET:
        reasons.append(f"test coverage after the bound is {100 * after:.3f}%, below {100 * TARGET:.0f}%")

    lines = []
    total = sum(value["detections"] for value in drawn["routes"].values())
    lines.append(f"Fault injection into {os.path.basename(args.netlist)}, seed {drawn['seed']}")
    lines.append(f"Classes from {', '.join(drawn['sources'])}: {drawn['faults']} faults, "
                 f"{drawn['detected']} detected, {drawn['undetectable']} undetectable")
    if "bound_goal" in drawn:
        lines.append(f"Sample sized for a bound of {100 * drawn['bound_goal']:.3f}%")
    lines.append("")
    lines.append(f"{'route':<12} {'detections':>10} {'share':>8} {'sample':>7} {'miscompares':>11} {'bound':>8}")
    for route in sorted(shares):
        count = drawn["routes"][route]["detections"]
        run_count, caught = route_runs[route]
        term = 3.0 * shares[route] / run_count if run_count else float("nan")
        lines.append(f"{route:<12} {count:>10} {100 * shares[route]:>7.2f}% {run_count:>7} {caught:>11} "
                     f"{100 * term:>7.3f}%")
    lines.append(f"{'all':<12} {total:>10} {100.0:>7.2f}% {sum(sizes.values()):>7} "
                 f"{sum(value[1] for value in route_runs.values()):>11} {100 * bound:>7.3f}%")
    lines.append("")
    lines.append(f"claimed test coverage {100 * coverage:.3f}%, bound {100 * bound:.3f}% of the detections, "
                 f"test coverage after the bound {100 * after:.3f}% (target {100 * TARGET:.0f}%)")
    places = collections.Counter()
    for row in rows_out:
        if row["group"] == "information" and row["result"] == "miscompare":
            label = re.search(r"MISCOMPARE cycle \d+, (\w+),", row["detail"])
            label = label.group(1) if label else ""
            places["chain test" if label == "chain" else "scan pattern" if label.startswith("p")
                   else "functional block" if label.startswith("f") else "elsewhere"] += 1
    for group, title in (("undetectable", "undetectable sample (must pass)"),
                         ("information", "ATPG untestable and not detected (for information)"),
                         ("named", "named cases of the design review")):
        runs, caught, wrong = groups[group]
        lines.append(f"{title}: {runs} run, {caught} miscompared, {wrong} against expectation"
                     if group != "information" else f"{title}: {runs} run, {caught} miscompared")
        if group == "information" and places:
            lines.append("  miscompared in the " + ", ".join(f"{place} {count}"
                                                             for place, count in sorted(places.items())))
    named = [row for row in rows_out if row["group"] == "named"]
    if named:
        lines.append("")
        lines.append("named cases:")
        for row in named:
            lines.append(f"  {row['instance']}/{row['pin']} stuck-at-{row['stuck']} on {row['replay']}: "
                         f"{row['result']} (must {'miscompare' if row['expect'] == 'miscompare' else 'pass'})")
    checked = os.path.join(args.work, "select0.log")
    if os.path.isfile(os.path.join(args.work, "select0.checked")) and os.path.isfile(checked):
        with open(checked) as handle:
            verdict = [line.strip() for line in handle if "PATTERN REPLAY PASS" in line]
        if verdict:
            lines.append("")
            lines.append("no fault selected, the instrumented netlist replays as the routed one, with the same "
                         "outputs at every strobe and flop values after every capture:")
            lines.append(f"  {verdict[-1]}")
    seconds = sum(float(row["seconds"]) for row in rows_out)
    lines.append("")
    lines.append(f"{len(rows_out)} runs, {seconds:.0f} s of simulation in {wall['wall_seconds']:.0f} s with "
                 f"{wall['jobs']} jobs")
    if defects:
        lines.append("")
        lines.append("disagreements:")
        lines.extend(f"  {text}" for _, text in defects)
    if failed_controls or problems:
        lines.append("")
        lines.append("not judged:")
        listed = failed_controls + problems
        lines.extend(f"  {text}" for text in listed[:40])
        if len(listed) > 40:
            lines.append(f"  and {len(listed) - 40} more")
    lines.append("")
    if reasons:
        lines.append("FAULT INJECTION FAIL: " + "; ".join(reasons))
    else:
        lines.append(f"FAULT INJECTION PASS: {sum(sizes.values())} detected faults in {len(sizes)} routes all "
                     f"miscompared, {groups['undetectable'][0]} undetectable passed, test coverage "
                     f"{100 * coverage:.3f}% less a bound of {100 * bound:.3f}% is {100 * after:.3f}%")

    name = "interim" if args.interim else "injection"
    with open(os.path.join(args.work, f"{name}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    columns = SAMPLE_COLUMNS + ["result", "verdict", "seconds", "detail"]
    with open(os.path.join(args.work, f"{name}.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows_out:
            handle.write("\t".join(str(row[name]) for name in columns) + "\n")
    print("\n".join(lines))
    sys.exit(1 if reasons else 0)


# Bad inputs: a few faults given by name become a coverage table

def case_table(args):
    faults = read_faults(args.faults)
    by_pin = {(fault.instance, fault.pin, str(fault.stuck)): fault.id for fault in faults.values()}
    rows = read_table(args.case, ["instance", "pin", "stuck", "class", "route", "pattern"], "case")
    with open(args.out, "w") as handle:
        handle.write("id\tclass\troute\tpattern\n")
        for row in rows:
            key = (row["instance"], row["pin"], row["stuck"])
            if key not in by_pin:
                fail(f"{args.case}: {row['instance']}/{row['pin']} stuck-at-{row['stuck']} is not in the fault list")
            handle.write(f"{by_pin[key]}\t{row['class']}\t{row['route']}\t{row['pattern']}\n")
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
    step.add_argument("--coverage", default=COVERAGE)
    step.add_argument("--detections", default=DETECTIONS)
    step.add_argument("--shift-detections", default=SHIFT_DETECTIONS)
    step.add_argument("--netlist", default=NETLIST)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--bound", type=float, help="size the sample for this bound on over-claimed detections "
                      "(a fraction), not for the margin of the claim over 97%%")
    step.add_argument("--undetectable", type=int, default=UNDETECTABLE_SAMPLE)
    step.add_argument("--information", type=int, default=INFORMATION_SAMPLE)
    step.add_argument("--no-named", action="store_true", help="leave out the named cases")
    step.add_argument("--builds", type=int, default=4, help="netlists for the claims, at most")
    step.add_argument("--partial", action="store_true", help="accept a table that classes only some faults")
    step.add_argument("--out", default=f"{WORK}/sample.tsv")

    step = commands.add_parser("instrument", help="one netlist with every sampled fault behind fault_select")
    step.add_argument("--sample", default=f"{WORK}/sample.tsv")
    step.add_argument("--build", default="", help="only the faults that this build replays")
    step.add_argument("--netlist", default=NETLIST)
    step.add_argument("--out", default=f"{WORK}/netlist.v")

    step = commands.add_parser("run", help="replay every sampled fault")
    step.add_argument("--sample", default=f"{WORK}/sample.tsv")
    step.add_argument("--builds", default=f"{WORK}/builds", help="the replay's build folder of each netlist")
    step.add_argument("--stil", default="build/patterns/aucuba.stil")
    step.add_argument("--work", default=WORK)
    step.add_argument("--patterns", default=PATTERNS, help="the pattern set the STIL file was written from")
    step.add_argument("--jobs", type=int, default=6)
    step.add_argument("--timeout", type=int, default=5400)
    step.add_argument("--only", default="", help="groups to run, comma-separated")
    step.add_argument("--resume", action="store_true", help="keep the results of a stopped run")
    step.add_argument("--busy", default="", help="process ids of replays that take one job each while they run")
    step.add_argument("--all-checked", action="store_true",
                      help="the whole program was replayed with no fault selected before")

    step = commands.add_parser("report", help="figures by route, bound and verdict")
    step.add_argument("--sample", default=f"{WORK}/sample.tsv")
    step.add_argument("--work", default=WORK)
    step.add_argument("--patterns", default=PATTERNS)
    step.add_argument("--netlist", default=NETLIST)
    step.add_argument("--faults", default=FAULTS)
    step.add_argument("--interim", action="store_true", help="from the journal of a run still going")

    step = commands.add_parser("case", help="a coverage table from faults given by instance and pin")
    step.add_argument("case")
    step.add_argument("--faults", default=FAULTS)
    step.add_argument("--out", required=True)

    step = commands.add_parser("cut", help="the program with the chain test and a few patterns alone")
    step.add_argument("stil")
    step.add_argument("--patterns", default="", help="pattern numbers, comma-separated")
    step.add_argument("-o", "--out", required=True)

    args = parser.parse_args()
    {"draw": draw, "instrument": instrument, "run": run, "report": report, "case": case_table,
     "cut": cut}[args.command](args)


if __name__ == "__main__":
    main()
