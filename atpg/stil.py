#!/usr/bin/env python3
"""STIL (IEEE 1450-1999) program of the production test: chain test, scan patterns, transition patterns,
functional block"""

import argparse
import hashlib
import json
import os
import re
import sys

NETLIST = "build/flow/results/ihp-sg13g2/aucuba/base/6_final.v"
ACCESS = "build/faults/access.json"

SCAN_PERIOD_NS = 50
CLOCK_FALL_NS = 25
INPUT_NS = 5
STROBE_NS = 45
CHAIN_TEST_SEQUENCE = "0011"
BURST_PERIOD_PS = 8333
SYS_HIGH_PS = 12500
BURST_KINDS = ("core", "sys", "aligned")

TEST_CONTROLS = ("core_clk", "scan_en", "test_mode")
BURST_CONTROLS = ("core_clk", "sys_clk", "scan_en", "test_mode")
RESETS = ("core_rst_n", "sys_rst_n")
INPUT_ORDER = ["core_clk", "sys_clk", "core_rst_n", "sys_rst_n", "test_mode", "scan_en", "cmd_in", "tok_in"]
OUTPUT_ORDER = ["busy", "tok_out", "out_valid", "out_sof"] + [f"out_data[{bit}]" for bit in range(8)]
EXPECT = {"0": "L", "1": "H", "X": "X", "L": "L", "H": "H", "Z": "Z"}

PAD_IN = "sg13g2_IOPadIn"
FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
LATCH = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"sg13g2_(buf_|dlygate|dlyb|inv_)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}


def fail(message):
    print(f"STIL FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.sha256 = hashlib.sha256(text.encode()).hexdigest()
        module = re.search(r"\bmodule\s+(\w+)\s*\(", text)
        if not module:
            fail(f"no module in {path}")
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.cells = {}
        self.pins = {}
        body = text[module.end():]
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                self._ports(words)
            elif words[0] not in ("wire", "assign", "endmodule") and "(" in statement:
                self._instance(statement)

    def _ports(self, words):
        target = self.inputs if words[0] == "input" else self.outputs
        width = re.match(r"\[(\d+):(\d+)\]", words[1])
        names = " ".join(words[2:] if width else words[1:]).replace(",", " ").split()
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                target.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                target.append(name)

    def _instance(self, statement):
        head = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not head:
            return
        cell, name = head.group(1), head.group(2).lstrip("\\")
        if cell.startswith("RM_IHPSG13_"):
            return
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", statement):
            net = net.strip().lstrip("\\")
            pins[pin] = net
            if pin in OUTPUT_PINS or (pin == "pad" and cell != PAD_IN):
                self.driver[net] = (name, pin)
        self.cells[name] = cell
        self.pins[name] = pins

    def pad_of(self, port):
        for name, pins in self.pins.items():
            if pins.get("pad") == port and self.cells[name].startswith("sg13g2_IOPad"):
                return name
        fail(f"no pad on port {port}")

    def source(self, net):
        """Driver of a net behind buffers, inverters and delay cells, and the inversions passed"""
        inversions = 0
        for _ in range(256):
            if net not in self.driver:
                fail(f"net {net} has no driver")
            name, pin = self.driver[net]
            cell = self.cells[name]
            if not PASS_THROUGH.match(cell):
                return name, pin, inversions
            inversions += cell.startswith("sg13g2_inv_")
            net = self.pins[name]["A"]
        fail(f"buffer loop behind {net}")

    def chain(self, scan_in, scan_out):
        """Flops from scan-in to scan-out, with the parity from scan-in to each flop and from each to scan-out"""
        pad = self.pad_of(scan_out)
        mux, pin, outward = self.source(self.pins[pad]["c2p"])
        if not self.cells[mux].startswith("sg13g2_mux2"):
            fail(f"{scan_out} is driven by {mux} ({self.cells[mux]}), not a scan-out mux")
        net = self.pins[mux]["A1"]
        members = []
        segment = 0
        for _ in range(20000):
            name, pin, passed = self.source(net)
            segment += passed
            cell = self.cells[name]
            if cell == PAD_IN:
                if self.pins[name]["pad"] != scan_in:
                    fail(f"the chain to {scan_out} starts at {self.pins[name]['pad']}, not {scan_in}")
                members.append(("", segment))
                break
            if cell in FLOPS and pin == "Q":
                members.append((name, segment))
                segment = 0
                net = self.pins[name]["SCD"]
            elif cell == LATCH and pin == "Q":
                net = self.pins[name]["D"]
            else:
                fail(f"the chain to {scan_out} reaches {name} ({cell}, pin {pin})")
        else:
            fail(f"the chain to {scan_out} does not end")
        # Walked from the scan output, each member holds the inversions from
        # its output to the input of the member walked before it
        flops = [name for name, _ in reversed(members[:-1])]
        steps = [members[-1][1]] + [members[index][1] for index in range(len(members) - 2, 0, -1)]
        parity_in = []
        total = 0
        for step in steps:
            total += step
            parity_in.append(total % 2)
        whole = (total + members[0][1] + outward) % 2
        parity_out = [(whole - into) % 2 for into in parity_in]
        cell_marks = [step % 2 for step in steps]
        return flops, parity_in, parity_out, cell_marks, whole


# Inputs

def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def check_access(path, chains):
    if not os.path.exists(path):
        return False
    access = load_json(path, "scan access description")
    for chain, listed in zip(chains, access.get("chains", [])):
        if listed["flops"] != chain["flops"]:
            fail(f"chain {chain['number']}: {path} lists another flop order than the netlist")
        if listed["parity_in"] != chain["parity_in"] or listed["parity_out"] != chain["parity_out"]:
            fail(f"chain {chain['number']}: inversion parities differ from {path}")
    return True


def bits(text, length, what, allowed="01"):
    if len(text) != length or any(char not in allowed for char in text):
        fail(f"{what}: {len(text)} values, expected {length} of {allowed}")
    return text


# STIL text

def quoted(name):
    return f'"{name}"'


def group(names):
    return " + ".join(quoted(name) for name in names)


def wrapped(data, indent, width=96):
    if len(data) <= width:
        return data
    lines = [data[start:start + width] for start in range(0, len(data), width)]
    return ("\n" + " " * indent).join(lines)


class Writer:
    def __init__(self, netlist, chains, shift_length):
        self.netlist = netlist
        self.chains = chains
        self.shift_length = shift_length
        self.scan_in = [chain["scan_in"] for chain in chains]
        self.scan_out = [chain["scan_out"] for chain in chains]
        first = [name for name in INPUT_ORDER if name in netlist.inputs]
        self.inputs = first + [name for name in netlist.inputs if name not in first]
        self.outputs = [name for name in OUTPUT_ORDER if name in netlist.outputs]
        if sorted(self.outputs) != sorted(netlist.outputs):
            fail(f"outputs {sorted(set(netlist.outputs) - set(self.outputs))} are not known to the writer")
        self.data_inputs = [name for name in self.inputs if name not in ("core_clk", "sys_clk")]
        self.lines = []

    def emit(self, text=""):
        self.lines.append(text)

    # Load and unload data at the scan pins. The first character is shifted
    # first, so it lands in the cell nearest the scan output.
    def load_data(self, chain, values):
        pins = "".join(str(int(value) ^ parity) for value, parity in zip(values, chain["parity_in"]))
        return "0" * (self.shift_length - len(pins)) + pins[::-1]

    def unload_data(self, chain, values):
        pins = []
        for value, parity in zip(values, chain["parity_out"]):
            pins.append("X" if value == "X" else "HL"[int(value) ^ parity ^ 1])
        return "".join(reversed(pins)) + "X" * (self.shift_length - len(pins))

    def header(self, source):
        self.emit("STIL 1.0;")
        self.emit()
        self.emit("Header {")
        if self.launch_inputs:
            self.emit('  Title "Aucuba-SPP production test: chain test, stuck-at scan patterns, '
                      'launch-on-capture transition patterns, memory BIST";')
        else:
            self.emit('  Title "Aucuba-SPP production test: chain test, stuck-at scan patterns, memory BIST";')
        self.emit(f'  Source "{source}";')
        self.emit("}")
        self.emit()
        self.emit("Signals {")
        for name in self.inputs:
            extra = " { ScanIn; }" if name in self.scan_in else ";"
            self.emit(f"  {quoted(name)} In{extra}")
        for name in self.outputs:
            extra = " { ScanOut; }" if name in self.scan_out else ";"
            self.emit(f"  {quoted(name)} Out{extra}")
        self.emit("}")
        self.emit()
        shift_inputs = [name for name in self.data_inputs if name not in self.scan_in]
        self.groups = {
            "all_inputs": self.inputs,
            "all_outputs": self.outputs,
            "data_inputs": self.data_inputs,
            "shift_held": shift_inputs,
            "scan_inputs": self.scan_in,
            "scan_outputs": self.scan_out,
        }
        self.emit("SignalGroups {")
        for name, members in self.groups.items():
            self.emit(f"  {name} = '{group(members)}';")
        if self.capture_inputs:
            self.emit(f"  capture_inputs = '{group(self.capture_inputs)}';")
        if self.launch_inputs:
            self.emit(f"  launch_inputs = '{group(self.launch_inputs)}';")
        self.emit("}")
        self.emit()

    def timing(self, functional):
        self.emit("Timing {")
        self.emit('  WaveformTable "scan" {')
        self.emit(f"    Period '{SCAN_PERIOD_NS}ns';")
        self.emit("    Waveforms {")
        self.emit(f"      \"core_clk\" {{ 0 {{ '0ns' D; }} P {{ '0ns' U; '{CLOCK_FALL_NS}ns' D; }} }}")
        self.emit(f"      \"sys_clk\" {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}")
        self.emit(f"      data_inputs {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}")
        self.emit(f"      all_outputs {{ LHZX {{ '{STROBE_NS}ns' L/H/T/X; }} }}")
        self.emit("    }")
        self.emit("  }")
        if functional:
            period = functional["period_ns"]
            half = period / 2
            self.emit('  WaveformTable "functional" {')
            self.emit(f"    Period '{period:g}ns';")
            self.emit("    Waveforms {")
            self.emit(f"      \"core_clk\" {{ 0 {{ '0ns' D; }} P {{ '0ns' U; '{half:g}ns' D; }} }}")
            self.emit(f"      \"sys_clk\" {{ 0 {{ '0ns' D; }} RH {{ '0ns' U/U; }} F {{ '0ns' U; '{half:g}ns' D; }} }}")
            self.emit(f"      data_inputs {{ 01 {{ '{functional['input_ns']:g}ns' D/U; }} }}")
            self.emit(f"      all_outputs {{ LHZX {{ '{functional['strobe_ns']:g}ns' L/H/T/X; }} }}")
            self.emit("    }")
            self.emit("  }")
        if self.launch_inputs:
            period = nanoseconds(BURST_PERIOD_PS)
            fall = nanoseconds(SYS_HIGH_PS - BURST_PERIOD_PS)
            high = nanoseconds((BURST_PERIOD_PS + 1) // 2)
            self.emit('  WaveformTable "burst" {')
            self.emit(f"    Period '{period}';")
            self.emit("    Waveforms {")
            self.emit(f"      \"core_clk\" {{ 0 {{ '0ns' D; }} P {{ '0ns' U; '{high}' D; }} }}")
            self.emit(f"      \"sys_clk\" {{ 0 {{ '0ns' D; }} R {{ '0ns' U; }} F {{ '0ns' U; '{fall}' D; }} }}")
            self.emit("      data_inputs { 01 { '0ns' D/U; } }")
            self.emit("      all_outputs { X { '0ns' X; } }")
            self.emit("    }")
            self.emit("  }")
        self.emit("}")
        self.emit()

    def scan_structures(self):
        self.emit("ScanStructures {")
        for chain in self.chains:
            self.emit(f'  ScanChain "chain{chain["number"]}" {{')
            self.emit(f"    ScanLength {len(chain['flops'])};")
            self.emit(f"    ScanIn {quoted(chain['scan_in'])};")
            self.emit(f"    ScanOut {quoted(chain['scan_out'])};")
            self.emit(f"    ScanInversion {chain['inversion']};")
            self.emit('    ScanMasterClock "core_clk";')
            self.emit("    ScanCells")
            for flop, mark in zip(chain["flops"], chain["cell_marks"]):
                self.emit(f"      {'! ' if mark else ''}{quoted(flop)}")
            self.emit("    ;")
            self.emit("  }")
        self.emit("}")
        self.emit()

    def procedures(self, capture_counts, bursts=None):
        scan_in = " ".join(f"{quoted(name)}=#;" for name in self.scan_in)
        scan_out = " ".join(f"{quoted(name)}=#;" for name in self.scan_out)
        held = {name: "0" for name in self.groups["shift_held"]}
        held.update({name: "1" for name in RESETS if name in held})
        held.update({"test_mode": "1", "scan_en": "1"})
        shift_values = "".join(held[name] for name in self.groups["shift_held"])
        self.emit("Procedures {")
        # The clock edge opens each cycle and the inputs follow it, so a
        # value driven in one cycle is taken at the next cycle's edge. The
        # dead cycle in front of the shifts puts the first bit on the scan
        # inputs and strobes the cell nearest each scan output.
        self.emit('  "load_unload" {')
        self.emit('    W "scan";')
        self.emit(f'    C {{ "core_clk"=0; "sys_clk"=0; shift_held={shift_values}; '
                  f'all_outputs={"X" * len(self.outputs)}; }}')
        self.emit(f"    V {{ {scan_in} {scan_out} }}")
        self.emit(f'    Shift {{ V {{ "core_clk"=P; {scan_in} {scan_out} }} }}')
        self.emit(f'    V {{ "core_clk"=P; scan_outputs={"X" * len(self.scan_out)}; }}')
        self.emit("  }")
        strobe = "#" * len(self.outputs)
        hold = "X" * len(self.outputs)
        for count in capture_counts:
            self.emit(f'  "capture_{count}" {{')
            self.emit('    W "scan";')
            self.emit(f'    V {{ "core_clk"=0; "scan_en"=0; capture_inputs={"#" * len(self.capture_inputs)}; all_outputs={strobe}; }}')
            for pulse in range(count):
                last = pulse == count - 1
                self.emit(f'    V {{ "core_clk"=P; all_outputs={hold if last else strobe}; }}')
            self.emit("  }")
        if bursts:
            self.transition_procedures(bursts)
        self.emit("}")
        self.emit()

    def transition_procedures(self, bursts):
        # Both clock pads stay low from the dead cycle that drops scan_en to
        # the one that raises test_mode again, so the root muxes switch with
        # both inputs low
        self.emit('  "leave_test_mode" {')
        self.emit('    W "scan";')
        self.emit(f'    V {{ "core_clk"=0; "sys_clk"=0; "scan_en"=0; launch_inputs={"#" * len(self.launch_inputs)}; '
                  f'all_outputs={"X" * len(self.outputs)}; }}')
        self.emit('    V { "test_mode"=0; }')
        self.emit("  }")
        for kind, cycles in bursts.items():
            self.emit(f'  "burst_{kind}" {{')
            self.emit('    W "burst";')
            for core, sys_clk in cycles:
                self.emit(f'    V {{ "core_clk"={core}; "sys_clk"={sys_clk}; }}')
            self.emit("  }")
        self.emit('  "enter_test_mode" {')
        self.emit('    W "scan";')
        self.emit('    V { "core_clk"=0; "sys_clk"=0; "test_mode"=1; }')
        self.emit("  }")

    def load_unload(self, loads, unloads, indent=2):
        pad = " " * indent
        self.emit(f'{pad}Call "load_unload" {{')
        for chain, data in zip(self.chains, loads):
            self.emit(f"{pad}  {quoted(chain['scan_in'])}={wrapped(data, indent + 4)};")
        for chain, data in zip(self.chains, unloads):
            self.emit(f"{pad}  {quoted(chain['scan_out'])}={wrapped(data, indent + 4)};")
        self.emit(f"{pad}}}")

    def capture(self, pattern, indent=2):
        pad = " " * indent
        values = "".join(str(pattern["pi"][name]) for name in self.capture_inputs)
        strobes = []
        for strobe in pattern["po"]:
            strobes.append("".join(EXPECT[str(strobe.get(name, "X"))] for name in self.outputs))
        self.emit(f'{pad}Call "capture_{pattern["captures"]}" {{')
        self.emit(f"{pad}  capture_inputs={values};")
        self.emit(f"{pad}  all_outputs={wrapped(''.join(strobes), indent + 4)};")
        self.emit(f"{pad}}}")

    def launch(self, pattern, indent=2):
        pad = " " * indent
        values = "".join(str(pattern["pi"][name]) for name in self.launch_inputs)
        self.emit(f'{pad}Call "leave_test_mode" {{')
        self.emit(f"{pad}  launch_inputs={values};")
        self.emit(f"{pad}}}")
        self.emit(f'{pad}Call "burst_{pattern["burst"]}";')
        self.emit(f'{pad}Call "enter_test_mode";')

    def vector(self, values, indent=2):
        pad = " " * indent
        inputs = "".join(values[name] for name in self.inputs)
        outputs = "".join(values.get(name, "X") for name in self.outputs)
        return f"{pad}V {{ all_inputs={inputs}; all_outputs={outputs}; }}"


def read_patterns(path, netlist, chains, keys=("netlist_sha256", "chains", "chain_test", "patterns")):
    patterns = load_json(path, "pattern set")
    for key in keys:
        if key not in patterns:
            fail(f"{path} has no {key}")
    if patterns["netlist_sha256"] != netlist.sha256:
        fail(f"{path} was made for netlist {patterns['netlist_sha256'][:12]}, not {netlist.sha256[:12]}")
    for chain, listed in zip(chains, patterns["chains"]):
        if listed != chain["flops"]:
            fail(f"chain {chain['number']} of {path} differs from the netlist's order")
    if len(patterns["chains"]) != len(chains):
        fail(f"{path} has {len(patterns['chains'])} chains, the netlist {len(chains)}")
    return patterns


def nanoseconds(picoseconds):
    return f"{picoseconds / 1000:g}ns"


def read_transitions(path, netlist, chains, inputs):
    transitions = read_patterns(path, netlist, chains, ("netlist_sha256", "chains", "bursts", "patterns"))
    if transitions.get("kind") != "transition":
        fail(f"{path} is no transition pattern set")
    bursts = transitions.get("bursts", {})
    used = []
    launch_inputs = None
    for index, pattern in enumerate(transitions["patterns"]):
        where = f"{path}: transition pattern {index}"
        if pattern.get("burst") not in bursts or not re.fullmatch(r"\w+", pattern["burst"]):
            fail(f"{where} has the burst {pattern.get('burst')}, which the set does not describe")
        if pattern["burst"] not in used:
            used.append(pattern["burst"])
        if pattern.get("reset_launch", "") not in ("", "core", "sys"):
            fail(f"{where} launches a reset release of {pattern.get('reset_launch')}")
        names = set(pattern["pi"])
        if launch_inputs is None:
            bad = names - (set(inputs) - set(BURST_CONTROLS))
            if bad:
                fail(f"{where} sets {sorted(bad)[0]}, which the burst drives itself")
            launch_inputs = [name for name in inputs if name in names]
        if names != set(launch_inputs):
            fail(f"{where} drives another set of inputs than transition pattern 0")
        if any(value not in (0, 1) for value in pattern["pi"].values()):
            fail(f"{where} drives an input with a value other than 0 or 1")
        low = [name for name in RESETS if pattern["pi"].get(name, 1) != 1]
        if low:
            fail(f"{where} holds {low[0]} low, but the reset pads stay high through a burst")
        if len(pattern["load"]) != len(chains) or len(pattern["unload"]) != len(chains):
            fail(f"{where} loads or unloads another number of chains than {len(chains)}")
        for chain, load, unload in zip(chains, pattern["load"], pattern["unload"]):
            bits(load, len(chain["flops"]), f"{where} load of chain {chain['number']}")
            bits(unload, len(chain["flops"]), f"{where} unload of chain {chain['number']}", "01X")
    order = sorted(used, key=lambda kind: (BURST_KINDS.index(kind) if kind in BURST_KINDS else len(BURST_KINDS), kind))
    cycles = {kind: burst_cycles(kind, bursts[kind], path) for kind in order}
    return transitions, cycles, launch_inputs or []


def burst_cycles(kind, burst, path):
    """(core_clk, sys_clk) wave characters of each cycle of the burst table. A
    sys_clk pulse is 12.5 ns high, so it falls in the cycle after its edge, and
    a burst that ends on a sys_clk edge takes one more cycle for that fall."""
    period = round(float(burst.get("period_ns", 0)) * 1000)
    steps = round(period / BURST_PERIOD_PS)
    if steps < 1 or abs(period - steps * BURST_PERIOD_PS) > 2:
        fail(f"{path}: burst {kind} has edges {period / 1000:g} ns apart, not a multiple of "
             f"{BURST_PERIOD_PS / 1000:g} ns")
    edges = burst.get("edges", [])
    if not edges or any(list(edge) not in ([0, 1], [1, 0], [1, 1]) for edge in edges):
        fail(f"{path}: burst {kind} has edges {edges}, each must pulse core_clk, sys_clk or both")
    core = {number * steps for number, (pulse, _) in enumerate(edges) if pulse}
    system = {number * steps for number, (_, pulse) in enumerate(edges) if pulse}
    if any(cycle + 1 in system for cycle in system):
        fail(f"{path}: burst {kind} pulses sys_clk in two following cycles of {BURST_PERIOD_PS / 1000:g} ns")
    length = (len(edges) - 1) * steps + 1 + ((len(edges) - 1) * steps in system)
    waves = []
    for cycle in range(length):
        sys_clk = "R" if cycle in system else "F" if cycle - 1 in system else "0"
        waves.append(("P" if cycle in core else "0", sys_clk))
    return waves


def check_functional(functional, path, inputs, outputs):
    known = {"period_ns", "input_ns", "strobe_ns", "chip_id", "notes", "steps", "vectors"}
    unknown = sorted(set(functional) - known)
    if unknown:
        fail(f"{path}: unknown keys {', '.join(unknown)}")
    for key in ("period_ns", "vectors"):
        if key not in functional:
            fail(f"{path} has no {key}")
    period = float(functional["period_ns"])
    functional.setdefault("input_ns", period / 4)
    functional.setdefault("strobe_ns", 3 * period / 4)
    data_inputs = set(inputs) - {"core_clk", "sys_clk"}
    for index, vector in enumerate(functional["vectors"]):
        if vector.get("core_clk") not in ("P", "0") or vector.get("sys_clk") not in ("R", "H", "F", "0"):
            fail(f"{path}: vector entry {index} has clocks {vector.get('core_clk')}/{vector.get('sys_clk')}")
        given = set(vector.get("in", {}))
        if index == 0 and given != data_inputs:
            fail(f"{path}: the first vector drives {len(given)} inputs, not all {len(data_inputs)}")
        if given - data_inputs:
            fail(f"{path}: vector entry {index} drives {sorted(given - data_inputs)[0]}, which is no data input")
        if set(vector.get("out", {})) - set(outputs):
            fail(f"{path}: vector entry {index} strobes an unknown output")
        if not isinstance(vector.get("repeat", 1), int) or vector.get("repeat", 1) < 1:
            fail(f"{path}: vector entry {index} has repeat {vector.get('repeat')}")


def periodic_runs(rows, longest=3):
    """Rows as (count, body) pairs, where a body repeated count times gives them back"""
    runs = []
    index = 0
    while index < len(rows):
        best = (1, 1)
        for size in range(1, longest + 1):
            body = rows[index:index + size]
            if len(body) < size:
                break
            count = 1
            while rows[index + count * size:index + (count + 1) * size] == body:
                count += 1
            if count > 1 and count * size > best[0] * best[1]:
                best = (count, size)
        count, size = best
        runs.append((count, rows[index:index + size]))
        index += count * size
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["write"])
    parser.add_argument("inputs", nargs="*", help="patterns.json, the transition set's patterns.json and "
                        "functional_block.json")
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--access", default=ACCESS)
    parser.add_argument("--chain-test-only", action="store_true",
                        help="no pattern set: the chain test alone, with the fixed sequence")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    scan_outs = sorted((name for name in netlist.outputs if re.fullmatch(r"out_data\[[0-3]\]", name)))
    chains = []
    for number in range(len(scan_outs)):
        flops, parity_in, parity_out, marks, whole = netlist.chain(f"adc{number}_data[0]", f"out_data[{number}]")
        chains.append({"number": number, "scan_in": f"adc{number}_data[0]", "scan_out": f"out_data[{number}]",
                       "flops": flops, "parity_in": parity_in, "parity_out": parity_out,
                       "cell_marks": marks, "inversion": whole})
    if len(chains) != 4:
        fail(f"{len(chains)} scan chains in {args.netlist}, expected 4")
    checked = check_access(args.access, chains)
    shift_length = max(len(chain["flops"]) for chain in chains)

    patterns = functional = transitions = None
    pattern_path = functional_path = transition_path = None
    for path in args.inputs:
        data = load_json(path, "input")
        if data.get("kind") == "transition":
            transition_path = path
        elif "patterns" in data:
            patterns, pattern_path = data, path
        elif "vectors" in data:
            functional, functional_path = data, path
        else:
            fail(f"{path} is neither a pattern set nor a functional block")
    if patterns is None and not args.chain_test_only:
        fail("no pattern set given (and no --chain-test-only)")
    if patterns is not None:
        patterns = read_patterns(pattern_path, netlist, chains)

    writer = Writer(netlist, chains, shift_length)
    if functional is not None:
        check_functional(functional, functional_path, writer.inputs, writer.outputs)
    bursts = {}
    writer.launch_inputs = []
    transition_list = []
    if transition_path:
        transitions, bursts, writer.launch_inputs = read_transitions(transition_path, netlist, chains, writer.inputs)
        transition_list = transitions["patterns"]

    # Capture inputs, the same set in every pattern
    writer.capture_inputs = []
    pattern_list = patterns["patterns"] if patterns else []
    if pattern_list:
        names = set(pattern_list[0]["pi"])
        bad = names - (set(writer.inputs) - set(TEST_CONTROLS))
        if bad:
            fail(f"pattern 0 sets {sorted(bad)[0]}, which the capture cannot drive")
        writer.capture_inputs = [name for name in writer.inputs if name in names]
    for index, pattern in enumerate(pattern_list):
        if set(pattern["pi"]) != set(writer.capture_inputs):
            fail(f"pattern {index} drives another set of inputs than pattern 0")
        if any(value not in (0, 1) for value in pattern["pi"].values()):
            fail(f"pattern {index} drives an input with a value other than 0 or 1")
        if not 1 <= pattern["captures"] <= 4 or len(pattern["po"]) != pattern["captures"]:
            fail(f"pattern {index}: {pattern['captures']} captures with {len(pattern['po'])} strobes")
        for chain, load, unload in zip(chains, pattern["load"], pattern["unload"]):
            bits(load, len(chain["flops"]), f"pattern {index} load of chain {chain['number']}")
            bits(unload, len(chain["flops"]), f"pattern {index} unload of chain {chain['number']}", "01X")

    source = f"netlist {os.path.basename(args.netlist)} sha256 {netlist.sha256}"
    if patterns:
        source += f", patterns seed {patterns.get('seed')}"
    if transitions:
        source += f", transition patterns seed {transitions.get('seed')}"
    writer.header(source)
    writer.timing(functional)
    writer.scan_structures()
    writer.procedures(sorted({pattern["captures"] for pattern in pattern_list}), bursts)

    # Chain test sequence
    if patterns:
        chain_loads = patterns["chain_test"]["load"]
        for chain, load in zip(chains, chain_loads):
            bits(load, len(chain["flops"]), f"chain test load of chain {chain['number']}")
    else:
        chain_loads = [(CHAIN_TEST_SEQUENCE * shift_length)[:len(chain["flops"])] for chain in chains]

    burst = ['"scan_test"'] + (['"functional_test"'] if functional else [])
    writer.emit('PatternBurst "production" {')
    writer.emit(f"  PatList {{ {' '.join(name + ';' for name in burst)} }}")
    writer.emit("}")
    writer.emit()
    writer.emit("PatternExec {")
    writer.emit('  PatternBurst "production";')
    writer.emit("}")
    writer.emit()

    writer.emit('Pattern "scan_test" {')
    writer.emit('  W "scan";')
    writer.emit("  Ann {* test setup: clocks stopped, test_mode and scan_en high, resets released *}")
    setup = {name: "0" for name in writer.inputs}
    setup.update({"test_mode": "1", "scan_en": "1", "core_rst_n": "1", "sys_rst_n": "1"})
    writer.emit(writer.vector(setup))
    writer.emit(writer.vector(setup))

    no_unload = ["X" * shift_length] * len(chains)
    writer.emit("  Ann {* chain test load *}")
    writer.load_unload([writer.load_data(chain, load) for chain, load in zip(chains, chain_loads)], no_unload)
    unloads = [writer.unload_data(chain, load) for chain, load in zip(chains, chain_loads)]
    owner = "chain test"
    for index, pattern in enumerate(pattern_list):
        writer.emit(f"  Ann {{* {owner} unload, pattern {index} load (route {pattern['route']}) *}}")
        writer.load_unload([writer.load_data(chain, load) for chain, load in zip(chains, pattern["load"])], unloads)
        writer.emit(f"  Ann {{* pattern {index} capture, {pattern['captures']} pulse(s) *}}")
        writer.capture(pattern)
        unloads = [writer.unload_data(chain, unload) for chain, unload in zip(chains, pattern["unload"])]
        owner = f"pattern {index}"
    for index, pattern in enumerate(transition_list):
        launch = f", reset launch {pattern['reset_launch']}" if pattern.get("reset_launch") else ""
        writer.emit(f"  Ann {{* {owner} unload, transition pattern {index} load (route {pattern['route']}) *}}")
        writer.load_unload([writer.load_data(chain, load) for chain, load in zip(chains, pattern["load"])], unloads)
        writer.emit(f"  Ann {{* transition pattern {index}: burst {pattern['burst']}{launch} *}}")
        writer.launch(pattern)
        unloads = [writer.unload_data(chain, unload) for chain, unload in zip(chains, pattern["unload"])]
        owner = f"transition pattern {index}"
    writer.emit(f"  Ann {{* {owner} unload, final *}}")
    writer.load_unload(["0" * shift_length] * len(chains), unloads)

    end = dict(setup)
    writer.emit("  Ann {* clocks stopped, reset pads low, then scan_en low *}")
    end.update({"core_rst_n": "0", "sys_rst_n": "0"})
    writer.emit(writer.vector(end))
    end["scan_en"] = "0"
    writer.emit(writer.vector(end))
    writer.emit("}")

    if functional:
        writer.emit()
        writer.emit('Pattern "functional_test" {')
        writer.emit('  W "functional";')
        steps = {step["first_vector"]: step["name"] for step in functional.get("steps", [])}
        values = dict(end)
        rows = []
        for vector in functional["vectors"]:
            values.update({name: str(value) for name, value in vector["in"].items()})
            values["core_clk"] = vector["core_clk"]
            values["sys_clk"] = vector["sys_clk"]
            expected = {name: vector["out"].get(name, "X") for name in writer.outputs}
            row = writer.vector({**values, **expected}, indent=0)
            rows.extend([row] * vector.get("repeat", 1))
        # Step names mark the runs they start
        marks = {}
        position = 0
        for entry, vector in enumerate(functional["vectors"]):
            if entry in steps:
                marks[position] = steps[entry]
            position += vector.get("repeat", 1)
        cuts = sorted(set(marks) | {0}) + [len(rows)]
        for begin, stop in zip(cuts, cuts[1:]):
            if begin in marks:
                writer.emit(f"  Ann {{* {marks[begin]} *}}")
            for count, body in periodic_runs(rows[begin:stop]):
                if count > 1:
                    writer.emit(f"  Loop {count} {{")
                for row in body:
                    writer.emit(("    " if count > 1 else "  ") + row)
                if count > 1:
                    writer.emit("  }")
        writer.emit("}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(writer.lines) + "\n")
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    inversions = " ".join(str(chain["inversion"]) for chain in chains)
    print(f"STIL written to {args.out}: chains {lengths} (inversion {inversions}"
          f"{', parities as in ' + args.access if checked else ''}), chain test, {len(pattern_list)} patterns"
          + (f", {len(transition_list)} transition patterns" if transition_path else "")
          + (f", functional block of {sum(v.get('repeat', 1) for v in functional['vectors'])} vectors"
             if functional else ", no functional block"))


if __name__ == "__main__":
    main()
