#!/usr/bin/env python3
"""Launch activity of the transition bursts, from a zero-delay three-valued evaluation of the routed netlist."""
import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "atpg"))
from model import (FLOP_CELLS, GATE_CELL, LATCH_CELL, LIBERTY, MACRO_PREFIX, PAD_IN, Netlist,
                   parse_function, read_liberty)

SRAM_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib")
CLOCK_PADS = ("core_clk", "sys_clk")
BURST_HELD = {"test_mode": 0, "scan_en": 0, "core_clk": 0, "sys_clk": 0}
CHUNK = 4000

# Energy of one toggled standard-cell pin at the typical corner. The
# sign-off runs of the bursts drew 12.7 to 14.2 fJ per pin counted here
# (cells only, macros and pads left out), on both chips and all three kinds.
PIN_ENERGY_FJ = 13.0

COLUMNS = ["pattern", "burst", "reset_launch", "rank", "estimate_mw", "energy_pj", "macro_pj", "toggles",
           "data_pins", "clock_pins", "nets", "flops", "flops_clocked", "clock_nets", "unknown_nets",
           "later_toggles"]


def fail(message):
    print(f"BURST ACTIVITY FAIL: {message}")
    sys.exit(1)


# Cells as dual-rail code, each value a pair of masks (known one, known zero) with a bit per pattern

class Coder:
    def __init__(self):
        self.lines = []
        self.temporary = 0

    def fresh(self):
        self.temporary += 1
        return f"t{self.temporary}"

    def tree(self, node, net_of):
        kind = node[0]
        if kind == "pin":
            index = net_of(node[1])
            return f"o[{index}]", f"z[{index}]"
        if kind == "const":
            return ("M", "0") if node[1] else ("0", "M")
        if kind == "not":
            one, zero = self.tree(node[1][0], net_of)
            return zero, one
        parts = [self.tree(child, net_of) for child in node[1]]
        name = self.fresh()
        if kind == "and":
            self.lines.append(f"{name}o = {' & '.join(p[0] for p in parts)}")
            self.lines.append(f"{name}z = {' | '.join(p[1] for p in parts)}")
        elif kind == "or":
            self.lines.append(f"{name}o = {' | '.join(p[0] for p in parts)}")
            self.lines.append(f"{name}z = {' & '.join(p[1] for p in parts)}")
        elif kind == "xor":
            (a1, a0), (b1, b0) = parts
            self.lines.append(f"{name}o = ({a1} & {b0}) | ({a0} & {b1})")
            self.lines.append(f"{name}z = ({a1} & {b1}) | ({a0} & {b0})")
        else:
            raise ValueError(kind)
        return f"{name}o", f"{name}z"


def mux_lines(out, select, low, high):
    return [f"o[{out}] = (o[{low}] & z[{select}]) | (o[{high}] & o[{select}]) | (o[{low}] & o[{high}])",
            f"z[{out}] = (z[{low}] & z[{select}]) | (z[{high}] & o[{select}]) | (z[{low}] & z[{high}])"]


class Chip:
    def __init__(self, netlist_path, chains, liberty_path):
        self.netlist = Netlist(netlist_path)
        liberty = read_liberty(liberty_path)
        self.liberty = liberty
        self.index = {}
        self.names = []
        self.driver = {}
        self.readers = defaultdict(list)
        self.flops = []
        self.gates = []
        self.pads = {}
        cells = []
        for name, cell, pins in self.netlist.instances:
            single = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
            if cell in FLOP_CELLS:
                self.flops.append((name, single))
                self._drive(single.get("Q"), name)
                self._read(single, ("D", "SCD", "SCE", "RESET_B", "CLK"))
            elif cell == GATE_CELL:
                self.gates.append((name, single))
                cells.append((name, "gate", single, single["GCLK"]))
                self._drive(single["GCLK"], name)
                self._read(single, ("CLK", "GATE", "SCE"))
            elif cell == LATCH_CELL:
                cells.append((name, "latch", single, single["Q"]))
                self._drive(single["Q"], name)
                self._read(single, ("D", "RESET_B", "GATE_N"))
            elif cell == PAD_IN:
                self.pads[single["pad"]] = single["p2c"]
                self._drive(single["p2c"], name)
            elif cell.startswith(MACRO_PREFIX):
                for pin, nets in pins.items():
                    for net in nets:
                        if pin.endswith("DOUT"):
                            self._drive(net, name)
                        else:
                            self.readers[self._id(net)].append(name)
            elif cell in liberty and liberty[cell]["function"]:
                (out_pin, text), = liberty[cell]["function"].items()
                if out_pin not in single:
                    continue
                inputs = [pin for pin, direction in liberty[cell]["pins"].items() if direction == "input"]
                cells.append((name, "mux" if cell.startswith("sg13g2_mux2") else parse_function(text), single,
                              single[out_pin]))
                self._drive(single[out_pin], name)
                self._read(single, inputs)
            elif cell in liberty and any(direction == "output" for direction in liberty[cell]["pins"].values()):
                fail(f"cell {cell} of {name} has no function to evaluate")
        self.chains = chains
        self.chain_flops = {flop for chain in chains for flop in chain}
        flop_names = {name for name, _ in self.flops}
        missing = self.chain_flops - flop_names
        if missing:
            fail(f"{len(missing)} chain flops are not in the netlist, such as {sorted(missing)[0]}")
        self._compile(cells)
        self._clock_tree()
        self._macro_energies()

    def _id(self, net):
        if net not in self.index:
            self.index[net] = len(self.names)
            self.names.append(net)
        return self.index[net]

    def _drive(self, net, instance):
        if net is None:
            return
        index = self._id(net)
        if index in self.driver:
            fail(f"net {net} has two drivers, {self.driver[index]} and {instance}")
        self.driver[index] = instance

    def _read(self, pins, names):
        for pin in names:
            if pin in pins:
                self.readers[self._id(pins[pin])].append(pins[pin])

    def fanout(self, index):
        return len(self.readers.get(index, ()))

    # combinational cells in order, as straight-line code
    def _compile(self, cells):
        produced = {self.index[out]: position for position, (_, _, _, out) in enumerate(cells)}
        waiting = []
        users = defaultdict(list)
        for position, (name, kind, pins, out) in enumerate(cells):
            if kind == "gate":
                sources = [pins["CLK"], pins["GATE"], pins["SCE"]]
            elif kind == "latch":
                sources = [pins["D"], pins["RESET_B"]]
            else:
                sources = [net for pin, net in pins.items() if self.index.get(net) != self.index[out]]
            count = 0
            for net in set(sources):
                source = produced.get(self._id(net))
                if source is not None:
                    users[source].append(position)
                    count += 1
            waiting.append(count)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for user in users[position]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(cells):
            looped = [cells[position][0] for position, count in enumerate(waiting) if count][:5]
            fail(f"combinational loop through {', '.join(looped)}")

        self.functions = []
        lines = []
        for count, position in enumerate(order, 1):
            name, kind, pins, out = cells[position]
            target = self.index[out]
            if kind == "gate":
                clock, gate, scan = (self._id(pins[pin]) for pin in ("CLK", "GATE", "SCE"))
                lines.append(f"o[{target}] = o[{clock}] & (o[{gate}] | o[{scan}])")
                lines.append(f"z[{target}] = z[{clock}] | (z[{gate}] & z[{scan}])")
            elif kind == "latch":
                data, reset = self._id(pins["D"]), self._id(pins["RESET_B"])
                lines.append(f"o[{target}] = o[{data}] & o[{reset}]")
                lines.append(f"z[{target}] = z[{data}] | z[{reset}]")
            elif kind == "mux":
                lines += mux_lines(target, self._id(pins["S"]), self._id(pins["A0"]), self._id(pins["A1"]))
            else:
                coder = Coder()
                one, zero = coder.tree(kind, lambda pin: self._id(pins[pin]))
                lines += coder.lines
                lines += [f"o[{target}] = {one}", f"z[{target}] = {zero}"]
            if count % CHUNK == 0 or count == len(order):
                source = "def evaluate(o, z, M):\n" + "".join(f"    {line}\n" for line in lines)
                scope = {}
                exec(compile(source, f"<cells {count}>", "exec"), scope)
                self.functions.append(scope["evaluate"])
                lines = []
        self.evaluated = {self.index[cells[position][3]] for position in order}
        self.constants = [(self.index[net], int(net[-1])) for net in ("1'b0", "1'b1") if net in self.index]

    # clock network: each net's source, walked back from the pads
    def _clock_tree(self):
        self.clock_source = {}
        instances = {name: (cell, pins) for name, cell, pins in self.netlist.instances}
        frontier = []
        for port in CLOCK_PADS:
            if port not in self.pads:
                fail(f"no input pad on {port}")
            net = self._id(self.pads[port])
            self.clock_source[net] = ("pad", port)
            frontier.append(net)
        readers = defaultdict(list)
        for name, cell, pins in self.netlist.instances:
            if cell == PAD_IN:
                continue
            directions = self.liberty.get(cell, {}).get("pins", {})
            for pin, nets in pins.items():
                if directions.get(pin) == "output" or pin.endswith("DOUT"):
                    continue
                for net in nets:
                    if net in self.index:
                        readers[self.index[net]].append((name, pin))
        while frontier:
            net = frontier.pop()
            for name, pin in readers[net]:
                cell, pins = instances[name]
                if cell in FLOP_CELLS or cell == LATCH_CELL or cell.startswith(MACRO_PREFIX):
                    continue
                if cell == GATE_CELL and pin == "CLK":
                    out = self._id(pins["GCLK"][0])
                    self.clock_source[out] = ("gate", net, self._id(pins["GATE"][0]), self._id(pins["SCE"][0]))
                elif cell.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                    out = self._id(pins["X"][0])
                    if out in self.clock_source:
                        continue
                    self.clock_source[out] = ("mux", self._id(pins["S"][0]), self._id(pins["A0"][0]),
                                              self._id(pins["A1"][0]))
                elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    out = self._id(pins["X"][0])
                    self.clock_source[out] = ("buf", net)
                else:
                    fail(f"clock net {self.names[net]} reaches {name} ({cell}, pin {pin}) as data")
                frontier.append(out)

    # access energy of each macro clock pin, by the Liberty conditions on its enables
    def _macro_energies(self):
        self.macro_clocks = []
        tables = {}
        for name, cell, pins in self.netlist.instances:
            if not cell.startswith(MACRO_PREFIX):
                continue
            if cell not in tables:
                tables[cell] = read_access_energy(SRAM_LIBERTY.format(cell))
            for pin, conditions in tables[cell].items():
                if pin not in pins:
                    fail(f"{name} ({cell}) has no pin {pin}")
                nets = {leaf: self._id(pins[leaf][0]) for _, tree in conditions for leaf in leaves(tree)}
                self.macro_clocks.append((name, self._id(pins[pin][0]), conditions, nets))

    def pulses(self, edge, o, z, mask):
        """Dual-rail pulse of every clock net at one edge, from the levels of the frame before it."""
        result = {}

        def pulse(net):
            if net in result:
                return result[net]
            source = self.clock_source.get(net)
            if source is None:
                value = (0, mask)
            elif source[0] == "pad":
                value = (mask, 0) if edge[CLOCK_PADS.index(source[1])] else (0, mask)
            elif source[0] == "buf":
                value = pulse(source[1])
            elif source[0] == "gate":
                upstream = pulse(source[1])
                enable = (o[source[2]] | o[source[3]], z[source[2]] & z[source[3]])
                value = (upstream[0] & enable[0], upstream[1] | enable[1])
            else:
                select, low, high = source[1:]
                (l1, l0), (h1, h0) = pulse(low), pulse(high)
                value = ((l1 & z[select]) | (h1 & o[select]) | (l1 & h1),
                         (l0 & z[select]) | (h0 & o[select]) | (l0 & h0))
            result[net] = value
            return value

        for net in self.clock_source:
            pulse(net)
        return result

    def data_nets(self):
        flops = {self.index[pins["Q"]] for _, pins in self.flops if "Q" in pins}
        pads = {self.index[net] for net in self.pads.values()}
        return sorted((self.evaluated | flops | pads) - set(self.clock_source))


def read_access_energy(path):
    """Clock pin -> [(energy in fJ, condition tree)] from a macro's Liberty internal power."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"no macro Liberty: {error}")
    energies = {}
    for match in re.finditer(r'pin\s*\(\s*"?(\w*CLK)"?\s*\)\s*\{', text):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        groups = re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)',
                            text[match.end():end])
        if groups:
            energies[match.group(1)] = sorted(((1000 * float(value), parse_function(when)) for when, value in groups),
                                              key=lambda entry: -entry[0])
    if not energies:
        fail(f"{path} gives no access energy on a clock pin")
    return energies


def leaves(tree):
    if tree[0] == "pin":
        return [tree[1]]
    if tree[0] == "const":
        return []
    return [leaf for child in tree[1] for leaf in leaves(child)]


def condition(tree, values, mask):
    """Dual-rail value of a Liberty condition over the patterns."""
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return (mask, 0) if tree[1] else (0, mask)
    parts = [condition(child, values, mask) for child in tree[1]]
    if kind == "not":
        return parts[0][1], parts[0][0]
    one, zero = parts[0]
    for other_one, other_zero in parts[1:]:
        if kind == "and":
            one, zero = one & other_one, zero | other_zero
        elif kind == "or":
            one, zero = one | other_one, zero & other_zero
        else:
            one, zero = (one & other_zero) | (zero & other_one), (one & other_one) | (zero & other_zero)
    return one, zero


class Counter:
    """Per-pattern sums of masks, as bit planes."""

    def __init__(self):
        self.planes = []

    def add(self, mask, weight=1):
        level = 0
        while weight:
            if weight & 1:
                carry = mask
                plane = level
                while carry:
                    while plane >= len(self.planes):
                        self.planes.append(0)
                    self.planes[plane], carry = self.planes[plane] ^ carry, self.planes[plane] & carry
                    plane += 1
            weight >>= 1
            level += 1

    def value(self, bit):
        return sum(((plane >> bit) & 1) << level for level, plane in enumerate(self.planes))


def pack(values):
    one = zero = 0
    for bit, value in enumerate(values):
        if value == "1":
            one |= 1 << bit
        elif value == "0":
            zero |= 1 << bit
    return one, zero


class Burst:
    """All patterns of one burst kind, one bit each, from the load to the last edge."""

    def __init__(self, chip, patterns, edges):
        self.chip = chip
        self.patterns = patterns
        self.edges = edges
        self.count = len(patterns)
        self.mask = (1 << self.count) - 1
        size = len(chip.names)
        self.o = [0] * size
        self.z = [0] * size
        self.flop_pins = [(name, {pin: chip.index.get(net) for pin, net in pins.items()}) for name, pins in chip.flops]
        self.state = {}
        position = {flop: (chain, index) for chain, flops in enumerate(chip.chains) for index, flop in enumerate(flops)}
        for name, _ in chip.flops:
            if name in position:
                chain, index = position[name]
                self.state[name] = pack([pattern["load"][chain][index] for pattern in patterns])
            else:
                self.state[name] = (0, 0)
        self.ports = {}
        for port in chip.pads:
            if port in BURST_HELD:
                self.ports[port] = (0, self.mask) if BURST_HELD[port] == 0 else (self.mask, 0)
            else:
                values = [str(pattern["pi"].get(port, "X")) for pattern in patterns]
                if "X" in values:
                    fail(f"a {patterns[0]['burst']} pattern gives no value for the input {port}")
                self.ports[port] = pack(values)

    def frame(self):
        """Levels of every net from the state, the async resets applied until they hold."""
        chip, o, z, mask = self.chip, self.o, self.z, self.mask
        for _ in range(4):
            for index in range(len(o)):
                o[index] = z[index] = 0
            for port, net in chip.pads.items():
                o[chip.index[net]], z[chip.index[net]] = self.ports[port]
            for index, value in chip.constants:
                o[index], z[index] = (mask, 0) if value else (0, mask)
            for name, pins in self.flop_pins:
                if pins.get("Q") is not None:
                    o[pins["Q"]], z[pins["Q"]] = self.state[name]
            for function in chip.functions:
                function(o, z, mask)
            cleared = False
            for name, pins in self.flop_pins:
                one, zero = self.state[name]
                reset = pins["RESET_B"]
                held = (one & o[reset], zero | z[reset])
                if held != (one, zero):
                    self.state[name] = held
                    cleared = True
            if not cleared:
                return list(o), list(z)
        fail("the asynchronous resets do not settle")

    def edge(self, pulses, o, z):
        clocked = Counter()
        for name, pins in self.flop_pins:
            pulse_one, pulse_zero = pulses.get(pins["CLK"], (0, self.mask))
            data, scan, select, reset = pins["D"], pins["SCD"], pins["SCE"], pins["RESET_B"]
            data_one = (o[data] & z[select]) | (o[scan] & o[select]) | (o[data] & o[scan])
            data_zero = (z[data] & z[select]) | (z[scan] & o[select]) | (z[data] & z[scan])
            one, zero = self.state[name]
            one, zero = ((pulse_one & data_one) | (pulse_zero & one) | (data_one & one),
                         (pulse_one & data_zero) | (pulse_zero & zero) | (data_zero & zero))
            self.state[name] = (one & o[reset], zero | z[reset])
            clocked.add(pulse_one)
        return clocked

    def macro_energy(self, pulses, o, z):
        """Access energy in fJ of each macro clock pin and pattern at one edge, from the enables given.

        An unknown enable takes its largest possible condition."""
        energies = []
        for _, clock, conditions, nets in self.chip.macro_clocks:
            pin = [0] * self.count
            remaining = self.mask & ~pulses.get(clock, (0, self.mask))[1]
            values = {leaf: (o[index], z[index]) for leaf, index in nets.items()}
            for value, tree in conditions:
                taken = remaining & ~condition(tree, values, self.mask)[1]
                remaining &= ~taken
                while taken:
                    bit = (taken & -taken).bit_length() - 1
                    pin[bit] = value
                    taken &= taken - 1
            energies.append(pin)
        return energies

    def run(self):
        """Counts of the launch-to-capture period (edge 0 to edge 1) and of each later period."""
        chip, mask = self.chip, self.mask
        data_nets = chip.data_nets()
        frames = [self.frame()]
        states = [dict(self.state)]
        period_counts = []
        for edge in self.edges:
            pulses = chip.pulses(edge, *frames[-1], mask)
            at_edge = self.macro_energy(pulses, *frames[-1])
            clocked = self.edge(pulses, *frames[-1])
            frames.append(self.frame())
            states.append(dict(self.state))
            (o0, z0), (o1, z1) = frames[-2], frames[-1]
            counts = {key: Counter() for key in ("data_pins", "clock_pins", "nets", "flops", "clock_nets",
                                                 "unknown_nets")}
            for index in data_nets:
                changed = (o0[index] & z1[index]) | (z0[index] & o1[index])
                if changed:
                    counts["nets"].add(changed)
                    counts["data_pins"].add(changed, 1 + chip.fanout(index))
                unknown = mask & ~((o0[index] | z0[index]) & (o1[index] | z1[index]))
                if unknown:
                    counts["unknown_nets"].add(unknown)
            for net, (one, _) in pulses.items():
                if one:
                    counts["clock_nets"].add(one)
                    counts["clock_pins"].add(one, 2 * (1 + chip.fanout(net)))
            before, after = states[-2], states[-1]
            for name, _ in self.flop_pins:
                changed = (before[name][0] & after[name][1]) | (before[name][1] & after[name][0])
                if changed:
                    counts["flops"].add(changed)
            counts["flops_clocked"] = clocked
            # The power step weighs a macro access by the duty of its enables over the window, and after
            # the edge they are those of the next access, so each pin counts the larger of the two.
            after_edge = self.macro_energy(pulses, *frames[-1])
            counts["macro_edge_fj"] = at_edge
            counts["macro_fj"] = [[max(pair) for pair in zip(*pins)] for pins in zip(at_edge, after_edge)]
            period_counts.append(counts)
        return period_counts, self.state


def check_unload(chip, patterns, state):
    """Unload bits that the set and the evaluation both know, and those of them that differ."""
    differences = []
    compared = 0
    for chain, flops in enumerate(chip.chains):
        for position, flop in enumerate(flops):
            one, zero = state[flop]
            for bit, pattern in enumerate(patterns):
                expected = pattern["unload"][chain][position]
                if expected in "01" and ((one | zero) >> bit) & 1:
                    compared += 1
                    if (one >> bit) & 1 != int(expected):
                        differences.append((bit, chain, position, flop, expected))
    return compared, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", type=Path, required=True, help="transition patterns.json")
    parser.add_argument("--netlist", type=Path, required=True, help="the routed netlist the set was made for")
    parser.add_argument("--liberty", type=Path, default=Path(LIBERTY))
    parser.add_argument("--worst", type=int, default=5, help="bursts listed for each kind")
    parser.add_argument("--out", type=Path, required=True, help="TSV of every pattern's counts")
    args = parser.parse_args()

    started = time.time()
    try:
        document = json.loads(args.patterns.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.patterns}: {error}")
    if document.get("kind") != "transition":
        fail(f"{args.patterns} is not a transition pattern set")
    for key in ("netlist_sha256", "chains", "bursts", "patterns"):
        if key not in document:
            fail(f"{args.patterns} has no {key}")
    digest = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
    if digest != document["netlist_sha256"]:
        fail(f"{args.patterns} was made for netlist {document['netlist_sha256'][:12]}, not {digest[:12]}")
    patterns = document["patterns"]
    if not patterns:
        fail(f"{args.patterns} holds no patterns")
    for index, pattern in enumerate(patterns):
        if pattern.get("burst") not in document["bursts"]:
            fail(f"pattern {index} has the unknown burst {pattern.get('burst')}")
        lengths = [len(text) for text in pattern["load"]]
        if lengths != [len(chain) for chain in document["chains"]] or any(
                len(text) != length for text, length in zip(pattern["unload"], lengths)):
            fail(f"pattern {index}: loads or unloads of {lengths} bits, chains of "
                 f"{[len(chain) for chain in document['chains']]}")

    chip = Chip(args.netlist, document["chains"], args.liberty)
    print(f"{args.netlist}: {len(chip.flops)} flops, {len(chip.gates)} clock gates, {len(chip.evaluated)} "
          f"evaluated nets, {len(chip.clock_source)} clock nets ({time.time() - started:.0f} s)")

    rows = []
    differences = []
    compared = 0
    for burst, setting in document["bursts"].items():
        members = [index for index, pattern in enumerate(patterns) if pattern["burst"] == burst]
        if not members:
            continue
        edges = [tuple(edge) for edge in setting["edges"]]
        evaluation = Burst(chip, [patterns[index] for index in members], edges)
        period_counts, state = evaluation.run()
        known, different = check_unload(chip, [patterns[index] for index in members], state)
        compared += known
        differences += [(members[bit], *rest) for bit, *rest in different]
        launch = period_counts[0]
        for bit, index in enumerate(members):
            row = {key: launch[key].value(bit) for key in ("data_pins", "clock_pins", "nets", "flops",
                                                             "flops_clocked", "clock_nets", "unknown_nets")}
            row["toggles"] = row["data_pins"] + row["clock_pins"]
            row["macro_pj"] = round(sum(pin[bit] for pin in launch["macro_fj"]) / 1000, 1)
            row["energy_pj"] = round(row["toggles"] * PIN_ENERGY_FJ / 1000 + row["macro_pj"], 1)
            row["estimate_mw"] = round(row["energy_pj"] / setting["period_ns"], 2)
            later = [counts["data_pins"].value(bit) + counts["clock_pins"].value(bit) for counts in period_counts[1:]]
            row.update(pattern=index, burst=burst, reset_launch=patterns[index].get("reset_launch") or "-",
                       later_toggles=",".join(map(str, later)) or "-")
            rows.append(row)
        print(f"{burst}: {len(members)} patterns, {len(edges)} edges at {setting['period_ns']} ns "
              f"({time.time() - started:.0f} s)")

    # worst of each kind by the energy of the launch period
    by_kind = defaultdict(list)
    for row in rows:
        by_kind[row["burst"]].append(row)
    for kind_rows in by_kind.values():
        kind_rows.sort(key=lambda row: (-row["energy_pj"], row["pattern"]))
        for rank, row in enumerate(kind_rows, 1):
            row["rank"] = rank
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in sorted(rows, key=lambda row: row["pattern"]):
            handle.write("\t".join(str(row[key]) for key in COLUMNS) + "\n")

    print(f"\nLaunch period of each burst (edge 0 to edge 1), zero delay, from {args.patterns}")
    print(f"energy = {PIN_ENERGY_FJ:g} fJ per toggle + macro accesses at their Liberty energy; estimate = energy over "
          f"the period, pads left out")
    print("toggles = data pins that change + 2 x clock pins that pulse; flops = flops whose state changes at edge 0")
    for burst, kind_rows in by_kind.items():
        energies = sorted(row["energy_pj"] for row in kind_rows)
        flops = sorted(row["flops"] for row in kind_rows)
        print(f"\n{burst}: {len(kind_rows)} bursts, energy median {energies[len(energies) // 2]} pJ max {energies[-1]} pJ, "
              f"flops changed median {flops[len(flops) // 2]} max {flops[-1]} of {len(chip.flops)}")
        print(f"  {'rank':>4} {'pattern':>7} {'reset':>5} {'mW':>6} {'pJ':>6} {'macro':>6} {'toggles':>7} {'data':>6} "
              f"{'clock':>6} {'nets':>5} {'flops':>5} {'clocked':>7} {'unknown':>7}  later toggles")
        for row in kind_rows[:args.worst]:
            print(f"  {row['rank']:>4} {row['pattern']:>7} {row['reset_launch']:>5} {row['estimate_mw']:>6} "
                  f"{row['energy_pj']:>6} {row['macro_pj']:>6} {row['toggles']:>7} {row['data_pins']:>6} "
                  f"{row['clock_pins']:>6} {row['nets']:>5} {row['flops']:>5} {row['flops_clocked']:>7} "
                  f"{row['unknown_nets']:>7}  {row['later_toggles']}")

    if differences:
        for pattern, chain, position, flop, expected in differences[:10]:
            print(f"pattern {pattern} chain {chain} position {position + 1} ({flop}): "
                  f"unload {expected} in the set, {1 - int(expected)} evaluated")
        fail(f"{len(differences)} known unload bits differ from the evaluation")
    print(f"\nBURST ACTIVITY PASS: {len(patterns)} patterns, {compared} unload bits known to both agree with the evaluation "
          f"({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
