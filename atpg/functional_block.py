#!/usr/bin/env python3
"""Functional BIST block at the end of the tester program"""

import argparse
import json
import pathlib
import sys

PERIOD_NS = 25.0
CMD_WINDOW_NS = 10.0
OUTPUT_VALID_NS = 12.0
CHIP_ID = 0b1010
RESET_CYCLES = 10

SCALAR_INPUTS = ["core_rst_n", "sys_rst_n", "cmd_in", "tok_in", "scan_en", "test_mode"]
BUS_INPUTS = [("chip_id", 4)] + [(f"adc{lane}_data", 8) for lane in range(4)]
INPUTS = SCALAR_INPUTS + [f"{name}[{bit}]" for name, width in BUS_INPUTS for bit in range(width)]
READOUT = ["out_valid", "out_sof"] + [f"out_data[{bit}]" for bit in range(8)]
OUTPUTS = ["busy", "tok_out"] + READOUT

OP_READ = 0b01
OP_BIST = 0b11
BIST_STATUS = 0x003
UNUSED_ADDRESS = 0x0FF
READBACK_TAG = 0b0100

# Latencies in sys_clk cycles, from the cycle in which the tester changes
# an input to the cycle whose strobes see the result. busy falls after a
# reset once both synchronizers have passed the release (two edges), the
# phase search has seen two toggles of the sys side (two more), and core_up
# and the busy register have followed.
READY_AFTER_RELEASE = 6
PACKET_BITS = 39
BUSY_AFTER_PACKET = PACKET_BITS + 1
RECORD_AFTER_PACKET = PACKET_BITS + 2
BYTES_AFTER_GRANT = 1
TOKEN_AFTER_EMPTY_GRANT = 1
READ_MARGIN = 2
CLOSING_CYCLES = 4

# March C- over the event banks' words: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0
MARCH_WORDS = 512
MARCH_PASSES = 10
BIST_ENTRY_CYCLES = 1 + 2 + 1
BIST_EXIT_CYCLES = 1 + 2


def bist_busy_sys_cycles(march_words):
    """sys_clk cycles of busy high after a BIST start packet"""
    # Core edges from the sys edge that takes the parity bit, which begins
    # phase 0. cfg_regs takes the packet at the end of phase 0 and mbist
    # leaves IDLE one edge later, then spends PENDING, HOLD_IN and ENTER,
    # the March, LEAVE and HOLD_OUT.
    idle_edge = 2 + BIST_ENTRY_CYCLES + MARCH_PASSES * march_words + BIST_EXIT_CYCLES

    # core_hold samples mbist only at the ends of phases 0 and 1, and the
    # busy register follows at the next sys edge
    hold_edge = idle_edge + 1
    while hold_edge % 3 == 0:
        hold_edge += 1
    fall_edge = hold_edge + (-hold_edge) % 3

    # busy rose at the sys edge after the parity bit's
    return fall_edge // 3 - 1


def packet_bits(op, address, data, chip_id, broadcast=0):
    body = [broadcast] + bits_of(chip_id, 4) + bits_of(op, 2) + bits_of(address, 12) + bits_of(data, 16)
    parity = 0
    for bit in body:
        parity ^= bit
    return [1, 0, 1] + body + [parity]


def bits_of(value, width):
    return [(value >> position) & 1 for position in reversed(range(width))]


def readback_bytes(address, value):
    word = (READBACK_TAG << 28) | (address << 16) | value
    return [(word >> shift) & 0xFF for shift in (24, 16, 8, 0)]


class Block:
    def __init__(self):
        self.vectors = []
        self.steps = []
        self.inputs = {name: 0 for name in INPUTS}

    def set_inputs(self, **changes):
        for name, value in changes.items():
            if name == "chip_id":
                for position, bit in enumerate(reversed(bits_of(value, 4))):
                    self.inputs[f"chip_id[{position}]"] = bit
            else:
                self.inputs[name] = value

    def step(self, name):
        self.steps.append({"name": name, "first_vector": len(self.vectors)})

    def vector(self, core_clk, sys_clk, outputs):
        self.vectors.append({"repeat": 1, "core_clk": core_clk, "sys_clk": sys_clk,
                             "in": dict(self.inputs), "out": dict(outputs)})

    def sys_cycle(self, outputs):
        # Three core periods, sys_clk high for the first one and a half
        for sys_clk in ("R", "F", "0"):
            self.vector("P", sys_clk, outputs)

    def finish(self):
        for index, step in enumerate(self.steps):
            end = self.steps[index + 1]["first_vector"] if index + 1 < len(self.steps) else len(self.vectors)
            step["vectors"] = end - step["first_vector"]
        packed = []
        for vector in self.vectors:
            if packed and all(packed[-1][key] == vector[key] for key in ("core_clk", "sys_clk", "in", "out")):
                packed[-1]["repeat"] += 1
            else:
                packed.append(vector)
        return packed


def expected(busy, tok_out=0, bus=None):
    outputs = {"busy": "H" if busy else "L", "tok_out": "H" if tok_out else "L"}
    if bus is None:
        outputs.update({pad: "Z" for pad in READOUT})
    else:
        value, sof = bus
        outputs["out_valid"] = "H"
        outputs["out_sof"] = "H" if sof else "L"
        for bit in range(8):
            outputs[f"out_data[{bit}]"] = "H" if (value >> bit) & 1 else "L"
    return outputs


def build(period_ns, chip_id, march_words):
    block = Block()

    # Test mode, resets asserted from the pads. The readout pads are driven,
    # out_data[3:0] from the last flop of each chain.
    test_mode_outputs = {"busy": "H", "tok_out": "L", "out_valid": "L", "out_sof": "L"}
    for bit in range(8):
        test_mode_outputs[f"out_data[{bit}]"] = "L" if bit >= 4 else "X"
    # No mode times the reset pads or test_mode to the outputs, so the
    # vector that changes them leaves the outputs in transit unstrobed
    block.step("test mode, resets asserted")
    block.set_inputs(test_mode=1, scan_en=0, core_rst_n=0, sys_rst_n=0, chip_id=chip_id)
    # The registers take the reset at a clock edge, so the outputs stay
    # unknown until the first pulse
    block.vector("0", "0", {name: "X" for name in OUTPUTS})
    block.vector("0", "0", {name: "X" for name in OUTPUTS})

    # Two pulses on both trees load the asserted reset into both stages of
    # each synchronizer, so that rst_n stays low when the bypass muxes switch
    # from the pads to the synchronizers
    block.step("synchronizers loaded")
    for _ in range(2):
        block.vector("P", "0", test_mode_outputs)
    block.vector("0", "0", test_mode_outputs)

    block.step("test mode falls")
    block.set_inputs(test_mode=0)
    block.vector("0", "0", {**expected(busy=1), **{name: "X" for name in READOUT}})
    block.vector("0", "0", expected(busy=1))

    # Functional part, one entry per sys_clk cycle
    cycles = []

    def run(count, **changes):
        for _ in range(count):
            cycles.append(dict(changes))
            changes = {}

    marks = {}

    marks["reset"] = len(cycles)
    run(RESET_CYCLES)
    marks["release"] = len(cycles)
    run(1, core_rst_n=1, sys_rst_n=1)
    run(READY_AFTER_RELEASE + 1)

    marks["empty grant"] = len(cycles)
    run(1, tok_in=1)
    run(2, tok_in=0)

    def send(bits):
        for bit in bits:
            run(1, cmd_in=bit)
        run(1, cmd_in=0)

    marks["BIST start"] = len(cycles)
    send(packet_bits(OP_BIST, 0x000, 0x0000, chip_id))
    bist_cycles = bist_busy_sys_cycles(march_words)
    busy_rise = marks["BIST start"] + BUSY_AFTER_PACKET
    busy_fall = busy_rise + bist_cycles
    marks["BIST run"] = len(cycles)
    run(busy_fall + READ_MARGIN - len(cycles))

    marks["reads"] = len(cycles)
    reads = [(BIST_STATUS, 0x0100), (UNUSED_ADDRESS, 0x0000)]
    read_starts = []
    for address, _ in reads:
        read_starts.append(len(cycles))
        send(packet_bits(OP_READ, address, 0x0000, chip_id))
    run(read_starts[-1] + RECORD_AFTER_PACKET - len(cycles))

    marks["read-back"] = len(cycles)
    grant = len(cycles)
    run(1, tok_in=1)
    run(1, tok_in=0)
    record_bytes = []
    for address, value in reads:
        record_bytes += [(byte, position == 0) for position, byte in enumerate(readback_bytes(address, value))]
    run(grant + BYTES_AFTER_GRANT + len(record_bytes) + CLOSING_CYCLES - len(cycles))

    # Expected outputs of each cycle
    ready = marks["release"] + READY_AFTER_RELEASE
    token_cycles = {marks["empty grant"] + TOKEN_AFTER_EMPTY_GRANT,
                    grant + BYTES_AFTER_GRANT + len(record_bytes)}
    bus = {grant + BYTES_AFTER_GRANT + index: entry for index, entry in enumerate(record_bytes)}
    names = {cycle: name for name, cycle in marks.items()}

    for cycle, changes in enumerate(cycles):
        if cycle in names:
            block.step(names[cycle])
        block.set_inputs(**changes)
        busy = cycle < ready or busy_rise <= cycle < busy_fall
        block.sys_cycle(expected(busy, cycle in token_cycles, bus.get(cycle)))

    vectors = block.finish()
    notes = [
        "One vector is one core_clk period. core_clk pulses at 0 and falls at P/2. In functional "
        "cycles sys_clk rises with core_clk in the first vector of every three and falls at P/2 "
        "of the second, so its rising edges are aligned with every third core_clk edge.",
        f"Inputs change at P/4 and every output is strobed at 3P/4 of every vector. sys_clk inputs "
        f"change only in the vector that begins with a sys_clk edge, {period_ns / 4:g} ns after it, "
        f"inside the 0 to 10 ns the board must keep. The outputs are valid 12 ns after a sys_clk "
        f"edge, so the strobes at {0.75 * period_ns:g}, {1.75 * period_ns:g} and "
        f"{2.75 * period_ns:g} ns after it all see the same value.",
        f"The period is {period_ns:g} ns against the 8.333 ns the design is timed at. Setup only "
        f"gains from a slower clock. Hold does not change with the period, and the sys_clk to "
        f"core_clk crossings rely on the two tester channels' rising edges staying within 0.3 ns.",
        "X on out_data[3:0] in the test-mode vectors: test_mode puts the last flop of each scan "
        "chain on those pads, and on chains 0, 2 and 3 it has no reset, so it holds what the "
        "last unload left.",
        "X on every output in the first vector, and on the ten readout pads in the vector in "
        "which test_mode falls: the reset pads and test_mode reach the outputs through paths "
        "that no mode times, so the outputs are strobed from the next vector on, "
        f"{1.5 * period_ns:g} ns after the change.",
        f"The resets are released {period_ns / 4:g} ns after a rising edge of both clocks and "
        f"{0.75 * period_ns:g} ns before the next core_clk edge, so each synchronizer takes the "
        f"release at a known edge and busy falls {READY_AFTER_RELEASE} sys_clk cycles later.",
        f"BIST start is addressed to chip_id {chip_id:#x}. busy is strobed high for "
        f"{bist_cycles} sys_clk cycles ({3 * bist_cycles} core cycles), from the edge after the "
        f"packet's parity bit to the end of the March run ({MARCH_PASSES * march_words} accesses).",
        "Read-back: BIST_STATUS of a passing die (0x0100, done) and the unused address 0x0FF "
        f"(reads 0), sent as bytes {' '.join(f'{byte:02X}' for byte, _ in record_bytes)}, so "
        "every out_data lane carries a 1 and a 0 while the chip drives. The ten readout pads are strobed Z in all other "
        "functional vectors, and a Z strobe passes only with the pad's output enable off.",
    ]
    return {
        "period_ns": period_ns,
        "input_ns": period_ns / 4,
        "strobe_ns": 3 * period_ns / 4,
        "chip_id": chip_id,
        "notes": notes,
        "steps": block.steps,
        "vectors": vectors,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/functional/functional_block.json")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS)
    parser.add_argument("--chip-id", type=lambda text: int(text, 0), default=CHIP_ID)
    parser.add_argument("--march-words", type=int, default=MARCH_WORDS,
                        help="words of the event banks that the BIST's March covers")
    args = parser.parse_args()
    if not 0 <= args.chip_id < 16:
        sys.exit("chip_id must be 0 to 15")
    if args.march_words not in (512, 1024):
        sys.exit("the March covers 512 words (the chip) or 1024 (the deep-buffer derivative)")

    # cmd_in and tok_in change at P/4 after the sys_clk edge, and the first
    # strobe after an edge comes at 3P/4
    if not (4 * OUTPUT_VALID_NS / 3 <= args.period_ns <= 4 * CMD_WINDOW_NS):
        sys.exit(f"the period must lie between {4 * OUTPUT_VALID_NS / 3:g} and {4 * CMD_WINDOW_NS:g} ns")

    block = build(args.period_ns, args.chip_id, args.march_words)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as stream:
        stream.write("{\n")
        for key in ("period_ns", "input_ns", "strobe_ns", "chip_id", "notes", "steps"):
            stream.write(f"  {json.dumps(key)}: {json.dumps(block[key])},\n")
        stream.write('  "vectors": [\n')
        for index, vector in enumerate(block["vectors"]):
            stream.write("    " + json.dumps(vector, separators=(",", ":")))
            stream.write(",\n" if index + 1 < len(block["vectors"]) else "\n")
        stream.write("  ]\n}\n")

    count = sum(vector["repeat"] for vector in block["vectors"])
    strobes = sum(vector["repeat"] * sum(value != "X" for value in vector["out"].values())
                  for vector in block["vectors"])
    print(f"functional block: {count} vectors, {count * args.period_ns / 1000:.3f} us at "
          f"{args.period_ns:g} ns, {strobes} strobes, written to {out}")


if __name__ == "__main__":
    main()
