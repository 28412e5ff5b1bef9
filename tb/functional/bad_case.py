#!/usr/bin/env python3
"""Functional block with a bad-input case's edits applied"""

import argparse
import json
import sys


def fail(message):
    print(f"FUNCTIONAL BLOCK FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block")
    parser.add_argument("case")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.block) as stream:
        block = json.load(stream)
    with open(args.case) as stream:
        case = json.load(stream)

    # Every vector on its own, so that an edit can land inside a repeat
    vectors = []
    for vector in block["vectors"]:
        for _ in range(vector["repeat"]):
            vectors.append({**vector, "repeat": 1, "in": dict(vector["in"]), "out": dict(vector["out"])})
    steps = {step["name"]: step for step in block["steps"]}

    for edit in case.get("edits", []):
        step = steps.get(edit["step"])
        if step is None:
            fail(f"{args.case}: no step '{edit['step']}' in the block")
        count = edit.get("vectors", 1)
        if edit["vector"] + count > step["vectors"]:
            fail(f"{args.case}: the edit runs past step '{edit['step']}'")
        first = step["first_vector"] + edit["vector"]
        for vector in vectors[first:first + count]:
            for name in edit.get("flip_in", []):
                vector["in"][name] ^= 1
            for name, state in edit.get("out", {}).items():
                if vector["out"].get(name) == state:
                    fail(f"{args.case}: {name} already expects {state} in vector {first}")
                vector["out"][name] = state

    block["vectors"] = vectors
    with open(args.out, "w") as stream:
        json.dump(block, stream)


if __name__ == "__main__":
    main()
