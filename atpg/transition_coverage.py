#!/usr/bin/env python3
# Transition fault classes and coverage of the at-speed bursts
import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from coverage import FAULT_HEADER, Failure, table_rows  # noqa: E402

MINIMUM = 85.0
HEADER = ["id", "transition", "class", "reason", "route", "pattern"]
CLASSES = ["detected", "scan_path", "tied", "unused", "blocked", "redundant", "atpg_untestable", "not_detected"]
UNDETECTABLE = ("tied", "unused", "blocked", "redundant")
SCAN_SITES = ("scan_data", "scan_enable")
TRANSITION = {"0": "str", "1": "stf"}
SITES = ["logic", "clock", "scan_data", "scan_enable", "tie", "hidden"]
REGIONS = [("reset_tree", "reset tree"), ("scan_en_tree", "scan_en tree"),
           ("macro_logic", "logic around the macros"), ("bist_port", "BIST-port cone of the macros"),
           ("<hidden>", "hidden by test_mode")]


def read_faults(path):
    faults = {}
    for words in table_rows(path, FAULT_HEADER, 8):
        fault_id = int(words[0])
        if fault_id in faults:
            raise Failure(f"fault {fault_id} is doubled in {path}")
        faults[fault_id] = dict(zip(FAULT_HEADER[1:], words[1:]))
    if not faults or sorted(faults) != list(range(len(faults))):
        raise Failure(f"{path} does not number its faults 0 to {len(faults) - 1}")
    return faults


def read_detections(path, faults, pattern_count):
    rows = {}
    hidden = []
    for words in table_rows(path, HEADER, 6):
        fault_id = int(words[0])
        row = dict(zip(HEADER, words))
        if fault_id in rows:
            raise Failure(f"fault {fault_id} is doubled in {path}")
        if fault_id not in faults:
            raise Failure(f"{path} names fault {fault_id}, which is not in the fault list")
        fault = faults[fault_id]
        name = row["class"]
        if name not in CLASSES:
            raise Failure(f"{path}: fault {fault_id} has the unknown class {name}")
        if row["transition"] != TRANSITION.get(fault["stuck"]):
            raise Failure(f"{path}: fault {fault_id} is {row['transition']}, but stuck {fault['stuck']} in the "
                          f"fault list makes it {TRANSITION.get(fault['stuck'])}")
        if name == "detected":
            if row["route"] in ("", "-") or not row["pattern"].isdigit():
                raise Failure(f"{path}: fault {fault_id} is detected without a route and pattern")
            if pattern_count is not None and int(row["pattern"]) >= pattern_count:
                raise Failure(f"{path}: fault {fault_id} names pattern {row['pattern']}, "
                              f"but the set has {pattern_count} patterns")
        if name in ("atpg_untestable", "scan_path") and row["reason"] in ("", "-"):
            raise Failure(f"{path}: fault {fault_id} is {name} with no reason")
        if (fault["site"] in SCAN_SITES) != (name == "scan_path"):
            raise Failure(f"{path}: fault {fault_id} ({fault['instance']}/{fault['pin']}) has the site "
                          f"{fault['site']} and is classed {name}")
        if fault["site"] == "hidden" and name in UNDETECTABLE:
            hidden.append(f"{fault_id} ({fault['instance']}/{fault['pin']} {row['transition']}) {name}")
        rows[fault_id] = row
    if hidden:
        raise Failure(f"{len(hidden)} hidden faults are classed undetectable, which test_mode alone hid: "
                      + ", ".join(hidden[:4]))
    missing = [fault_id for fault_id in faults if fault_id not in rows]
    if missing:
        raise Failure(f"{len(missing)} faults missing from {path}, e.g. {missing[:3]}")
    return rows


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def class_table(title, keys, labels, counts):
    width = max([len(title)] + [len(label) for label in labels]) + 2
    lines = [f"{title:<{width}}" + "".join(f"{name[:15]:>16}" for name in CLASSES) + f"{'all':>10}"]
    for key, label in zip(keys, labels):
        row = [counts[(key, name)] for name in CLASSES]
        lines.append(f"{label:<{width}}" + "".join(f"{count:>16}" for count in row) + f"{sum(row):>10}")
    return lines


def run(args):
    faults = read_faults(args.faults)
    bursts = None
    if args.patterns:
        if not os.path.exists(args.patterns):
            raise Failure(f"{args.patterns} is missing")
        with open(args.patterns) as handle:
            bursts = [pattern["burst"] for pattern in json.load(handle)["patterns"]]
    rows = read_detections(args.detections, faults, None if bursts is None else len(bursts))
    regions = {words[0]: words[1] for words in table_rows(args.regions, ["instance", "region"], 2, False)}

    total = len(faults)
    counts = collections.Counter(row["class"] for row in rows.values())
    detected = counts["detected"]
    scan_path = counts["scan_path"]
    outside = scan_path + sum(counts[name] for name in UNDETECTABLE)
    test_coverage = percent(detected, total - outside)
    fault_coverage = percent(detected, total - scan_path)
    over_all = percent(detected, total)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "coverage.tsv"), "w") as handle:
        handle.write("id\tclass\troute\tpattern\ttransition\treason\tsite\tregion\n")
        for fault_id in sorted(rows):
            row, fault = rows[fault_id], faults[fault_id]
            handle.write(f"{fault_id}\t{row['class']}\t{row['route']}\t{row['pattern']}\t{row['transition']}\t"
                         f"{row['reason']}\t{fault['site']}\t{regions.get(fault['instance'], '-')}\n")

    transitions = collections.Counter(row["transition"] for row in rows.values())
    lines = [f"transition faults {total} (str {transitions['str']}, stf {transitions['stf']})", ""]
    lines.append(f"{'class':<18}{'reason':<34}{'faults':>10}{'share %':>10}")
    by_reason = collections.Counter((row["class"], row["reason"]) for row in rows.values())
    for name in CLASSES:
        reasons = sorted(reason for kind, reason in by_reason if kind == name)
        for reason in reasons or ["-"]:
            count = by_reason[(name, reason)]
            lines.append(f"{name:<18}{reason:<34}{count:>10}{percent(count, total):>10.3f}")

    routes = collections.Counter(row["route"] for row in rows.values() if row["class"] == "detected")
    lines.append("")
    lines.append("detected by route: " + ", ".join(f"{route} {count}" for route, count in sorted(routes.items())))
    if bursts is not None:
        by_burst = collections.Counter(bursts[int(row["pattern"])] for row in rows.values()
                                       if row["class"] == "detected")
        patterns = collections.Counter(bursts)
        lines.append("detected by burst of the first detecting pattern: " + ", ".join(
            f"{burst} {count} ({patterns[burst]} patterns)" for burst, count in sorted(by_burst.items())))

    lines.append("")
    clock = collections.Counter((row["transition"], row["class"]) for fault_id, row in rows.items()
                                if faults[fault_id]["site"] == "clock")
    lines.extend(class_table("clock pins", ["str", "stf"], ["slow-to-rise", "slow-to-fall"], clock))

    lines.append("")
    by_site = collections.Counter((faults[fault_id]["site"], row["class"]) for fault_id, row in rows.items())
    sites = SITES + sorted({site for site, _ in by_site} - set(SITES))
    lines.extend(class_table("site", sites, sites, by_site))

    lines.append("")
    by_region = collections.Counter()
    for fault_id, row in rows.items():
        fault = faults[fault_id]
        by_region[(regions.get(fault["instance"]), row["class"])] += 1
        if fault["site"] == "hidden":
            by_region[("<hidden>", row["class"])] += 1
    lines.extend(class_table("region", [key for key, _ in REGIONS], [label for _, label in REGIONS], by_region))

    lines.append("")
    lines.append(f"test coverage {test_coverage:.3f} % (detected {detected} of {total - outside}, "
                 f"less scan_path and undetectable)")
    lines.append(f"fault coverage {fault_coverage:.3f} % (detected {detected} of {total - scan_path}, less scan_path)")
    lines.append(f"detected over all faults {over_all:.3f} % ({detected} of {total})")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "coverage.txt"), "w") as handle:
        handle.write(text)
    figures = (f"test coverage {test_coverage:.3f} %, fault coverage {fault_coverage:.3f} %, "
               f"detected over all faults {over_all:.3f} %")
    if test_coverage < args.min:
        raise Failure(f"test coverage {test_coverage:.3f} % is below {args.min:.1f} % ({figures})\n" + text)
    return text + "TRANSITION COVERAGE PASS " + figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", default="build/faults/faults.tsv")
    parser.add_argument("--detections", default="build/transition/detections.tsv")
    parser.add_argument("--regions", default="build/faults/regions.tsv")
    parser.add_argument("--patterns", help="the pattern set, to check pattern numbers and count by burst")
    parser.add_argument("--out", default="build/transition")
    parser.add_argument("--min", type=float, default=MINIMUM, help="least test coverage in percent")
    args = parser.parse_args()
    try:
        report = run(args)
    except Failure as failure:
        print(f"TRANSITION COVERAGE FAIL {failure}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"TRANSITION COVERAGE FAIL {type(error).__name__}: {error}")
        sys.exit(1)
    print(report)


if __name__ == "__main__":
    main()
