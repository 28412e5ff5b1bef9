#!/usr/bin/env python3
"""Functional block JSON to the bench's vector file"""

import argparse
import json
import sys

INPUTS = (["core_rst_n", "sys_rst_n", "cmd_in", "tok_in", "scan_en", "test_mode"]
          + [f"chip_id[{bit}]" for bit in range(4)]
          + [f"adc{lane}_data[{bit}]" for lane in range(4) for bit in range(8)])
OUTPUTS = (["busy", "tok_out", "out_valid", "out_sof"] + [f"out_data[{bit}]" for bit in range(8)])
PUSH_PULL = {"busy", "tok_out"}
SYS_CODES = {"0": 0, "R": 1, "H": 2, "F": 3}


def fail(message):
    print(f"FUNCTIONAL BLOCK FAIL: {message}")
    sys.exit(1)


def bits(values):
    # Bit k of the bench's vector is entry k of the list
    return "".join(str(value) for value in reversed(values))


def convert(block, stream):
    period = block.get("period_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        fail("no positive period_ns")
    input_ns = block.get("input_ns", period / 4)
    strobe_ns = block.get("strobe_ns", 3 * period / 4)
    if not 0 < input_ns < period / 2 < strobe_ns < period:
        fail(f"input at {input_ns} ns and strobe at {strobe_ns} ns do not fit the {period} ns period")
    vectors = block.get("vectors")
    if not isinstance(vectors, list) or not vectors:
        fail("no vectors")

    stream.write(f"{period} {input_ns} {strobe_ns}\n")
    sys_high = False
    expanded = 0
    strobes = 0
    z_strobes = 0
    for index, vector in enumerate(vectors):
        where = f"vector entry {index}"
        repeat = vector.get("repeat")
        if not isinstance(repeat, int) or repeat < 1:
            fail(f"{where}: repeat {repeat!r}")
        core = vector.get("core_clk")
        sys_clk = vector.get("sys_clk")
        if core not in ("P", "0") or sys_clk not in SYS_CODES:
            fail(f"{where}: clocks {core!r} {sys_clk!r}")
        if sys_clk == "R" and (sys_high or repeat > 1):
            fail(f"{where}: sys_clk rises while high")
        if sys_clk in ("H", "F") and not sys_high:
            fail(f"{where}: sys_clk {sys_clk} while low")
        if sys_clk == "F" and repeat > 1:
            fail(f"{where}: sys_clk falls while low")
        sys_high = sys_clk in ("R", "H")

        inputs = vector.get("in", {})
        if set(inputs) != set(INPUTS):
            missing = sorted(set(INPUTS) - set(inputs))
            extra = sorted(set(inputs) - set(INPUTS))
            fail(f"{where}: inputs missing {missing}, unknown {extra}")
        if any(inputs[name] not in (0, 1) for name in INPUTS):
            fail(f"{where}: an input is not 0 or 1")

        outputs = vector.get("out", {})
        if set(outputs) != set(OUTPUTS):
            missing = sorted(set(OUTPUTS) - set(outputs))
            extra = sorted(set(outputs) - set(OUTPUTS))
            fail(f"{where}: outputs missing {missing}, unknown {extra}")
        care, high_impedance, value = [], [], []
        for name in OUTPUTS:
            state = outputs[name]
            if state not in ("L", "H", "Z", "X") or (state == "Z" and name in PUSH_PULL):
                fail(f"{where}: {name} expects {state!r}")
            care.append(int(state != "X"))
            high_impedance.append(int(state == "Z"))
            value.append(int(state == "H"))

        stream.write(f"{int(core == 'P')} {SYS_CODES[sys_clk]} {bits([inputs[name] for name in INPUTS])} "
                     f"{bits(care)} {bits(high_impedance)} {bits(value)} {repeat}\n")
        expanded += repeat
        strobes += repeat * sum(care)
        z_strobes += repeat * sum(high_impedance)
    return expanded, strobes, z_strobes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        with open(args.block) as stream:
            block = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.block}: {error}")
    with open(args.out, "w") as stream:
        expanded, strobes, z_strobes = convert(block, stream)
    print(f"{expanded} {strobes} {z_strobes}")


if __name__ == "__main__":
    main()
