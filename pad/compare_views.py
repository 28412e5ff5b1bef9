#!/usr/bin/env python3
"""Compare a characterized view of sg13g2_IOPadTriOut30mA with the kit's view of the same cell."""
import argparse
import re
import statistics
import sys

TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*("(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+)', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) != "\\\n":
            yield match.group(1)


def parse_group(stream):
    """Read the body of a group up to its closing brace."""
    body = []
    for token in stream:
        if token == "}":
            return body
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(item)
            body.append((name, None, " ".join(value).strip('"')))
        elif following == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item.strip('"'))
            closing = next(stream)
            if closing == "{":
                body.append((name, arguments, parse_group(stream)))
            else:
                body.append((name, arguments, None))
        else:
            sys.exit(f"unexpected token {following!r} after {name!r}")
    sys.exit("unbalanced braces")


def find(body, name, argument=None):
    return [entry for entry in body if entry[0] == name and entry[1] is not None
            and (argument is None or entry[1][:1] == [argument])]


def attribute(body, name):
    values = [entry[2] for entry in body if entry[0] == name and entry[1] is None]
    return values[0] if values else None


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def read_cell(path, cell):
    stream = tokens(open(path).read())
    name = next(stream)
    arguments = []
    if name != "library" or next(stream) != "(":
        sys.exit(f"{path}: not a Liberty library")
    for token in stream:
        if token == ")":
            break
        arguments.append(token)
    next(stream)
    library = parse_group(stream)
    cells = find(library, "cell", cell)
    if len(cells) != 1:
        sys.exit(f"{path}: cell {cell} found {len(cells)} times")
    return cells[0][2]


def arcs(cell_body, path):
    """Tables of the pad pin by (related pin, timing type, table name)."""
    pads = find(cell_body, "pin", "pad")
    if len(pads) != 1:
        sys.exit(f"{path}: no pad pin")
    pad = pads[0][2]
    tables = {}
    for _, _, timing in find(pad, "timing"):
        key = (attribute(timing, "related_pin"), attribute(timing, "timing_type"))
        for table_name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            for _, _, table in find(timing, table_name):
                index_1 = numbers(find(table, "index_1")[0][1])
                index_2 = numbers(find(table, "index_2")[0][1])
                values = numbers(find(table, "values")[0][1])
                if len(values) != len(index_1) * len(index_2):
                    sys.exit(f"{path}: {key} {table_name} has {len(values)} values")
                grid = {}
                for row, slew in enumerate(index_1):
                    for column, load in enumerate(index_2):
                        grid[(slew, load)] = values[row * len(index_2) + column]
                tables[key + (table_name,)] = grid
    capacitance = attribute(pad, "capacitance")
    if capacitance is None:
        sys.exit(f"{path}: the pad pin has no capacitance")
    return tables, float(capacitance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("characterized")
    parser.add_argument("kit")
    parser.add_argument("--cell", default="sg13g2_IOPadTriOut30mA")
    parser.add_argument("--late", type=float, help="late derate of the pad instances: check it")
    parser.add_argument("--early", type=float, help="early derate of the pad instances: check it")
    args = parser.parse_args()

    ours, our_capacitance = arcs(read_cell(args.characterized, args.cell), args.characterized)
    kits, kit_capacitance = arcs(read_cell(args.kit, args.cell), args.kit)

    # Per arc and table, over the grid points both views share
    failures = []
    ratios = []
    print(f"{'related':8} {'type':20} {'table':16} {'points':>6} {'median %':>9} {'worst %':>9}")
    for key in sorted(kits):
        if key not in ours:
            failures.append(f"{'/'.join(key)} is missing from the characterized view")
            continue
        shared = sorted(set(kits[key]) & set(ours[key]))
        if not shared:
            failures.append(f"{'/'.join(key)}: no grid point in common")
            continue
        differences = [100.0 * (ours[key][point] / kits[key][point] - 1.0) for point in shared]
        worst = max(differences, key=abs)
        print(f"{key[0]:8} {key[1]:20} {key[2]:16} {len(shared):6d} "
              f"{statistics.median(differences):+9.2f} {worst:+9.2f}")
        if key[2].startswith("cell_"):
            ratios += [(kits[key][point] / ours[key][point], key, point) for point in shared]
    print(f"pad pin capacitance: {our_capacitance:.4f} pF, kit {kit_capacitance:.4f} pF")

    largest = max(ratios)
    smallest = min(ratios)
    print(f"kit to characterized delay: largest {largest[0]:.4f} ({'/'.join(largest[1])} at {largest[2]}), "
          f"smallest {smallest[0]:.4f} ({'/'.join(smallest[1])} at {smallest[2]})")
    print(f"late derate at least {max(1.05, 1.05 * largest[0]):.4f}, early at most {min(0.95, 0.95 * smallest[0]):.4f}")

    # Timed no kinder than the kit
    if args.late is not None:
        for ratio, key, point in ratios:
            if args.late < 1.05 * ratio - 1e-9:
                failures.append(f"{'/'.join(key)} at {point}: characterized times {args.late} lies "
                                f"below the kit's times 1.05")
    if args.early is not None:
        for ratio, key, point in ratios:
            if args.early > 0.95 * ratio + 1e-9:
                failures.append(f"{'/'.join(key)} at {point}: characterized times {args.early} lies "
                                f"above the kit's times 0.95")
    if our_capacitance < kit_capacitance:
        failures.append(f"pad pin capacitance {our_capacitance:.4f} pF lies below the kit's {kit_capacitance:.4f} pF")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    print(f"{'FAIL' if failures else 'PASS'} {args.characterized}: {len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
