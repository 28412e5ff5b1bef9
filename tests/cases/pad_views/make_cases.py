#!/usr/bin/env python3
"""Bad views for the pad comparison: a pad pin of 0.1 pF, and disable arcs 30% fast."""
import re
import sys

source, out_dir = sys.argv[1], sys.argv[2]
text = open(source).read()

# Pad pin of 0.1 pF
pad_pin = text.index("pin (pad)")
small, count = re.subn(r"(\n\s*capacitance : )[0-9.]+;", r"\g<1>0.1;", text[pad_pin:], count=1)
if count != 1:
    sys.exit("no pad pin capacitance")
open(f"{out_dir}/pad_pin_small.lib", "w").write(text[:pad_pin] + small)


# Disable arcs 30% fast
def faster(match):
    values = re.sub(r"[0-9.]+(?:e[-+]?[0-9]+)?", lambda number: f"{0.7 * float(number.group(0)):.6g}",
                    match.group(2))
    return match.group(1) + values


def scale_disable(block):
    if "three_state_disable" not in block:
        return block
    return re.sub(r"(cell_(?:rise|fall) \([^)]*\) \{[^}]*?values \()([^)]*)", faster, block)


timings = re.split(r"(?=\n\s*timing \(\) \{)", text)
scaled = [scale_disable(block) for block in timings]
if scaled == timings:
    sys.exit("no three_state_disable arc")
open(f"{out_dir}/disable_fast.lib", "w").write("".join(scaled))
