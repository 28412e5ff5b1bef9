#!/usr/bin/env python3
# Stuck-at fault list of the routed netlist, with the unit and test-access site of every fault
import argparse
import collections
import csv
import json
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_LIB_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
NETLIST = "build/flow/results/ihp-sg13g2/aucuba/base/6_final.v"
OUT_DIR = "build/faults"
CHAINS = 4

UNITS = ["cfg", "trig", "evt", "adc", "mbist", "cmd", "phase", "pipe0", "pipe1", "reset", "clock", "spare", "chip"]
SITES = ["logic", "clock", "scan_data", "scan_enable", "tie", "hidden"]


def fail(message):
    print(f"FAULT LIST FAIL: {message}")
    sys.exit(1)


# Liberty

def liberty_groups(path):
    """The group tree of a Liberty file: (type, args, attributes, subgroups)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            # one value token, since some kit files leave out the semicolon
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = index + 2
            while tokens[end] != ")":
                end += 1
            args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                end += 1
            index = end
        else:
            index += 1
    return root


def parse_function(text):
    """Liberty boolean function as a tree of ('not'|'and'|'or'|'xor', ...), ('pin', name) and ('const', v)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            return ("not", atom())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [atom()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


def evaluate(tree, values, mask=1):
    """Function value over bit-parallel words (values: pin -> int, all bits within mask)."""
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    words = [evaluate(term, values, mask) for term in tree[1:]]
    result = words[0]
    for word in words[1:]:
        if kind == "and":
            result &= word
        elif kind == "or":
            result |= word
        else:
            result ^= word
    return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.direction = {}
        self.functions = {}
        self.kind = "comb"
        self.sequential = {}
        self.table = {}

    @property
    def inputs(self):
        return [pin for pin in self.pins if self.direction[pin] == "in"]

    @property
    def outputs(self):
        return [pin for pin in self.pins if self.direction[pin] == "out"]


def read_library(paths):
    """Pins, directions and functions of the cells in the Liberty files (buses as single names)."""
    cells = {}
    for path in paths:
        root = liberty_groups(path)
        for library in root[3]:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = Cell(group[1][0])
                for part in group[3]:
                    if part[0] in ("pin", "bus"):
                        direction = part[2].get("direction", "")
                        if direction == "internal":
                            continue
                        name = part[1][0]
                        cell.pins.append(name)
                        cell.direction[name] = {"input": "in", "output": "out"}.get(direction, direction)
                        function = part[2].get("function") or part[2].get("state_function")
                        if function and cell.direction[name] == "out":
                            cell.functions[name] = function
                    elif part[0] == "ff":
                        cell.kind = "flop"
                        cell.sequential = dict(part[2])
                    elif part[0] == "latch":
                        cell.kind = "latch"
                        cell.sequential = dict(part[2])
                    elif part[0] == "statetable":
                        cell.kind = "gate"
                if group[2].get("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                if cell.name.startswith("RM_IHPSG13"):
                    cell.kind = "macro"
                elif cell.name.startswith("sg13g2_IOPad"):
                    cell.kind = "pad"
                if cell.kind == "comb":
                    outputs = cell.outputs
                    if not outputs:
                        cell.kind = "physical"
                    elif all(cell.functions.get(pin) in ("0", "1") for pin in outputs):
                        cell.kind = "tie"
                    for pin in outputs:
                        if pin in cell.functions:
                            tree = parse_function(cell.functions[pin])
                            cell.table[pin] = truth_table(tree, cell.inputs)
                cells[cell.name] = cell
    return cells


def truth_table(tree, inputs):
    """Bit i of the result is the output for the input combination i (bit j of i is input j)."""
    count = 1 << len(inputs)
    values = {}
    for position, pin in enumerate(inputs):
        word = 0
        for combination in range(count):
            if combination >> position & 1:
                word |= 1 << combination
        values[pin] = word
    return evaluate(tree, values, (1 << count) - 1)


def default_libraries(netlist):
    """The standard cell and pad Liberty files, and those of the macros the netlist holds."""
    with open(netlist) as handle:
        macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13\w+)\s", handle.read(), re.M)))
    return [STDCELL_LIB, IO_LIB] + [f"{SRAM_LIB_DIR}/{macro}_typ_1p20V_25C.lib" for macro in macros]


# Netlist

class Instance:
    __slots__ = ("name", "cell", "pins", "order")

    def __init__(self, name, cell, pins, order):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.order = order


class Netlist:
    """Flat gate netlist: instances in file order, with the driver and loads of every net."""

    def __init__(self, path, library):
        self.library = library
        self.instances = []
        self.by_name = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        start = text.index("module")
        header_end = text.index(";", start)
        for statement in text[header_end + 1:].split(";"):
            words = statement.split()
            if not words or words[0] in ("wire", "endmodule"):
                continue
            if words[0] in ("input", "output"):
                self._declare(words)
                continue
            self._instance(statement)

    def _declare(self, words):
        width = None
        names = []
        for word in words[1:]:
            match = re.fullmatch(r"\[(\d+):(\d+)\]", word)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
            else:
                names.extend(name for name in word.split(",") if name)
        ports = self.inputs if words[0] == "input" else self.outputs
        for name in names:
            if width:
                high, low = width
                step = 1 if high >= low else -1
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
            else:
                ports.append(name)

    def _instance(self, statement):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed netlist statement: {statement.strip()[:80]}")
        cell_name, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        cell = self.library.get(cell_name)
        if cell is None:
            fail(f"cell {cell_name} of {name} is in no Liberty file")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            nets = net_names(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instance = Instance(name, cell, pins, len(self.instances))
        self.instances.append(instance)
        self.by_name[name] = instance
        for pin, net in pins.items():
            if net is None:
                continue
            if cell.direction.get(pin.split("[")[0]) == "out":
                if net in self.drivers:
                    fail(f"net {net} has two drivers")
                self.drivers[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))


def net_names(expression):
    """Nets of a port expression: a name, an escaped name, a bit select or a concatenation."""
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        return [net_names(part)[0] for part in expression[1:-1].split(",")]
    if expression.startswith("\\"):
        words = expression[1:].split()
        return [words[0] + ("".join(words[1:]) if len(words) > 1 else "")]
    return [expression.replace(" ", "")]


def topological(netlist, instances):
    """Combinational instances ordered from their sources to their loads."""
    members = set(id(instance) for instance in instances)
    waiting = {}
    ready = []
    for instance in instances:
        count = 0
        for pin in instance.cell.inputs:
            net = instance.pins.get(pin)
            driver = netlist.drivers.get(net)
            if driver and id(driver[0]) in members:
                count += 1
        waiting[id(instance)] = count
        if count == 0:
            ready.append(instance)
    order = []
    while ready:
        instance = ready.pop()
        order.append(instance)
        for pin in instance.cell.outputs:
            for load, load_pin in netlist.loads.get(instance.pins.get(pin), []):
                if id(load) in members:
                    waiting[id(load)] -= 1
                    if waiting[id(load)] == 0:
                        ready.append(load)
    if len(order) != len(instances):
        fail(f"combinational loop among {len(instances) - len(order)} cells")
    return order


# Test access structure

BUFFER = re.compile(r"sg13g2_(buf_|dlygate|inv_)")


def is_buffer(instance):
    return bool(BUFFER.match(instance.cell.name))


def is_inverter(instance):
    return instance.cell.name.startswith("sg13g2_inv_")


def pad_net(netlist, port, pin="p2c"):
    for instance in netlist.instances:
        if instance.cell.name.startswith("sg13g2_IOPad") and instance.pins.get("pad") == port:
            return instance.pins.get(pin), instance
    fail(f"no pad on port {port}")


def forward_tree(netlist, start, passes):
    """Nets and cells reached from a net through the cells that passes(instance, pin) lets through."""
    nets = {start}
    cells = []
    terminals = []
    queue = [start]
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            outputs = passes(instance, pin)
            if not outputs:
                terminals.append((instance, pin))
                continue
            if instance not in cells:
                cells.append(instance)
            for output in outputs:
                out_net = instance.pins.get(output)
                if out_net and out_net not in nets:
                    nets.add(out_net)
                    queue.append(out_net)
    return nets, cells, terminals


class Access:
    """Clock, scan_en, reset and test_mode trees and the scan paths of the netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_pads = {}
        self.root_muxes = []
        self._clocks()
        self._scan_enable()
        self._resets()
        self._test_mode()
        self._chains()

    def _clocks(self):
        netlist = self.netlist
        core_net, _ = pad_net(netlist, "core_clk")
        sys_net, _ = pad_net(netlist, "sys_clk")
        self.clock_pads = {"core_clk": core_net, "sys_clk": sys_net}

        def passes(instance, pin):
            kind = instance.cell.kind
            if kind == "gate":
                return ["GCLK"] if pin == "CLK" else []
            if kind == "comb":
                return instance.cell.outputs
            return []

        self.clock_nets = set()
        self.clock_cells = []
        self.clock_terminals = []
        for net in (core_net, sys_net):
            nets, cells, terminals = forward_tree(netlist, net, passes)
            self.clock_nets |= nets
            self.clock_cells += [cell for cell in cells if cell not in self.clock_cells]
            self.clock_terminals += terminals
        self.root_muxes = [cell for cell in self.clock_cells if cell.cell.name.startswith("sg13g2_mux2")]
        odd = [f"{instance.name}/{pin}" for instance, pin in self.clock_terminals
               if not ((instance.cell.kind == "flop" and pin == "CLK")
                       or (instance.cell.kind == "latch" and pin == "GATE_N")
                       or instance.cell.name.startswith("RM_IHPSG13"))]
        odd += [f"{cell.name} ({cell.cell.name})" for cell in self.clock_cells
                if cell.cell.kind == "comb" and not is_buffer(cell) and cell not in self.root_muxes]
        self.clock_odd = odd

    def _scan_enable(self):
        netlist = self.netlist
        net, _ = pad_net(netlist, "scan_en")
        self.scan_en_net = net
        nets, cells, terminals = forward_tree(
            netlist, net, lambda instance, pin: instance.cell.outputs if is_buffer(instance) else [])
        self.scan_en_nets = nets
        self.scan_en_cells = cells
        self.scan_en_odd = [f"{instance.name}/{pin}" for instance, pin in terminals if pin != "SCE"]

    def _resets(self):
        netlist = self.netlist
        self.reset_nets = set()
        self.reset_cells = []
        self.reset_pads = {}
        for port in ("core_rst_n", "sys_rst_n"):
            net, _ = pad_net(netlist, port)
            self.reset_pads[port] = net

            # The tree ends at the first cell that is not the bypass mux, a
            # buffer or an inverter, since the registers take the reset in
            # their D logic
            def passes(instance, pin):
                if instance.cell.kind != "comb":
                    return []
                if instance.cell.name.startswith("sg13g2_mux2"):
                    return instance.cell.outputs if pin == "A1" else []
                return instance.cell.outputs if is_buffer(instance) else []

            nets, cells, _ = forward_tree(netlist, net, passes)
            self.reset_nets |= nets
            self.reset_cells += cells

    def _test_mode(self):
        netlist = self.netlist
        net, _ = pad_net(netlist, "test_mode")
        self.test_mode_net = net
        nets, cells, terminals = forward_tree(
            netlist, net, lambda instance, pin: instance.cell.outputs if is_buffer(instance) else [])
        self.test_mode_nets = nets
        self.test_mode_cells = cells
        self.test_mode_loads = terminals

    def source(self, net):
        """Driver of a net behind buffers and inverters, the inversions and the cells passed."""
        inversions = 0
        passed = []
        for _ in range(256):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, None, inversions, passed
            instance, pin = driver
            if not is_buffer(instance):
                return instance, pin, inversions, passed
            passed.append(instance)
            inversions += is_inverter(instance)
            net = instance.pins["A"]
        fail(f"buffer loop behind {net}")

    def _chains(self):
        netlist = self.netlist
        self.chains = []
        self.scan_path_cells = set()
        self.scan_pins = set()
        for chain in range(CHAINS):
            scan_in = f"adc{chain}_data[0]"
            scan_out = f"out_data[{chain}]"
            out_net, out_pad = pad_net(netlist, scan_out, "c2p")
            mux, pin, inversions, passed = self.source(out_net)
            if mux is None or not mux.cell.name.startswith("sg13g2_mux2"):
                fail(f"{scan_out} is not driven by a scan-out mux")
            self.scan_path_cells.update(passed)
            self.scan_path_cells.add(mux)
            self.scan_pins.add((mux, "A1"))
            members = []
            net = mux.pins["A1"]
            trailing = inversions
            while True:
                instance, pin, passed_inversions, passed = self.source(net)
                self.scan_path_cells.update(passed)
                if instance is None:
                    fail(f"chain {chain} stops at the undriven net {net}")
                if instance.cell.name.startswith("sg13g2_IOPad"):
                    if instance.pins.get("pad") != scan_in:
                        fail(f"chain {chain} starts at {instance.pins.get('pad')}, not {scan_in}")
                    members.append((None, passed_inversions))
                    break
                if instance.cell.kind == "flop" and pin == "Q":
                    members.append((instance, passed_inversions))
                    self.scan_pins.add((instance, "SCD"))
                    net = instance.pins["SCD"]
                elif instance.cell.kind == "latch" and pin == "Q":
                    members.append((instance, passed_inversions))
                    self.scan_path_cells.add(instance)
                    self.scan_pins.add((instance, "D"))
                    net = instance.pins["D"]
                else:
                    fail(f"chain {chain} reaches {instance.name} ({instance.cell.name}/{pin})")
                if len(members) > 20000:
                    fail(f"chain {chain} does not end")
            # walked from the scan-out side, each member with the inversions on its output side
            members.reverse()
            head_inversions = members[0][1]
            cells = [instance for instance, _ in members[1:]]
            downstream = [inversions for _, inversions in members[1:]]
            downstream[-1] += trailing
            parity_in = []
            running = head_inversions
            for inversions in downstream:
                parity_in.append(running % 2)
                running += inversions
            parity_out = []
            running = 0
            for inversions in reversed(downstream):
                running += inversions
                parity_out.append(running % 2)
            parity_out.reverse()
            self.chains.append({
                "scan_in": scan_in, "scan_out": scan_out, "cells": cells,
                "parity_in": parity_in, "parity_out": parity_out, "scan_out_mux": mux,
                "scan_out_pad": out_pad, "inversions": running + head_inversions})


def scan_only_cells(netlist, access):
    """Buffers, inverters and latches whose outputs reach scan pins alone."""
    only = set()
    candidates = [cell for cell in access.scan_path_cells if cell.cell.kind in ("comb", "latch")]
    changed = True
    while changed:
        changed = False
        for instance in candidates:
            if instance in only:
                continue
            loads = [load for pin in instance.cell.outputs
                     for load in netlist.loads.get(instance.pins.get(pin), [])]
            if all((load, pin) in access.scan_pins or load in only
                   or load.cell.name.startswith("sg13g2_IOPad") for load, pin in loads):
                only.add(instance)
                changed = True
    return only


# Reach of test_mode

def constants(netlist, order, fixed):
    """Nets held at 0 or 1 by the fixed nets, through the combinational cells."""
    value = dict(fixed)
    for instance in netlist.instances:
        if instance.cell.kind == "tie":
            for pin in instance.cell.outputs:
                net = instance.pins.get(pin)
                if net:
                    value[net] = int(instance.cell.functions[pin])
    for instance in order:
        inputs = instance.cell.inputs
        for pin in instance.cell.outputs:
            net = instance.pins.get(pin)
            if net is None or net in fixed:
                continue
            table = instance.cell.table[pin]
            seen = set()
            for combination in range(1 << len(inputs)):
                consistent = True
                for position, input_pin in enumerate(inputs):
                    held = value.get(instance.pins.get(input_pin))
                    if held is not None and held != (combination >> position & 1):
                        consistent = False
                        break
                if consistent:
                    seen.add(table >> combination & 1)
                    if len(seen) == 2:
                        break
            if len(seen) == 1:
                value[net] = seen.pop()
    return value


def canonical(netlist, net, memo):
    """Source net of a net behind buffers and inverters, with the parity."""
    if net in memo:
        return memo[net]
    driver = netlist.drivers.get(net)
    if driver and is_buffer(driver[0]):
        source, parity = canonical(netlist, driver[0].pins["A"], memo)
        result = (source, parity ^ is_inverter(driver[0]))
    else:
        result = (net, 0)
    memo[net] = result
    return result


def sensitive(instance, pin, value, memo, netlist):
    """Whether some output of a cell can depend on one input, given the held nets and shared sources."""
    inputs = instance.cell.inputs
    target = inputs.index(pin)
    groups = {}
    for position, input_pin in enumerate(inputs):
        if position != target:
            groups.setdefault(canonical(netlist, instance.pins.get(input_pin), memo)[0], []).append(position)
    for output in instance.cell.outputs:
        table = instance.cell.table[output]
        for combination in range(1 << len(inputs)):
            if combination >> target & 1:
                continue
            consistent = True
            for position, input_pin in enumerate(inputs):
                if position == target:
                    continue
                bit = combination >> position & 1
                held = value.get(instance.pins.get(input_pin))
                if held is not None and held != bit:
                    consistent = False
                    break
                source, parity = canonical(netlist, instance.pins.get(input_pin), memo)
                first = groups[source][0]
                first_parity = canonical(netlist, instance.pins.get(inputs[first]), memo)[1]
                if (combination >> first & 1) ^ first_parity != bit ^ parity:
                    consistent = False
                    break
            if consistent and (table >> combination & 1) != (table >> (combination | 1 << target) & 1):
                return True
    return False


def observable_pins(netlist, order, value, chain_cells, memo):
    """Pins whose value can reach a scan cell, a macro or an output pad, given the held nets."""
    observed = set()
    observed_nets = set()

    def sequential_sensitive(instance, pin):
        if instance.cell.kind == "flop" and pin in ("SCE", "SCD", "D"):
            pins = instance.pins
            same = canonical(netlist, pins.get("D"), memo) == canonical(netlist, pins.get("SCD"), memo)
            if pin == "SCE" and same:
                return False
        return True

    for instance in netlist.instances:
        kind = instance.cell.kind
        if kind in ("flop", "latch", "gate") and instance in chain_cells or kind in ("macro", "pad"):
            for pin, net in instance.pins.items():
                if instance.cell.direction.get(pin.split("[")[0]) == "in" and sequential_sensitive(instance, pin):
                    observed.add((instance, pin))
                    observed_nets.add(net)
    for instance in reversed(order):
        if not any(instance.pins.get(pin) in observed_nets for pin in instance.cell.outputs):
            continue
        for pin in instance.cell.inputs:
            if sensitive(instance, pin, value, memo, netlist):
                observed.add((instance, pin))
                observed_nets.add(instance.pins.get(pin))
    return observed, observed_nets


# Units

NAMED_UNIT = [
    (re.compile(r"u_core\.u_(cfg|trig|evt|adc|mbist|cmd|phase|pipe0|pipe1)\."), None),
    (re.compile(r"u_core\."), "chip"),
    (re.compile(r"u_(core|sys)_rst_sync\."), "reset"),
    (re.compile(r"u_(core|sys)_clk_mux\.|clkbuf_|clkload"), "clock"),
    (re.compile(r"spare_"), "spare"),
    (re.compile(r"g_scan_out|scan_lockup|scan_en_tree"), "chip"),
]


def named_unit(name):
    for pattern, unit in NAMED_UNIT:
        match = pattern.match(name)
        if match:
            return unit or match.group(1)
    return None


def assign_units(netlist, order, access):
    unit = {}
    for instance in netlist.instances:
        named = named_unit(instance.name)
        if named:
            unit[instance] = named
    tree_unit = [(access.clock_cells, "clock"), (access.reset_cells, "reset"),
                 (access.scan_en_cells, "chip"), (access.test_mode_cells, "chip")]
    for cells, name in tree_unit:
        for instance in cells:
            unit.setdefault(instance, name)
    rank = {name: position for position, name in enumerate(UNITS)}

    def pick(counter):
        return min(counter, key=lambda name: (-counter[name], rank[name]))

    # nearest named cells on the load side, then on the driver side
    forward = {}
    for instance in reversed(order):
        if instance in unit:
            continue
        best = None
        counter = collections.Counter()
        for pin in instance.cell.outputs:
            for load, _ in netlist.loads.get(instance.pins.get(pin), []):
                if load in unit:
                    depth, votes = 1, {unit[load]: 1}
                elif load in forward:
                    depth, votes = forward[load][0] + 1, forward[load][1]
                else:
                    continue
                if best is None or depth < best:
                    best, counter = depth, collections.Counter()
                if depth == best:
                    counter.update(votes)
        if counter:
            forward[instance] = (best, counter)
    backward = {}
    for instance in order:
        if instance in unit or instance in forward:
            continue
        best = None
        counter = collections.Counter()
        for pin in instance.cell.inputs:
            driver = netlist.drivers.get(instance.pins.get(pin))
            if not driver:
                continue
            source = driver[0]
            if source in unit:
                depth, votes = 1, {unit[source]: 1}
            elif source in backward:
                depth, votes = backward[source][0] + 1, backward[source][1]
            else:
                continue
            if best is None or depth < best:
                best, counter = depth, collections.Counter()
            if depth == best:
                counter.update(votes)
        if counter:
            backward[instance] = (best, counter)
    for instance in netlist.instances:
        if instance in unit:
            continue
        found = forward.get(instance) or backward.get(instance)
        unit[instance] = pick(found[1]) if found else "chip"
    return unit


# Fault list

def build(netlist, access):
    standard = [instance for instance in netlist.instances if instance.cell.name.startswith("sg13g2_")
                and not instance.cell.name.startswith("sg13g2_IOPad")]
    comb = [instance for instance in standard if instance.cell.kind == "comb"]
    order = topological(netlist, comb)
    chain_cells = set()
    for chain in access.chains:
        chain_cells.update(chain["cells"])
    chain_cells.update(instance for instance in standard if instance.cell.kind == "gate")

    memo = {}
    free = constants(netlist, order, {})
    held = constants(netlist, order, {access.test_mode_net: 1})
    observed_free, _ = observable_pins(netlist, order, free, chain_cells, memo)
    observed_held, _ = observable_pins(netlist, order, held, chain_cells, memo)

    def visible(instance, pin, stuck, value, observed):
        net = instance.pins.get(pin)
        if net is not None and value.get(net) == stuck:
            return False
        if instance.cell.direction[pin] == "in":
            return (instance, pin) in observed
        return any(load in observed for load in netlist.loads.get(net, []))

    scan_only = scan_only_cells(netlist, access)
    units = assign_units(netlist, order, access)
    clock_cells = set(access.clock_cells)
    scan_en_only = set(access.scan_en_cells)

    rows = []
    for instance in standard:
        cell = instance.cell
        for pin in cell.pins:
            net = instance.pins.get(pin)
            for stuck in (0, 1):
                if cell.kind == "tie":
                    site = "tie"
                elif (visible(instance, pin, stuck, free, observed_free)
                      and not visible(instance, pin, stuck, held, observed_held)):
                    site = "hidden"
                elif (net in access.clock_nets and not (cell.kind == "gate" and pin in ("GATE", "SCE"))) \
                        or (instance in clock_cells and cell.kind == "comb"):
                    site = "clock"
                elif net in access.scan_en_nets or instance in scan_en_only:
                    site = "scan_enable"
                elif (instance, pin) in access.scan_pins or instance in scan_only:
                    site = "scan_data"
                else:
                    site = "logic"
                rows.append((instance.name, cell.name, pin, cell.direction[pin], stuck, units[instance], site))
    return rows, standard, units


BIST_PIN = re.compile(r"[AB]_BIST_(ADDR|BM|DIN|MEN|REN|WEN|EN)(\[|$)")
MACRO_CLOCK_PIN = re.compile(r"[AB]_(BIST_)?CLK(\[|$)")


def regions(netlist, access):
    """Instances of the reset tree, the scan_en tree, the BIST-port cone of the macros and the
    logic around the macros (cones into their inputs and out of their outputs, up to the flops)."""
    region = {}
    for instance in access.reset_cells:
        region[instance.name] = "reset_tree"
    for instance in access.scan_en_cells:
        region[instance.name] = "scan_en_tree"
    macros = [instance for instance in netlist.instances if instance.cell.kind == "macro"]

    def combinational(instance):
        return instance.cell.kind in ("comb", "tie") and instance.cell.name.startswith("sg13g2_")

    # cells whose every path ends at a BIST pin of a macro
    bist_only = set()
    order = topological(netlist, [instance for instance in netlist.instances if combinational(instance)])
    for instance in reversed(order):
        loads = [load for pin in instance.cell.outputs for load in netlist.loads.get(instance.pins.get(pin), [])]
        if loads and all((load.cell.kind == "macro" and BIST_PIN.match(pin))
                         or load.name in bist_only for load, pin in loads):
            bist_only.add(instance.name)
    for instance in netlist.instances:
        if instance.cell.kind == "flop" and instance.pins.get("Q"):
            loads = netlist.loads.get(instance.pins["Q"], [])
            if loads and all((load.cell.kind == "macro" and BIST_PIN.match(pin)) or load.name in bist_only
                             or pin == "SCD" for load, pin in loads):
                bist_only.add(instance.name)

    around = set()
    queue = []
    for macro in macros:
        for pin, net in macro.pins.items():
            if net is None or MACRO_CLOCK_PIN.match(pin):
                continue
            if macro.cell.direction.get(pin.split("[")[0]) == "in":
                queue.append(("back", net))
            else:
                queue.append(("forward", net))
    seen = set()
    while queue:
        way, net = queue.pop()
        if (way, net) in seen or net is None:
            continue
        seen.add((way, net))
        if way == "back":
            driver = netlist.drivers.get(net)
            if driver and combinational(driver[0]):
                around.add(driver[0].name)
                queue.extend(("back", driver[0].pins.get(pin)) for pin in driver[0].cell.inputs)
        else:
            for load, _ in netlist.loads.get(net, []):
                if combinational(load):
                    around.add(load.name)
                    queue.extend(("forward", load.pins.get(pin)) for pin in load.cell.outputs)
    for name in around:
        region.setdefault(name, "macro_logic")
    for name in bist_only:
        if region.get(name) in (None, "macro_logic"):
            region[name] = "bist_port"
    return region


def write_access(path, netlist, access):
    chains = []
    bist_en = None
    for number, chain in enumerate(access.chains):
        flops = []
        latches = []
        parity_in = []
        parity_out = []
        for instance, into, out in zip(chain["cells"], chain["parity_in"], chain["parity_out"]):
            if instance.cell.kind == "latch":
                latches.append({"instance": instance.name, "after_position": len(flops),
                                "gate_n_net": instance.pins.get("GATE_N"),
                                "reset_b_net": instance.pins.get("RESET_B"),
                                "parity_in": into, "parity_out": out})
                continue
            flops.append(instance.name)
            parity_in.append(into)
            parity_out.append(out)
        chains.append({"chain": number, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "length": len(flops), "inversions": chain["inversions"],
                       "flops": flops, "parity_in": parity_in,
                       "parity_out": parity_out, "lockup_latches": latches,
                       "scan_out_mux": chain["scan_out_mux"].name})
        for position, name in enumerate(flops):
            if re.match(r"u_core\.u_mbist\..*bist_en", name):
                if bist_en is not None:
                    fail(f"two bist_en flops: {bist_en['instance']} and {name}")
                bist_en = {"instance": name, "chain": number, "position": position + 1,
                           "upstream": flops[position - 1] if position > 0 else None,
                           "downstream": flops[position + 1] if position + 1 < len(flops) else None}
    if bist_en is None:
        fail("no u_core.u_mbist bist_en flop on a chain")

    # flops whose SCE no test can see, because D and SCD carry one signal
    memo = {}
    same = [instance.name for instance in netlist.instances if instance.cell.kind == "flop"
            and canonical(netlist, instance.pins.get("D"), memo) == canonical(netlist, instance.pins.get("SCD"), memo)
            and not instance.name.startswith("spare_")]
    with open(path, "w") as handle:
        json.dump({"chains": chains, "bist_en": bist_en, "same_d_scd": same}, handle, indent=1)
        handle.write("\n")
    return chains, bist_en, same


def compare_views(chains, path):
    """The chains against the order written with the layout views, where they exist."""
    if not os.path.exists(path):
        return None
    listed = collections.defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "flop":
                listed[int(row["chain"])].append(row["instance"])
    for chain in chains:
        if listed[chain["chain"]] != chain["flops"]:
            fail(f"chain {chain['chain']} differs from {path}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--liberty", nargs="+", default=None)
    parser.add_argument("--out", default=OUT_DIR)
    parser.add_argument("--chains-view", default="build/views/scan_chains.csv")
    args = parser.parse_args()

    library = read_library(args.liberty or default_libraries(args.netlist))
    netlist = Netlist(args.netlist, library)
    access = Access(netlist)
    if access.clock_odd:
        print(f"note: clock reaches {len(access.clock_odd)} other pins or cells, e.g. {access.clock_odd[:4]}")
    if access.scan_en_odd:
        fail(f"scan_en reaches pins other than SCE: {access.scan_en_odd[:4]}")
    rows, standard, units = build(netlist, access)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "faults.tsv"), "w") as handle:
        handle.write("id\tinstance\tcell\tpin\tdirection\tstuck\tunit\tsite\n")
        for number, row in enumerate(rows):
            handle.write(f"{number}\t" + "\t".join(map(str, row)) + "\n")
    chains, bist_en, same = write_access(os.path.join(args.out, "access.json"), netlist, access)
    checked = compare_views(chains, args.chains_view)
    region = regions(netlist, access)
    with open(os.path.join(args.out, "regions.tsv"), "w") as handle:
        handle.write("instance\tregion\n")
        for instance in standard:
            if instance.name in region:
                handle.write(f"{instance.name}\t{region[instance.name]}\n")

    pins = sum(len(instance.cell.pins) for instance in standard)
    connected = sum(1 for instance in standard for pin in instance.cell.pins if instance.pins.get(pin))
    print(f"{len(standard)} standard cells, {pins} pins ({connected} connected), {len(rows)} faults")
    table = collections.Counter((row[5], row[6]) for row in rows)
    print("unit     " + "".join(f"{site:>12}" for site in SITES) + f"{'all':>10}")
    for unit in UNITS:
        counts = [table[(unit, site)] for site in SITES]
        print(f"{unit:<9}" + "".join(f"{count:>12}" for count in counts) + f"{sum(counts):>10}")
    totals = [sum(table[(unit, site)] for unit in UNITS) for site in SITES]
    print(f"{'all':<9}" + "".join(f"{count:>12}" for count in totals) + f"{sum(totals):>10}")
    lengths = " ".join(str(chain["length"]) for chain in chains)
    inversions = " ".join(str(chain["inversions"]) for chain in chains)
    print(f"chains {lengths}, inversions {inversions}, lockup latches "
          + ", ".join(latch["instance"] for chain in chains for latch in chain["lockup_latches"])
          + (", same order as the layout views" if checked else ""))
    print(f"bist_en: {bist_en['instance']} chain {bist_en['chain']} position {bist_en['position']}, "
          f"downstream {bist_en['downstream']}")
    print(f"{len(same)} flops with D and SCD on one signal (their SCE faults are redundant)")
    by_region = collections.Counter(region.values())
    print("regions: " + ", ".join(f"{name} {count} cells" for name, count in sorted(by_region.items())))


if __name__ == "__main__":
    main()
