#!/usr/bin/env python3
"""Pattern sets with random loads (scan or transition), and the same sets with the netlist's own responses
as expectations"""

import argparse
import csv
import hashlib
import json
import random
import sys

# The BIST controller is loaded idle, so that bist_en stays low through
# every capture and no macro access meets a BIST_EN change
IDLE = {f"u_core.u_mbist.{name}": "0" for name in ("bist_en", "hold_count", "state[0]", "state[1]", "state[2]")}
OUTPUTS = ["busy", "tok_out", "out_valid", "out_sof"] + [f"out_data[{bit}]" for bit in range(8)]
CAPTURE_INPUTS = (["sys_clk", "core_rst_n", "sys_rst_n", "cmd_in", "tok_in"]
                  + [f"adc{lane}_data[{bit}]" for lane in range(4) for bit in range(1, 8)]
                  + [f"chip_id[{bit}]" for bit in range(4)])
LAUNCH_INPUTS = (["core_rst_n", "sys_rst_n", "cmd_in", "tok_in"]
                 + [f"adc{lane}_data[{bit}]" for lane in range(4) for bit in range(8)]
                 + [f"chip_id[{bit}]" for bit in range(4)])
BURSTS = {"core": {"period_ns": 8.333, "edges": [[1, 0], [1, 0]]},
          "sys": {"period_ns": 25.0, "edges": [[0, 1], [0, 1]]},
          "aligned": {"period_ns": 8.333, "edges": [[1, 1], [1, 0], [1, 0], [1, 1]]}}


def chains_of(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "flop":
                chains.setdefault(int(row["chain"]), []).append(row["instance"])
    return [chains[number] for number in sorted(chains)]


def position(chains, name):
    """Chain and position of a register, by its name before the cell suffix that synthesis adds"""
    found = [(number, index) for number, flops in enumerate(chains)
             for index, flop in enumerate(flops) if flop.split("$")[0] == name]
    if len(found) != 1:
        sys.exit(f"{name} is on {len(found)} chain positions, not one")
    return found[0]


def random_set(args):
    generator = random.Random(args.seed)
    chains = chains_of(args.chains)
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    idle = {position(chains, name): value for name, value in IDLE.items()}
    patterns = []
    for number in range(args.count):
        loads = [[generator.choice("01") for _ in flops] for flops in chains]
        pi = {name: generator.randint(0, 1) for name in CAPTURE_INPUTS}
        pi["core_rst_n"] = pi["sys_rst_n"] = 1
        if number % 8 == 5:
            pi[generator.choice(["core_rst_n", "sys_rst_n"])] = 0
        for (chain, cell), value in idle.items():
            loads[chain][cell] = value
        captures = 1 + number % 3
        patterns.append({"route": "random", "captures": captures, "load": ["".join(load) for load in loads],
                         "pi": pi, "po": [{name: "X" for name in OUTPUTS} for _ in range(captures)],
                         "unload": ["X" * len(flops) for flops in chains]})
    result = {"netlist_sha256": digest, "seed": args.seed, "threads": 1, "run_seconds": 0, "chains": chains,
              "chain_test": {"load": [("0011" * len(flops))[:len(flops)] for flops in chains]},
              "patterns": patterns}
    with open(args.out, "w") as handle:
        json.dump(result, handle)


def transition_set(args):
    """Every third pattern of each kind launches a reset release of a domain that its burst clocks"""
    generator = random.Random(args.seed)
    chains = chains_of(args.chains)
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    idle = {position(chains, name): value for name, value in IDLE.items()}
    stages = {(domain, stage): position(chains, f"u_{domain}_rst_sync.stage{stage}_n")
              for domain in ("core", "sys") for stage in (1, 2)}
    kinds = list(BURSTS)
    patterns = []
    for number in range(args.count):
        burst = kinds[number % len(kinds)]
        launch = ""
        if number // len(kinds) % 3 == 2:
            launch = {"core": "core", "sys": "sys", "aligned": "core" if number % 2 else "sys"}[burst]
        loads = [[generator.choice("01") for _ in flops] for flops in chains]
        for (chain, cell), value in idle.items():
            loads[chain][cell] = value
        for (domain, stage), (chain, cell) in stages.items():
            loads[chain][cell] = "0" if domain == launch and stage == 2 else "1"
        pi = {name: generator.randint(0, 1) for name in LAUNCH_INPUTS}
        pi["core_rst_n"] = pi["sys_rst_n"] = 1
        patterns.append({"burst": burst, "route": "random", "reset_launch": launch,
                         "load": ["".join(load) for load in loads], "pi": pi,
                         "unload": ["X" * len(flops) for flops in chains]})
    result = {"kind": "transition", "netlist_sha256": digest, "seed": args.seed, "threads": 1, "run_seconds": 0,
              "chains": chains, "bursts": BURSTS, "patterns": patterns}
    with open(args.out, "w") as handle:
        json.dump(result, handle)


def expected_set(args):
    with open(args.patterns) as handle:
        patterns = json.load(handle)
    taps = {}
    with open(args.taps) as handle:
        for line in handle:
            number, name = line.split()
            taps[name] = int(number)
    strobes = {}
    flops = {}
    with open(args.record) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "S":
                strobes.setdefault(words[1], []).append((words[2], words[3]))
            elif words[0] == "U":
                flops[words[1]] = words[2]
    for number, pattern in enumerate(patterns["patterns"]):
        if patterns.get("kind") == "transition":
            if f"t{number}" not in flops:
                sys.exit(f"no response of transition pattern {number} in {args.record}")
            pattern["unload"] = ["".join(flops[f"t{number}"][taps[name]] for name in chain)
                                 for chain in patterns["chains"]]
            continue
        label = f"p{number}"
        seen = strobes.get(label, [])
        roles = [role for role, _ in seen]
        if label not in flops or not roles or roles[0] != "D" or roles[1:pattern["captures"]] != ["C"] * (pattern["captures"] - 1):
            sys.exit(f"no response of pattern {number} in {args.record}")
        pattern["po"] = [{name: value for name, value in zip(OUTPUTS, values)}
                         for _, values in seen[:pattern["captures"]]]
        pattern["unload"] = ["".join(flops[label][taps[name]] for name in chain) for chain in patterns["chains"]]
    with open(args.out, "w") as handle:
        json.dump(patterns, handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("random")
    command.add_argument("count", type=int)
    command.add_argument("out")
    command.add_argument("--chains", default="build/views/scan_chains.csv")
    command.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("transition")
    command.add_argument("count", type=int)
    command.add_argument("out")
    command.add_argument("--chains", default="build/views/scan_chains.csv")
    command.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/aucuba/base/6_final.v")
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("expect")
    command.add_argument("patterns")
    command.add_argument("record")
    command.add_argument("taps")
    command.add_argument("out")
    args = parser.parse_args()
    {"random": random_set, "transition": transition_set, "expect": expected_set}[args.command](args)


if __name__ == "__main__":
    main()
