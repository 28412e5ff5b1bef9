#!/usr/bin/env python3
"""Reference model of Aucuba-SPP at its pins."""

import argparse
import json
import math
import sys

STRIPS_PER_LANE = 128
LANES = 4
STRIPS = LANES * STRIPS_PER_LANE
GROUP = 32
ESTIMATE_RANK = 8
MAX_CLUSTER = 16

# Event ring of each pipeline, and the largest part it has to take
RING_WORDS = 1024
PART_WORDS = 128

# VERSION by ring depth: the deep-buffer derivative Aucuba-SPP-D differs from
# the chip in its ring and VERSION alone
VERSIONS = {1024: 0x0B00, 2048: 0x0B80}

LATENCY_RESET = 0x0010
LATENCY_MIN = 4

# Edges around a frame's last strip where a trigger may find LATENCY either
# way, since the model does not follow the frame counter edge by edge
LATENCY_BEFORE = 4
LATENCY_AFTER = 6

ADDR_VERSION = 0x000
ADDR_LATENCY = 0x001
ADDR_PED_STEP = 0x002
ADDR_BIST_STATUS = 0x003
READ_LOST = 0x0400
ADDR_FIR = 0x010
ADDR_PEDESTAL = 0x400
ADDR_THRESHOLD = 0x800

OP_WRITE = 0
OP_READ = 1
OP_FILL = 2
OP_BIST = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat12(value):
    return clamp(value, -2048, 2047)


# Strip processing

def link_fir(samples, coefficients):
    out = []
    for i in range(len(samples)):
        total = 0
        for k, c in enumerate(coefficients):
            if i - k >= 0:
                total += c * samples[i - k]
        out.append(sat12(total >> 6))
    return out


def common_mode(values, thresholds, masks):
    """Common mode of one 32-strip group: the 8th smallest value as a first
    estimate, then the mean of the unmasked strips under threshold above it."""
    estimate = sorted(values)[ESTIMATE_RANK - 1]
    included = [s for s, t, m in zip(values, thresholds, masks) if not m and s - estimate < t]
    if not included:
        return 0
    return sum(included) // len(included)


def subtract_common_mode(subtracted, entries):
    thresholds = [threshold_value(e) for e in entries]
    masks = [masked(e) for e in entries]
    values = []
    for group in range(0, STRIPS_PER_LANE, GROUP):
        span = slice(group, group + GROUP)
        cm = common_mode(subtracted[span], thresholds[span], masks[span])
        values += [sat12(s - cm) for s in subtracted[span]]
    return values


def cluster_words(lane, hits, values):
    words = []
    index = 0
    while index < STRIPS_PER_LANE:
        if not hits[index]:
            index += 1
            continue
        start = index
        while index < STRIPS_PER_LANE and hits[index] and index - start < MAX_CLUSTER:
            index += 1
        width = index - start
        charge = clamp(sum(values[start:index]), 0, (1 << 19) - 1)
        strip = lane * STRIPS_PER_LANE + start
        word = (strip << 23) | ((width - 1) << 19) | charge
        words.append((index - 1, lane, word))
    return words


def is_table_address(address):
    return ADDR_PEDESTAL <= address < ADDR_PEDESTAL + STRIPS or \
        ADDR_THRESHOLD <= address < ADDR_THRESHOLD + STRIPS


def threshold_value(entry):
    return signed(entry & 0xFFF, 12)


def masked(entry):
    return (entry >> 15) & 1


class Chip:
    """Configuration state and frame processing of one chip."""

    def __init__(self, fir_taps=4, ring_words=RING_WORDS):
        if ring_words not in VERSIONS:
            raise ValueError("no chip has a ring of %d words" % ring_words)
        self.fir_taps = fir_taps
        self.ring_words = ring_words
        self.version = VERSIONS[ring_words]
        self.pedestal = [None] * STRIPS
        self.threshold = [None] * STRIPS
        self.reset_registers()
        self.frames_settled()

    # Registers

    def reset_registers(self):
        self.latency = LATENCY_RESET
        self.ped_step = 0
        self.bist_status = 0
        self.read_lost = False
        self.fir = [[64 if tap == 0 else 0 for tap in range(self.fir_taps)]
                    for lane in range(LANES)]

    def reset_core(self, fill_abandoned=False):
        self.reset_registers()
        self.frames_settled()
        if fill_abandoned:
            self.tables_undefined()

    def reset_sys(self):
        """Registers, the read-back lost flag and tables keep their contents."""
        self.frames_settled()

    def reset_both(self):
        self.reset_registers()
        self.frames_settled()

    def tables_undefined(self):
        self.pedestal = [None] * STRIPS
        self.threshold = [None] * STRIPS

    def bist_done(self, fail_flags=0):
        self.tables_undefined()
        self.bist_status = 0x100 | (fail_flags & 0xFF)

    def read(self, address):
        """Value of a read-back, or None where it is undefined."""
        if address == ADDR_VERSION:
            return self.version
        if address == ADDR_LATENCY:
            return self.latency
        if address == ADDR_PED_STEP:
            return self.ped_step
        if address == ADDR_BIST_STATUS:
            return self.bist_status | (READ_LOST if self.read_lost else 0)
        if ADDR_FIR <= address < ADDR_FIR + 8 * LANES:
            lane, tap = divmod(address - ADDR_FIR, 8)
            if tap < self.fir_taps:
                return self.fir[lane][tap] & 0xFF
            return 0
        if ADDR_PEDESTAL <= address < ADDR_PEDESTAL + STRIPS:
            value = self.pedestal[address - ADDR_PEDESTAL]
            return None if value is None else value & 0xFFFF
        if ADDR_THRESHOLD <= address < ADDR_THRESHOLD + STRIPS:
            return self.threshold[address - ADDR_THRESHOLD]
        return 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == ADDR_LATENCY:
            self.latency = max(data & 0xFF, LATENCY_MIN)
        elif address == ADDR_PED_STEP:
            self.ped_step = data & 0xFF
        elif ADDR_FIR <= address < ADDR_FIR + 8 * LANES:
            lane, tap = divmod(address - ADDR_FIR, 8)
            if tap < self.fir_taps:
                self.fir[lane][tap] = signed(data, 8)
        elif ADDR_PEDESTAL <= address < ADDR_PEDESTAL + STRIPS:
            self.pedestal[address - ADDR_PEDESTAL] = signed(data, 16)
        elif ADDR_THRESHOLD <= address < ADDR_THRESHOLD + STRIPS:
            self.threshold[address - ADDR_THRESHOLD] = data

    def fill(self, address, data):
        data &= 0xFFFF
        if ADDR_PEDESTAL <= address < ADDR_PEDESTAL + STRIPS:
            self.pedestal = [signed(data, 16)] * STRIPS
        elif ADDR_THRESHOLD <= address < ADDR_THRESHOLD + STRIPS:
            self.threshold = [data] * STRIPS

    def packet(self, op, address, data=0, broadcast=0, chip_id=0, my_id=0,
               bad_parity=False, table_locked=False, reads_waiting=0):
        """Apply one packet. Returns ('read', address, value) for a queued
        read-back, ('drop',) for a dropped read, or None."""
        if bad_parity:
            return ('drop',) if op == OP_READ else None
        if not broadcast and chip_id != my_id:
            return ('drop',) if op == OP_READ else None
        if broadcast and op == OP_READ:
            return ('drop',)
        is_table = is_table_address(address)
        if op == OP_WRITE:
            if not (is_table and table_locked):
                self.write(address, data)
        elif op == OP_READ:
            if is_table and table_locked:
                return ('drop',)
            if reads_waiting >= 4:
                self.read_lost = True
                return ('drop',)
            value = self.read(address)
            if address == ADDR_BIST_STATUS:
                self.read_lost = False
            return ('read', address, value)
        elif op == OP_FILL:
            if not table_locked:
                self.fill(address, data)
        return None

    # Trigger control's copy of LATENCY. A written value takes effect once no
    # accepted trigger waits for its frame and no frame runs, so frames never
    # meet. Edges are those that sample a trigger's last bit, and last_strip
    # is the edge of the last strip of every frame taken so far (None when no
    # frame waits or runs, infinity when that is not known).

    def frames_settled(self):
        self.frame_latency = self.latency
        self.last_strip = None

    def frames_unknown(self):
        """Frames may have been taken at times or in numbers the caller does
        not know, as with triggers accepted by the busy and spacing rules."""
        self.last_strip = math.inf

    def trigger_latency(self, edge):
        """LATENCY of a trigger whose last bit is sampled at the given edge."""
        if self.last_strip is not None and edge >= self.last_strip + LATENCY_AFTER:
            self.last_strip = None
        if self.last_strip is None:
            self.frame_latency = self.latency
        elif self.frame_latency != self.latency:
            if self.last_strip == math.inf:
                raise ValueError("LATENCY write pending while frames of unknown timing may run")
            if edge > self.last_strip - LATENCY_BEFORE:
                raise ValueError("trigger at edge %d too near the last strip at edge %d for "
                                 "a pending LATENCY write" % (edge, self.last_strip))
        return self.frame_latency

    def frame_taken(self, edge, latency):
        last = edge + latency + STRIPS_PER_LANE - 1
        self.last_strip = last if self.last_strip is None else max(self.last_strip, last)

    # Event ring

    def parts_held(self):
        """Parts of the largest size that a ring takes while the bus is held:
        a part is taken while at least PART_WORDS words are free."""
        return (self.ring_words - PART_WORDS) // PART_WORDS + 1

    # Frames

    def process_frame(self, frame):
        """frame[lane][index] are 8-bit ADC codes. Returns the two event
        parts as lists of cluster words and updates the pedestals."""
        for entry in self.pedestal + self.threshold:
            if entry is None:
                raise ValueError("frame processed with undefined tables")
        found = [[], []]
        for lane in range(LANES):
            samples = [signed(x, 8) for x in frame[lane]]
            filtered = link_fir(samples, self.fir[lane])
            base = lane * STRIPS_PER_LANE
            subtracted = []
            for index, y in enumerate(filtered):
                strip = base + index
                p = self.pedestal[strip]
                subtracted.append(sat12(y - (p >> 4)))
                step = clamp(16 * y - p, -self.ped_step, self.ped_step)
                self.pedestal[strip] = p + step
            entries = self.threshold[base:base + STRIPS_PER_LANE]
            values = subtract_common_mode(subtracted, entries)
            thresholds = [threshold_value(e) for e in entries]
            hits = [not masked(e) and v >= t
                    for e, t, v in zip(entries, thresholds, values)]
            found[lane // 2] += cluster_words(lane, hits, values)
        return [[word for _, _, word in sorted(part)] for part in found]

    def frame_values(self, frame):
        """Per-lane values v of a frame, without touching the pedestals."""
        saved = list(self.pedestal)
        values = []
        for lane in range(LANES):
            samples = [signed(x, 8) for x in frame[lane]]
            filtered = link_fir(samples, self.fir[lane])
            base = lane * STRIPS_PER_LANE
            subtracted = [sat12(y - (self.pedestal[base + i] >> 4))
                          for i, y in enumerate(filtered)]
            values.append(subtract_common_mode(subtracted,
                                               self.threshold[base:base + STRIPS_PER_LANE]))
        self.pedestal = saved
        return values


# Words on the bus

def header_word(event, parts, overflow=(0, 0)):
    counts = [0 if overflow[k] else len(parts[k]) for k in range(2)]
    return (0b10 << 30) | ((event & 0xFFF) << 18) | (overflow[1] << 17) | \
        (overflow[0] << 16) | (counts[1] << 8) | counts[0]


def readback_word(address, value):
    return (0b01 << 30) | ((address & 0xFFF) << 16) | (value & 0xFFFF)


def event_record(event, parts, overflow=(0, 0)):
    words = [header_word(event, parts, overflow)]
    for k in range(2):
        if not overflow[k]:
            words += parts[k]
    return words


def check_event(expected_event, expected_parts, words):
    """Check one event record in check mode. A part flagged overflow must
    have a count of 0; every other part must equal the model. Returns a list
    of faults, empty when the record passes."""
    faults = []
    if not words:
        return ["empty record"]
    header = words[0]
    if header >> 30 != 0b10:
        faults.append("header type %x" % (header >> 30))
    if (header >> 18) & 0xFFF != expected_event & 0xFFF:
        faults.append("event number %d, expected %d" % ((header >> 18) & 0xFFF, expected_event))
    flags = [(header >> 16) & 1, (header >> 17) & 1]
    counts = [header & 0xFF, (header >> 8) & 0xFF]
    body = words[1:]
    if len(body) != counts[0] + counts[1]:
        faults.append("record has %d cluster words, header says %d" % (len(body), counts[0] + counts[1]))
    position = 0
    for k in range(2):
        seen = body[position:position + counts[k]]
        position += counts[k]
        if flags[k]:
            if counts[k]:
                faults.append("pipeline %d overflow with count %d" % (k, counts[k]))
        elif seen != expected_parts[k]:
            faults.append("pipeline %d part differs: %s, expected %s" % (
                k, [hex(w) for w in seen], [hex(w) for w in expected_parts[k]]))
    return faults


# Case descriptions

def run_case(case):
    """Expected output of a case description: the event records in trigger
    order and the read-back records in packet order."""
    chip = Chip(case.get("fir_taps", 4), case.get("ring_words", RING_WORDS))
    config = case.get("config", {})
    chip.latency = max(config.get("latency", LATENCY_RESET), LATENCY_MIN)
    chip.ped_step = config.get("ped_step", 0)
    for lane, taps in enumerate(config.get("fir", [])):
        for tap, c in enumerate(taps[:chip.fir_taps]):
            chip.fir[lane][tap] = c
    if "pedestal" in config:
        chip.pedestal = list(config["pedestal"])
    if "threshold" in config:
        chip.threshold = list(config["threshold"])
    event = 0
    events = []
    readbacks = []
    for step in case.get("steps", []):
        if "trigger" in step:
            trigger = step["trigger"]
            if trigger.get("accepted", True):
                parts = chip.process_frame(trigger["frame"])
                events.append(event_record(event, parts))
            event = (event + 1) & 0xFFF
        elif "packet" in step:
            p = step["packet"]
            result = chip.packet(p.get("op", OP_WRITE), p["address"], p.get("data", 0),
                                 p.get("broadcast", 0), p.get("id", 0), case.get("chip_id", 0),
                                 p.get("bad_parity", False))
            if result and result[0] == 'read':
                readbacks.append(readback_word(result[1], result[2] or 0))
    return events, readbacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case description (JSON)")
    parser.add_argument("--ring-words", type=int, choices=sorted(VERSIONS),
                        help="ring depth of the chip, 2048 for the deep-buffer derivative "
                             "(default: the case's ring_words, else %d)" % RING_WORDS)
    args = parser.parse_args()
    with open(args.case) as handle:
        case = json.load(handle)
    if args.ring_words:
        case["ring_words"] = args.ring_words
    events, readbacks = run_case(case)
    for record in events:
        print(" ".join("%08x" % w for w in record))
    for word in readbacks:
        print("%08x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
