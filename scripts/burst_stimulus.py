#!/usr/bin/env python3
"""Tester cycles of transition bursts for the testbench's scan_burst test, one hex word a cycle."""
import argparse
import csv
import json
import sys
from pathlib import Path

MAX_WORDS = 0x40000

# Tester timing that the testbench applies
TEST_PERIOD_NS = 50.0
BURST_PERIOD_NS = 8.333
SYS_CYCLES = 3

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
BURST_CYCLE = 56
SYS_RISES = 57
SYS_FALLS = 58
IN_USE = 63


def fail(message):
    print(f"BURST STIMULUS FAIL: {message}")
    sys.exit(1)


def read_json(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the {what} {path}: {error}")


class Tester:
    """Pad levels per cycle, as the STIL program's load_unload, mode switch and burst give them."""

    def __init__(self, access, chains):
        listed = access.get("chains", [])
        if len(listed) != 4:
            fail(f"the access description has {len(listed)} chains, the testbench reads four")
        self.chains = []
        for number, chain in enumerate(listed):
            flops = chain["flops"]
            if flops != chains[number]:
                fail(f"chain {number}: the pattern set lists another flop order than the access description")
            lane = scan_lane(chain["scan_in"], "adc{}_data[0]", "scan input")
            if lane != number or scan_lane(chain["scan_out"], "out_data[{}]", "scan output") != number:
                fail(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}, "
                     f"the testbench expects adc{number}_data[0] to out_data[{number}]")
            self.chains.append((flops, chain["parity_in"], chain["parity_out"]))
        self.shifts = max(len(flops) for flops, _, _ in self.chains)
        self.words = []
        self.levels = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "sys_rst_n": 1, "cmd_in": 0, "tok_in": 0,
                       "chip_id": 0, "adc": 0}

    def word(self, pulse=0, expect=None, extra=0):
        levels = self.levels
        value = (levels["adc"] | pulse << PULSE | levels["scan_en"] << SCAN_EN | levels["test_mode"] << TEST_MODE
                 | levels["core_rst_n"] << CORE_RST_N | levels["sys_rst_n"] << SYS_RST_N
                 | levels["cmd_in"] << CMD_IN | levels["tok_in"] << TOK_IN | levels["chip_id"] << CHIP_ID
                 | extra | 1 << IN_USE)
        for chain, bit in enumerate(expect or []):
            if bit in "01":
                value |= int(bit) << (EXPECT + chain) | 1 << (COMPARE + chain)
        self.words.append(value)

    def scan_in(self, load):
        """Scan input bits, first shifted first, so that the first lands nearest the scan output."""
        streams = []
        for (flops, parity, _), values in zip(self.chains, load):
            pins = "".join(str(int(value) ^ bit) for value, bit in zip(values, parity))
            streams.append("0" * (self.shifts - len(flops)) + pins[::-1])
        return streams

    def scan_out(self, unload):
        streams = []
        for (flops, _, parity), values in zip(self.chains, unload):
            pins = ["X" if value == "X" else str(int(value) ^ bit) for value, bit in zip(values, parity)]
            streams.append("".join(reversed(pins)) + "X" * (self.shifts - len(flops)))
        return streams

    def load_unload(self, load, unload):
        """Dead cycle with the first scan bit, then one pulse per shift, strobing the previous unload."""
        self.levels.update(scan_en=1, test_mode=1, core_rst_n=1, sys_rst_n=1, cmd_in=0, tok_in=0, chip_id=0)
        inputs = self.scan_in(load)
        outputs = self.scan_out(unload) if unload else ["X" * self.shifts] * 4
        for cycle in range(self.shifts + 1):
            adc = 0
            if cycle < self.shifts:
                for chain, stream in enumerate(inputs):
                    adc |= int(stream[cycle]) << (8 * chain)
            self.levels["adc"] = adc
            expect = [stream[cycle] for stream in outputs] if cycle < self.shifts else None
            self.word(pulse=int(cycle > 0), expect=expect)

    def apply_inputs(self, pi):
        if (pi.get("core_rst_n"), pi.get("sys_rst_n")) != (1, 1):
            fail(f"reset pads {pi.get('core_rst_n')}/{pi.get('sys_rst_n')} in a burst, which holds both high")
        adc = 0
        for lane in range(4):
            for bit in range(8):
                adc |= int(pi[f"adc{lane}_data[{bit}]"]) << (8 * lane + bit)
        chip_id = sum(int(pi[f"chip_id[{bit}]"]) << bit for bit in range(4))
        self.levels.update(adc=adc, cmd_in=int(pi["cmd_in"]), tok_in=int(pi["tok_in"]), chip_id=chip_id,
                           core_rst_n=int(pi["core_rst_n"]), sys_rst_n=int(pi["sys_rst_n"]))

    def burst(self, pattern, setting):
        """Mode switch down, the burst with its window marks, mode switch up."""
        self.apply_inputs(pattern["pi"])
        self.levels["scan_en"] = 0
        self.word()
        self.levels["test_mode"] = 0
        self.word()
        spacing = SYS_CYCLES if setting["period_ns"] == 25.0 else 1
        cycles = {}
        for number, (core, system) in enumerate(setting["edges"]):
            start = number * spacing
            cycles[start] = cycles.get(start, 0) | core << PULSE | system << SYS_RISES
            if system:
                cycles[start + 1] = cycles.get(start + 1, 0) | 1 << SYS_FALLS
        cycles[0] |= 1 << WINDOW_OPENS
        cycles[spacing] |= 1 << WINDOW_CLOSES
        for cycle in range(max(cycles) + 1):
            self.word(extra=cycles.get(cycle, 0) | 1 << BURST_CYCLE)
        self.levels["test_mode"] = 1
        self.word()
        self.levels["scan_en"] = 1
        self.word()

    def functional_clocks(self):
        """Both resets low, test mode left, then free clocks at 8.333 and 25 ns until they outnumber the shifts."""
        shifts = sum(1 for value in self.words if value >> PULSE & 1 and not value >> BURST_CYCLE & 1)
        self.levels.update(scan_en=0, core_rst_n=0, sys_rst_n=0)
        self.word()
        self.levels["test_mode"] = 0
        self.word()
        cycles = SYS_CYCLES * (2 * shifts // SYS_CYCLES + 10)
        for cycle in range(cycles + 2):
            extra = 1 << BURST_CYCLE | (cycle < cycles) << PULSE
            if cycle < cycles and cycle % SYS_CYCLES == 0:
                extra |= 1 << SYS_RISES
            if cycle % SYS_CYCLES == 1:
                extra |= 1 << SYS_FALLS
            self.word(extra=extra)
        self.word()


def scan_lane(name, template, what):
    for lane in range(4):
        if name == template.format(lane):
            return lane
    fail(f"{what} {name} is not one the testbench drives or strobes")


def chosen(args, patterns):
    if args.pattern:
        picked = [int(text) for text in args.pattern.split(",")]
        for index in picked:
            if not 0 <= index < len(patterns):
                fail(f"pattern {index} is not in the set of {len(patterns)}")
        return picked
    with open(args.activity, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["burst"] == args.burst]
    if not rows:
        fail(f"{args.activity} ranks no {args.burst} burst")
    rows.sort(key=lambda row: int(row["rank"]))
    return [int(row["pattern"]) for row in rows[:args.count]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", type=Path, required=True, help="transition patterns.json")
    parser.add_argument("--access", type=Path, required=True, help="access.json of the fault list")
    parser.add_argument("--pattern", help="patterns applied, as a list of numbers")
    parser.add_argument("--activity", type=Path, help="ranking of burst_activity.py, for --burst and --count")
    parser.add_argument("--burst", help="burst kind taken from the ranking")
    parser.add_argument("--count", type=int, default=1, help="worst bursts of that kind applied")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.pattern and not (args.activity and args.burst):
        fail("give --pattern, or --activity with --burst")

    document = read_json(args.patterns, "pattern set")
    if document.get("kind") != "transition":
        fail(f"{args.patterns} is not a transition pattern set")
    patterns = document.get("patterns") or fail(f"{args.patterns} holds no patterns")
    tester = Tester(read_json(args.access, "access description"), document["chains"])
    bursts = document["bursts"]
    for name, setting in bursts.items():
        expected = 25.0 if setting["edges"][0] == [0, 1] else BURST_PERIOD_NS
        if setting["period_ns"] != expected:
            fail(f"burst {name}: {setting['period_ns']} ns between edges, the testbench applies {expected}")

    picked = chosen(args, patterns)
    tester.word()
    tester.word()
    previous = None
    for index in picked:
        pattern = patterns[index]
        tester.load_unload(pattern["load"], previous)
        tester.burst(pattern, bursts[pattern["burst"]])
        previous = pattern["unload"]
    tester.load_unload(["0" * len(flops) for flops, _, _ in tester.chains], previous)
    tester.word()

    # The power step takes each clock's period from the whole run, where the
    # 50 ns shifts would outnumber the burst edges, so the run ends in reset
    # with the clocks free at their functional periods, outside every window.
    tester.functional_clocks()

    words = tester.words
    if len(words) > MAX_WORDS:
        fail(f"{len(words)} tester cycles, more than the testbench's {MAX_WORDS}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"{value:016x}\n" for value in words))
    strobes = sum(bin(value >> COMPARE & 0xF).count("1") for value in words)
    names = ", ".join(f"{number} = pattern {index} ({patterns[index]['burst']}"
                      f"{', reset launch ' + patterns[index]['reset_launch'] if patterns[index].get('reset_launch') else ''})"
                      for number, index in enumerate(picked, 1))
    print(f"{args.out}: {len(words)} tester cycles, {strobes} scan-out strobes, windows {names}")


if __name__ == "__main__":
    main()
