#!/usr/bin/env python3
"""Compares two folders of testbench cases word by word."""

import argparse
import glob
import os
import sys


def read_case(path):
    sections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("@"):
                current = int(line[1:], 16)
                sections[current] = []
            elif current is None:
                raise ValueError("%s:%d: word before the first address" % (path, number))
            else:
                sections[current].append(int(line, 16))
    return sections


def version_change(old, new, old_version, new_version):
    """True if the two words differ only in one 16-bit field that holds the
    old VERSION in the first and the new VERSION in the second."""
    for shift in range(0, 64, 4):
        if (old >> shift) & 0xFFFF == old_version and (new >> shift) & 0xFFFF == new_version \
                and (old ^ new) & ~(0xFFFF << shift) == 0:
            return True
    return False


def compare(old_path, new_path, old_version, new_version, end_word):
    """Counts of equal words, VERSION words and other differing words over the
    old case's length, and of words the new case adds at each section's end
    (ahead of the program's last operation)."""
    old = read_case(old_path)
    new = read_case(new_path)
    counts = {"equal": 0, "version": 0, "other": 0, "added": 0}
    firsts = []
    if sorted(old) != sorted(new):
        raise ValueError("%s: sections differ" % new_path)
    for base in sorted(old):
        old_words = old[base]
        new_words = new[base]
        if old_words and old_words[-1] == end_word:
            if not new_words or new_words[-1] != end_word:
                raise ValueError("%s: program does not end as before" % new_path)
            old_words = old_words[:-1]
            new_words = new_words[:-1]
        if len(new_words) < len(old_words):
            counts["other"] += len(old_words) - len(new_words)
            firsts.append("@%x: %d words shorter" % (base, len(old_words) - len(new_words)))
        for index, (a, b) in enumerate(zip(old_words, new_words)):
            if a == b:
                counts["equal"] += 1
            elif version_change(a, b, old_version, new_version):
                counts["version"] += 1
            else:
                counts["other"] += 1
                if len(firsts) < 3:
                    firsts.append("@%x+%d: %x -> %x" % (base, index, a, b))
        counts["added"] += max(0, len(new_words) - len(old_words))
    return counts, firsts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--old-version", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--new-version", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--changed", nargs="*", default=[],
                        help="cases that may differ in full, such as a new stimulus")
    parser.add_argument("--end-word", type=lambda text: int(text, 0), default=0)
    args = parser.parse_args()

    old_cases = sorted(os.path.basename(path) for path in glob.glob(os.path.join(args.old, "*.hex")))
    new_cases = sorted(os.path.basename(path) for path in glob.glob(os.path.join(args.new, "*.hex")))
    if not old_cases:
        print("FAIL no cases in %s" % args.old)
        return 1
    failed = 0
    print("%-14s %8s %8s %8s %8s  %s" % ("case", "equal", "version", "other", "added", "verdict"))
    for name in old_cases:
        if name not in new_cases:
            print("%-14s missing in %s  FAIL" % (name, args.new))
            failed += 1
            continue
        counts, firsts = compare(os.path.join(args.old, name), os.path.join(args.new, name),
                                 args.old_version, args.new_version, args.end_word)
        stem = name[:-4]
        if counts["other"] == 0:
            verdict = "same but VERSION" if counts["version"] else "same"
        elif stem in args.changed:
            verdict = "changed, as given"
        else:
            verdict = "FAIL"
            failed += 1
        print("%-14s %8d %8d %8d %8d  %s" % (stem, counts["equal"], counts["version"], counts["other"],
                                            counts["added"], verdict))
        for line in firsts if verdict == "FAIL" else []:
            print("    " + line)
    for name in new_cases:
        if name not in old_cases:
            print("%-14s new case" % name[:-4])
    print("%s: %d of %d cases as expected" % ("PASS" if failed == 0 else "FAIL", len(old_cases) - failed,
                                           len(old_cases)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
