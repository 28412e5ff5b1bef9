#!/usr/bin/env python3
# Release timing table from a sign-off run folder and the clock tree reports, as RST
#   python3 scripts/timing_table.py build/signoff/aucuba --clock-tree build/checks/clock_tree --run signoff_second

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
TREES = ("core_clk", "sys_clk")
INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
CLOCK_TO_OUT_NS = 12.0
BOARD_LOAD_PF = 10.0
READOUT = ["out_data[*]", "out_valid", "out_sof", "tok_out"]

# Port budgets in func: (name, ports, clock, input max, input min, output max)
PORTS = [
    ("ADC lanes", ["adc*_data[*]"], "sys_clk", 12.0, 2.0, None),
    ("cmd_in", ["cmd_in"], "sys_clk", 10.0, 0.0, None),
    ("tok_in", ["tok_in"], "sys_clk", 13.0, 0.0, None),
    ("readout bus", READOUT, "sys_clk", None, None, 13.0),
    ("busy", ["busy"], "sys_clk", None, None, 13.0),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Port patterns as in SDC: brackets are bus indices, not sets
def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def count(ports):
    return f"{len(ports)} port" if len(ports) == 1 else f"{len(ports)} ports"


def signed(value):
    return f"{value:+.3f} ns"


def verdict(good):
    return "met" if good else "not met"


# Sign-off report
def load_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("figures", "checks"):
        if not isinstance(report.get(key), dict):
            fail(f"{path} has no {key}")
    return report


def figure(report, key):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"figure {key} is missing from report.json")
    return float(value)


def check_item(report, check, name):
    if check not in report["checks"]:
        fail(f"report.json has no {check} check")
    for item in report["checks"][check].get("items", []):
        if item.get("name") == name:
            return item
    fail(f"the {check} check of report.json has no item {name}")


# Timer output of one mode and corner
class Corner:
    def __init__(self, folder, mode, corner):
        self.where = os.path.join(folder, "timing", mode, corner)
        self.sdc = self.read_sdc(os.path.join(self.where, "effective.sdc"))
        self.slacks, self.clock_of = self.read_facts(os.path.join(self.where, "sta.tsv"))

    @staticmethod
    def read_lines(path):
        try:
            with open(path) as file:
                return file.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    def read_sdc(self, path):
        constraints = {"period": {}, "uncertainty": {}, "input": {}, "output": {}, "load": {}}
        for line in self.read_lines(path):
            match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if match:
                constraints["period"][match.group(1)] = float(match.group(2))
            match = re.match(r"set_clock_uncertainty -setup (\S+) (\S+)$", line)
            if match:
                constraints["uncertainty"][match.group(2)] = float(match.group(1))
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                             r"\[get_ports \{(\S+)\}\]", line)
            if match:
                kind, value, clock, side, port = match.groups()
                constraints[kind].setdefault(port, {})[side] = (float(value), clock)
            # The sign-off writes its constraints with capacitance in fF.
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                constraints["load"][match.group(2)] = float(match.group(1)) / 1000.0
        if not constraints["period"]:
            fail(f"{path} creates no clock")
        return constraints

    def read_facts(self, path):
        slacks = []
        clock_of = {}
        for line in self.read_lines(path):
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                slacks.append({"side": fields[1], "role": fields[2], "port_end": fields[3] == "1",
                               "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
            elif fields[0] == "sink" and len(fields) >= 3:
                clock_of[fields[2]] = fields[1]
        if not slacks:
            fail(f"{path} holds no slack")
        return slacks, clock_of

    def ports(self, kind, patterns):
        return sorted(port for port in self.sdc[kind] if any(matches(port, pattern) for pattern in patterns))

    def worst(self, role, ports, output):
        found = [entry for entry in self.slacks
                 if entry["role"] == role and (entry["end"] if output else entry["start"]) in ports
                 and (entry["port_end"] or not output)]
        return min(found, key=lambda entry: entry["slack"]) if found else None


# The timer's facts keep only the worst path into each endpoint, so an
# input whose paths all lose to others there has no slack of its own. The
# slack check of that mode and corner then stands for it. Every output is
# an endpoint and must have its own.
def port_slack(report, corner, role, ports, output):
    side = role.split()[-1]
    mode_corner = "/".join(corner.where.split(os.sep)[-2:])
    item = check_item(report, "slack", f"{role.replace(' ', '_')}/{mode_corner}")
    if output:
        for port in ports:
            if corner.worst(role, [port], True) is None:
                fail(f"{corner.where}/sta.tsv has no {role} slack on {port}")
    entry = corner.worst(role, ports, output)
    if entry is None:
        return item["status"] == "pass", f"{side} slack not reported ({side} check {item['status']})"
    return entry["slack"] >= 0 and item["status"] == "pass", \
        f"{side} slack {signed(entry['slack'])} ({mode_corner.split('/')[1]})"


# Clock tree reports
def tree_rows(folder):
    rows = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            path = os.path.join(folder, f"clock_tree_{mode}_{corner}.log")
            for line in Corner.read_lines(path):
                fields = line.split()
                if len(fields) >= 11 and fields[0] == "ROW":
                    _, row_mode, row_corner, tree, _, built, sinks, _, low, _, high = fields[:11]
                    rows[(row_mode, row_corner, tree)] = (built == "1", int(sinks), float(low), float(high))
            for tree in TREES:
                if (mode, corner, tree) not in rows:
                    fail(f"{path} has no figures for the {tree} tree")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off run folder, holding report.json and timing/")
    parser.add_argument("--clock-tree", default="build/checks/clock_tree")
    parser.add_argument("--run", help="name of the run in the table of runs")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--typical", default="typ_1p20V_25C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    args = parser.parse_args()

    report = load_report(args.folder)
    source = f"{args.run} ({args.folder})" if args.run else args.folder
    rows = []

    # Slack in both modes
    for mode in MODES:
        for side, corner in (("setup", args.slow), ("hold", args.fast)):
            value = figure(report, f"{side}_slack_{mode}_{corner}_ns")
            status = check_item(report, "slack", f"{side}/{mode}/{corner}")["status"]
            rows.append([f"{side} slack, {mode}, {corner}", "at least 0", signed(value),
                         verdict(value >= 0 and status == "pass"), source])

    # Port budgets in func
    slow = Corner(args.folder, "func", args.slow)
    fast = Corner(args.folder, "func", args.fast)
    for name, patterns, clock, input_max, input_min, output_max in PORTS:
        if output_max is None:
            ports = slow.ports("input", patterns)
            if not ports:
                fail(f"no input delay on {patterns[0]} in {slow.where}/effective.sdc")
            delays = [slow.sdc["input"][port] for port in ports]
            if any("max" not in delay or "min" not in delay for delay in delays):
                fail(f"{patterns[0]} lacks a -max or -min input delay in {slow.where}/effective.sdc")
            late = min(delay["max"][0] for delay in delays)
            early = max(delay["min"][0] for delay in delays)
            wrong_clock = [port for port, delay in zip(ports, delays) if delay["max"][1] != clock]
            sdc_pass = check_item(report, "sdc", "input_delay/func")["status"] == "pass"
            setup = port_slack(report, slow, "setup", ports, False)
            hold = port_slack(report, fast, "hold", ports, False)
            good = late >= input_max and early <= input_min and not wrong_clock and sdc_pass \
                and setup[0] and hold[0]
            rows.append([f"{name} input, {count(ports)}",
                         f"{input_max:g} ns setup, {input_min:g} ns hold on {clock}",
                         f"{late:g} / {early:g} ns in the SDC, {setup[1]} and {hold[1]}",
                         verdict(good), source])
            continue

        ports = slow.ports("output", patterns)
        if not ports:
            fail(f"no output delay on {patterns[0]} in {slow.where}/effective.sdc")
        missing = [port for port in ports if port not in slow.sdc["load"]]
        if missing:
            fail(f"no set_load on {missing[0]} in {slow.where}/effective.sdc")
        delays = [slow.sdc["output"][port] for port in ports]
        if any("max" not in delay for delay in delays):
            fail(f"{patterns[0]} lacks a -max output delay in {slow.where}/effective.sdc")
        least = min(delay["max"][0] for delay in delays)
        load = min(slow.sdc["load"][port] for port in ports)
        sdc_pass = all(check_item(report, "sdc", f"{kind}/func")["status"] == "pass"
                       for kind in ("output_delay", "load"))
        setup = port_slack(report, slow, "output setup", ports, True)
        hold = port_slack(report, fast, "output hold", ports, True)
        good = least >= output_max and load >= BOARD_LOAD_PF and sdc_pass and setup[0] and hold[0]
        rows.append([f"{name} output, {count(ports)}", f"{output_max:g} ns into {BOARD_LOAD_PF:g} pF",
                     f"{least:g} ns into {load:g} pF in the SDC, {setup[1]} and {hold[1]}",
                     verdict(good), source])

    # Clock-to-out of the readout bus
    # The sign-off gives no clock-to-out, so it is taken back from the output
    # slack: capture edge less uncertainty and output delay. This holds for an
    # output delay on a clock without a reference pin, whose capture edge has
    # no tree latency, and for a path launched by that same clock.
    clock = "sys_clk"
    if clock not in slow.sdc["uncertainty"] or clock not in slow.sdc["period"]:
        fail(f"no period or setup uncertainty of {clock} in {slow.where}/effective.sdc")
    arrivals = []
    for port in slow.ports("output", READOUT):
        entry = slow.worst("output setup", [port], True)
        launch = slow.clock_of.get(re.sub(r"/[^/]+$", "/CLK", entry["start"]))
        if launch != clock or slow.sdc["output"][port]["max"][1] != clock:
            fail(f"cannot take the clock-to-out of {port} back from its slack: launched by {launch}")
        arrivals.append((slow.sdc["period"][clock] - slow.sdc["uncertainty"][clock]
                         - slow.sdc["output"][port]["max"][0] - entry["slack"], port))
    arrival, port = max(arrivals)
    rows.append([f"clock-to-out, {clock} pin to {port}, {args.slow}", f"at most {CLOCK_TO_OUT_NS:g} ns",
                 f"{arrival:.3f} ns (period less uncertainty, output delay and output slack)",
                 verdict(arrival <= CLOCK_TO_OUT_NS), source])

    # Output pad load against the pads' delay tables
    for corner in (args.slow, args.fast):
        item = check_item(report, "electrical", f"capacitance/func/{corner}")
        match = re.search(r"(\d+) pins over; worst (\S+) (\S+) fF \(at most (\S+)\)", item["text"])
        if item["status"] != "pass" and not match:
            fail(f"cannot read the electrical item capacitance/func/{corner}: {item['text']}")
        value = f"{item['text']}"
        if match:
            over, pin, load, limit = match.groups()
            value = f"{over} pins over, worst {pin} {float(load) / 1000:.2f} pF against {float(limit) / 1000:.2f} pF"
        state = report["checks"]["electrical"]["status"]
        rows.append([f"output pad load, {corner}", "within the pads' delay tables", value,
                     "met" if item["status"] == "pass" else f"not met (check {state})", source])

    # Clock trees
    slew = figure(report, "clock_slew_ps")
    status = check_item(report, "clocks", f"slew/func/{args.typical}")["status"]
    rows.append([f"clock pin slew, {args.typical}", "at most 150 ps", f"{slew:.1f} ps",
                 verdict(slew <= 150 and status == "pass"), source])
    trees = tree_rows(args.clock_tree)
    for mode in MODES:
        for corner in ("slow", "fast"):
            for tree in TREES:
                built, sinks, low, high = trees[(mode, corner, tree)]
                good = built and high <= INSERTION_LIMIT_NS and high - low <= SKEW_LIMIT_NS
                rows.append([f"{tree} tree, {mode}, {corner}",
                             f"insertion at most {INSERTION_LIMIT_NS:g} ns, skew at most {SKEW_LIMIT_NS:g} ns",
                             f"{high:.3f} ns, {high - low:.3f} ns ({sinks} sinks)", verdict(good), args.clock_tree])

    print(".. list-table:: Release timing")
    print("   :header-rows: 1")
    print("   :widths: 24 22 30 8 16")
    print()
    for row in [["item", "target", "measured", "result", "run"]] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}")


if __name__ == "__main__":
    try:
        main()
    except (KeyError, IndexError, TypeError, ValueError) as error:
        fail(f"cannot read the run: {error!r}")
