#!/usr/bin/env python3
"""Probes of the pattern replay into a gate netlist: each flop's Q and each output pad's enable"""

import argparse
import re
import sys

OUTPUTS = ["busy", "tok_out", "out_valid", "out_sof"] + [f"out_data[{bit}]" for bit in range(8)]


def reference(net):
    if re.fullmatch(r"1'b[01]", net):
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("names")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = []
    enables = {}
    for statement in text.split(";"):
        head = re.match(r"\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not head:
            continue
        cell, name = head.group(1), head.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]']+)\s*\)", statement)}
        if cell.startswith("sg13g2_sdfrbpq") and "Q" in pins:
            flops.append((name, pins["Q"]))
        elif cell == "sg13g2_IOPadTriOut30mA":
            enables[pins["pad"]] = pins["c2p_en"]
        elif cell == "sg13g2_IOPadOut30mA":
            enables[pins["pad"]] = None
    missing = [name for name in OUTPUTS if name not in enables]
    if missing or not flops:
        print(f"PATTERN REPLAY FAIL: no pad on {', '.join(missing)}" if missing else "no flops in the netlist")
        sys.exit(1)

    with open(args.include, "w") as include:
        include.write(f"localparam int TAPS = {len(flops)};\n")
        include.write("logic tap [TAPS];\n")
        for number, (_, net) in enumerate(flops):
            include.write(f"assign tap[{number}] = {reference(net)};\n")
        for number, name in enumerate(OUTPUTS):
            net = enables[name]
            include.write(f"assign pad_enable[{number}] = {reference(net) if net else '1' + chr(39) + 'b1'};\n")
    with open(args.names, "w") as names:
        for number, (name, _) in enumerate(flops):
            names.write(f"{number} {name}\n")
    print(f"{len(flops)} flop probes, {sum(net is not None for net in enables.values())} pad enables")


if __name__ == "__main__":
    main()
