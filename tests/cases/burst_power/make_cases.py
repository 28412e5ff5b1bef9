#!/usr/bin/env python3
"""Bad copies of a good transition set or burst stimulus, for make burst-power-refuse"""
import argparse
import json
import sys
from pathlib import Path

COMPARE = 52
EXPECT = 48


def fail(message):
    print(f"cannot make the bad case: {message}")
    sys.exit(1)


def flip_unload(source, target):
    """The first known unload bit of pattern 0 inverted."""
    document = json.loads(Path(source).read_text())
    unload = document["patterns"][0]["unload"]
    for chain, text in enumerate(unload):
        position = next((index for index, bit in enumerate(text) if bit in "01"), None)
        if position is not None:
            unload[chain] = text[:position] + "10"[int(text[position])] + text[position + 1:]
            Path(target).write_text(json.dumps(document))
            print(f"{target}: pattern 0 chain {chain} position {position + 1} unloads {unload[chain][position]}")
            return
    fail(f"pattern 0 of {source} unloads no known bit")


def flip_expect(source, target):
    """The expected level of the first strobe of the first burst's unload inverted."""
    words = [int(line, 16) for line in Path(source).read_text().split()]
    opened = next((index for index, word in enumerate(words) if word >> 44 & 1), None)
    if opened is None:
        fail(f"{source} has no burst window")
    for index in range(opened, len(words)):
        strobed = words[index] >> COMPARE & 0xF
        if strobed:
            chain = (strobed & -strobed).bit_length() - 1
            words[index] ^= 1 << (EXPECT + chain)
            Path(target).write_text("".join(f"{word:016x}\n" for word in words))
            print(f"{target}: tester cycle {index} expects out_data[{chain}] at "
                  f"{words[index] >> (EXPECT + chain) & 1}")
            return
    fail(f"{source} strobes nothing after its burst")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["unload", "expect"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    (flip_unload if args.kind == "unload" else flip_expect)(args.source, args.target)


if __name__ == "__main__":
    main()
