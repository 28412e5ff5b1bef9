#!/usr/bin/env python3
# Metal-only ECO on a routed DEF
#   python3 flow/eco.py hash START.def
#   python3 flow/eco.py apply START.def PATCH.eco OUT_DIR --lef LEF...
#   python3 flow/eco.py splice OUT_DIR ROUTED.def RESULT.def
#   python3 flow/eco.py compare START.def RESULT.def --touched OUT_DIR/touched.txt --out REPORT.tsv
#   python3 flow/eco.py spacing RESULT.def --touched OUT_DIR/touched.txt --lef LEF...
#   python3 flow/eco.py slack SLACK_DIR [--group GROUP] [--min-setup NS] [--min-hold NS]

import argparse
import csv
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_db import read_lef  # noqa: E402

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
TIE_NET = re.compile(r"spare_.+_(lo|hi)\d+$")
TIE_PINS = ("L_LO", "L_HI")


class EcoError(Exception):
    pass


class Def:
    def __init__(self, path, lines=None):
        self.path = path
        if lines is None:
            with open(path) as file:
                lines = file.read().split("\n")
        self.lines = lines

    def section(self, name):
        header = re.compile(rf"^{name}\s+\d+\s*;")
        start = next((index for index, line in enumerate(self.lines) if header.match(line)), None)
        if start is None:
            raise EcoError(f"{self.path} has no {name} section")
        end = next((index for index in range(start + 1, len(self.lines))
                    if self.lines[index].strip() == f"END {name}"), None)
        if end is None:
            raise EcoError(f"{self.path}: {name} section has no end")
        return start, end

    def entries(self, name):
        start, end = self.section(name)
        entry = []
        for line in self.lines[start + 1:end]:
            if not entry and not line.strip().startswith("-"):
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield entry
                entry = []
        if entry:
            raise EcoError(f"{self.path}: an entry of {name} has no closing ';'")


# Components

def components(layout):
    placed = {}
    for entry in layout.entries("COMPONENTS"):
        text = " ".join(entry)
        words = text.split()
        match = PLACEMENT.search(text)
        place = (match.group(2), match.group(3), match.group(4)) if match else ("-", "-", "-")
        placed[words[1]] = (words[2],) + place
    return placed


def component_hash(layout):
    digest = hashlib.sha256()
    for name, (master, x, y, orient) in sorted(components(layout).items()):
        digest.update(f"{name} {master} {x} {y} {orient}\n".encode())
    return digest.hexdigest()


# Nets

class Net:
    def __init__(self, entry):
        self.entry = entry
        text = "\n".join(entry).strip()
        text = text[:-1].rstrip() if text.endswith(";") else text
        route = re.search(r"(^|\s)\+\s*ROUTED\s", text)
        head = text[:route.start()] if route else text
        self.wiring = text[route.start():].strip() if route else ""
        head = head.strip()[1:].strip()
        self.name = head.split()[0]
        body = head[len(self.name):]
        plus = body.find("+")
        self.connections = [tuple(pair) for pair in CONNECTION.findall(body if plus < 0 else body[:plus])]
        self.properties = "" if plus < 0 else " ".join(body[plus:].split())
        self.touched = False

    def statements(self):
        return [part.strip() for part in re.split(r"(?:\+\s*ROUTED|\bNEW)\s+", self.wiring) if part.strip()]

    def text(self, wiring=None):
        lines = []
        line = f"    - {self.name}"
        for count, (inst, pin) in enumerate(self.connections):
            if count and count % 7 == 0:
                lines.append(line)
                line = "     "
            line += f" ( {inst} {pin} )"
        if self.properties:
            line += " " + self.properties
        lines.append(line)
        wiring = self.wiring if wiring is None else wiring
        if wiring:
            lines.extend("      " + row for row in wiring.split("\n"))
        lines[-1] += " ;"
        return lines


def read_nets(layout, section="NETS"):
    nets = {}
    for entry in layout.entries(section):
        net = Net(entry)
        nets[net.name] = net
    return nets


def wiring_rows(net):
    rows = []
    for number, statement in enumerate(net.statements()):
        rows.append(("+ ROUTED " if number == 0 else "NEW ") + statement)
    return "\n".join(rows)


# Routing widths from the technology LEF

def layer_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 2 and words[0] == "LAYER":
                    layer = words[1]
                elif layer and words == ["END", layer]:
                    layer = None
                elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                    widths.setdefault(layer, float(words[1]))
    return widths


def layer_rules(layout):
    """Width and spacing of each non-default rule by layer, in DEF units."""
    rules = {}
    try:
        start, end = layout.section("NONDEFAULTRULES")
    except EcoError:
        return rules
    name = None
    for line in layout.lines[start + 1:end]:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            spacing = int(words[6]) if len(words) >= 7 and words[5] == "SPACING" else 0
            rules[name][words[2]] = (int(words[4]), spacing)
    return rules


# Clock rule
# A touched clock net loses its wiring and is routed again in full, with
# the rule that the start's clock nets carry (the tree builder gives it to
# the trunks alone). Its spacing then matches the trunks' at the price of
# a few more tracks.

def net_rule(net):
    found = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", net.properties)
    return found.group(1) if found else None


def clock_net(net):
    if TIE_NET.match(net.name):
        return False
    return bool(re.search(r"\+\s*USE\s+CLOCK\b", net.properties)) or any(pin == "CLK" for _, pin in net.connections)


def clock_rule(layout, nets, choice):
    rules = layer_rules(layout)
    if choice == "none":
        return None
    if choice != "auto":
        if choice not in rules:
            raise EcoError(f"{layout.path} defines no rule {choice}")
        return choice
    used = sorted({net_rule(net) for net in nets.values()
                   if net_rule(net) and re.search(r"\+\s*USE\s+CLOCK\b", net.properties)})
    if len(used) > 1:
        raise EcoError(f"the clock nets of {layout.path} carry rules {' '.join(used)}; name one with --clock-rule")
    return used[0] if used else None


def give_clock_rule(nets, rule):
    given = []
    if rule is None:
        return given
    for net in nets.values():
        if not net.touched or not clock_net(net) or net_rule(net):
            continue
        if re.search(r"\+\s*USE\s+\S+", net.properties):
            net.properties = re.sub(r"\+\s*USE\s+\S+", "+ USE CLOCK", net.properties)
        else:
            net.properties = ("+ USE CLOCK " + net.properties).strip()
        net.properties += f" + NONDEFAULTRULE {rule}"
        given.append(net.name)
    return given


# Patch

def read_patch(path):
    release, digest, edits = None, None, []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            shapes = {"release": 2, "components": 2, "spare": 2, "net": 2,
                      "disconnect": 3, "connect": 4, "move": 5}
            if words[0] not in shapes or len(words) != shapes[words[0]]:
                raise EcoError(f"{where}: cannot read '{line.strip()}'")
            if words[0] == "release":
                release = words[1]
            elif words[0] == "components":
                digest = words[1]
            else:
                edits.append((where, words))
    if release is None or digest is None:
        raise EcoError(f"{path} names no release and component hash")
    return release, digest, edits


def apply_edits(edits, placed, nets, macro_pins):
    pin_net = {}
    for net in nets.values():
        for inst, pin in net.connections:
            pin_net[(inst, pin)] = net.name
    moved = set()

    def known(where, inst, pin=None):
        if inst not in placed:
            raise EcoError(f"{where}: no component {inst}")
        master = placed[inst][0]
        if pin is not None and master in macro_pins and pin not in macro_pins[master]:
            raise EcoError(f"{where}: {master} has no pin {pin}")

    for where, words in edits:
        kind = words[0]
        if kind == "spare":
            inst = words[1]
            known(where, inst)
            if not inst.startswith("spare_"):
                raise EcoError(f"{where}: {inst} is no spare cell")
            for (owner, pin), name in pin_net.items():
                if owner == inst and not TIE_NET.match(name):
                    raise EcoError(f"{where}: {inst} is in use already, {pin} is on {name}")
        elif kind == "net":
            if words[1] in nets:
                raise EcoError(f"{where}: net {words[1]} exists already")
            nets[words[1]] = Net([f"    - {words[1]} + USE SIGNAL ;"])
            nets[words[1]].touched = True
        elif kind == "disconnect":
            inst, pin = words[1:3]
            known(where, inst, pin)
            if (inst, pin) not in pin_net:
                raise EcoError(f"{where}: {inst} {pin} is on no net")
            net = nets[pin_net.pop((inst, pin))]
            net.connections.remove((inst, pin))
            net.touched = True
        elif kind == "connect":
            inst, pin, name = words[1:4]
            known(where, inst, pin)
            if (inst, pin) in pin_net:
                raise EcoError(f"{where}: {inst} {pin} is still on {pin_net[(inst, pin)]}; disconnect it first")
            if name not in nets:
                raise EcoError(f"{where}: no net {name}")
            nets[name].connections.append((inst, pin))
            nets[name].touched = True
            pin_net[(inst, pin)] = name
        elif kind == "move":
            inst, x, y, orient = words[1:5]
            known(where, inst)
            placed[inst] = (placed[inst][0], x, y, orient)
            moved.add(inst)

    # Nets on a moved cell lose their wiring with the rest
    for (inst, pin), name in pin_net.items():
        if inst in moved:
            nets[name].touched = True
    # Every spare tie net keeps one load, so the stage never leaves a tie
    # cell on a net of its own
    for net in nets.values():
        if net.touched and TIE_NET.match(net.name):
            loads = [(inst, pin) for inst, pin in net.connections if pin not in TIE_PINS]
            if not loads:
                cells = " ".join(inst for inst, pin in net.connections) or "none"
                raise EcoError(f"refused: spare tie net {net.name} would keep its tie cell alone ({cells}); "
                               f"every tie net keeps one load, so leave a spare input of its group on it")
    for net in nets.values():
        if net.touched and len(net.connections) < 2:
            raise EcoError(f"net {net.name} would keep {len(net.connections)} pin(s)")
    return moved


def replace_section(lines, start, end, name, body, count):
    return lines[:start] + [f"{name} {count} ;"] + body + [f"END {name}"] + lines[end + 1:]


def write_lines(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines))


# Held nets as special wiring

# A regular wire runs half its width past each end point and a special
# one stops at them, so the extension is written out. TAPER segments take
# the layer's default width, whatever rule the net has.
def special_wiring(net, widths, rules):
    layer_width = dict(widths)
    rule = re.search(r"NONDEFAULTRULE\s+(\S+)", net.properties)
    if rule:
        layer_width.update({layer: value[0] / 1000.0 for layer, value in rules.get(rule.group(1), {}).items()})
    rows = []
    for statement in net.statements():
        layer, rest = statement.split(None, 1)
        width = int(round(layer_width[layer] * 1000))
        if rest.startswith("TAPER "):
            rest = rest[len("TAPER "):]
            width = int(round(widths[layer] * 1000))
        half = width // 2
        rect = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect:
            x, y, left, bottom, right, top = map(int, rect.groups())
            rows.append(rect_path(layer, x + left, y + bottom, x + right, y + top))
            continue
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        if len(tail) > 1 or not 1 <= len(points) <= 2:
            raise EcoError(f"net {net.name}: wiring '{statement}' is not of a form this stage reads")
        via = tail[0] if tail else ""
        if len(points) == 1:
            if not via:
                raise EcoError(f"net {net.name}: lone point in '{statement}'")
            rows.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {via}")
            continue
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if (x1, y1) == (x2, y2):
            x, y = int(x1), int(y1)
            rows.append(rect_path(layer, x - half, y - half, x + half, y + half))
            if via:
                rows.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        rows.append(f"{layer} {width} ( {x1} {y1} {half} ) ( {x2} {y2} {half} ) {via}".rstrip())
    return rows


def rect_path(layer, left, bottom, right, top):
    # The DEF reader takes a special rectangle as a path, so one side must be
    # even. An odd patch grows by one 5 nm grid step in the scratch view
    # alone, which only keeps new wires a little further off.
    if (right - left) % 2 and (top - bottom) % 2:
        right += 5
    return f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )"


def special_entry(net, rows):
    use = re.search(r"\+\s*USE\s+\S+", net.properties)
    lines = [f"    - {net.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in net.connections)
             + (" " + use.group(0) if use else "")]
    wires = [row for row in rows if not row.startswith("+")]
    for number, row in enumerate(wires):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + row)
    lines.extend("      " + row for row in rows if row.startswith("+"))
    lines[-1] += " ;"
    return lines


# Commands

def command_hash(arguments):
    print(component_hash(Def(arguments.start)))


def command_apply(arguments):
    start = Def(arguments.start)
    release, digest, edits = read_patch(arguments.patch)
    found = component_hash(start)
    if found != digest:
        raise EcoError(f"refused: {arguments.start} is not release {release}: its components hash to {found}, "
                       f"and {arguments.patch} was written for {digest}")
    widths = layer_widths(arguments.lef)
    macro_pins = {name: set(macro["pins"]) for name, macro in read_lef(arguments.lef).items()}
    placed = components(start)
    nets = read_nets(start)
    moved = apply_edits(edits, placed, nets, macro_pins)
    touched = [name for name, net in nets.items() if net.touched]
    rule = clock_rule(start, nets, arguments.clock_rule)
    given = give_clock_rule(nets, rule)
    os.makedirs(arguments.out, exist_ok=True)

    # Patched DEF: the start with the edits and without the touched nets' wiring
    lines = list(start.lines)
    first, last = start.section("COMPONENTS")
    for index in range(first + 1, last):
        words = lines[index].split()
        if len(words) > 2 and words[0] == "-" and words[1] in moved:
            _, x, y, orient = placed[words[1]]
            lines[index] = PLACEMENT.sub(lambda match: f"+ {match.group(1)} ( {x} {y} ) {orient}", lines[index])
    first, last = start.section("NETS")
    body = []
    for net in nets.values():
        body.extend(net.text(wiring="") if net.touched else net.entry)
    patched = replace_section(lines, first, last, "NETS", body, len(nets))
    write_lines(os.path.join(arguments.out, "patched.def"), patched)

    # Scratch DEF: every other net held as special wiring
    scratch = Def("patched.def", patched)
    rules = layer_rules(scratch)
    first, last = scratch.section("NETS")
    routed_body = [line for net in nets.values() if net.touched for line in net.text(wiring="")]
    held = [net for net in nets.values() if not net.touched]
    special_first, special_last = scratch.section("SPECIALNETS")
    specials = scratch.lines[special_first + 1:special_last]
    count = int(scratch.lines[special_first].split()[1])
    for net in held:
        specials.extend(special_entry(net, special_wiring(net, widths, rules)))
    lines = replace_section(scratch.lines, first, last, "NETS", routed_body, len(touched))
    lines = replace_section(lines, special_first, special_last, "SPECIALNETS", specials, count + len(held))
    write_lines(os.path.join(arguments.out, "scratch.def"), lines)

    with open(os.path.join(arguments.out, "touched.txt"), "w") as file:
        file.write("".join(f"{name}\n" for name in touched))
    with open(os.path.join(arguments.out, "rules.txt"), "w") as file:
        file.write("".join(f"{name} {net_rule(nets[name])}\n" for name in touched if net_rule(nets[name])))
    print(f"eco: start {arguments.start} is release {release} (components {digest[:16]})")
    print(f"eco: {len(edits)} edits, {len(moved)} cells moved, {len(touched)} nets to route: {' '.join(touched)}")
    print(f"eco: {len(held)} nets held as special wiring")
    kept = [net.name for net in nets.values() if net.touched and net.name not in given and net_rule(net)]
    if given:
        print(f"eco: clock rule {rule} given to {len(given)} touched clock nets: {' '.join(given)}")
    if kept:
        print(f"eco: {len(kept)} touched nets keep their own rule: {' '.join(kept)}")


def command_splice(arguments):
    patched = Def(os.path.join(arguments.work, "patched.def"))
    routed = Def(arguments.routed)
    with open(os.path.join(arguments.work, "touched.txt")) as file:
        touched = file.read().split()
    if component_hash(routed) != component_hash(patched):
        raise EcoError(f"{arguments.routed}: the router added, removed or moved cells")
    routed_nets = read_nets(routed)
    nets = read_nets(patched)
    for name in touched:
        if name not in routed_nets or not routed_nets[name].wiring:
            raise EcoError(f"{arguments.routed}: net {name} was not routed")
        if sorted(routed_nets[name].connections) != sorted(nets[name].connections):
            raise EcoError(f"{arguments.routed}: net {name} has other pins than the patched DEF")

    lines = list(patched.lines)
    first, last = patched.section("NETS")
    body = []
    for name, net in nets.items():
        body.extend(net.text(wiring=wiring_rows(routed_nets[name])) if name in touched else net.entry)
    lines = replace_section(lines, first, last, "NETS", body, len(nets))

    # Vias that the router defined in its own DEF
    used = set()
    for name in touched:
        for statement in routed_nets[name].statements():
            used.update(re.findall(r"\b([A-Za-z_][^\s()]*)", POINT.sub(" ", statement))[1:])
    used -= {"RECT", "MASK", "VIRTUAL"}
    spliced = Def(arguments.result, lines)
    via_first, via_last = spliced.section("VIAS")
    known = {entry[0].split()[1] for entry in spliced.entries("VIAS")}
    added = [entry for entry in routed.entries("VIAS") if entry[0].split()[1] in used - known]
    if added:
        body = lines[via_first + 1:via_last] + [line for entry in added for line in entry]
        lines = replace_section(lines, via_first, via_last, "VIAS", body, len(known) + len(added))
    write_lines(arguments.result, lines)
    print(f"eco: {len(touched)} nets spliced into {arguments.result}, {len(added)} vias added to VIAS")


def absolute_shapes(net):
    shapes = set()
    for statement in net.statements():
        layer, rest = statement.split(None, 1)
        points, last = [], None
        for x, y in POINT.findall(rest):
            x = last[0] if x == "*" else x
            y = last[1] if y == "*" else y
            last = (x, y)
            points.append(last)
        tail = POINT.sub(" ", rest).split()
        shapes.add((layer, tuple(points), " ".join(tail)))
    return shapes


def outside_nets(layout):
    first, last = layout.section("NETS")
    return layout.lines[:first] + layout.lines[last + 1:]


def command_compare(arguments):
    start_def, result_def = Def(arguments.start), Def(arguments.result)
    start, result = read_nets(start_def), read_nets(result_def)
    touched = set()
    if arguments.touched:
        with open(arguments.touched) as file:
            touched = set(file.read().split())
    rows = []
    for name in sorted(set(start) | set(result)):
        before = absolute_shapes(start[name]) if name in start else set()
        after = absolute_shapes(result[name]) if name in result else set()
        if before == after:
            continue
        kept = len(before & after)
        changed = before ^ after
        tails = [(shape, shape[2].replace("TAPER", "").strip()) for shape in changed]
        layers = sorted({shape[0] for shape, tail in tails if len(shape[1]) > 1 or tail.startswith("RECT")})
        vias = sorted({tail for shape, tail in tails if tail and not tail.startswith("RECT")})
        state = "new" if name not in start else "removed" if name not in result else "rerouted"
        rows.append((name, state, "patch" if name in touched else "held", len(before), len(after), kept,
                     ",".join(layers), ",".join(vias)))
    with open(arguments.out, "w") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(["net", "state", "edit", "shapes_before", "shapes_after", "shapes_kept",
                         "wire_layers", "vias"])
        writer.writerows(rows)
    for row in rows:
        print(f"eco: {row[1]} {row[0]} ({row[2]}), {row[3]} shapes before, {row[4]} after, {row[5]} kept; "
              f"wires on {row[6] or 'no layer'}, vias {row[7] or 'none'}")
    before, after = outside_nets(start_def), outside_nets(result_def)
    if len(before) == len(after):
        print(f"eco: {sum(a != b for a, b in zip(before, after))} lines differ outside the NETS section")
    else:
        print(f"eco: {len(after) - len(before):+d} lines outside the NETS section")
    outside = [row[0] for row in rows if row[2] == "held"]
    print(f"eco: {len(rows)} nets with other wiring than the start, {len(outside)} of them outside the patch")
    if outside and arguments.hold:
        raise EcoError(f"held nets changed: {' '.join(outside[:20])}")


# Spacing of the rule nets
# Every wire of a touched net is measured to the wires and vias of other
# nets on its layer, up to 2 um away. A wire of a rule net must keep its
# rule's width and spacing, and any touched wire must keep a held rule
# net's spacing, which the scratch view does not give the router. Tapered
# wires at the pins take the LEF's rule. Cell pins and obstructions are
# not read.

SEARCH_UM = 2.0
BUCKET_UM = 10.0


def lef_rules(paths):
    rules, vias = {}, {}
    for path in paths:
        layer, via, via_layer = None, None, None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                head = words[0].upper()
                if head == "LAYER" and via is None and len(words) >= 2 and words[-1] != ";":
                    layer = words[1]
                    rules.setdefault(layer, {})
                elif head == "VIA" and len(words) >= 2 and layer is None and via is None:
                    via = words[1]
                    vias[via] = []
                elif via and head == "LAYER":
                    via_layer = words[1]
                elif via and head == "RECT" and via_layer:
                    vias[via].append((via_layer,) + tuple(float(word) for word in words[1:5]))
                elif via and head == "END" and words[1:2] == [via]:
                    via, via_layer = None, None
                elif layer and head == "END" and words[1:2] == [layer]:
                    layer = None
                elif layer and head == "WIDTH" and len(words) == 3:
                    rules[layer].setdefault("width", float(words[1]))
                elif layer and head == "SPACING" and len(words) == 3:
                    rules[layer].setdefault("spacing", float(words[1]))
                elif layer and head == "WIDTH" and len(words) > 3 and "SPACINGTABLE" not in words:
                    rules[layer].setdefault("spacing", float(words[2]))
    return rules, vias


def def_vias(layout, lef_vias, unit):
    shapes = {name: [(layer, *(round(value * unit) for value in box)) for layer, *box in rects]
              for name, rects in lef_vias.items()}
    for entry in layout.entries("VIAS"):
        text = " ".join(entry)
        name = entry[0].split()[1]
        fields = dict(re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS|ORIGIN|OFFSET)\s+([^+;]+)", text))
        rects = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                 re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
        if "CUTSIZE" in fields:
            cut_x, cut_y = map(int, fields["CUTSIZE"].split())
            space_x, space_y = map(int, fields["CUTSPACING"].split())
            rows, columns = map(int, fields["ROWCOL"].split())
            enclosure = list(map(int, fields["ENCLOSURE"].split()))
            bottom, _, top = fields["LAYERS"].split()
            origin = list(map(int, fields.get("ORIGIN", "0 0").split()))
            offset = list(map(int, fields.get("OFFSET", "0 0 0 0").split()))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x, y = origin[0] + shift_x, origin[1] + shift_y
                rects.append((layer, round(x - half_x - grow_x), round(y - half_y - grow_y),
                              round(x + half_x + grow_x), round(y + half_y + grow_y)))
        shapes[name] = rects
    return shapes


def via_shapes(name, x, y, vias, metals):
    if name not in vias:
        raise EcoError(f"via {name} is defined neither in the LEF nor in the DEF")
    return [(layer, x + x1, y + y1, x + x2, y + y2, "via") for layer, x1, y1, x2, y2 in vias[name]
            if layer in metals]


def net_shapes(net, widths, rule, vias, metals):
    """Metal rectangles of a regular net: (layer, x1, y1, x2, y2, kind), kind wire, taper or via."""
    shapes = []
    for statement in net.statements():
        layer, rest = statement.split(None, 1)
        kind = "wire"
        width = rule.get(layer, (widths.get(layer, 0),))[0]
        if rest.startswith("TAPER "):
            rest = rest[len("TAPER "):]
            kind = "taper"
            width = widths[layer]
        rect = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect:
            x, y, left, bottom, right, top = map(int, rect.groups())
            shapes.append((layer, x + left, y + bottom, x + right, y + top, "patch"))
            continue
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        via = tail[0] if tail else ""
        last = points[-1] if points else None
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            half = width // 2
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half,
                           kind))
            last = (x2, y2)
        if via:
            shapes.extend(via_shapes(via, int(last[0]), int(last[1]), vias, metals))
    return shapes


def special_shapes(entry, vias, metals):
    text = " ".join(entry)
    shapes = []
    for layer, x1, y1, x2, y2 in re.findall(
            r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        shapes.append((layer, min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)),
                       max(int(y1), int(y2)), "special"))
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", text)[1:]:
        statement = re.sub(r"\+\s*(SHAPE|MASK|USE|STYLE)\s+\S+", " ", statement.split(";")[0])
        statement = re.split(r"\+\s*RECT", statement)[0]
        words = statement.split()
        if len(words) < 2 or not words[1].isdigit():
            continue
        layer, width = words[0], int(words[1])
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        tail = re.sub(r"\([^)]*\)", " ", " ".join(words[2:])).split()
        resolved, last = [], None
        for x, y in points:
            last = (int(last[0] if x == "*" else x), int(last[1] if y == "*" else y))
            resolved.append(last)
        half = width // 2
        for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
            if x1 == x2:
                shapes.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2), "special"))
            else:
                shapes.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half, "special"))
        if tail and resolved:
            shapes.extend(via_shapes(tail[0], *resolved[-1], vias, metals))
    return shapes


def gap(first, second):
    dx = max(0, second[1] - first[3], first[1] - second[3])
    dy = max(0, second[2] - first[4], first[2] - second[4])
    return (dx * dx + dy * dy) ** 0.5


def command_spacing(arguments):
    result = Def(arguments.result)
    unit = int(next(line.split()[3] for line in result.lines if line.startswith("UNITS ")))
    lef, lef_vias = lef_rules(arguments.lef)
    widths = {layer: round(values["width"] * unit) for layer, values in lef.items() if "width" in values}
    vias = def_vias(result, lef_vias, unit)
    metals = set(widths)
    rules = layer_rules(result)
    search = round(SEARCH_UM * unit)
    bucket = round(BUCKET_UM * unit)
    with open(arguments.touched) as file:
        touched = file.read().split()
    nets = read_nets(result)
    for name in touched:
        if name not in nets:
            raise EcoError(f"{arguments.result} has no net {name}")
        if net_rule(nets[name]) and net_rule(nets[name]) not in rules:
            raise EcoError(f"net {name} names rule {net_rule(nets[name])}, which {arguments.result} does not define")

    def required(rule, layer):
        return rules[rule][layer][1] if rule in rules and layer in rules[rule] else 0

    # Wires of the touched nets, in buckets for the search. Each keeps its
    # nearest neighbour and the one that leaves least of the spacing that
    # either net's rule asks.
    wires = []
    buckets = {}
    for name in touched:
        rule = net_rule(nets[name])
        for shape in net_shapes(nets[name], widths, rules.get(rule, {}), vias, metals):
            if shape[5] not in ("wire", "taper"):
                continue
            own = required(rule, shape[0]) if shape[5] == "wire" else 0
            wires.append({"net": name, "rule": rule, "shape": shape, "own": own,
                          "nearest": None, "margin": None})
            for bucket_x in range((shape[1] - search) // bucket, (shape[3] + search) // bucket + 1):
                for bucket_y in range((shape[2] - search) // bucket, (shape[4] + search) // bucket + 1):
                    buckets.setdefault((shape[0], bucket_x, bucket_y), []).append(len(wires) - 1)

    def measure(owner, rule, shapes):
        for shape in shapes:
            near = set()
            for bucket_x in range(shape[1] // bucket, shape[3] // bucket + 1):
                for bucket_y in range(shape[2] // bucket, shape[4] // bucket + 1):
                    near.update(buckets.get((shape[0], bucket_x, bucket_y), ()))
            for index in near:
                wire = wires[index]
                if wire["net"] == owner:
                    continue
                distance = gap(wire["shape"], shape)
                if distance > search:
                    continue
                if wire["nearest"] is None or distance < wire["nearest"][0]:
                    wire["nearest"] = (distance, owner)
                spacing = max(wire["own"], required(rule, shape[0]))
                if spacing and (wire["margin"] is None or distance - spacing < wire["margin"][0]):
                    wire["margin"] = (distance - spacing, owner, spacing)

    for name, net in nets.items():
        rule = net_rule(net)
        measure(name, rule, net_shapes(net, widths, rules.get(rule, {}), vias, metals))
    for entry in result.entries("SPECIALNETS"):
        measure(entry[0].split()[1], None, special_shapes(entry, vias, metals))

    # Rule nets by layer, then the other touched nets beside a rule net
    misses = 0
    for name in touched:
        rule = net_rule(nets[name])
        if not rule:
            continue
        for layer in sorted({wire["shape"][0] for wire in wires if wire["net"] == name}):
            own = [wire for wire in wires if wire["net"] == name and wire["shape"][0] == layer]
            ruled = [wire for wire in own if wire["shape"][5] == "wire"]
            width, spacing = rules[rule].get(layer, (widths[layer], 0))
            line = (f"eco: spacing {name} {layer}: {len(ruled)} wires at rule {rule} (width {width / unit:.3f}, "
                    f"spacing {spacing / unit:.3f} um), {len(own) - len(ruled)} tapered at pins")
            found = [wire["nearest"] for wire in ruled if wire["nearest"]]
            if found:
                distance, neighbour = min(found)
                line += f"; nearest neighbour {distance / unit:.3f} um ({neighbour})"
            elif ruled:
                line += f"; no neighbour within {SEARCH_UM:.1f} um"
            below = [wire for wire in own if wire["margin"] and wire["margin"][0] < 0]
            wide = [wire for wire in ruled if min(wire["shape"][3] - wire["shape"][1],
                                                  wire["shape"][4] - wire["shape"][2]) != width]
            if below:
                line += f"; {len(below)} nearer than the rule's spacing"
            if wide:
                line += f"; {len(wide)} not at the rule's width"
            misses += len(below) + len(wide)
            print(line)
    plain = [wire for wire in wires if not wire["rule"]]
    beside = [wire for wire in plain if wire["margin"]]
    below = [wire for wire in beside if wire["margin"][0] < 0]
    line = (f"eco: spacing: {len(plain)} wires of touched nets without a rule, "
            f"{len(beside)} of them within {SEARCH_UM:.1f} um of a rule net")
    if below:
        worst = min(below, key=lambda wire: wire["margin"][0])
        distance = worst["margin"][0] + worst["margin"][2]
        line += (f"; {len(below)} nearer than its spacing, worst {worst['net']} {worst['shape'][0]} "
                 f"{distance / unit:.3f} um from {worst['margin'][1]} against {worst['margin'][2] / unit:.3f} um")
    misses += len(below)
    print(line)
    if misses:
        raise EcoError(f"spacing: {misses} wires miss a rule's width or spacing")
    print(f"eco: spacing: {len(wires)} wires of {len(touched)} touched nets measured, every rule kept")


def command_slack(arguments):
    table = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            with open(os.path.join(arguments.dir, f"slack_{mode}_{corner}.tsv")) as file:
                for row in csv.DictReader(file, delimiter="\t"):
                    entry = table.setdefault((row["group"], row["net"]), dict(row))
                    entry[f"setup_{mode}_{corner}"] = float(row["setup_ns"])
                    entry[f"hold_{mode}_{corner}"] = float(row["hold_ns"])
    fit = []
    for entry in table.values():
        setup = min(entry["setup_func_slow"], entry["setup_shift_slow"])
        hold = min(entry["hold_func_fast"], entry["hold_shift_fast"])
        if arguments.group and entry["group"] != arguments.group:
            continue
        if setup >= arguments.min_setup and hold >= arguments.min_hold and setup != float("inf"):
            fit.append((float(entry["distance_um"]), entry))
    fit.sort(key=lambda item: item[0])
    print(f"{'group':8} {'net':14} {'driver':28} {'sink':40} {'um':>5} {'setup func':>10} {'shift':>7} "
          f"{'hold func':>9} {'shift':>6}")
    for distance, entry in fit[:arguments.most]:
        print(f"{entry['group']:8} {entry['net']:14} {entry['driver']:28} {entry['sink']:40} {distance:5.1f} "
              f"{entry['setup_func_slow']:10.3f} {entry['setup_shift_slow']:7.3f} "
              f"{entry['hold_func_fast']:9.3f} {entry['hold_shift_fast']:6.3f}")


def main():
    parser = argparse.ArgumentParser(description="metal-only ECO on a routed DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hash")
    command.add_argument("start")
    command = commands.add_parser("apply")
    command.add_argument("start")
    command.add_argument("patch")
    command.add_argument("out")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--clock-rule", default="auto")
    command = commands.add_parser("splice")
    command.add_argument("work")
    command.add_argument("routed")
    command.add_argument("result")
    command = commands.add_parser("compare")
    command.add_argument("start")
    command.add_argument("result")
    command.add_argument("--touched")
    command.add_argument("--out", required=True)
    command.add_argument("--hold", action="store_true")
    command = commands.add_parser("spacing")
    command.add_argument("result")
    command.add_argument("--touched", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command = commands.add_parser("slack")
    command.add_argument("dir")
    command.add_argument("--min-setup", type=float, default=1.0)
    command.add_argument("--min-hold", type=float, default=0.1)
    command.add_argument("--group")
    command.add_argument("--most", type=int, default=20)
    arguments = parser.parse_args()
    try:
        globals()[f"command_{arguments.command}"](arguments)
    except (EcoError, OSError, KeyError, ValueError) as error:
        print(f"eco: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
