#!/usr/bin/env python3
# Checks of the transition pattern set: load rules, reference unload, repeat
import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model import Model, Reference  # noqa: E402

BURSTS = {
    "core": {"period_ns": 8.333, "edges": [[1, 0], [1, 0]]},
    "sys": {"period_ns": 25.0, "edges": [[0, 1], [0, 1]]},
    "aligned": {"period_ns": 8.333, "edges": [[1, 1], [1, 0], [1, 0], [1, 1]]},
}
DOMAINS = ("core", "sys")
NOT_IN_PI = ("core_clk", "sys_clk", "test_mode", "scan_en")
RESET_PADS = ("core_rst_n", "sys_rst_n")
STAGE = re.compile(r"^u_(core|sys)_rst_sync\.stage([12])_n\b")
SHOWN = 10


class Findings:
    """FAIL lines, at most SHOWN of each kind printed."""

    def __init__(self):
        self.count = Counter()

    def __call__(self, kind, text):
        self.count[kind] += 1
        if self.count[kind] <= SHOWN:
            print("FAIL: " + text)

    def close(self):
        for kind, count in sorted(self.count.items()):
            if count > SHOWN:
                print("FAIL: %d more of kind '%s' not shown" % (count - SHOWN, kind))
        return sum(self.count.values())


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


# Bad inputs

def pick_pattern(document, spec):
    if "select" not in spec:
        return spec["pattern"]
    for index, pattern in enumerate(document["patterns"]):
        if all(pattern.get(key) == value for key, value in spec["select"].items()):
            return index
    raise ValueError("no pattern matches %s" % spec["select"])


def flip(bits, position):
    bits = list(bits)
    bits[position] = "1" if bits[position] == "0" else "0"
    return "".join(bits)


def apply_mutation(document, spec_path):
    """Returns the mutated document and the index of the pattern changed."""
    spec = read_json(spec_path)
    index = pick_pattern(document, spec)
    pattern = document["patterns"][index]
    chains = document["chains"]
    if spec["kind"] in ("flip_unload", "mask_unload"):
        # first known bit from the given place on, wrapping over the chains
        places = [(chain, position) for chain in range(len(chains)) for position in range(len(chains[chain]))]
        start = next((k for k, place in enumerate(places) if place >= (spec["chain"], spec["position"])), 0)
        chain, position = next(place for place in places[start:] + places[:start]
                               if pattern["unload"][place[0]][place[1]] in "01")
        if spec["kind"] == "flip_unload":
            pattern["unload"][chain] = flip(pattern["unload"][chain], position)
        else:
            bits = pattern["unload"][chain]
            pattern["unload"][chain] = bits[:position] + "X" + bits[position + 1:]
    elif spec["kind"] == "set_field":
        pattern[spec["field"]] = spec["value"]
    elif spec["kind"] == "set_pi":
        pattern["pi"][spec["port"]] = spec["value"]
    elif spec["kind"] == "set_load":
        chain, position = next((chain, flops.index(spec["flop"])) for chain, flops in enumerate(chains)
                               if spec["flop"] in flops)
        bits = list(pattern["load"][chain])
        bits[position] = spec["value"]
        pattern["load"][chain] = "".join(bits)
    elif spec["kind"] == "flip_bist_neighbour":
        chain, position = next((chain, index + 1) for chain, flops in enumerate(chains)
                               for index, flop in enumerate(flops) if flop.split("$")[0] == spec["bist_en"])
        pattern["load"][chain] = flip(pattern["load"][chain], position)
    else:
        raise ValueError("unknown mutation %s" % spec["kind"])
    return document, index


# Load rules

def stage_flops(model):
    stages = {}
    for flops in model.chains:
        for flop in flops:
            match = STAGE.match(flop)
            if match:
                stages[(match.group(1), int(match.group(2)))] = flop
    return stages


def check_format(index, pattern, model, fail):
    burst = pattern.get("burst")
    if burst not in BURSTS:
        fail("format", "pattern %d has the unknown burst %r" % (index, burst))
        return False
    if pattern.get("reset_launch") not in ("",) + DOMAINS:
        fail("format", "pattern %d has the unknown reset_launch %r" % (index, pattern.get("reset_launch")))
        return False
    for field, symbols in (("load", "01"), ("unload", "01X")):
        strings = pattern.get(field)
        if not isinstance(strings, list) or len(strings) != len(model.chains):
            fail("format", "pattern %d has no %s of %d chains" % (index, field, len(model.chains)))
            return False
        for chain, (bits, flops) in enumerate(zip(strings, model.chains)):
            if len(bits) != len(flops) or set(bits) - set(symbols):
                fail("format", "pattern %d %s of chain %d is not %d bits of %s" % (
                    index, field, chain, len(flops), "/".join(symbols)))
                return False
    return True


def check_inputs(index, pattern, model, fail):
    pi = pattern.get("pi")
    if not isinstance(pi, dict):
        fail("inputs", "pattern %d has no pi" % index)
        return
    held = [port for port in model.netlist.inputs if port not in NOT_IN_PI]
    for port in held:
        if pi.get(port) not in (0, 1):
            fail("inputs", "pattern %d leaves input %s at %r" % (index, port, pi.get(port)))
    for port in sorted(set(pi) - set(held)):
        fail("inputs", "pattern %d drives %s, which is not an input held in the burst" % (index, port))
    for port in RESET_PADS:
        if port in pi and pi[port] != 1:
            fail("reset pad", "pattern %d holds %s at %s in the burst" % (index, port, pi[port]))


def check_stages(index, pattern, stages, model, fail):
    launch = pattern["reset_launch"]
    for (domain, stage), flop in sorted(stages.items()):
        chain, position = model.chain_position[flop]
        value = pattern["load"][chain][position]
        if stage == 1 and value != "1":
            fail("stage1", "pattern %d loads %s stage1_n at 0" % (index, domain))
        if stage == 2 and value == "0" and domain != launch:
            fail("stage2", "pattern %d loads %s stage2_n at 0 without a %s reset launch" % (index, domain, domain))
        if stage == 2 and value == "1" and domain == launch:
            fail("launch", "pattern %d launches a %s reset release with %s stage2_n at 1" % (index, domain, domain))
    if launch:
        first = BURSTS[pattern["burst"]]["edges"][0]
        if not first[DOMAINS.index(launch)]:
            fail("launch", "pattern %d launches a %s reset release in a %s burst, whose first edge "
                 "does not clock %s" % (index, launch, pattern["burst"], launch))


def check_bist_neighbour(index, pattern, places, neighbour, fail):
    (chain, position), (next_chain, next_position) = places
    value = pattern["load"][chain][position]
    next_value = pattern["load"][next_chain][next_position]
    if value != next_value:
        fail("bist_en", "pattern %d loads bist_en %s beside %s %s" % (index, value, neighbour, next_value))


# Reference unload

def sample_of(patterns, size, per_group, extra):
    """The first patterns, and the first of each burst kind, reset launch and route."""
    sample = set(range(min(size, len(patterns))))
    groups = {}
    for index, pattern in enumerate(patterns):
        key = (str(pattern.get("burst")), str(pattern.get("reset_launch")), str(pattern.get("route")))
        groups.setdefault(key, []).append(index)
    for members in groups.values():
        sample.update(members[:per_group])
    sample.update(extra)
    return sorted(sample)


def compare_unload(index, pattern, reference, model, bist_en, fail):
    """Reference unload against the file.

    A 0 or 1 in the file must be the exact reference's value. An X in the file
    where the exact reference knows the bit is explained when the reference in
    plain three values leaves it X too, since the generator's nodes lose the
    same information. Returns the counts of explained and unexplained X."""
    load = {}
    for chain, flops in enumerate(model.chains):
        for position, flop in enumerate(flops):
            load[flop] = int(pattern["load"][chain][position])
    edges = BURSTS[pattern["burst"]]["edges"]
    trace = []
    try:
        unload = reference.simulate_burst(load, pattern["pi"], edges, trace, exact=True)
    except ValueError as error:
        fail("reference", "pattern %d: the reference stops: %s" % (index, error))
        return 0, 0
    differences = []
    masked = []
    for chain, flops in enumerate(model.chains):
        for position, flop in enumerate(flops):
            expected = pattern["unload"][chain][position]
            value = unload[flop]
            value = "X" if value is None else str(value)
            if expected == "X":
                if value != "X":
                    masked.append(flop)
            elif expected != value:
                differences.append("unload %s expected %s reference %s" % (flop, expected, value))
    label = "%s, %s%s" % (pattern["burst"], pattern.get("route", "-"),
                          ", %s reset launch" % pattern["reset_launch"] if pattern["reset_launch"] else "")
    if differences:
        fail("unload", "pattern %d (%s): %d differences, first %s" % (
            index, label, len(differences), "; ".join(differences[:3])))
    if bist_en in load:
        values = [state[bist_en] for state in trace]
        if any(value != load[bist_en] for value in values):
            fail("bist_en", "pattern %d (%s): bist_en changes in the burst (loaded %d, then %s)" % (
                index, label, load[bist_en], " ".join("X" if v is None else str(v) for v in values)))
    if not masked:
        return 0, 0
    plain = reference.simulate_burst(load, pattern["pi"], edges)
    explained = sum(1 for flop in masked if plain[flop] is None)
    return explained, len(masked) - explained


def check_patterns(args):
    document = read_json(args.patterns)
    extra = []
    if args.mutate:
        document, changed = apply_mutation(document, args.mutate)
        extra.append(changed)
    model = Model(args.netlist, args.chains)
    fail = Findings()

    if document.get("kind") != "transition":
        fail("set", "the pattern set is of kind %r, not transition" % document.get("kind"))
    with open(args.netlist, "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() != document.get("netlist_sha256"):
            fail("set", "patterns were made for another netlist")
    if document.get("chains") != model.chains:
        fail("set", "chain order differs from the scan chain view")
    for burst, expected in BURSTS.items():
        if document.get("bursts", {}).get(burst) != expected:
            fail("set", "burst %s is %s, not %s" % (burst, document.get("bursts", {}).get(burst), expected))
    patterns = document.get("patterns") or []
    if not patterns:
        fail("set", "no patterns")
    stages = stage_flops(model)
    if len(stages) != 4:
        fail("set", "found %d of the four synchronizer stages on the chains" % len(stages))
    bist_en, neighbour = model.bist_flops()
    places = [model.chain_position.get(flop) for flop in (bist_en, neighbour)]
    if bist_en in model.chain_position and None in places:
        fail("set", "bist_en has no neighbour on its chain")
    if fail.count["set"]:
        fail.close()
        return 1
    if bist_en not in model.chain_position:
        print("bist_en is on no chain: no BIST_EN rule on this netlist")

    good = []
    for index, pattern in enumerate(patterns):
        if not check_format(index, pattern, model, fail):
            continue
        check_inputs(index, pattern, model, fail)
        check_stages(index, pattern, stages, model, fail)
        if bist_en in model.chain_position:
            check_bist_neighbour(index, pattern, places, neighbour, fail)
        good.append(index)

    reference = Reference(model)
    sample = [k for k in sample_of(patterns, args.sample, args.per_group, extra) if k in good]
    explained = 0
    unexplained = Counter()
    for index in sample:
        counts = compare_unload(index, patterns[index], reference, model, bist_en, fail)
        explained += counts[0]
        unexplained[index] = counts[1]
    masked = sum(unexplained.values())
    if masked > args.allow_masked:
        worst = sorted((item for item in unexplained.items() if item[1]), key=lambda item: -item[1])[:3]
        fail("masked", "%d unload bits are X in the file where the reference knows them in three values "
             "(most in patterns %s)" % (masked, ", ".join("%d: %d" % item for item in worst)))
    groups = Counter("%s%s %s" % (patterns[k]["burst"], "_%s_reset" % patterns[k]["reset_launch"]
                                  if patterns[k]["reset_launch"] else "", patterns[k].get("route"))
                     for k in sample)
    failures = fail.close()
    print("%d patterns checked by rule, %d by the reference (%s); X in the file where only the exact cell "
          "evaluation knows the bit %d, where three values know it %d; %d failing" % (
              len(patterns), len(sample), ", ".join("%s %d" % item for item in sorted(groups.items())),
              explained, masked, failures))
    return 1 if failures else 0


def check_repeat(args):
    documents = []
    for path in (args.patterns, args.other):
        document = read_json(path)
        document.pop("run_seconds", None)
        documents.append(document)
    if args.mutate:
        documents[1] = apply_mutation(documents[1], args.mutate)[0]
    failures = 0
    if documents[0] != documents[1]:
        keys = sorted(key for key in set(documents[0]) | set(documents[1])
                      if documents[0].get(key) != documents[1].get(key))
        first = [k for k, (a, b) in enumerate(zip(documents[0].get("patterns", []),
                                                 documents[1].get("patterns", []))) if a != b][:1]
        print("FAIL: the pattern sets differ (fields %s, %d and %d patterns, first differing pattern %s)" % (
            ", ".join(keys), len(documents[0].get("patterns", [])), len(documents[1].get("patterns", [])), first))
        failures += 1
    tables = []
    for path, table in ((args.patterns, args.detections), (args.other, args.other_detections)):
        with open(table or os.path.join(os.path.dirname(path), "detections.tsv"), "rb") as handle:
            tables.append(handle.read())
    if tables[0] != tables[1]:
        lines = [table.decode().splitlines() for table in tables]
        first = next((k for k, (a, b) in enumerate(zip(*lines)) if a != b), min(map(len, lines)))
        print("FAIL: the fault classes differ (%d and %d lines, first at line %d)" % (
            len(lines[0]), len(lines[1]), first + 1))
        failures += 1
    print("%s against %s: %s" % (args.patterns, args.other, "different" if failures else "the same"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=("patterns", "repeat"))
    parser.add_argument("--patterns", default="build/transition/patterns.json")
    parser.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
    parser.add_argument("--chains", default="build/chains/scan_chains.csv")
    parser.add_argument("--sample", type=int, default=32, help="first patterns simulated by the reference")
    parser.add_argument("--per-group", type=int, default=8,
                        help="first patterns simulated of each burst kind, reset launch and route")
    parser.add_argument("--allow-masked", type=int, default=0,
                        help="unload bits the file may leave X where the reference knows them")
    parser.add_argument("--mutate", help="bad-input spec applied before the check")
    parser.add_argument("--other", help="the second run's patterns.json, for repeat")
    parser.add_argument("--detections", help="detections.tsv of --patterns (default beside it)")
    parser.add_argument("--other-detections", help="detections.tsv of --other (default beside it)")
    args = parser.parse_args()
    if args.what == "repeat" and not args.other:
        parser.error("repeat needs --other")
    checks = {"patterns": check_patterns, "repeat": check_repeat}
    try:
        status = checks[args.what](args)
    except (OSError, ValueError, KeyError, IndexError, TypeError, StopIteration) as error:
        print("FAIL: %s stopped: %s: %s" % (args.what, type(error).__name__, error))
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
