#!/usr/bin/env python3
"""Write one cell of a Liberty library, with the library's header, to a file of its own."""
import argparse
import re
import sys


def cell_blocks(text):
    """Yield (name, start, end) for each cell group at the library level."""
    depth = 0
    position = 0
    pattern = re.compile(r'[{}]|\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
        elif depth == 1:
            start = text.rfind("\n", 0, match.start()) + 1
            level = 1
            index = match.end()
            while level:
                brace = re.compile(r"[{}]").search(text, index)
                if not brace:
                    sys.exit(f"unbalanced braces in cell {match.group(1)}")
                level += 1 if brace.group(0) == "{" else -1
                index = brace.end()
            yield match.group(1), start, index
            position = index
            continue
        else:
            depth += 1
        position = match.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("cell")
    parser.add_argument("output")
    parser.add_argument("--name", help="library name of the output")
    args = parser.parse_args()

    text = open(args.library).read()
    blocks = list(cell_blocks(text))
    if not blocks:
        sys.exit(f"{args.library}: no cell found")
    chosen = [block for block in blocks if block[0] == args.cell]
    if len(chosen) != 1:
        sys.exit(f"{args.library}: cell {args.cell} found {len(chosen)} times")
    _, start, end = chosen[0]

    header = text[:blocks[0][1]]
    if args.name:
        header, count = re.subn(r"library\s*\(\s*[\w$]+\s*\)", f"library ({args.name})", header, count=1)
        if count != 1:
            sys.exit(f"{args.library}: no library group")
    with open(args.output, "w") as out:
        out.write(header + text[start:end] + "\n}\n")
    print(f"{args.output}: {args.cell} of {len(blocks)} cells")


if __name__ == "__main__":
    main()
