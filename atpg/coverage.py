#!/usr/bin/env python3
# Final fault classes, test and fault coverage, and the table of the faults left
import argparse
import collections
import json
import os
import sys

TARGET = 97.0
CAPTURE_CLASSES = {"detected", "tied", "unused", "blocked", "redundant", "atpg_untestable", "not_detected",
                   "shift_detected", "hidden"}
CAPTURE_ROUTES = {"random", "search", "macro", "gate", "chain", "shift", "possible", "-"}
SHIFT_CLASSES = {"shift_detected", "not_detected"}
UNDETECTABLE = ("tied", "unused", "blocked", "redundant")
SHIFT_ONLY_SITES = ("clock", "scan_data")
FAULT_HEADER = ["id", "instance", "cell", "pin", "direction", "stuck", "unit", "site"]
UNITS = ["cfg", "trig", "evt", "adc", "mbist", "cmd", "phase", "pipe0", "pipe1", "reset", "clock", "spare", "chip"]


class Failure(Exception):
    pass


def table_rows(path, header, columns, numbered=True):
    """Rows of a tab-separated file with the given header; any other line fails."""
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first[:len(header)] != header:
            raise Failure(f"{path}: unexpected header {' '.join(first)}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != columns or (numbered and not words[0].isdigit()):
                raise Failure(f"{path} line {number} is not parsed: {line.strip()[:80]}")
            rows.append(words)
    return rows


def by_id(rows, path, known, classes, routes=None):
    result = {}
    for words in rows:
        fault_id = int(words[0])
        if fault_id in result:
            raise Failure(f"fault {fault_id} is doubled in {path}")
        if fault_id not in known:
            raise Failure(f"{path} names fault {fault_id}, which is not in the fault list")
        if words[1] not in classes:
            raise Failure(f"{path}: fault {fault_id} has the unknown class {words[1]}")
        if routes is not None and words[2] not in routes:
            raise Failure(f"{path}: fault {fault_id} has the unknown route {words[2]}")
        result[fault_id] = words
    return result


def classify(faults, capture, shift, regions, same_d_scd):
    final = {}
    notes = collections.Counter()
    for fault_id, fault in faults.items():
        site = fault["site"]
        captured = capture.get(fault_id)
        shifted = shift[fault_id]
        capture_class = captured[1] if captured else None
        region = regions.get(fault["instance"])
        if capture_class == "detected":
            final[fault_id] = ("detected", captured[2], captured[3])
        elif shifted[1] == "shift_detected":
            final[fault_id] = ("shift_detected", shifted[2], shifted[3])
        elif site == "hidden":
            if capture_class in UNDETECTABLE:
                raise Failure(f"hidden fault {fault_id} ({fault['instance']}/{fault['pin']}) "
                              f"is classed {capture_class}")
            final[fault_id] = ("hidden", "-", "-")
        elif fault["pin"] == "SCE" and fault["instance"] in same_d_scd and capture_class not in UNDETECTABLE:
            final[fault_id] = ("redundant", "d_equals_scd", "-")
            notes["SCE of a flop whose D and SCD carry one signal, redundant by structure"] += 1
        elif capture_class == "blocked" and region in ("macro_logic", "bist_port"):
            # a path through a macro is not proof that no test exists
            final[fault_id] = ("atpg_untestable", "macro", "-")
            notes["blocked only by a macro, counted ATPG untestable"] += 1
        elif captured and captured[2] == "possible":
            final[fault_id] = ("possibly_detected", "-", "-")
        elif capture_class is None:
            final[fault_id] = ("not_detected", "shift", "-")
        elif capture_class in ("hidden", "shift_detected"):
            final[fault_id] = ("not_detected", "-", "-")
        else:
            final[fault_id] = (capture_class, "-", "-")
    return final, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", default="build/faults/faults.tsv")
    parser.add_argument("--detections", default="build/atpg/detections.tsv")
    parser.add_argument("--shift", default="build/faults/shift_detections.tsv")
    parser.add_argument("--access", default="build/faults/access.json")
    parser.add_argument("--regions", default="build/faults/regions.tsv")
    parser.add_argument("--out", default="build/faults")
    parser.add_argument("--target", type=float, default=TARGET)
    args = parser.parse_args()
    try:
        report = run(args)
    except Failure as failure:
        print(f"COVERAGE FAIL {failure}")
        sys.exit(1)
    print(report)


def run(args):
    faults = {}
    for words in table_rows(args.faults, FAULT_HEADER, 8):
        fault_id = int(words[0])
        if fault_id in faults:
            raise Failure(f"fault {fault_id} is doubled in {args.faults}")
        faults[fault_id] = dict(zip(FAULT_HEADER[1:], words[1:]))
    if sorted(faults) != list(range(len(faults))):
        raise Failure(f"{args.faults} does not number its faults 0 to {len(faults) - 1}")
    capture = by_id(table_rows(args.detections, ["id", "class", "route", "pattern"], 4),
                    args.detections, faults, CAPTURE_CLASSES, CAPTURE_ROUTES)
    shift = by_id(table_rows(args.shift, ["id", "class", "route", "pattern", "reason"], 5),
                  args.shift, faults, SHIFT_CLASSES)
    regions = {words[0]: words[1] for words in table_rows(args.regions, ["instance", "region"], 2, False)}
    if not os.path.exists(args.access):
        raise Failure(f"{args.access} is missing")
    with open(args.access) as handle:
        same_d_scd = set(json.load(handle)["same_d_scd"])

    missing_shift = [fault_id for fault_id in faults if fault_id not in shift]
    if missing_shift:
        raise Failure(f"{len(missing_shift)} faults missing from {args.shift}, e.g. {missing_shift[:3]}")
    missing_capture = [fault_id for fault_id, fault in faults.items()
                       if fault_id not in capture and fault["site"] not in SHIFT_ONLY_SITES]
    if missing_capture:
        raise Failure(f"{len(missing_capture)} faults missing from {args.detections}, e.g. {missing_capture[:3]}")

    final, notes = classify(faults, capture, shift, regions, same_d_scd)
    total = len(final)
    counts = collections.Counter(entry[0] for entry in final.values())
    detected = counts["detected"] + counts["shift_detected"]
    undetectable = sum(counts[name] for name in UNDETECTABLE)
    test_coverage = 100.0 * detected / max(1, total - undetectable)
    fault_coverage = 100.0 * detected / max(1, total)

    with open(os.path.join(args.out, "coverage.tsv"), "w") as handle:
        handle.write("id\tclass\troute\tpattern\tunit\tsite\tregion\n")
        for fault_id in sorted(final):
            fault = faults[fault_id]
            handle.write(f"{fault_id}\t" + "\t".join(final[fault_id]) +
                         f"\t{fault['unit']}\t{fault['site']}\t{regions.get(fault['instance'], '-')}\n")

    lines = [f"faults {total}", ""]
    lines.append(f"{'class':<22}{'faults':>10}{'share %':>10}")
    order = ["detected", "shift_detected", "tied", "unused", "blocked", "redundant", "atpg_untestable",
             "not_detected", "possibly_detected", "hidden"]
    for name in order:
        lines.append(f"{name:<22}{counts[name]:>10}{100.0 * counts[name] / max(1, total):>10.3f}")
    routes = collections.Counter((entry[0], entry[1]) for entry in final.values()
                                 if entry[0] in ("detected", "shift_detected"))
    lines.append("")
    lines.append("detected by route: " + ", ".join(f"{route} {count}" for (_, route), count in sorted(routes.items())))
    for note, count in sorted(notes.items()):
        lines.append(f"{note}: {count}")

    # faults left, by class and unit, and by region
    left = [name for name in order if name not in ("detected", "shift_detected")]
    lines.append("")
    lines.append("faults left by class and unit")
    lines.append(f"{'':<22}" + "".join(f"{unit:>8}" for unit in UNITS) + f"{'all':>9}")
    by_unit = collections.Counter((final[i][0], faults[i]["unit"]) for i in final)
    for name in left:
        row = [by_unit[(name, unit)] for unit in UNITS]
        lines.append(f"{name:<22}" + "".join(f"{count:>8}" for count in row) + f"{sum(row):>9}")
    groups = collections.OrderedDict([
        ("macro_logic", "logic around the macros"), ("bist_port", "BIST-port cone of the macros"),
        ("reset_tree", "reset tree"), ("scan_en_tree", "scan_en tree")])
    lines.append("")
    lines.append("faults by region and class")
    columns = ["detected", "shift_detected"] + left
    lines.append(f"{'':<30}" + "".join(f"{name[:10]:>11}" for name in columns))
    region_counts = collections.Counter()
    for fault_id, entry in final.items():
        fault = faults[fault_id]
        region_counts[(regions.get(fault["instance"]), entry[0])] += 1
        if fault["site"] == "hidden":
            region_counts[("<hidden>", entry[0])] += 1
        if fault["site"] == "scan_enable" and fault["stuck"] == "1":
            region_counts[("<scan_en stuck-at-1>", entry[0])] += 1
    for key, title in list(groups.items()) + [("<hidden>", "hidden by test_mode"),
                                              ("<scan_en stuck-at-1>", "scan_en stuck-at-1 (capture)")]:
        lines.append(f"{title:<30}" + "".join(f"{region_counts[(key, name)]:>11}" for name in columns))
    lines.append("")
    lines.append(f"test coverage {test_coverage:.3f} % (detected {detected} of {total - undetectable})")
    lines.append(f"fault coverage {fault_coverage:.3f} % (detected {detected} of {total})")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "coverage.txt"), "w") as handle:
        handle.write(text)
    if test_coverage < args.target:
        raise Failure(f"test coverage {test_coverage:.3f} % is below {args.target:.1f} % "
                      f"(fault coverage {fault_coverage:.3f} %)\n" + text)
    return text + f"COVERAGE PASS test coverage {test_coverage:.3f} %, fault coverage {fault_coverage:.3f} %"


if __name__ == "__main__":
    main()
