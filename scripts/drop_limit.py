#!/usr/bin/env python3
# Static drop of both rails at 1.25 times the typical power against the limit, from scripts/corner_power_ir.sh's ir.tsv
#   python3 scripts/drop_limit.py IR_TSV [--limit-pct 2.0] [--case typ_x1.25] [--name shift]
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--case", default="typ_x1.25")
parser.add_argument("--name", default="drop")
arguments = parser.parse_args()
label = arguments.name.upper()


def fail(message):
    print(f"{label} FAIL: {message}")
    sys.exit(1)


try:
    with open(arguments.table) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
except OSError as error:
    fail(f"no table: {error}")
if not rows or rows[0] != ["case", "net", "power_mw", "supply_v", "worst_drop_mv", "percent"]:
    fail(f"{arguments.table} has no header")

found = {}
for row in rows[1:]:
    if len(row) != 6:
        fail(f"unparsed line {row}")
    try:
        found.setdefault(row[0], {})[row[1]] = (float(row[4]), float(row[5]))
    except ValueError:
        fail(f"unparsed line {row}")

rails = found.get(arguments.case, {})
if set(rails) != {"VDD", "VSS"}:
    fail(f"case {arguments.case} lacks a rail: {sorted(rails)}")
over = [f"{net} {percent:.3f}%" for net, (_, percent) in sorted(rails.items()) if percent > arguments.limit_pct]
figures = ", ".join(f"{net} {drop:.3f} mV ({percent:.3f}%)" for net, (drop, percent) in sorted(rails.items()))
if over:
    fail(f"{arguments.case}: {', '.join(over)} over {arguments.limit_pct}%")
print(f"{label} PASS: {arguments.case} {figures}, limit {arguments.limit_pct}%")
