# Readers for the final layout's DEF, the cells' LEF and the gate netlist
import re


def plain(name):
    """Instance or net name without DEF or Verilog escapes."""
    return name.replace("\\", "").strip()


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


class Def:
    """The parts of a DEF that the hand-off scripts use."""

    def __init__(self, path, sections=("COMPONENTS", "PINS", "SPECIALNETS")):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = []
        section = None
        statement = []
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                        self.die = tuple(numbers[:4])
                    elif words[0] in sections:
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if statement[0] == "-":
                    self._add(section, statement)
                statement = []

    def _add(self, section, words):
        name = plain(words[1])
        if section == "COMPONENTS":
            component = {"master": words[2], "status": "", "x": 0, "y": 0, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
            self.components[name] = component
        elif section == "PINS":
            pin = {"net": name, "direction": "", "use": "SIGNAL"}
            for index, word in enumerate(words[:-1]):
                if word == "NET":
                    pin["net"] = plain(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
            self.pins[name] = pin
        else:
            head = " ".join(words[2:words.index("+")] if "+" in words else words[2:])
            self.nets.setdefault(name, []).extend(
                (plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if section == "SPECIALNETS":
                self._add_wires(name, words)

    def _add_wires(self, net, words):
        """Straight wires of a special net: (net, layer, width, points)."""
        index = 0
        layer = None
        width = 0
        points = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                if layer and len(points) > 1:
                    self.wires.append((net, layer, width, points))
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = int(words[index + 2])
                points = []
                index += 3
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index += 4
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "USE"):
                index += 3
                continue
            index += 1
        if layer and len(points) > 1:
            self.wires.append((net, layer, width, points))

    def box(self, name, macros):
        """Placed outline of a component in microns, for orientations N, S, FN, FS, W, E, FW, FE."""
        component = self.components[name]
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x = component["x"] / self.units
        y = component["y"] / self.units
        return (x, y, x + width, y + height)


class Netlist:
    """Flat gate netlist: each instance's cell and its pin to net map."""

    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                  re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)", re.S)

    def __init__(self, path, macros):
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as verilog:
            text = verilog.read()
        body = text[text.index(");") + 2:]
        for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s+)?([^;]+);",
                                                 body, re.M):
            for name in names.split(","):
                self.ports[plain(name)] = direction
        for cell, name, pins in self.instance_pattern.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            connection = {}
            directions = macros.get(cell, {"pins": {}})["pins"]
            for pin, net in self.pin_pattern.findall(pins):
                if net.startswith("{"):
                    continue
                net = plain(net)
                connection[pin] = net
                if directions.get(pin, "INPUT") == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.connections[name] = connection
