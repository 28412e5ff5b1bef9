#!/usr/bin/env python3
"""SDF of a routed netlist, checked against the netlist and the kit's Liberty and made ready for the kit's models"""

import argparse
import collections
import glob
import os
import re
import sys

VALUE = r"\(-?[0-9.]*:-?[0-9.]*:-?[0-9.]*\)"


def fail(message):
    print(f"TIMING SIM FAIL: {message}")
    sys.exit(1)


def netlist_instances(path):
    instances = {}
    with open(path) as handle:
        for statement in handle.read().split(";"):
            head = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
            if head and head.group(1) not in ("module", "input", "output", "wire", "inout"):
                instances[head.group(2).lstrip("\\")] = head.group(1)
    return instances


def cells_with_arcs(paths):
    timed = set()
    known = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            known.add(name)
            if re.search(r"\btiming\s*\(\s*\)", text[start:end]):
                timed.add(name)
    return known, timed


def read_delays(path):
    """Clock to output of each data port in a macro's Liberty: the smallest
    and largest value of its cell_rise and cell_fall tables"""
    with open(path) as handle:
        text = handle.read()
    delays = {}
    for bus in re.finditer(r"\bbus\s*\(\s*(\w+_DOUT)\s*\)", text):
        group = text[bus.end():bus.end() + 20000]
        timing = re.search(r'related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*rising_edge', group)
        if not timing:
            continue
        numbers = []
        for table in ("cell_rise", "cell_fall"):
            match = re.search(table + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", group[timing.end():], re.S)
            if not match:
                fail(f"{path}: no {table} table for {bus.group(1)}")
            numbers += [float(value) for value in re.findall(r"-?[0-9.]+", match.group(1))]
        delays[bus.group(1)] = (timing.group(1), min(numbers), max(numbers))
    return delays


def split_cells(text):
    start = text.find("\n (CELL\n")
    if start < 0:
        fail("no CELL entry in the SDF")
    body = text[start + 1:].rstrip()
    if not body.endswith(")"):
        fail("the SDF does not close")
    cells = re.split(r"\n(?= \(CELL\n)", body[:-1].rstrip())
    return text[:start + 1], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, help="SDF from the timer")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="slow Liberty files of cells, pads and macros")
    parser.add_argument("--out", required=True, help="SDF for the simulation")
    parser.add_argument("--zero-macros", help="the same SDF without the macros, for zero-delay macro models")
    args = parser.parse_args()

    instances = netlist_instances(args.netlist)
    known, timed = cells_with_arcs(args.liberty)
    with open(args.sdf) as handle:
        head, cells = split_cells(handle.read())
    if "(DIVIDER /)" not in head or "(TIMESCALE 1ns)" not in head:
        fail(f"{args.sdf} is not in ns with the divider /")

    # Macro delays from the kit's Liberty
    liberty_delays = {}
    for path in args.liberty:
        name = os.path.basename(path)
        if name.startswith("RM_IHPSG13_") and "_slow_" in name:
            liberty_delays[name.split("_slow_")[0]] = read_delays(path)

    annotated = collections.Counter()
    seen = set()
    out_cells = []
    zero_cells = []
    macro_rows = []
    macro_wires = 0
    for cell in cells:
        kind = re.search(r'\(CELLTYPE "([^"]+)"\)', cell)
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", cell)
        if not kind or not instance:
            fail(f"cannot read the SDF entry '{cell[:80]}'")
        kind = kind.group(1)
        name = instance.group(1).strip().replace("\\", "")
        if not name:
            # The zero-delay macro models have no module paths, so the
            # simulator cannot place a wire delay at their pins
            out_cells.append(cell)
            kept = []
            for line in cell.split("\n"):
                wire = re.match(r"\s*\(INTERCONNECT \S+ (\S+)/\w+(\[\d+\])? ", line)
                if wire and instances.get(wire.group(1).replace("\\", ""), "").startswith("RM_IHPSG13_"):
                    macro_wires += 1
                    continue
                kept.append(line)
            zero_cells.append("\n".join(kept))
            continue
        if instances.get(name) != kind:
            fail(f"the SDF times {kind} {name}, which the netlist has {'as ' + instances[name] if name in instances else 'not'}")
        if name in seen:
            fail(f"the SDF times {name} twice")
        seen.add(name)
        annotated[kind] += 1
        if kind not in liberty_delays:
            out_cells.append(cell)
            zero_cells.append(cell)
            continue

        # Macros: the Liberty conditions both sides of a check, where the
        # kit's model conditions only the clock, so the SDF check goes
        # unconditioned and the model's own condition stays. The BIST port
        # reads through the same output latches, but the Liberty has no arc
        # from its clock, so it takes the functional clock's.
        cell = re.sub(r"\(COND [^()]+? (\((?:posedge|negedge) [^()]+\))\)", r"\1", cell)
        if "COND" in cell:
            fail(f"{name}: a conditioned check of the SDF is left that the model cannot take")
        paths = re.findall(r"^( *)\(IOPATH (\w+) (\w+)\[(\d+)\] (" + VALUE + r") (" + VALUE + r")\)$", cell, re.M)
        if not paths:
            fail(f"{name}: no clock to output path in the SDF")
        extra = []
        values = []
        for indent, clock, port, bit, rise, fall in paths:
            expected = liberty_delays[kind].get(port)
            if expected is None or expected[0] != clock:
                fail(f"{name}: the SDF times {port} from {clock}, which the Liberty of {kind} does not")
            # The timer extrapolates below the tables' smallest load, so a
            # value may lie a little outside them
            numbers = [float(value) for value in re.findall(r"-?[0-9.]+", rise + fall)]
            if min(numbers) < 0.98 * expected[1] or max(numbers) > 1.02 * expected[2]:
                fail(f"{name}: {clock} to {port}[{bit}] {min(numbers):.3f} to {max(numbers):.3f} ns, "
                     f"outside the Liberty's {expected[1]:.3f} to {expected[2]:.3f} ns")
            values += numbers
            bist = clock.replace("_CLK", "_BIST_CLK")
            extra.append(f"{indent}(IOPATH {bist} {port}[{bit}] {rise} {fall})")
        cell = re.sub(r"(\(IOPATH \w+ \w+\[\d+\] " + VALUE + " " + VALUE + r"\)\n)(?!.*IOPATH)",
                      lambda match: match.group(1) + "\n".join(extra) + "\n", cell, count=1, flags=re.S)
        out_cells.append(cell)
        low = min(entry[1] for entry in liberty_delays[kind].values())
        high = max(entry[2] for entry in liberty_delays[kind].values())
        macro_rows.append((name, kind, min(values), max(values), low, high))

    # Every instance with an arc in the Liberty is timed
    untimed = collections.Counter()
    for name, kind in instances.items():
        if name in seen:
            continue
        if kind not in known:
            fail(f"{name} is a {kind}, which no Liberty file given describes")
        if kind in timed:
            fail(f"{name} ({kind}) has arcs in the Liberty and no SDF entry")
        untimed[kind] += 1

    trailer = "\n)\n"
    with open(args.out, "w") as out:
        out.write(head + "\n".join(out_cells) + trailer)
    if args.zero_macros:
        with open(args.zero_macros, "w") as out:
            out.write(head + "\n".join(zero_cells) + trailer)

    total = sum(annotated.values())
    print(f"SDF cells: {total:,} of {len(instances):,} netlist instances timed; without arcs in the Liberty: "
          + ", ".join(f"{kind} {count:,}" for kind, count in sorted(untimed.items())))
    if args.zero_macros:
        print(f"zero-delay macro SDF: the macros' entries and {macro_wires} wires into their pins left out")
    print(f"{'macro':44s} {'type':34s} {'SDF clock to output':>20s} {'Liberty table':>16s}")
    for name, kind, low, high, table_low, table_high in macro_rows:
        print(f"{name:44s} {kind:34s} {low:9.3f} to {high:6.3f} {table_low:7.3f} to {table_high:6.3f}")


if __name__ == "__main__":
    main()
