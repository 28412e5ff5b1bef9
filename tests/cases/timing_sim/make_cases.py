#!/usr/bin/env python3
"""Bad SDF copies for the timing simulation's refusal"""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim-sdf", required=True, help="SDF as the simulation takes it")
    parser.add_argument("--slow-sdf", required=True, help="SDF as the timer wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.sim_sdf) as handle:
        simulated = handle.read()
    with open(args.slow_sdf) as handle:
        written = handle.read()

    # Every instance under u_core renamed
    misnamed = re.sub(r"\(INSTANCE u_core\\\.", r"(INSTANCE u_kore\\.", simulated)

    # 10 ns of clock pulse width on every cell, against the 4.167 ns pulse
    wide = re.sub(r"\(WIDTH \(posedge CLK\) \([0-9.:]+\)\)", "(WIDTH (posedge CLK) (10.0000::10.0000))", simulated)

    # The first sg13g2_nand2_1 left out
    missing = re.sub(r"\n \(CELL\n  \(CELLTYPE \"sg13g2_nand2_1\"\).*?\n \)(?=\n)", "", written, count=1, flags=re.S)

    # Every macro's clock to output halved
    def halve(line):
        values = re.sub(r"\(([0-9.]+)::([0-9.]+)\)",
                        lambda value: f"({float(value.group(1)) / 2:.4f}::{float(value.group(2)) / 2:.4f})",
                        line.group(2))
        return line.group(1) + values
    fast = re.sub(r"(\(IOPATH \w+_CLK \w+_DOUT\[\d+\] )(.*)", halve, written)

    for name, text, original in (("misnamed", misnamed, simulated), ("wide_pulse", wide, simulated),
                                 ("cell_missing", missing, written), ("fast_macros", fast, written)):
        if text == original:
            raise SystemExit(f"the case {name} changes nothing in its SDF")
        with open(os.path.join(args.out, f"{name}.sdf"), "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
