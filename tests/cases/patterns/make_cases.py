#!/usr/bin/env python3
"""Bad copies of a good STIL program, each with the finding its check must give"""

import argparse
import copy
import json
import os
import re
import sys

CALL = re.compile(r'Call "(\w+)" \{(.*?)\n  \}', re.S)
PARAMETER = re.compile(r'("[^"]+"|\w+)=([^;]*);')
SYNCHRONIZER = re.compile(r"u_(core|sys)_rst_sync\.stage([12])_n\b")
LAUNCH = re.compile(r"Ann \{\* transition pattern (\d+): burst (\w+)(?:, reset launch (\w+))? \*\}")


def fail(message):
    print(f"cannot make the bad cases: {message}")
    sys.exit(1)


class Stil:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()

    def calls(self):
        return list(CALL.finditer(self.text))

    @staticmethod
    def parameters(call):
        return {name.strip('"'): "".join(data.split()) for name, data in PARAMETER.findall(call.group(2))}

    def replace_calls(self, edits):
        """The text with new parameter data in some calls, given as (call, {parameter: data})"""
        pieces = []
        end = 0
        for call, changes in sorted(edits, key=lambda edit: edit[0].start()):
            body = call.group(2)
            for name, data in changes.items():
                key = f'"{name}"' if not re.fullmatch(r"\w+", name) else name
                body = re.sub(re.escape(key) + r"=[^;]*;", lambda _: f"{key}={data};", body, count=1)
            pieces += [self.text[end:call.start(2)], body]
            end = call.end(2)
        pieces.append(self.text[end:])
        return "".join(pieces)

    def replace_call(self, call, changes):
        return self.replace_calls([(call, changes)])

    def cells(self, chain):
        block = re.search(r'ScanChain "%s" \{(.*?)\n  \}' % chain, self.text, re.S)
        if not block:
            fail(f"no ScanChain {chain}")
        cells = re.findall(r'^ *(!?) *"([^"]+)"$', block.group(1), re.M)
        return block, [(name, mark == "!") for mark, name in cells]

    def transitions(self):
        """Each transition pattern as (number, burst, reset launch, load call, unload call)"""
        calls = self.calls()
        found = []
        for index, call in enumerate(calls):
            if call.group(1) != "leave_test_mode":
                continue
            notes = list(LAUNCH.finditer(self.text, calls[index - 1].end(), call.start()))
            if not notes or index + 1 >= len(calls):
                fail(f"no annotation or unload around the transition launch at offset {call.start()}")
            note = notes[-1]
            found.append((int(note.group(1)), note.group(2), note.group(3) or "", calls[index - 1], calls[index + 1]))
        return found

    def synchronizers(self):
        """Chain, position and cells of each synchronizer stage, by (domain, stage)"""
        stages = {}
        for number in range(4):
            _, cells = self.cells(f"chain{number}")
            for position, (name, _) in enumerate(cells, 1):
                match = SYNCHRONIZER.search(name)
                if match:
                    stages[(match.group(1), int(match.group(2)))] = (number, position, cells)
        if len(stages) != 4:
            fail(f"{len(stages)} reset synchronizer stages on the chains, expected 4")
        return stages

    def procedure(self, name):
        found = re.search(r'\n  "%s" \{\n(.*?)\n  \}' % name, self.text, re.S)
        if not found:
            fail(f"no procedure {name}")
        return found

    def shift_length(self):
        return max(len(re.findall(r'^ *!? *"', block, re.M)) for block in
                   re.findall(r"ScanCells(.*?);", self.text, re.S))


def cell_values(data, cells, padded_length):
    """Value of each cell (position order) after a load with the given scan-in data"""
    values = []
    parity = 0
    for position, (_, inverted) in enumerate(cells, 1):
        parity ^= inverted
        values.append(int(data[padded_length - position]) ^ parity)
    return values


def set_cell(data, cells, position, value):
    """Scan-in data that loads a value into one cell, the others as before"""
    parity = 0
    for _, inverted in cells[:position]:
        parity ^= inverted
    at = len(data) - position
    return data[:at] + str(value ^ parity) + data[at + 1:]


def flip(character):
    return {"H": "L", "L": "H", "0": "1", "1": "0"}[character]


def transition_cases(stil, case):
    if '"leave_test_mode"' not in stil.text:
        fail("no transition pattern in the program")
    transitions = stil.transitions()
    stages = stil.synchronizers()
    plain = [entry for entry in transitions if entry[1] == "core" and not entry[2]]
    if not plain:
        fail("no transition pattern with a core burst and released synchronizers")
    number, _, _, load, _ = plain[0]
    first = f"t{transitions[0][0]}"

    # Lint: one synchronizer stage loaded against its released value
    chain, position, cells = stages[("core", 1)]
    pin = f"adc{chain}_data[0]"
    data = set_cell(Stil.parameters(load)[pin], cells, position, 0)
    case("synchronizer_stage_loaded_wrong", "lint", stil.replace_call(load, {pin: data}), f"t{number}",
         rf"test_mode falls with a reset pad high after a load that gives "
         rf"{re.escape(cells[position - 1][0])} 0, not its released value 1 \(R77\)")

    # Lint: a reset release launched in a domain that the burst does not clock
    chain, position, cells = stages[("sys", 2)]
    pin = f"adc{chain}_data[0]"
    data = set_cell(Stil.parameters(load)[pin], cells, position, 0)
    case("release_launch_not_clocked", "lint", stil.replace_call(load, {pin: data}), f"t{number}",
         rf"gives {re.escape(cells[position - 1][0])} 0 to launch a reset release, but sys_clk does not pulse in "
         rf"the burst \(R77\)")

    # Lint: sys_clk raised as data before test_mode falls
    leave = stil.procedure("leave_test_mode")
    body = leave.group(1).replace('V { "core_clk"=0; "sys_clk"=0; "scan_en"=0;', 'V { "core_clk"=0; "sys_clk"=1; "scan_en"=0;', 1)
    if body == leave.group(1):
        fail("no sys_clk in the first cycle of leave_test_mode")
    case("test_mode_falls_with_sys_clk_high", "lint", stil.text[:leave.start(1)] + body + stil.text[leave.end(1):], first,
         r"test_mode falls with sys_clk high")

    # Lint: test_mode falling in the first cycle of each burst
    text = stil.text
    edits = [(leave.start(1), leave.end(1), leave.group(1).replace('\n    V { "test_mode"=0; }', ""))]
    for kind in sorted({entry[1] for entry in transitions}):
        found = stil.procedure(f"burst_{kind}")
        edits.append((found.start(1), found.end(1), found.group(1).replace("V { ", 'V { "test_mode"=0; ', 1)))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    case("test_mode_falls_in_a_burst_cycle", "lint", text, first,
         r"test_mode changes together with a (core|sys)_clk pulse")

    # Lint: the outputs strobed in every burst cycle
    table = re.search(r'(WaveformTable "burst" \{.*?)all_outputs \{ X \{ \'0ns\' X; \} \}', stil.text, re.S)
    if not table:
        fail("no WaveformTable burst without strobes")
    text = stil.text[:table.end(1)] + "all_outputs { LHX { '7ns' L/H/X; } }" + stil.text[table.end():]
    stil_strobed = Stil.__new__(Stil)
    stil_strobed.text = text
    outputs = len(re.search(r"all_outputs=([LHXZ#]+);", stil.text).group(1))
    for kind in sorted({entry[1] for entry in transitions}):
        found = stil_strobed.procedure(f"burst_{kind}")
        body = found.group(1).replace("V { ", f"V {{ all_outputs={'L' * outputs}; ", 1)
        text = text[:found.start(1)] + body + text[found.end(1):]
        stil_strobed.text = text
    case("strobe_in_a_burst", "lint", text, first, r"is strobed inside the burst from cycle")

    # Lint: the closing cycle dropped, so that a sys_clk pulse is still high
    # when test_mode rises
    text = stil.text
    closing = 0
    for kind in ("sys", "aligned"):
        if f'"burst_{kind}"' not in text:
            continue
        found = re.search(r'(\n  "burst_%s" \{\n.*?)\n    V \{ "core_clk"=0; "sys_clk"=F; \}(\n  \})' % kind, text, re.S)
        if found:
            text = text[:found.end(1)] + found.group(2) + text[found.end():]
            closing += 1
    if not closing:
        fail("no burst that closes a sys_clk pulse")
    number = next(entry[0] for entry in transitions if entry[1] in ("sys", "aligned"))
    case("sys_clk_pulse_not_fallen", "lint", text, f"t{number}",
         r"test_mode rises with sys_clk high, before its pulse has fallen")

    # Lint: test_mode raised in a cycle of the burst table
    enter = stil.procedure("enter_test_mode")
    body = enter.group(1).replace('W "scan";', 'W "burst";', 1)
    case("test_mode_rises_in_a_short_cycle", "lint", stil.text[:enter.start(1)] + body + stil.text[enter.end(1):], first,
         r"test_mode changes in a dead cycle of 8.333 ns, under 50 ns")

    # Monitor: bist_en's downstream neighbour loaded unlike bist_en in the
    # first 64 transition patterns, their unloads not compared, so that
    # BIST_EN changes at the last shift edge before a burst
    for chain in ("chain0", "chain1", "chain2", "chain3"):
        _, cells = stil.cells(chain)
        found = [position for position, (name, _) in enumerate(cells, 1) if re.search(r"u_mbist\.bist_en\b", name)]
        if found:
            break
    else:
        fail("no bist_en cell on a chain")
    bist_en = found[0]
    pin = f"adc{chain[-1]}_data[0]"
    mark = cells[bist_en][1]
    chosen = transitions[:64]
    edits = {}
    for _, _, _, load, unload in chosen:
        data = Stil.parameters(load)[pin]
        at = len(data) - bist_en
        edits.setdefault(load.start(), (load, {}))[1][pin] = data[:at - 1] + str(1 - (int(data[at]) ^ mark)) + data[at:]
        masked = edits.setdefault(unload.start(), (unload, {}))[1]
        masked.update({name: "X" * len(value) for name, value in Stil.parameters(unload).items()
                       if name.startswith("out_data")})
    edits = list(edits.values())
    case("transition_bist_en_neighbour_unlike", "replay", stil.replace_calls(edits),
         f"t{chosen[0][0]}:{chosen[-1][0]}",
         r"MONITOR cycle [0-9]+, t[0-9]+, [^:]+: access at the edge after a BIST_EN change")

    # Replay: one expected bit of the first transition pattern's unload flipped
    number, _, _, _, unload = transitions[0]
    parameters = Stil.parameters(unload)
    for chain in range(4):
        data = parameters[f"out_data[{chain}]"]
        index = next((index for index in range(10, len(data)) if data[index] in "HL"), None)
        if index is not None:
            break
    else:
        fail(f"transition pattern {number} expects no known unload bit")
    _, cells = stil.cells(f"chain{chain}")
    position = len(cells) - index
    want = "1" if flip(data[index]) == "H" else "0"
    case("transition_unload_flipped", "replay",
         stil.replace_call(unload, {f"out_data[{chain}]": data[:index] + flip(data[index]) + data[index + 1:]}),
         f"chain,t{number}",
         rf"MISCOMPARE cycle [0-9]+, t{number}, pin out_data\[{chain}\]: expected {want}, got {1 - int(want)}, "
         rf"chain{chain} cell {position} {re.escape(cells[position - 1][0])}$")


def writer_cases(path, out, rows):
    with open(path) as handle:
        good = json.load(handle)

    def case(name, change, expect):
        bad = copy.deepcopy(good)
        change(bad)
        written = os.path.join(out, f"{name}.json")
        with open(written, "w") as handle:
            json.dump(bad, handle)
        rows.append("\t".join([name, "write", written, "-", "-", expect]))

    def reset_low(bad):
        bad["patterns"][1]["pi"]["sys_rst_n"] = 0

    def slow_core(bad):
        bad["bursts"]["core"]["period_ns"] = 10.0

    def sys_every_cycle(bad):
        bad["bursts"]["aligned"]["edges"] = [[1, 1], [1, 1]]

    def test_mode_driven(bad):
        for pattern in bad["patterns"]:
            pattern["pi"]["test_mode"] = 0

    case("writer_reset_pad_low", reset_low, r"transition pattern 1 holds sys_rst_n low, but the reset pads stay high")
    case("writer_burst_period", slow_core, r"burst core has edges 10 ns apart, not a multiple of 8.333 ns")
    case("writer_sys_pulses_adjacent", sys_every_cycle, r"burst aligned pulses sys_clk in two following cycles")
    case("writer_test_mode_in_pattern", test_mode_driven, r"transition pattern 0 sets test_mode, which the burst drives")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good")
    parser.add_argument("out")
    parser.add_argument("--patterns-stil", help="a STIL with scan patterns, where the good one has none")
    parser.add_argument("--transition-stil", help="a STIL with transition patterns, where the good one has none")
    parser.add_argument("--writer-set", help="a small transition set for the writer's own refusals")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    good = Stil(args.good)
    scan = Stil(args.patterns_stil) if args.patterns_stil else good
    if "capture_" not in scan.text:
        fail(f"{args.patterns_stil or args.good} holds no scan pattern")
    rows = []

    def case(name, kind, stil, part, expect, netlist=""):
        path = os.path.join(args.out, f"{name}.stil")
        with open(path, "w") as handle:
            handle.write(stil)
        rows.append("\t".join([name, kind, path, netlist or "-", part or "-", expect]))

    # Lint: a capture pulse in the dead cycle that drops scan_en
    text = scan.text
    dead = re.search(r'("capture_[0-9]+" \{\n    W "scan";\n    V \{ )"core_clk"=0; "scan_en"=0;', text)
    if not dead:
        fail("no dead cycle in a capture procedure")
    case("capture_pulse_with_scan_en", "lint",
         text[:dead.start()] + dead.group(1) + '"core_clk"=P; "scan_en"=0;' + text[dead.end():], "",
         r"scan_en changes together with a core_clk pulse")

    # Lint: a strobe outside the output budget
    text, count = re.subn(r"(WaveformTable \"scan\".*?)'45ns' L/H/T/X", r"\1'30ns' L/H/T/X", good.text, 1, re.S)
    if not count:
        fail("no 45 ns strobe in WaveformTable scan")
    case("strobe_at_30ns", "lint", text, "", r"is strobed at 30 ns, outside the last 10 ns of the 50 ns cycle")

    # Reader: a statement it does not know
    text = good.text.replace('Pattern "scan_test" {\n  W "scan";', 'Pattern "scan_test" {\n  W "scan";\n  IddqTestPoint;', 1)
    case("unknown_statement", "read", text, "", r"statement 'IddqTestPoint' is not read")

    calls = [call for call in good.calls() if call.group(1) == "load_unload"]
    length = good.shift_length()

    # Replay: one expected bit of the chain test unload flipped
    unload = Stil.parameters(calls[1])["out_data[1]"]
    index = next(index for index in range(100, len(unload)) if unload[index] in "HL")
    _, cells = good.cells("chain1")
    position = len(cells) - index
    want = "1" if flip(unload[index]) == "H" else "0"
    text = good.replace_call(calls[1], {"out_data[1]": unload[:index] + flip(unload[index]) + unload[index + 1:]})
    case("flipped_expected_bit", "replay", text, "chain",
         rf"MISCOMPARE cycle [0-9]+, chain, pin out_data\[1\]: expected {want}, got {1 - int(want)}, "
         rf"chain1 cell {position} {re.escape(cells[position - 1][0])}$")

    # Replay: two cells of chain 2 swapped in ScanStructures, with unlike
    # values in the chain test
    block, cells = good.cells("chain2")
    values = cell_values(Stil.parameters(calls[0])["adc2_data[0]"], cells, length)
    first = next(position for position in range(1, len(cells) - 2) if values[position - 1] != values[position + 1])
    names = [name for name, _ in cells]
    lines = block.group(1)
    a, b = f'"{names[first - 1]}"', f'"{names[first + 1]}"'
    lines = lines.replace(a, "@@").replace(b, a).replace("@@", b)
    text = good.text[:block.start(1)] + lines + good.text[block.end(1):]
    case("swapped_scan_cells", "replay", text, "chain",
         rf"LOAD MISMATCH cycle [0-9]+, chain, chain2 cell {first} {re.escape(names[first + 1])}: loaded")

    # Replay: chain 0 padded after its data instead of ahead of it
    pads = length - len(good.cells("chain0")[1])
    edits = []
    for call in calls:
        data = Stil.parameters(call)["adc0_data[0]"]
        edits.append((call, {"adc0_data[0]": data[pads:] + data[:pads]}))
    case("chain0_padded_at_the_far_end", "replay", good.replace_calls(edits), "chain",
         r"MISCOMPARE cycle [0-9]+, chain, pin out_data\[0\]: ")

    # Replay: the load of one chain reversed in the first scan pattern
    pattern_calls = [call for call in scan.calls() if call.group(1) == "load_unload"]
    data = Stil.parameters(pattern_calls[1])["adc3_data[0]"]
    case("chain3_load_reversed", "replay", scan.replace_call(pattern_calls[1], {"adc3_data[0]": data[::-1]}), "all",
         r"MISCOMPARE cycle [0-9]+, p0, pin ")

    # Monitor: bist_en's downstream neighbour loaded unlike bist_en in every
    # scan pattern, so that BIST_EN changes at the last shift edge, with no
    # strobe left to miscompare
    for chain in ("chain0", "chain1", "chain2", "chain3"):
        _, cells = scan.cells(chain)
        names = [name for name, _ in cells]
        found = [position for position, name in enumerate(names, 1) if re.search(r"u_mbist\.bist_en\b", name)]
        if found:
            break
    else:
        fail("no bist_en cell on a chain")
    bist_en = found[0]
    pin = f"adc{chain[-1]}_data[0]"
    mark = cells[bist_en][1]
    calls = scan.calls()
    edits = []
    for call in calls[1:-1]:
        parameters = Stil.parameters(call)
        if call.group(1) != "load_unload":
            if "all_outputs" in parameters:
                edits.append((call, {"all_outputs": "X" * len(parameters["all_outputs"])}))
            continue
        data = parameters[pin]
        at = len(data) - bist_en
        neighbour = str(1 - (int(data[at]) ^ mark))
        changes = {pin: data[:at - 1] + neighbour + data[at:]}
        if call is not calls[1]:
            changes.update({name: "X" * len(value) for name, value in parameters.items() if name.startswith("out_data")})
        edits.append((call, changes))
    text = scan.replace_calls(edits)
    case("bist_en_neighbour_unlike", "replay", text, "all",
         r"MONITOR cycle [0-9]+, p[0-9]+, [^:]+: access at the edge after a BIST_EN change")

    transition_cases(Stil(args.transition_stil) if args.transition_stil else good, case)
    if args.writer_set:
        writer_cases(args.writer_set, args.out, rows)

    with open(os.path.join(args.out, "cases.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"{len(rows)} bad cases in {args.out}")


if __name__ == "__main__":
    main()
