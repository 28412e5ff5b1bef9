#!/usr/bin/env python3
# Output pad loads against the kit's Liberty tables, as RST
#   python3 scripts/pad_tables.py [--board-pf 10] [--lib-dir DIR]
#   python3 scripts/pad_tables.py --arc sg13g2_IOPadTriOut30mA --corner slow --slew 0.18

import argparse
import os
import re
import sys

CORNERS = {
    "slow": "sg13g2_io_slow_1p08V_3p0V_125C.lib",
    "typ": "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "fast": "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
}
TRISTATE_PADS = [
    "sg13g2_IOPadTriOut4mA", "sg13g2_IOPadTriOut16mA", "sg13g2_IOPadTriOut30mA",
    "sg13g2_IOPadInOut4mA", "sg13g2_IOPadInOut16mA", "sg13g2_IOPadInOut30mA",
]
PUSH_PULL_PAD = "sg13g2_IOPadOut30mA"
DELAY_TABLES = ("cell_rise", "cell_fall")
LOAD_VARIABLE = "total_output_net_capacitance"
SLEW_VARIABLE = "input_net_transition"

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Liberty reader
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.children(kind):
            if group.args and group.args[0] == name:
                return group
        return None


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word == "\\\n":
            continue
        yield word.strip('"') if word.startswith('"') else word


def parse(path):
    try:
        with open(path) as file:
            words = list(tokens(file.read()))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(words) and words[index + 1] == ":":
            end = words.index(";", index)
            stack[-1].attributes[word] = " ".join(words[index + 2:end])
            index = end + 1
        elif index + 1 < len(words) and words[index + 1] == "(":
            end = words.index(")", index)
            args = [item for item in words[index + 2:end] if item != ","]
            after = words[end + 1] if end + 1 < len(words) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                index = end + 2 if after == ";" else end + 1
        else:
            index += 1
    if len(stack) != 1 or not root.children("library"):
        fail(f"{path} is not a complete Liberty file")
    return root.children("library")[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def axes(library, table):
    template = library.child("lu_table_template", table.args[0]) if table.args else None
    found = {}
    for position in ("1", "2"):
        variable = template.attributes.get(f"variable_{position}") if template else None
        index = table.attributes.get(f"index_{position}") or (template.attributes.get(f"index_{position}")
                                                              if template else None)
        if variable and index:
            found[variable] = (position, numbers(index))
    return found


def pad_pin(library, cell_name):
    cell = library.child("cell", cell_name)
    if cell is None:
        fail(f"{cell_name} is not in library {library.args[0]}")
    pin = cell.child("pin", "pad")
    if pin is None:
        fail(f"{cell_name} has no pad pin")
    return pin


def table_end(library, pin, cell_name):
    ends = set()
    for timing in pin.children("timing"):
        for kind in DELAY_TABLES:
            for table in timing.children(kind):
                load = axes(library, table).get(LOAD_VARIABLE)
                if load is None:
                    fail(f"{cell_name} {kind} from {timing.attributes.get('related_pin')} has no load axis")
                ends.add(max(load[1]))
    if not ends:
        fail(f"{cell_name} has no delay table on its pad pin")
    return min(ends), max(ends)


def pad_figures(library, cell_name):
    pin = pad_pin(library, cell_name)
    own = pin.attributes.get("capacitance")
    if own is None:
        direction = pin.attributes.get("direction")
        own = library.attributes.get(f"default_{direction}_pin_cap")
        if own is None:
            fail(f"{cell_name} pad pin has no capacitance and the library no default for an {direction} pin")
    if "max_capacitance" not in pin.attributes:
        fail(f"{cell_name} pad pin has no max_capacitance")
    return {
        "own": float(own),
        "own_given": "capacitance" in pin.attributes,
        "max_capacitance": float(pin.attributes["max_capacitance"]),
        "end": table_end(library, pin, cell_name),
        "enable": "three_state" in pin.attributes,
    }


# Table lookup as the timer does it: linear in slew between the two
# neighbouring points, and linear in load through the last two points
# once the load is past the end of the axis.
def lookup(library, table, slew, load):
    found = axes(library, table)
    if SLEW_VARIABLE not in found or LOAD_VARIABLE not in found:
        fail(f"table {table.kind} has not the axes {SLEW_VARIABLE} and {LOAD_VARIABLE}")
    slew_position, slews = found[SLEW_VARIABLE]
    _, loads = found[LOAD_VARIABLE]
    rows = [numbers(row) for row in table.attributes["values"]]
    if slew_position == "2":
        rows = [list(column) for column in zip(*rows)]

    def bracket(axis, value):
        low = 0
        while low < len(axis) - 2 and value > axis[low + 1]:
            low += 1
        return low, (value - axis[low]) / (axis[low + 1] - axis[low])

    row, slew_part = bracket(slews, slew)
    column, load_part = bracket(loads, load)

    def at(load_index):
        return rows[row][load_index] + slew_part * (rows[row + 1][load_index] - rows[row][load_index])

    return at(column) + load_part * (at(column + 1) - at(column))


def arc_report(library, cell_name, slew, board):
    figures = pad_figures(library, cell_name)
    pin = pad_pin(library, cell_name)
    arcs = [timing for timing in pin.children("timing")
            if timing.attributes.get("related_pin") == "c2p"
            and timing.attributes.get("timing_type", "combinational") == "combinational"]
    if len(arcs) != 1:
        fail(f"{cell_name} has {len(arcs)} combinational arcs from c2p to pad")
    end = figures["end"][0]
    print(f"{cell_name}, c2p to pad, {library.args[0]}, input slew {slew:g} ns")
    print()
    print("=========  ==========  ==========  ===========")
    print("edge       load (pF)   delay (ns)  slew (ns)")
    print("=========  ==========  ==========  ===========")
    for edge in ("rise", "fall"):
        delay_table = arcs[0].children(f"cell_{edge}")
        slew_table = arcs[0].children(f"{edge}_transition")
        if not delay_table or not slew_table:
            fail(f"{cell_name} c2p to pad has no {edge} tables")
        own = float(pin.attributes.get(f"{edge}_capacitance", figures["own"]))
        for load in (end, board + own):
            delay = lookup(library, delay_table[0], slew, load)
            transition = lookup(library, slew_table[0], slew, load)
            print(f"{edge:<9}  {load:<10.4f}  {delay:<10.4f}  {transition:.4f}")
    print("=========  ==========  ==========  ===========")
    print()
    print(f"The larger load is the board's {board:g} pF and the pad pin's own capacitance for that edge."
          f" Past {end:g} pF the figures are extrapolated from the last two load points.")


WIDTHS = (25, 3, 26, 18, 20, 8)


def line(cells):
    return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, WIDTHS)).rstrip()


def pad_table(libraries, board):
    rule = "  ".join("=" * width for width in WIDTHS)
    print(rule)
    print(line(["pad", "OE", "own (pF)", "table end (pF)", "max_capacitance", "in range"]))
    print(line(["", "", *["slow / typ / fast"] * 3, ""]))
    print(rule)
    carriers = []
    for cell_name in TRISTATE_PADS + [PUSH_PULL_PAD]:
        rows = [pad_figures(libraries[corner], cell_name) for corner in CORNERS]
        fits = all(board + row["own"] <= row["end"][0] for row in rows)
        if fits and all(row["enable"] for row in rows):
            carriers.append(cell_name)

        def join(values, digits):
            return " / ".join(f"{value:.{digits}f}" for value in values)

        ends = []
        for row in rows:
            low, high = row["end"]
            ends.append(f"{low:g}" if low == high else f"{low:g}-{high:g}")
        own = join([row["own"] for row in rows], 3)
        if not all(row["own_given"] for row in rows):
            own += " (1)"
        print(line([cell_name, "yes" if rows[0]["enable"] else "no", own, " / ".join(ends),
                    join([row["max_capacitance"] for row in rows], 2), "yes" if fits else "no"]))
    print(rule)
    print()
    print(f"In range: the board's {board:g} pF plus the pad pin's own capacitance lies within every delay table"
          " of the pad pin at all three corners. OE: the pad has an output enable. (1) The pad pin gives no"
          " capacitance, so the library's default for its direction stands.")
    print()
    if carriers:
        print(f"Tri-state pads that carry {board:g} pF and their own pin within their tables: {', '.join(carriers)}")
    else:
        print(f"No tri-state or bidirectional pad of the kit carries {board:g} pF and its own pin within its tables.")


def main():
    parser = argparse.ArgumentParser()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lib-dir", default=os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib"))
    parser.add_argument("--board-pf", type=float, default=10.0)
    parser.add_argument("--arc", metavar="CELL")
    parser.add_argument("--corner", choices=list(CORNERS), default="slow")
    parser.add_argument("--slew", type=float, help="input slew at c2p in ns, for --arc")
    args = parser.parse_args()

    if args.arc:
        if args.slew is None:
            fail("--arc needs --slew")
        library = parse(os.path.join(args.lib_dir, CORNERS[args.corner]))
        arc_report(library, args.arc, args.slew, args.board_pf)
        return

    libraries = {corner: parse(os.path.join(args.lib_dir, file)) for corner, file in CORNERS.items()}
    pad_table(libraries, args.board_pf)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, IndexError, ValueError) as error:
        fail(f"cannot read the Liberty: {error!r}")
