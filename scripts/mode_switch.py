#!/usr/bin/env python3
# Clock pins of a gate netlist while scan_en and test_mode switch with both clock pads low, in three values
#   python3 scripts/mode_switch.py NETLIST [--pad NAME=0|1|X ...] [--liberty FILE ...] [--probes SVH]
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "atpg"))
from model import Netlist, parse_function  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LIBERTY = [os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
               os.path.join(KIT, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]
MACRO_LIBERTY = os.path.join(KIT, "sg13g2_sram/lib/{}_typ_1p20V_25C.lib")
CLOCK_PADS = ("core_clk", "sys_clk")
SWITCHING = ("scan_en", "test_mode")
SHOWN = {0: "0", 1: "1", None: "X"}


def fail(message):
    print(f"MODE SWITCH FAIL: {message}")
    sys.exit(1)


# Liberty: directions, output functions, clock pins and the kind of each cell
GROUP = re.compile(r'(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([\w]*)"?')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no Liberty file: {error}")
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = -1
    with handle:
        for line in handle:
            text = line.strip()
            group = GROUP.match(text)
            if group and "{" in text:
                kind, name = group.groups()
                if kind == "cell" and cell is None:
                    cell = {"outputs": {}, "inputs": set(), "clocks": set(), "kind": "logic"}
                    cells[name] = cell
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    if kind in ("pin", "bus"):
                        pin = name
                        pin_depth = depth
                    elif kind in ("ff", "latch"):
                        cell["kind"] = {"ff": "flop", "latch": "latch"}[kind]
                    elif kind == "memory":
                        cell["kind"] = "macro"
            elif cell is not None:
                attribute = ATTRIBUTE.match(text)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if pin is not None and depth == pin_depth + 1:
                        if key == "direction" and value == "input":
                            cell["inputs"].add(pin)
                        elif key == "direction" and value == "output":
                            cell["outputs"].setdefault(pin, None)
                        elif key in ("function", "state_function"):
                            cell["outputs"][pin] = value
                        elif key == "clock" and value == "true":
                            cell["clocks"].add(pin)
                    elif pin is None and depth == cell_depth + 1 and key == "clock_gating_integrated_cell":
                        cell["kind"] = "clock gate"
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


# Output functions as truth tables over their leaves. A leaf that is no pin
# of the cell is internal state (IQ, int_GATE), which is always X here.
def leaves_of(tree, found):
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1]:
            leaves_of(child, found)
    return found


def evaluate(tree, bits):
    kind = tree[0]
    if kind == "pin":
        return bits[tree[1]]
    if kind == "const":
        return tree[1]
    values = [evaluate(child, bits) for child in tree[1]]
    if kind == "not":
        return 1 - values[0]
    if kind == "and":
        return int(all(values))
    if kind == "or":
        return int(any(values))
    if kind == "xor":
        return values[0] ^ values[1]
    raise ValueError(kind)


class Function:
    def __init__(self, text):
        tree = parse_function(text)
        self.leaves = leaves_of(tree, [])
        self.table = [evaluate(tree, {leaf: (row >> k) & 1 for k, leaf in enumerate(self.leaves)})
                      for row in range(1 << len(self.leaves))]
        self.cache = {}

    def __call__(self, values):
        if values in self.cache:
            return self.cache[values]
        known = sum(1 << k for k, value in enumerate(values) if value == 1)
        free = [1 << k for k, value in enumerate(values) if value is None]
        results = set()
        for choice in range(1 << len(free)):
            row = known + sum(bit for k, bit in enumerate(free) if (choice >> k) & 1)
            results.add(self.table[row])
        result = results.pop() if len(results) == 1 else None
        self.cache[values] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--pad", action="append", default=[], metavar="NAME=0|1|X")
    parser.add_argument("--liberty", nargs="+", default=None)
    parser.add_argument("--probes", metavar="SVH")
    parser.add_argument("--show", type=int, default=0, metavar="N")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
    except (AssertionError, IndexError, ValueError) as error:
        fail(f"cannot read {arguments.netlist}: {error!r}")
    macros = sorted({cell for _, cell, _ in netlist.instances if cell.startswith("RM_IHPSG13_")})
    cells = {}
    for path in arguments.liberty or KIT_LIBERTY + [MACRO_LIBERTY.format(macro) for macro in macros]:
        read_liberty(path, cells)

    # pads
    missing = [port for port in CLOCK_PADS + SWITCHING if port not in netlist.inputs]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    settings = {port: None for port in netlist.inputs}
    settings.update({pad: 0 for pad in CLOCK_PADS})
    for text in arguments.pad:
        name, _, value = text.partition("=")
        if name not in settings or value not in ("0", "1", "X"):
            fail(f"bad pad setting '{text}'")
        settings[name] = None if value == "X" else int(value)

    # one node per driven output pin
    functions = {}
    driver = {}
    clock_pins = []
    for index, (name, cell, pins) in enumerate(netlist.instances):
        if cell not in cells:
            fail(f"no Liberty cell {cell} for {name}")
        library = cells[cell]
        for pin, text in library["outputs"].items():
            for net in pins.get(pin, []):
                if net in driver:
                    fail(f"net {net} has two drivers, {netlist.instances[driver[net][0]][0]} and {name}")
                if text is None:
                    driver[net] = (index, None, [])
                    continue
                if (cell, pin) not in functions:
                    functions[(cell, pin)] = Function(text)
                function = functions[(cell, pin)]
                inputs = [pins[leaf][0] if leaf in pins else None for leaf in function.leaves]
                driver[net] = (index, function, inputs)
        for pin in sorted(library["clocks"]):
            if pin in pins:
                clock_pins.append((name, cell, pin, pins[pin][0]))
    if not clock_pins:
        fail(f"no clock pin in {arguments.netlist}")

    if arguments.probes:
        write_probes(arguments.probes, clock_pins)
        return

    # values and clock pad reach of every net, in one pass from the clock pins back
    value = {"1'b0": (0, False), "1'b1": (1, False), None: (None, False)}
    for port, setting in settings.items():
        value[port] = (setting, port in CLOCK_PADS)

    def resolve(start):
        stack = [start]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            node = driver.get(net)
            if node is None:
                value[net] = (None, False)
                stack.pop()
                continue
            pending = [source for source in node[2] if source not in value]
            if pending:
                if net in open_nets:
                    fail(f"combinational loop through net {net}")
                open_nets.add(net)
                stack.extend(pending)
                continue
            function = node[1]
            if function is None:
                value[net] = (None, False)
            else:
                sources = [value[source] for source in node[2]]
                value[net] = (function(tuple(source[0] for source in sources)), any(source[1] for source in sources))
            open_nets.discard(net)
            stack.pop()
        return value[start]

    counts = {}
    on_trees = 0
    not_zero = []
    for name, cell, pin, net in clock_pins:
        level, reached = resolve(net)
        kind = f"{cells[cell]['kind']} {pin}"
        counts[kind] = counts.get(kind, 0) + 1
        on_trees += reached
        if level != 0:
            not_zero.append((name, pin, net, level))

    # root muxes: a mux whose data inputs come from a clock pad and whose select does not
    for name, cell, pins in netlist.instances:
        if cell.startswith("sg13g2_mux2") and "X" in pins:
            data = [resolve(pins[pin][0]) for pin in ("A0", "A1")]
            select = resolve(pins["S"][0])
            if any(reached for _, reached in data) and not select[1]:
                output = resolve(pins["X"][0])[0]
                print(f"root mux {name}: A0 {SHOWN[data[0][0]]}, A1 {SHOWN[data[1][0]]}, "
                      f"S {SHOWN[select[0]]} -> X {SHOWN[output]}")

    print("clock pins: " + ", ".join(f"{count:,} {kind}" for kind, count in sorted(counts.items())))
    pads = ", ".join(f"{port} {SHOWN[settings[port]]}" for port in CLOCK_PADS + SWITCHING)
    for name, pin, net, level in not_zero[:arguments.show or len(not_zero)]:
        print(f"not 0: {name}/{pin} {SHOWN[level]} (net {net.lstrip(chr(92))})")
    if not_zero:
        fail(f"{len(not_zero):,} of {len(clock_pins):,} clock pins are not 0 with {pads}")
    print(f"MODE SWITCH PASS: {len(clock_pins):,} clock pins at 0 ({on_trees:,} on the clock trees, "
          f"{len(clock_pins) - on_trees:,} on tie cells) with {pads}, every other input and every flop, "
          f"latch and macro output X")


# The testbench's monitor: one probe on each net that reaches a clock pin
def write_probes(path, clock_pins):
    nets = {}
    for name, cell, pin, net in clock_pins:
        nets[net] = nets.get(net, 0) + 1

    def reference(net):
        if re.fullmatch(r"1'b[01]", net):
            return net
        if net.startswith("\\"):
            return f"dut.{net} "
        return f"dut.{net}"
    order = sorted(nets)
    with open(path, "w") as include:
        include.write(f"localparam int CLOCK_NETS = {len(order)};\n")
        include.write(f"localparam int CLOCK_PINS = {len(clock_pins)};\n")
        include.write("wire clock_net [CLOCK_NETS];\n")
        include.write("string clock_name [CLOCK_NETS];\n")
        include.write("int clock_pins_on [CLOCK_NETS];\n")
        for number, net in enumerate(order):
            include.write(f"assign clock_net[{number}] = {reference(net)};\n")
        include.write("initial begin\n")
        for number, net in enumerate(order):
            include.write(f'  clock_name[{number}] = "{net.lstrip(chr(92))}";\n')
            include.write(f"  clock_pins_on[{number}] = {nets[net]};\n")
        include.write("end\n")
    print(f"{len(clock_pins):,} clock pins on {len(order):,} nets")


if __name__ == "__main__":
    main()
