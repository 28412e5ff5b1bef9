#!/usr/bin/env python3
"""Bad copies of a good STIL program, each with the finding its check must give"""

import argparse
import os
import re
import sys

CALL = re.compile(r'Call "(\w+)" \{(.*?)\n  \}', re.S)
PARAMETER = re.compile(r'("[^"]+"|\w+)=([^;]*);')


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


def flip(character):
    return {"H": "L", "L": "H", "0": "1", "1": "0"}[character]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good")
    parser.add_argument("out")
    parser.add_argument("--patterns-stil", help="a STIL with scan patterns, where the good one has none")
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

    with open(os.path.join(args.out, "cases.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"{len(rows)} bad cases in {args.out}")


if __name__ == "__main__":
    main()
