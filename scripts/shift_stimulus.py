#!/usr/bin/env python3
"""Tester cycles of the scan patterns for the testbench's scan_shift test, one hex word a cycle."""
import argparse
import csv
import random
import subprocess
import sys
from pathlib import Path

MAX_WORDS = 0x40000
READER = Path(__file__).resolve().parent.parent / "atpg" / "stil_read.py"

# Tester timing that the testbench applies, in ps
PERIOD = 50000
PULSE_EVENTS = [(0, "1"), (25000, "0")]
DRIVE_AT = 5000
STROBE_AT = 45000

# Word fields, as the testbench reads them
PULSE = 32
SCAN_EN = 33
TEST_MODE = 34
CORE_RST_N = 35
SYS_RST_N = 36
CMD_IN = 37
TOK_IN = 38
CHIP_ID = 40
WINDOW_OPENS = 44
WINDOW_CLOSES = 45
EXPECT = 48
COMPARE = 52
IN_USE = 63


def fail(message):
    print(f"SHIFT STIMULUS FAIL: {message}")
    sys.exit(1)


def chain_lengths(summary):
    with open(summary, newline="") as handle:
        rows = sorted(csv.DictReader(handle), key=lambda row: int(row["chain"]))
    lengths = [int(row["flops"]) for row in rows]
    if len(lengths) != 4 or min(lengths) < 1:
        fail(f"{summary}: expected four chains, found {lengths}")
    return lengths


def word(adc=0, pulse=0, scan_en=1, core_rst_n=1, sys_rst_n=1, cmd_in=0, tok_in=0, chip_id=0):
    return (adc | pulse << PULSE | scan_en << SCAN_EN | 1 << TEST_MODE | core_rst_n << CORE_RST_N
            | sys_rst_n << SYS_RST_N | cmd_in << CMD_IN | tok_in << TOK_IN | chip_id << CHIP_ID | 1 << IN_USE)


def scan_in(loads, lengths, edge):
    """The adc pins that present the bit taken at a shift edge (0 is the first edge of a load)."""
    position = max(lengths) - edge
    bits = 0
    for chain, (load, length) in enumerate(zip(loads, lengths)):
        # A short chain takes its pad bits first, so they pass out of its far end
        if position <= length and load[position - 1]:
            bits |= 1 << (8 * chain)
    return bits


def random_patterns(lengths, count, fill, seed):
    """Loads and capture inputs. Random fill stands for the generator's, zero fill for the quietest load."""
    rng = random.Random(seed)
    patterns = []
    for _ in range(count):
        if fill == "zero":
            loads = [[0] * length for length in lengths]
            inputs = {"adc": 0, "cmd_in": 0, "tok_in": 0, "chip_id": 0}
        else:
            loads = [[rng.getrandbits(1) for _ in range(length)] for length in lengths]
            inputs = {"adc": rng.getrandbits(32), "cmd_in": rng.getrandbits(1), "tok_in": rng.getrandbits(1),
                      "chip_id": rng.getrandbits(4)}
        patterns.append({"loads": loads, "inputs": inputs, "captures": 1})
    return patterns


def tester_cycles(patterns, lengths):
    """Test setup, then each pattern's load (the last one's unload), capture, and a final unload.

    Inputs change at 5 ns, after the edge at 0 ns, so an edge takes the bits
    presented in the cycle before it. scan_en changes only in dead cycles."""
    shifts = max(lengths)
    cycles = [word()]
    starts = []
    for pattern in patterns:
        starts.append(len(cycles))
        cycles.append(word(adc=scan_in(pattern["loads"], lengths, 0)))
        for edge in range(1, shifts + 1):
            bits = scan_in(pattern["loads"], lengths, edge) if edge < shifts else 0
            cycles.append(word(adc=bits, pulse=1))
        inputs = pattern["inputs"]
        cycles.append(word(scan_en=0, **inputs))
        cycles += [word(scan_en=0, pulse=1, **inputs)] * pattern["captures"]
    starts.append(len(cycles))
    cycles.append(word())
    cycles += [word(pulse=1)] * shifts
    cycles.append(word())
    return cycles, starts


def stil_cycles(stil, part, fill, stream):
    """Words from the STIL program's cycle stream, as its reader expands it, for some of its patterns.

    The zero fill keeps the program and drives 0 on the scan inputs in every
    shift cycle, which leaves the clocks and the captures alone. The stream
    is kept beside the output and read again while it is newer than the STIL
    file and the reader, since expanding a whole program takes minutes."""
    made = stream.stat().st_mtime if stream.exists() else 0
    if made <= max(stil.stat().st_mtime, READER.stat().st_mtime):
        partial = stream.with_suffix(".partial")
        subprocess.run([sys.executable, str(READER), "stream", str(stil), "--part", part, "-o", str(partial)],
                       check=True)
        partial.rename(stream)
    inputs, outputs, tables, events = [], [], {}, {}
    cycles, shift_starts = [], []
    previous_shift = False
    with open(stream) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "INPUTS":
                inputs = fields[2:]
            elif fields[0] == "OUTPUTS":
                outputs = fields[2:]
            elif fields[0] == "TABLE":
                tables[fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
            elif fields[0] == "EVENT":
                events.setdefault((fields[1], int(fields[2]), fields[3]), []).append((int(fields[4]), fields[5]))
            elif fields[0] == "V":
                table, _, label, unload, drives, compares = fields[1:7]
                shift = int(unload) >= 0
                if shift and not previous_shift:
                    shift_starts.append(len(cycles))
                previous_shift = shift
                if fill == "zero":
                    compares = "X" * len(outputs)
                cycles.append(stil_word(inputs, outputs, tables, events, table, label, drives, compares,
                                        fill == "zero" and shift))
            elif fields[0] not in ("CHAIN", "CELL", "LOAD", "BEGIN", "END"):
                fail(f"{stream}: cannot read the line {line.strip()!r}")
    if len(shift_starts) < 4:
        fail(f"{stil}: the stream of patterns {part} holds {len(shift_starts)} loads, too few for a window")
    return cycles, shift_starts


def stil_word(inputs, outputs, tables, events, table, label, drives, compares, zero_scan_in):
    period, strobe, name = tables[table]
    if period != PERIOD or strobe != STROBE_AT:
        fail(f"cycle of WaveformTable {name} ({label}): {period} ps with a strobe at {strobe} ps, "
             f"the testbench applies {PERIOD} and {STROBE_AT}")
    levels = {}
    for position, (signal, character) in enumerate(zip(inputs, drives)):
        timed = events[(table, position, character)]
        if signal == "core_clk":
            levels[signal] = int(timed == PULSE_EVENTS)
            if not levels[signal] and timed != [(0, "0")]:
                fail(f"core_clk wave {character} in {name}: {timed}, the testbench pulses at 0 and 25 ns")
        elif len(timed) != 1 or timed[0][0] != DRIVE_AT:
            fail(f"{signal} wave {character} in {name}: {timed}, the testbench drives once at 5 ns")
        else:
            levels[signal] = int(timed[0][1])
    if levels["sys_clk"]:
        fail(f"sys_clk high in a cycle of {label}, the testbench holds it low in test mode")
    if zero_scan_in:
        levels |= {f"adc{chain}_data[0]": 0 for chain in range(4)}
    adc = sum(levels[f"adc{lane}_data[{bit}]"] << (8 * lane + bit) for lane in range(4) for bit in range(8))
    chip_id = sum(levels[f"chip_id[{bit}]"] << bit for bit in range(4))
    value = (adc | levels["core_clk"] << PULSE | levels["scan_en"] << SCAN_EN | levels["test_mode"] << TEST_MODE
             | levels["core_rst_n"] << CORE_RST_N | levels["sys_rst_n"] << SYS_RST_N | levels["cmd_in"] << CMD_IN
             | levels["tok_in"] << TOK_IN | chip_id << CHIP_ID | 1 << IN_USE)
    for chain in range(4):
        expected = compares[outputs.index(f"out_data[{chain}]")]
        if expected in "01":
            value |= int(expected) << (EXPECT + chain) | 1 << (COMPARE + chain)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", type=Path, help="the STIL program; without it, random loads")
    parser.add_argument("--part", default="0:9", help="STIL patterns applied, as N:M or a list of them; "
                        "the window runs from the second load to the last")
    parser.add_argument("--patterns", type=int, default=10, help="random loads applied")
    parser.add_argument("--fill", choices=["generated", "zero"], default="generated")
    parser.add_argument("--chains", type=Path, default=Path("build/views/scan_chains_summary.csv"))
    parser.add_argument("--seed", type=int, default=1, help="seed of the random loads")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.patterns < 3:
        fail("take at least three patterns, so that the window holds whole ones after the first")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    if args.stil:
        stream = args.out.parent / f"stream_{args.part.replace(':', '-').replace(',', '_')}.txt"
        cycles, starts = stil_cycles(args.stil, args.part, args.fill, stream)
        source = f"{args.stil} patterns {args.part}"
    else:
        lengths = chain_lengths(args.chains)
        patterns = random_patterns(lengths, args.patterns, args.fill, args.seed)
        cycles, starts = tester_cycles(patterns, lengths)
        source = f"random loads, seed {args.seed}"
    if len(cycles) > MAX_WORDS:
        fail(f"{len(cycles)} tester cycles, more than the testbench's {MAX_WORDS}")

    # Window on whole patterns, from the second load to the final unload
    cycles[starts[1]] |= 1 << WINDOW_OPENS
    cycles[starts[-1]] |= 1 << WINDOW_CLOSES

    args.out.write_text("".join(f"{value:016x}\n" for value in cycles))
    windowed = starts[-1] - starts[1]
    strobes = sum(bin(value >> COMPARE & 0xF).count("1") for value in cycles)
    print(f"{args.out}: {source}, {args.fill} fill, {len(cycles)} tester cycles, {strobes} scan-out strobes, "
          f"window {windowed} cycles ({len(starts) - 2} patterns, {windowed * PERIOD / 1e6:.1f} us)")


if __name__ == "__main__":
    main()
