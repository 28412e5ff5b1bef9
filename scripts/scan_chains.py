#!/usr/bin/env python3
# Scan chains of the final netlist, walked back from each scan-out pad, and the spare flops beside them
#   scripts/scan_chains.py NETLIST OUT_DIR --lef FILE... (--expect N N N N | --stitch-log LOG) [--patch ECO]
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Netlist, plain, read_lef  # noqa: E402

CHAINS = 4
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb|inv)")
SPARE = "spare_"


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def pad_of_port(netlist, port):
    for inst, pin in netlist.loads.get(port, []) + [netlist.drivers.get(port, ("", ""))]:
        if pin == "pad" and netlist.cells.get(inst, "").startswith("sg13g2_IOPad"):
            return inst
    fail(f"no pad cell on port {port}")


def source(netlist, net):
    """Driver of a net behind buffers, inverters and delay cells, and the inversions passed."""
    inversions = 0
    for _ in range(64):
        if net not in netlist.drivers:
            return None, None, inversions
        inst, pin = netlist.drivers[net]
        cell = netlist.cells[inst]
        if not BUFFER.match(cell):
            return inst, pin, inversions
        if "inv" in cell:
            inversions += 1
        net = netlist.connections[inst]["A"]
    fail(f"buffer loop behind {net}")


def named_spares(path):
    """Spares that the spare lines of a metal-only patch put to use."""
    names = set()
    try:
        with open(path) as patch:
            for line in patch:
                words = line.split("#", 1)[0].split()
                if len(words) == 2 and words[0] == "spare":
                    names.add(plain(words[1]))
    except OSError as error:
        fail(f"cannot read the patch {path}: {error}")
    return names


def walk(netlist, chain, used):
    """Chain members from scan-in to scan-out, and the inversions on the way."""
    scan_out = f"out_data[{chain}]"
    scan_in = f"adc{chain}_data[0]"
    out_pad = pad_of_port(netlist, scan_out)
    mux, pin, inversions = source(netlist, netlist.connections[out_pad]["c2p"])
    if mux is None or "A1" not in netlist.connections[mux]:
        fail(f"{scan_out} is not driven by a test mux")
    net = netlist.connections[mux]["A1"]
    members = []
    seen = set()
    while True:
        inst, pin, passed = source(netlist, net)
        inversions += passed
        if inst is None:
            fail(f"chain {chain} stops at undriven net {net} after {len(members)} cells")
        cell = netlist.cells[inst]
        if inst in seen:
            fail(f"chain {chain} loops at {inst}")
        seen.add(inst)
        if cell.startswith("sg13g2_IOPad"):
            port = netlist.connections[inst].get("pad")
            if port != scan_in:
                fail(f"chain {chain} starts at {port}, not {scan_in}")
            break
        if "SCD" in netlist.connections[inst] and pin == "Q":
            if inst.startswith(SPARE) and inst not in used:
                fail(f"chain {chain} holds spare flop {inst}")
            members.append((inst, cell, "flop"))
            net = netlist.connections[inst]["SCD"]
        elif cell.startswith("sg13g2_dllrq") and pin == "Q":
            members.append((inst, cell, "lockup latch"))
            net = netlist.connections[inst]["D"]
        else:
            fail(f"chain {chain} reaches {inst} ({cell}, pin {pin}), neither a scan flop nor a lockup latch")
    members.reverse()
    return scan_in, scan_out, members, inversions


def stitched_lengths(log):
    with open(log) as text:
        for line in text:
            match = re.search(r"Scan chains of ([\d ]+) flops", line)
            if match:
                return [int(word) for word in match.group(1).split()]
    fail(f"no chain lengths in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expect", nargs=CHAINS, type=int)
    parser.add_argument("--stitch-log")
    parser.add_argument("--patch", default=os.environ.get("ECO_PATCH") or None)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    netlist = Netlist(args.netlist, macros)
    named = named_spares(args.patch) if args.patch else set()
    unknown = sorted(name for name in named if name not in netlist.cells)
    if unknown:
        fail(f"{args.patch} names {', '.join(unknown)}, which {args.netlist} does not hold")
    all_scan_flops = {inst for inst, cell in netlist.cells.items() if "SCD" in macros.get(cell, {"pins": {}})["pins"]}
    used_flops = sorted(inst for inst in all_scan_flops if inst in named)
    spare_flops = sorted(inst for inst in all_scan_flops if inst.startswith(SPARE) and inst not in named)
    scan_flops = all_scan_flops - set(spare_flops)
    if not scan_flops:
        fail(f"no scan flops in {args.netlist}")

    os.makedirs(args.out_dir, exist_ok=True)
    summary = []
    on_chains = set()
    added = [0] * CHAINS
    with open(os.path.join(args.out_dir, "scan_chains.csv"), "w", newline="") as order_file:
        order = csv.writer(order_file)
        order.writerow(["chain", "position", "instance", "cell", "kind"])
        for chain in range(CHAINS):
            scan_in, scan_out, members, inversions = walk(netlist, chain, named)
            flops = []
            latches = []
            for inst, cell, kind in members:
                if kind == "flop":
                    flops.append(inst)
                    on_chains.add(inst)
                    if inst in named:
                        added[chain] += 1
                else:
                    latches.append(f"{inst} after flop {len(flops)}")
                order.writerow([chain, len(flops) if kind == "flop" else "", inst, cell, kind])
            summary.append([chain, scan_in, scan_out, len(flops), flops[0], flops[-1],
                            "; ".join(latches), inversions])

    with open(os.path.join(args.out_dir, "scan_chains_summary.csv"), "w", newline="") as summary_file:
        table = csv.writer(summary_file)
        table.writerow(["chain", "scan_in", "scan_out", "flops", "first", "last", "lockup_latch", "inversions"])
        table.writerows(summary)

    # Spare flops, with their clock and the use of their output
    used = []
    with open(os.path.join(args.out_dir, "scan_spares.csv"), "w", newline="") as spares_file:
        table = csv.writer(spares_file)
        table.writerow(["instance", "cell", "CLK", "RESET_B", "D", "SCD", "SCE", "Q", "Q_loads"])
        for inst in spare_flops:
            pins = netlist.connections[inst]
            output = pins.get("Q", "")
            loads = len(netlist.loads.get(output, [])) if output else 0
            if loads:
                used.append(inst)
            inputs = [pins.get(pin, "") for pin in ("CLK", "RESET_B", "D", "SCD", "SCE")]
            table.writerow([inst, netlist.cells[inst]] + inputs + [output or "open", loads])

    for row in summary:
        print(f"chain {row[0]}: {row[1]} -> {row[2]}, {row[3]} flops, first {row[4]}, last {row[5]}, "
              f"lockup {row[6] or 'none'}, {row[7]} inversions")
    lengths = [row[3] for row in summary]
    problems = []
    missing = scan_flops - on_chains
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    print(f"spare flops: {len(spare_flops)} off the chains, {len(used) or 'none'} used"
          + (f" ({', '.join(used)})" if used else ""))
    if args.patch:
        print(f"spare flops put to use by {args.patch}: {', '.join(used_flops) or 'none'}, "
              f"added to the chains {' '.join(map(str, added))}")
        if used:
            problems.append(f"spare flops {', '.join(used)} drive logic, but {args.patch} does not name them")
    if max(lengths) - min(lengths) > 1:
        print(f"note: the chains differ by {max(lengths) - min(lengths)} flops")
    expected = args.expect
    if expected is None and args.stitch_log:
        # The stitched lengths are the base's, before any spare flop joined
        expected = [length + extra for length, extra in zip(stitched_lengths(args.stitch_log), added)]
    if expected is None:
        problems.append("no expected lengths given (--expect or --stitch-log)")
    elif lengths != expected:
        problems.append(f"lengths {lengths}, expected {expected}")
    if problems:
        fail(", ".join(problems))
    print(f"SCAN CHAINS PASS: lengths {' '.join(map(str, lengths))}, {len(scan_flops)} scan flops, all on a chain, "
          f"and {len(spare_flops)} spare flops"
          + (f", {len(used_flops)} of the chain flops spares put to use" if used_flops else ""))


if __name__ == "__main__":
    main()
