#!/usr/bin/env python3
# Pinout of the final layout, as a document table and a CSV
#   scripts/pinout.py DEF RST CSV --lef FILE... --chains SUMMARY_CSV --shift-sdc SDC
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Def, read_lef  # noqa: E402

DIRECTIONS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut30mA": "output, 30 mA",
    "sg13g2_IOPadTriOut30mA": "tri-state output, 30 mA",
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O ground",
}

# Use in operation, by port name without its index
FUNCTION = {
    "adc0_data": "ADC lane 0 data",
    "adc1_data": "ADC lane 1 data",
    "adc2_data": "ADC lane 2 data",
    "adc3_data": "ADC lane 3 data",
    "core_clk": "core clock, 120 MHz",
    "sys_clk": "system clock, 40 MHz",
    "core_rst_n": "core reset, active low",
    "sys_rst_n": "system reset, active low",
    "cmd_in": "command line",
    "chip_id": "chip address strap",
    "tok_in": "bus token in",
    "tok_out": "bus token out",
    "busy": "trigger refusal",
    "out_data": "readout bus data",
    "out_valid": "readout bus word valid",
    "out_sof": "readout bus start of record",
    "scan_en": "tied low",
    "test_mode": "tied low",
    "VDD": "core supply, 1.2 V",
    "VSS": "core ground",
    "IOVDD": "I/O supply, 3.3 V",
    "IOVSS": "I/O ground",
}

# Use in shift where the SDC and the chains say nothing about a port
SHIFT = {
    "core_rst_n": "held high",
    "sys_rst_n": "held high",
    "sys_clk": "not used",
}

SIDE_ORDER = ["west", "south", "east", "north"]


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def shift_uses(sdc_path, chains_path):
    """Port uses in shift from the shift constraints and the walked chains."""
    uses = {}
    with open(sdc_path) as sdc:
        text = sdc.read()
    for value, port in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+(\S+?)\]", text):
        uses[port] = "held high" if value == "1" else "held low"
    for name, period, port in re.findall(
            r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+?)\]", text):
        uses[port] = f"{name}, {1000 / float(period):g} MHz"
    with open(chains_path) as chains:
        for row in csv.DictReader(chains):
            uses[row["scan_in"]] = f"scan in, chain {row['chain']}"
            uses[row["scan_out"]] = f"scan out, chain {row['chain']}"
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("rst")
    parser.add_argument("csv")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--chip", default="Aucuba-SPP", help="the chip's name in the title")
    parser.add_argument("--make", default="make views", help="the target that writes the file")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    layout = Def(args.def_file, sections=("COMPONENTS", "SPECIALNETS"))
    units = layout.units
    die_width = (layout.die[2] - layout.die[0]) / units
    die_height = (layout.die[3] - layout.die[1]) / units
    port_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst.startswith("IO_BOND_"):
                port_of[inst] = net
    shift = shift_uses(args.shift_sdc, args.chains)

    pads = []
    for bond, component in layout.components.items():
        if component["master"] != "bondpad_70x70":
            continue
        cell_name = bond[len("IO_BOND_"):]
        if cell_name not in layout.components or bond not in port_of:
            sys.exit(f"PINOUT FAIL: bond pad {bond} has no pad cell or no net")
        cell = layout.components[cell_name]["master"]
        x0, y0, x1, y1 = layout.box(bond, macros)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        side = min(distances, key=distances.get)
        port = port_of[bond]
        name = base_name(port)
        if cell not in DIRECTIONS or name not in FUNCTION:
            sys.exit(f"PINOUT FAIL: no entry for {port} on {cell}")
        if port in shift or name in shift:
            shift_use = shift.get(port, shift.get(name))
        elif name in SHIFT:
            shift_use = SHIFT[name]
        elif DIRECTIONS[cell].endswith(("supply", "ground")):
            shift_use = "as in operation"
        elif "output" in DIRECTIONS[cell]:
            shift_use = "driven, not compared"
        else:
            shift_use = "not used"
        pads.append({"port": port, "side": side, "x": x, "y": y, "cell": cell, "instance": cell_name,
                     "direction": DIRECTIONS[cell], "function": FUNCTION[name], "shift": shift_use})

    # Counter-clockwise from the north end of the west side
    def along(pad):
        return {"west": -pad["y"], "south": pad["x"], "east": pad["y"], "north": -pad["x"]}[pad["side"]]

    pads.sort(key=lambda pad: (SIDE_ORDER.index(pad["side"]), along(pad)))
    counts = {}
    for number, pad in enumerate(pads, 1):
        pad["number"] = number
        counts[pad["side"]] = counts.get(pad["side"], 0) + 1
        pad["position"] = counts[pad["side"]]

    columns = ["number", "side", "position", "port", "x", "y", "cell", "instance", "direction",
               "function", "shift"]
    with open(args.csv, "w", newline="") as csv_file:
        table = csv.DictWriter(csv_file, fieldnames=columns)
        table.writeheader()
        for pad in pads:
            table.writerow({**pad, "x": f"{pad['x']:.1f}", "y": f"{pad['y']:.1f}"})

    side_counts = ", ".join(f"{counts.get(side, 0)} {side}" for side in SIDE_ORDER)
    lines = [
        f".. Generated by scripts/pinout.py from the final layout's DEF ({args.make}).",
        "   Edit the script, not this file.",
        "",
        "=" * (len(args.chip) + 8),
        f"{args.chip} pinout",
        "=" * (len(args.chip) + 8),
        "",
        f"The die is {die_width:,.0f} um square with {len(pads)} pads ({side_counts}). Pads are",
        "numbered counter-clockwise, seen from above, starting at the north end of the",
        "west side, and the position counts along each side in the same direction.",
        "The coordinates are the centres of the 70 um bond pads, from the die's",
        "lower left corner.",
        "",
        "In shift the tester holds test_mode and scan_en high and clocks the",
        "core_clk pad, and for capture it takes scan_en low. Inputs marked not used",
        "have no effect while scan_en is high, and the outputs that carry no scan",
        "data are driven but not compared.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 5 7 6 13 8 8 18 15 12 8",
        "",
        "   * - pad",
        "     - side",
        "     - position",
        "     - port",
        "     - x (um)",
        "     - y (um)",
        "     - pad cell",
        "     - direction",
        "     - operation",
        "     - shift",
    ]
    for pad in pads:
        lines += [
            f"   * - {pad['number']}",
            f"     - {pad['side']}",
            f"     - {pad['position']}",
            f"     - {pad['port']}",
            f"     - {pad['x']:.1f}",
            f"     - {pad['y']:.1f}",
            f"     - {pad['cell']}",
            f"     - {pad['direction']}",
            f"     - {pad['function']}",
            f"     - {pad['shift']}",
        ]
    with open(args.rst, "w") as rst:
        rst.write("\n".join(lines) + "\n")
    print(f"PINOUT: {len(pads)} pads, {side_counts}")


if __name__ == "__main__":
    main()
