#!/usr/bin/env python3
# Worst endpoints of the test modes against each other and against func, from scripts/mode_compare.tcl's tables
#   python3 scripts/mode_compare.py DIR   (DIR holds MODE_CORNER.tsv for func, shift and capture at fast and slow)
import csv
import os
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"MODE COMPARE FAIL: no table {path}")
    table = {"hold": {}, "setup": {}}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["check", "endpoint", "startpoint", "slack_ns"]:
        sys.exit(f"MODE COMPARE FAIL: {path} has no header")
    for row in rows[1:]:
        if len(row) != 4 or row[0] not in table:
            sys.exit(f"MODE COMPARE FAIL: unparsed line in {path}: {row}")
        table[row[0]][row[1]] = (row[2], float(row[3]))
    if not table["hold"] or not table["setup"]:
        sys.exit(f"MODE COMPARE FAIL: {path} lacks hold or setup paths")
    return table


folder = sys.argv[1]
tables = {(mode, corner): read(os.path.join(folder, f"{mode}_{corner}.tsv"))
          for mode in ("func", "shift", "capture") for corner in ("fast", "slow")}

print("check  corner  worst func  worst shift  worst capture  common endpoints  largest capture-shift difference")
for check, corner in (("hold", "fast"), ("hold", "slow"), ("setup", "slow"), ("setup", "fast")):
    func = tables[("func", corner)][check]
    shift = tables[("shift", corner)][check]
    capture = tables[("capture", corner)][check]
    common = set(shift) & set(capture)
    difference = max((abs(shift[end][1] - capture[end][1]) for end in common), default=float("nan"))
    worst = lambda paths: min(slack for _, slack in paths.values())
    print(f"{check:5}  {corner:6}  {worst(func):10.4f}  {worst(shift):11.4f}  {worst(capture):13.4f}  "
          f"{len(common):3} of {len(capture):3}       {difference:.4f}")

print()
print("worst capture paths")
for check, corner in (("hold", "fast"), ("setup", "slow")):
    paths = sorted(tables[("capture", corner)][check].items(), key=lambda item: item[1][1])[:5]
    for end, (start, slack) in paths:
        print(f"{check:5} {corner:5} {slack:8.4f}  {start} -> {end}")
