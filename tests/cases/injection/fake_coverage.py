#!/usr/bin/env python3
# A made-up coverage table over the real fault list, for the draw's own tests
import argparse
import csv
import random

ROUTES = [("random", 0.60), ("search", 0.20), ("macro", 0.12), ("gate", 0.04), ("chain", 0.02),
          ("shift", 0.015), ("functional", 0.005)]

parser = argparse.ArgumentParser()
parser.add_argument("faults")
parser.add_argument("out")
parser.add_argument("--coverage", type=float, default=0.983)
parser.add_argument("--patterns", type=int, default=40)
parser.add_argument("--seed", type=int, default=7)
args = parser.parse_args()

generator = random.Random(args.seed)
with open(args.faults) as handle, open(args.out, "w") as out:
    out.write("id\tclass\troute\tpattern\n")
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["site"] == "tie":
            fault_class = "tied"
        elif row["unit"] == "spare":
            fault_class = "unused"
        elif generator.random() < 0.01:
            fault_class = generator.choice(["redundant", "blocked"])
        elif generator.random() < args.coverage:
            route = generator.choices([name for name, _ in ROUTES], [share for _, share in ROUTES])[0]
            pattern = {"chain": "chain", "functional": "functional"}.get(route, str(generator.randrange(args.patterns)))
            out.write(f"{row['id']}\t{'shift_detected' if route in ('chain', 'shift') else 'detected'}\t{route}\t{pattern}\n")
            continue
        else:
            fault_class = generator.choice(["atpg_untestable", "not_detected"])
        out.write(f"{row['id']}\t{fault_class}\t-\t-\n")
