#!/usr/bin/env python3
"""Static drop of a burst power run at 1.25 times, with each macro charged its launch-edge accesses."""
import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

import burst_activity as activity

SCRIPTS = Path(__file__).resolve().parent
SCALE = 1.25
VOLTS = 1.2


def fail(message):
    print(f"BURST MACRO IR FAIL: {message}")
    sys.exit(1)


def worst_pattern(path, burst):
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["burst"] == burst]
    if not rows:
        fail(f"{path} ranks no {burst} burst")
    return int(min(rows, key=lambda row: int(row["rank"]))["pattern"])


def launch_energy(args, number):
    """Access energy in fJ of each macro instance at the launch edge of one pattern."""
    document = json.loads(args.patterns.read_text())
    pattern = document["patterns"][number]
    setting = document["bursts"][pattern["burst"]]
    chip = activity.Chip(args.netlist, document["chains"], args.liberty)
    burst = activity.Burst(chip, [pattern], [tuple(edge) for edge in setting["edges"]])
    period_counts, _ = burst.run()
    energy = {}
    for (instance, *_), pin in zip(chip.macro_clocks, period_counts[0]["macro_edge_fj"]):
        energy[instance] = energy.get(instance, 0) + pin[0]
    return energy, setting["period_ns"], pattern["burst"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder of the burst")
    parser.add_argument("--patterns", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, default=Path(activity.LIBERTY))
    parser.add_argument("--activity", type=Path, required=True, help="ranking of burst_activity.py")
    parser.add_argument("--burst", required=True, help="its worst burst of this kind is the run's window")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    number = worst_pattern(args.activity, args.burst)
    energy, period_ns, kind = launch_energy(args, number)
    if kind != args.burst:
        fail(f"pattern {number} is a {kind} burst, not {args.burst}")
    table = args.run / "power" / "instances.tsv"
    try:
        with open(table, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            columns = reader.fieldnames
            rows = list(reader)
    except OSError as error:
        fail(f"no power table: {error}")

    # Each macro takes the larger of the run's power and its launch-edge access energy over the period
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"pattern {number} ({kind}), launch-edge macro accesses over {period_ns} ns")
    print(f"  {'instance':<36} {'run mW':>8} {'launch mW':>9} {'taken mW':>8}")
    found = set()
    for row in rows:
        if row["instance"] not in energy:
            continue
        found.add(row["instance"])
        run_watts = float(row["total_w"])
        launch_watts = energy[row["instance"]] / period_ns * 1e-6 + float(row["leakage_w"])
        taken = max(run_watts, launch_watts)
        row["total_w"] = repr(taken)
        print(f"  {row['instance']:<36} {run_watts * 1e3:>8.3f} {launch_watts * 1e3:>9.3f} {taken * 1e3:>8.3f}")
    missing = sorted(set(energy) - found)
    if missing:
        fail(f"{table} has no power of the macro {missing[0]}")
    corrected = args.out / "instances.tsv"
    with open(corrected, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    # Both rails at 1.25 times, from the run's own deck
    decks = args.out / "typ_x1.25"
    jobs = []
    for net in ("VDD", "VSS"):
        subprocess.run([sys.executable, str(SCRIPTS / "ir_deck.py"), str(args.run), net, str(decks), "--power",
                        str(corrected), "--scale", str(SCALE), "--volts", str(VOLTS)], check=True)
        log = open(decks / f"{net}.log", "w")
        jobs.append((net, log, subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                                 f"{net}.tcl"], cwd=decks, stdout=log, stderr=subprocess.STDOUT)))
    results = []
    for net, log, job in jobs:
        job.wait()
        log.close()
        text = (decks / f"{net}.log").read_text()
        power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
        drop = re.search(r"^Worstcase IR drop:\s*(\S+) V", text, re.M)
        if job.returncode or "SCRIPT FINISHED" not in text or not power or not drop:
            fail(f"the {net} analysis did not finish, see {decks / f'{net}.log'}")
        results.append((net, float(power.group(1)), float(drop.group(1))))
    with open(args.out / "ir.tsv", "w") as handle:
        handle.write("case\tnet\tpower_mw\tsupply_v\tworst_drop_mv\tpercent\n")
        for net, power, drop in results:
            handle.write(f"typ_x1.25\t{net}\t{power * 1e3:.3f}\t{VOLTS}\t{drop * 1e3:.3f}\t{100 * drop / VOLTS:.3f}\n")
    print((args.out / "ir.tsv").read_text(), end="")


if __name__ == "__main__":
    main()
