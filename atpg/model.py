# Netlist and test-access model of the routed netlist for the pattern generator
import os
import re
from collections import defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

# Node operations, shared with fsim.cpp
CONST0, CONST1, CONSTX, INPUT, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX = range(13)
OP_NAMES = ["CONST0", "CONST1", "CONSTX", "INPUT", "BUF", "NOT", "AND", "NAND", "OR", "NOR",
            "XOR", "XNOR", "MUX"]

FLOP_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
GATE_CELL = "sg13g2_slgcp_1"
LATCH_CELL = "sg13g2_dllrq_1"
PAD_IN = "sg13g2_IOPadIn"
PAD_TRI = "sg13g2_IOPadTriOut30mA"
PAD_OUT = "sg13g2_IOPadOut30mA"
MACRO_PREFIX = "RM_IHPSG13_"


# Liberty

def read_liberty(path=LIBERTY):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = {"pins": {}, "function": {}, "seq": None}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and pin is None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                    cell["pins"][pin] = None
                elif re.match(r'(ff|latch|statetable)\s*\(', text) and depth == cell_depth + 1:
                    cell["seq"] = text.split("(")[0].strip()
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    cell["function"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        result = terms[0]
        for term in terms[1:]:
            result = ("xor", [result, term])
        return result

    def parse_unary():
        token = take()
        if token == "!":
            result = ("not", [parse_unary()])
        elif token == "(":
            result = parse_or()
            assert take() == ")"
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", [result])
        return result

    tree = parse_or()
    assert position[0] == len(tokens), text
    return tree


# Netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("id", "\\" + match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("num", match.group(4))
        else:
            yield ("punct", match.group(5))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = []      # (name, cell, {pin: [net, ...]})
        self.widths = {}
        self._parse(path)

    def _parse(self, path):
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        index = 0

        def expect(value):
            nonlocal index
            assert tokens[index][1] == value, (tokens[index], value)
            index += 1

        while tokens[index][1] != "module":
            index += 1
        index += 1
        self.top = tokens[index][1]
        while tokens[index][1] != ";":
            index += 1
        index += 1
        while True:
            kind, word = tokens[index]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                index += 1
                msb = lsb = None
                if tokens[index][1] == "[":
                    msb = int(tokens[index + 1][1])
                    lsb = int(tokens[index + 3][1])
                    index += 5
                names = []
                while tokens[index][1] != ";":
                    if tokens[index][1] != ",":
                        names.append(tokens[index][1])
                    index += 1
                index += 1
                for name in names:
                    bits = [name] if msb is None else [
                        "%s[%d]" % (name, bit) for bit in range(msb, lsb - 1 if lsb <= msb else lsb + 1, -1 if lsb <= msb else 1)]
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                continue
            cell = word
            name = tokens[index + 1][1]
            index += 2
            expect("(")
            pins = {}
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                nets, index = self._net_expression(tokens, index)
                expect(")")
                pins[pin] = nets
            index += 1
            expect(";")
            self.instances.append((name.lstrip("\\"), cell, pins))

    def _net_expression(self, tokens, index):
        nets = []
        if tokens[index][1] == ")":
            return nets, index
        if tokens[index][1] == "{":
            index += 1
            while tokens[index][1] != "}":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                part, index = self._net_expression(tokens, index)
                nets.extend(part)
            return nets, index + 1
        kind, word = tokens[index]
        if kind == "const":
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(width)
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)], index + 1
        index += 1
        if tokens[index][1] == "[":
            bit = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                low = int(tokens[index + 3][1])
                step = -1 if low <= bit else 1
                return ["%s[%d]" % (word, b) for b in range(bit, low + step, step)], index + 5
            return ["%s[%d]" % (word, bit)], index + 3
        if word in self.widths:
            msb, lsb = self.widths[word]
            step = -1 if lsb <= msb else 1
            return ["%s[%d]" % (word, b) for b in range(msb, lsb + step, step)], index
        return [word], index


def macro_ports(cell, pins):
    return ["A", "B"] if "_2P_" in cell else ["A"]


# Compiled circuit

class Circuit:
    def __init__(self):
        self.op = []
        self.fanin = []
        self.tie = []            # constant from a tie cell
        self.inputs = []         # (name, node)
        self.observe = []        # (node, guard, label)
        self.probes = []         # good values reported beside the observations
        self.sites = defaultdict(list)   # (instance, pin) -> [(node, slot)], slot -1 is the output
        self.notes = {}

    def add(self, op, fanin=(), tie=False):
        self.op.append(op)
        self.fanin.append(list(fanin))
        self.tie.append(tie)
        return len(self.op) - 1

    def write(self, path, faults):
        with open(path, "w") as handle:
            handle.write("circuit %d %d %d %d %d\n" % (len(self.op), len(self.inputs), len(self.observe),
                                                     len(self.probes), len(faults)))
            for op, fanin in zip(self.op, self.fanin):
                handle.write("%d %d %s\n" % (op, len(fanin), " ".join(map(str, fanin))))
            for name, node in self.inputs:
                handle.write("%d\n" % node)
            for node, guard, label in self.observe:
                handle.write("%d %d\n" % (node, guard))
            for node in self.probes:
                handle.write("%d\n" % node)
            for fault_id, stuck, sites in faults:
                handle.write("%d %d %d %s\n" % (fault_id, stuck, len(sites),
                                                " ".join("%d %d" % site for site in sites)))

    def write_transition(self, path, faults):
        """Transition records: id, kind (0 str, 1 stf, 2 str on a pulse, 3 stf on a pulse), then the
        site in frame 0 and in frame 1."""
        with open(path, "w") as handle:
            handle.write("transition %d %d %d %d %d\n" % (len(self.op), len(self.inputs), len(self.observe),
                                                        len(self.probes), len(faults)))
            for op, fanin in zip(self.op, self.fanin):
                handle.write("%d %d %s\n" % (op, len(fanin), " ".join(map(str, fanin))))
            for name, node in self.inputs:
                handle.write("%d\n" % node)
            for node, guard, label in self.observe:
                handle.write("%d %d\n" % (node, guard))
            for node in self.probes:
                handle.write("%d\n" % node)
            for fault_id, kind, first, second in faults:
                handle.write("%d %d %d %d %d %d\n" % ((fault_id, kind) + tuple(first) + tuple(second)))


class Model:
    """The chip in capture: test_mode 1, scan_en 0, both trees on the core_clk pad."""

    def __init__(self, netlist_path, chains_path, liberty_path=LIBERTY):
        self.netlist = Netlist(netlist_path)
        self.liberty = read_liberty(liberty_path)
        self.chains = [[] for _ in range(4)]
        self.latches = set()
        with open(chains_path) as handle:
            header = handle.readline().strip().split(",")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split(",")))
                if row["kind"] == "flop":
                    chain = self.chains[int(row["chain"])]
                    assert int(row["position"]) == len(chain) + 1
                    chain.append(row["instance"])
                else:
                    self.latches.add(row["instance"])
        self.cells = {name: (cell, pins) for name, cell, pins in self.netlist.instances}
        self.chain_position = {}
        for chain, flops in enumerate(self.chains):
            for position, flop in enumerate(flops):
                self.chain_position[flop] = (chain, position)
        self._connect()
        self._trace_clocks()
        self._templates = {}

    # connectivity
    def _connect(self):
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell, pins in self.netlist.instances:
            directions = self.pin_directions(cell, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else (pin, len(nets) - 1 - bit)
                    if directions.get(pin) == "output":
                        assert net not in self.driver, net
                        self.driver[net] = (name, key)
                    else:
                        self.readers[net].append((name, key))
        self.pad_input = {}
        self.pad_output = {}
        for name, cell, pins in self.netlist.instances:
            if cell == PAD_IN:
                self.pad_input[pins["p2c"][0]] = pins["pad"][0]
            elif cell in (PAD_TRI, PAD_OUT):
                self.pad_output[pins["pad"][0]] = (name, cell, pins)

    def pin_directions(self, cell, pins):
        if cell in self.liberty:
            return self.liberty[cell]["pins"]
        if cell == PAD_IN:
            return {"pad": "input", "p2c": "output"}
        if cell in (PAD_TRI, PAD_OUT):
            return {"c2p": "input", "c2p_en": "input", "pad": "output"}
        if cell.startswith(MACRO_PREFIX):
            return {pin: ("output" if pin.endswith("DOUT") else "input") for pin in pins}
        return {pin: "inout" for pin in pins}

    def net(self, instance, pin):
        return self.cells[instance][1][pin][0]

    # clocks: walk forward from the clock pads through the tree
    def _trace_clocks(self):
        pads = {pad: net for net, pad in self.pad_input.items()}
        self.clock_pad_nets = {pads["core_clk"]: "core_clk", pads["sys_clk"]: "sys_clk"}
        self.clock_source = {}     # clock net -> ("pad", name) | ("buf", net) | ("gate", inst) | ("root", inst)
        self.clock_cells = set()
        self.clock_as_data = []
        for net, pad in self.clock_pad_nets.items():
            self.clock_source[net] = ("pad", pad)
        frontier = list(self.clock_pad_nets)
        while frontier:
            net = frontier.pop()
            for instance, pin in self.readers.get(net, []):
                cell, pins = self.cells[instance]
                if cell in FLOP_CELLS and pin == "CLK":
                    continue
                if cell == LATCH_CELL and pin == "GATE_N":
                    continue
                if cell.startswith(MACRO_PREFIX) and pin in ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"):
                    continue
                if cell == GATE_CELL and pin == "CLK":
                    out = pins["GCLK"][0]
                    self.clock_source[out] = ("gate", instance)
                    self.clock_cells.add(instance)
                    frontier.append(out)
                    continue
                if cell.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                    out = pins["X"][0]
                    if out not in self.clock_source:
                        self.clock_source[out] = ("root", instance)
                        self.clock_cells.add(instance)
                        frontier.append(out)
                    continue
                function = self.liberty.get(cell, {}).get("function", {})
                inputs = [p for p, d in self.liberty.get(cell, {}).get("pins", {}).items() if d == "input"]
                if len(inputs) == 1 and len(function) == 1:
                    out_pin, expression = next(iter(function.items()))
                    out = pins[out_pin][0]
                    if expression.replace(" ", "") in (inputs[0], "(%s)" % inputs[0]):
                        self.clock_source[out] = ("buf", net)
                    else:
                        raise ValueError("inverter in the clock tree at %s" % instance)
                    self.clock_cells.add(instance)
                    frontier.append(out)
                    continue
                self.clock_as_data.append((instance, pin))

    def bist_flops(self):
        """bist_en and the flop after it on its chain, which takes bist_en's value at each shift edge.

        bist_en changes at the last shift edge exactly when the two are loaded
        with different values. Stitching by location puts another flop there
        on each layout (hold_count on the chip)."""
        # The cell name's suffix after the register name follows the flop's
        # mapping in synthesis, so the register is found by its name alone
        names = [flop for flop in self.chain_position if flop.startswith("u_core.u_mbist.bist_en$")]
        if not names:
            return None, None
        if len(names) > 1:
            raise ValueError("%d chain flops named u_core.u_mbist.bist_en$*" % len(names))
        bist_en = names[0]
        chain, position = self.chain_position[bist_en]
        if position + 1 >= len(self.chains[chain]):
            raise ValueError("bist_en ends chain %d, so no flop follows it" % chain)
        return bist_en, self.chains[chain][position + 1]

    def synchronizers(self):
        """{domain: (stage1_n flop, stage2_n flop)} of the two reset synchronizers."""
        stages = {}
        for domain in ("core", "sys"):
            found = []
            for stage in ("stage1_n", "stage2_n"):
                prefix = "u_%s_rst_sync.%s$" % (domain, stage)
                names = [flop for flop in self.chain_position if flop.startswith(prefix)]
                if len(names) != 1:
                    raise ValueError("%d chain flops named %s*" % (len(names), prefix))
                found.append(names[0])
            stages[domain] = tuple(found)
        return stages

    # cell templates: Liberty function to nodes
    def _cell_nodes(self, circuit, instance, cell, pins, value_of, frame_sites):
        function = self.liberty[cell]["function"]
        (out_pin, expression), = function.items()
        tree = parse_function(expression)
        counts = defaultdict(int)

        def count(node):
            if node[0] == "pin":
                counts[node[1]] += 1
            elif node[0] != "const":
                for child in node[1]:
                    count(child)
        count(tree)
        buffered = {}
        for pin, used in counts.items():
            if used > 1:
                buffered[pin] = circuit.add(BUF, [value_of(pins[pin][0])])
                frame_sites[(instance, pin)] = (buffered[pin], 0)

        slots = []

        def leaf(node):
            pin = node[1]
            if pin in buffered:
                return buffered[pin], None
            return value_of(pins[pin][0]), pin

        def build(node):
            kind = node[0]
            if kind == "const":
                return circuit.add(CONST1 if node[1] else CONST0, tie=True), None
            if kind == "pin":
                return None
            if kind == "not":
                child = node[1][0]
                if child[0] == "and":
                    return make(NAND, child[1])
                if child[0] == "or":
                    return make(NOR, child[1])
                if child[0] == "xor":
                    return make(XNOR, child[1])
                return make(NOT, [child])
            return make({"and": AND, "or": OR, "xor": XOR}[kind], flatten(kind, node[1]))

        def flatten(kind, children):
            result = []
            for child in children:
                if child[0] == kind and kind in ("and", "or"):
                    result.extend(flatten(kind, child[1]))
                else:
                    result.append(child)
            return result

        def make(op, children):
            node = circuit.add(op, [])
            for slot, child in enumerate(children):
                if child[0] == "pin":
                    source, pin = leaf(child)
                    circuit.fanin[node].append(source)
                    if pin is not None:
                        frame_sites[(instance, pin)] = (node, slot)
                else:
                    inner = build(child)[0]
                    circuit.fanin[node].append(inner)
            return node, None

        if cell.startswith("sg13g2_mux2"):
            node = circuit.add(MUX, [value_of(pins["S"][0]), value_of(pins["A0"][0]), value_of(pins["A1"][0])])
            for slot, pin in enumerate(("S", "A0", "A1")):
                frame_sites[(instance, pin)] = (node, slot)
        elif tree[0] == "pin":
            node = circuit.add(BUF, [value_of(pins[tree[1]][0])])
            frame_sites[(instance, tree[1])] = (node, 0)
        elif tree[0] == "const":
            node = circuit.add(CONST1 if tree[1] else CONST0, tie=True)
        else:
            node = build(tree)[0]
        frame_sites[(instance, out_pin)] = (node, -1)
        return out_pin, node

    def build(self, frames=1, relaxed=False):
        """Unroll the capture window into one combinational circuit.

        In the relaxed model test_mode, scan_en, both clock pads and the scan inputs are free,
        the macro outputs are free inputs and every macro input is observed.
        """
        circuit = Circuit()
        circuit.frames = frames
        netlist = self.netlist

        # pattern inputs: chain loads, then the other pads
        load = {}
        for chain, flops in enumerate(self.chains):
            for position, flop in enumerate(flops):
                load[flop] = circuit.add(INPUT)
                circuit.inputs.append(("L%d.%d" % (chain, position), load[flop]))
        primary = {}
        self.pi_names = []
        for port in netlist.inputs:
            if port in ("core_clk", "scan_en", "test_mode", "sys_clk"):
                continue
            primary[port] = circuit.add(INPUT)
            circuit.inputs.append(("P" + port, primary[port]))
            self.pi_names.append(port)
        if relaxed:
            for port in ("test_mode", "scan_en", "sys_clk", "core_clk"):
                primary[port] = circuit.add(INPUT)
                circuit.inputs.append(("R" + port, primary[port]))
            pulse_pad = {"core_clk": primary["core_clk"], "sys_clk": primary["sys_clk"]}
        else:
            primary["test_mode"] = circuit.add(CONST1)
            primary["scan_en"] = circuit.add(CONST0)
            primary["sys_clk"] = circuit.add(CONST0)
            pulse_pad = {"core_clk": circuit.add(CONST1), "sys_clk": circuit.add(CONST0)}
        clock_data = circuit.add(CONSTX)
        constant_x = circuit.add(CONSTX)
        constant_0 = circuit.add(CONST0)

        flops = [name for name, cell, pins in netlist.instances if cell in FLOP_CELLS]
        macros = [(name, cell, pins) for name, cell, pins in netlist.instances if cell.startswith(MACRO_PREFIX)]
        bist_en, neighbour = self.bist_flops()
        state = {flop: load.get(flop, constant_x) for flop in flops}
        macro_output = {}
        memory_writes = defaultdict(list)
        corrupt_at = {}
        access_at = {}
        changes = []
        frame_sites_all = []
        circuit.frame_nets = []

        for frame in range(frames + 1):
            last = frame == frames
            net_node = {}
            frame_sites = {}
            pending = {}

            def value_of(net):
                if net in net_node:
                    return net_node[net]
                if net == "1'b0":
                    return constant_0
                if net in self.pad_input:
                    pad = self.pad_input[net]
                    return clock_data if pad == "core_clk" else primary[pad]
                if net in self.clock_source:
                    return clock_data
                node = circuit.add(BUF, [])
                pending[node] = net
                net_node[net] = node
                return node

            def bind(net, node):
                if net in net_node:
                    placeholder = net_node[net]
                    assert placeholder in pending and not circuit.fanin[placeholder], net
                    circuit.fanin[placeholder] = [node]
                else:
                    net_node[net] = node

            # flop outputs, cleared while RESET_B is low
            resets = {}
            for flop in flops:
                pins = self.cells[flop][1]
                if not last:
                    reset = circuit.add(BUF, [value_of(pins["RESET_B"][0])])
                    frame_sites[(flop, "RESET_B")] = (reset, 0)
                    resets[flop] = reset
                    if frame == 0:
                        state[flop] = circuit.add(AND, [state[flop], reset])
                q = circuit.add(BUF, [state[flop]])
                frame_sites[(flop, "Q")] = (q, -1)
                if "Q" in pins:
                    bind(pins["Q"][0], q)
            if last:
                frame_sites_all.append(frame_sites)
                circuit.frame_nets.append(net_node)
                break

            # macro outputs seen in this frame
            for name, cell, pins in macros:
                for letter in macro_ports(cell, pins):
                    nets = pins[letter + "_DOUT"]
                    for bit in range(len(nets)):
                        net = nets[len(nets) - 1 - bit]
                        if relaxed:
                            node = circuit.add(INPUT)
                            circuit.inputs.append(("M%d.%s.%s%d" % (frame, name, letter, bit), node))
                        elif frame == 0:
                            node = constant_x
                        else:
                            node = macro_output[(name, letter)][bit]
                        bind(net, node)

            # combinational cells and the lockup latches (transparent while the clock is low)
            for name, cell, pins in netlist.instances:
                if cell in FLOP_CELLS or cell.startswith(MACRO_PREFIX) or cell not in self.liberty:
                    continue
                if name in self.clock_cells or cell == GATE_CELL:
                    continue
                if cell == LATCH_CELL:
                    node = circuit.add(AND, [value_of(pins["D"][0]), value_of(pins["RESET_B"][0])])
                    frame_sites[(name, "D")] = (node, 0)
                    frame_sites[(name, "RESET_B")] = (node, 1)
                    frame_sites[(name, "Q")] = (node, -1)
                    bind(pins["Q"][0], node)
                    continue
                out_pin, node = self._cell_nodes(circuit, name, cell, pins, value_of, frame_sites)
                if out_pin in pins:
                    bind(pins[out_pin][0], node)

            # clock pulse at each clock net: the gates' latched enables and the root muxes
            pulse = {}

            def pulse_of(net):
                if net in pulse:
                    return pulse[net]
                source = self.clock_source.get(net)
                if source is None:
                    result = value_of(net) if relaxed else constant_0
                elif source[0] == "pad":
                    result = pulse_pad[source[1]]
                elif source[0] == "buf":
                    result = pulse_of(source[1])
                elif source[0] == "gate":
                    gate_pins = self.cells[source[1]][1]
                    enable = circuit.add(OR, [value_of(gate_pins["GATE"][0]), value_of(gate_pins["SCE"][0])])
                    frame_sites[(source[1], "GATE")] = (enable, 0)
                    frame_sites[(source[1], "SCE")] = (enable, 1)
                    result = circuit.add(AND, [pulse_of(gate_pins["CLK"][0]), enable])
                else:
                    mux_pins = self.cells[source[1]][1]
                    result = circuit.add(MUX, [value_of(mux_pins["S"][0]), pulse_of(mux_pins["A0"][0]),
                                               pulse_of(mux_pins["A1"][0])])
                    frame_sites[(source[1], "S")] = (result, 0)
                pulse[net] = result
                return result

            # flop next state
            next_state = {}
            for flop in flops:
                pins = self.cells[flop][1]
                select = circuit.add(MUX, [value_of(pins["SCE"][0]), value_of(pins["D"][0]), value_of(pins["SCD"][0])])
                frame_sites[(flop, "SCE")] = (select, 0)
                frame_sites[(flop, "D")] = (select, 1)
                frame_sites[(flop, "SCD")] = (select, 2)
                hold = circuit.add(MUX, [pulse_of(pins["CLK"][0]), state[flop], select])
                next_state[flop] = circuit.add(AND, [hold, resets[flop]])

            # BIST_EN changes: changes[0] before the window (last shift edge, reset in the
            # dead cycle), changes[e + 1] at capture edge e
            if bist_en in load and neighbour in load:
                if frame == 0:
                    changes.append(circuit.add(OR, [circuit.add(XOR, [load[neighbour], load[bist_en]]),
                                                    circuit.add(XOR, [load[bist_en], state[bist_en]])]))
                changes.append(circuit.add(XOR, [state[bist_en], next_state[bist_en]]))

            # macros at this edge
            for name, cell, pins in macros:
                if relaxed:
                    for pin, nets in pins.items():
                        if pin.endswith("DOUT") or pin.endswith("DLY"):
                            continue
                        for bit, net in enumerate(nets):
                            node = pulse_of(net) if pin.endswith("CLK") else value_of(net)
                            circuit.observe.append((node, -1, "M%d.%s.%s.%d" % (frame, name, pin, bit)))
                    continue
                self._macro_edge(circuit, name, cell, pins, frame, value_of, pulse_of, macro_output,
                                 memory_writes[name], corrupt_at, access_at, changes, constant_x)

            for node, net in pending.items():
                if not circuit.fanin[node]:
                    circuit.fanin[node] = [constant_x]

            # strobe in the cycle before this frame's pulse
            for port in netlist.outputs:
                instance, cell, pins = self.pad_output[port]
                data = value_of(pins["c2p"][0])
                if cell == PAD_TRI:
                    enable = value_of(pins["c2p_en"][0])
                    circuit.observe.append((enable, -1, "S%d.%s.en" % (frame, port)))
                    circuit.observe.append((data, enable, "S%d.%s" % (frame, port)))
                else:
                    circuit.observe.append((data, -1, "S%d.%s" % (frame, port)))

            frame_sites_all.append(frame_sites)
            circuit.frame_nets.append(net_node)
            state = next_state

        # unload: each chain flop's Q pin after the last pulse
        final = frame_sites_all[-1]
        for chain, chain_flops in enumerate(self.chains):
            for position, flop in enumerate(chain_flops):
                circuit.observe.append((final[(flop, "Q")][0], -1, "U%d.%d" % (chain, position)))
        for frame_sites in frame_sites_all:
            for key, site in frame_sites.items():
                circuit.sites[key].append(site)
        circuit.load = load
        circuit.primary = primary
        # a reset pad held low in capture only with bist_en at 0
        if bist_en in load:
            for port in ("core_rst_n", "sys_rst_n"):
                if port in primary:
                    changes.append(circuit.add(AND, [circuit.add(NOT, [primary[port]]), load[bist_en]]))
        circuit.changes = changes
        circuit.probes = list(changes)
        return circuit

    def build_burst(self, edges, reset_launch="", relaxed=False, launch_pulse=True, hold_pads=False):
        """Unroll one at-speed burst into one combinational circuit.

        test_mode and scan_en are 0 and the reset pads 1, so each tree runs from its own pad and
        each domain's flops take their reset from its synchronizer. edges lists the (core_clk,
        sys_clk) pulses. Every clock net gets a pulse node of its own in each frame, so that the
        pins of the trees are fault sites.

        The relaxed model is the proof model of what runs at speed. test_mode and scan_en stay 0,
        but every other input pad in each frame, every flop's loaded state, each pad pulse at each
        edge and the macro outputs of each frame are free, and besides every flop after the last edge it observes the
        macro inputs at each edge and the output pads in each frame. edges then gives only the
        number of edges. launch_pulse=False holds both pads low at edge 0, and hold_pads=True keeps
        each data pad at one value over both frames; both are wrong models that the soundness check
        must refuse.
        """
        circuit = Circuit()
        circuit.frames = len(edges)
        netlist = self.netlist

        # pattern inputs as in capture; the reset pads and the synchronizer loads are fixed below
        load = {}
        for chain, flops in enumerate(self.chains):
            for position, flop in enumerate(flops):
                load[flop] = circuit.add(INPUT)
                circuit.inputs.append(("L%d.%d" % (chain, position), load[flop]))
        primary = {}
        self.pi_names = []
        for port in netlist.inputs:
            if port in ("core_clk", "scan_en", "test_mode", "sys_clk"):
                continue
            primary[port] = circuit.add(INPUT)
            circuit.inputs.append(("P" + port, primary[port]))
            self.pi_names.append(port)
        pads = dict(primary)
        held = (("test_mode", CONST0), ("scan_en", CONST0))
        if not relaxed:
            held += (("core_rst_n", CONST1), ("sys_rst_n", CONST1))
        for port, op in held:
            pads[port] = circuit.add(op)
        clock_data = circuit.add(CONSTX)
        constant_x = circuit.add(CONSTX)
        constant_0 = circuit.add(CONST0)

        flops = [name for name, cell, pins in netlist.instances if cell in FLOP_CELLS]
        macros = [(name, cell, pins) for name, cell, pins in netlist.instances if cell.startswith(MACRO_PREFIX)]
        bist_en, neighbour = self.bist_flops()
        state = {flop: load.get(flop, constant_x) for flop in flops}
        circuit.fixed_loads = {}
        if relaxed:
            for flop in flops:
                if flop not in load:
                    state[flop] = circuit.add(INPUT)
                    circuit.inputs.append(("Z." + flop, state[flop]))
        else:
            for domain, (stage1, stage2) in self.synchronizers().items():
                circuit.fixed_loads[stage1] = 1
                circuit.fixed_loads[stage2] = 0 if domain == reset_launch else 1
        for flop, value in circuit.fixed_loads.items():
            state[flop] = circuit.add(CONST1 if value else CONST0)
        macro_output = {}
        memory_writes = defaultdict(list)
        corrupt_at = {}
        access_at = {}
        changes = []
        frame_sites_all = []
        circuit.frame_nets = []
        circuit.pulse_sites = set()
        circuit.pads = []

        frame_pads = pads
        for frame in range(len(edges) + 1):
            last = frame == len(edges)
            net_node = {}
            frame_sites = {}
            pending = {}

            # In operation the input pads change at any edge (ADC lanes every sample), so the
            # proof model takes each data pad afresh in every frame.
            if relaxed and frame > 0 and not hold_pads:
                frame_pads = dict(pads)
                for port in primary:
                    frame_pads[port] = circuit.add(INPUT)
                    circuit.inputs.append(("F%d.%s" % (frame, port), frame_pads[port]))

            def value_of(net):
                if net in net_node:
                    return net_node[net]
                if net == "1'b0":
                    return constant_0
                if net in self.pad_input:
                    pad = self.pad_input[net]
                    return clock_data if pad in ("core_clk", "sys_clk") else frame_pads[pad]
                if net in self.clock_source:
                    return clock_data
                node = circuit.add(BUF, [])
                pending[node] = net
                net_node[net] = node
                return node

            def bind(net, node):
                if net in net_node:
                    placeholder = net_node[net]
                    assert placeholder in pending and not circuit.fanin[placeholder], net
                    circuit.fanin[placeholder] = [node]
                else:
                    net_node[net] = node

            # flop outputs, cleared while RESET_B is low in this frame
            resets = {}
            for flop in flops:
                pins = self.cells[flop][1]
                if not last:
                    reset = circuit.add(BUF, [value_of(pins["RESET_B"][0])])
                    frame_sites[(flop, "RESET_B")] = (reset, 0)
                    resets[flop] = reset
                    state[flop] = circuit.add(AND, [state[flop], reset])
                q = circuit.add(BUF, [state[flop]])
                frame_sites[(flop, "Q")] = (q, -1)
                if "Q" in pins:
                    bind(pins["Q"][0], q)
            if last:
                frame_sites_all.append(frame_sites)
                circuit.frame_nets.append(net_node)
                break

            for name, cell, pins in macros:
                for letter in macro_ports(cell, pins):
                    nets = pins[letter + "_DOUT"]
                    for bit in range(len(nets)):
                        if relaxed:
                            node = circuit.add(INPUT)
                            circuit.inputs.append(("M%d.%s.%s%d" % (frame, name, letter, bit), node))
                        elif frame == 0:
                            node = constant_x
                        else:
                            node = macro_output[(name, letter)][bit]
                        bind(nets[len(nets) - 1 - bit], node)

            for name, cell, pins in netlist.instances:
                if cell in FLOP_CELLS or cell.startswith(MACRO_PREFIX) or cell not in self.liberty:
                    continue
                if name in self.clock_cells or cell == GATE_CELL:
                    continue
                if cell == LATCH_CELL:
                    node = circuit.add(AND, [value_of(pins["D"][0]), value_of(pins["RESET_B"][0])])
                    frame_sites[(name, "D")] = (node, 0)
                    frame_sites[(name, "RESET_B")] = (node, 1)
                    frame_sites[(name, "Q")] = (node, -1)
                    bind(pins["Q"][0], node)
                    continue
                out_pin, node = self._cell_nodes(circuit, name, cell, pins, value_of, frame_sites)
                if out_pin in pins:
                    bind(pins[out_pin][0], node)

            # pulses of this edge, one node per clock net
            pulse = {}
            if relaxed:
                pad_pulse = {}
                for port in ("core_clk", "sys_clk"):
                    if frame == 0 and not launch_pulse:
                        pad_pulse[port] = circuit.add(CONST0)
                    else:
                        pad_pulse[port] = circuit.add(INPUT)
                        circuit.inputs.append(("E%d.%s" % (frame, port), pad_pulse[port]))
            else:
                pad_pulse = {"core_clk": edges[frame][0], "sys_clk": edges[frame][1]}

            def pulse_site(key, site):
                frame_sites[key] = site
                circuit.pulse_sites.add(key)

            def pulse_of(net):
                if net in pulse:
                    return pulse[net]
                source = self.clock_source.get(net)
                if source is None:
                    return value_of(net)
                if source[0] == "pad" and relaxed:
                    result = pad_pulse[source[1]]
                elif source[0] == "pad":
                    result = circuit.add(CONST1 if pad_pulse[source[1]] else CONST0)
                elif source[0] == "buf":
                    result = circuit.add(BUF, [pulse_of(source[1])])
                    instance, out_pin = self.driver[net]
                    cell, pins = self.cells[instance]
                    in_pin = next(pin for pin, nets in pins.items()
                                  if nets[0] == source[1] and self.liberty[cell]["pins"].get(pin) == "input")
                    pulse_site((instance, in_pin), (result, 0))
                    pulse_site((instance, out_pin), (result, -1))
                elif source[0] == "gate":
                    gate_pins = self.cells[source[1]][1]
                    enable = circuit.add(OR, [value_of(gate_pins["GATE"][0]), value_of(gate_pins["SCE"][0])])
                    frame_sites[(source[1], "GATE")] = (enable, 0)
                    frame_sites[(source[1], "SCE")] = (enable, 1)
                    result = circuit.add(AND, [pulse_of(gate_pins["CLK"][0]), enable])
                    pulse_site((source[1], "CLK"), (result, 0))
                    pulse_site((source[1], "GCLK"), (result, -1))
                else:
                    mux_pins = self.cells[source[1]][1]
                    result = circuit.add(MUX, [value_of(mux_pins["S"][0]), pulse_of(mux_pins["A0"][0]),
                                               pulse_of(mux_pins["A1"][0])])
                    frame_sites[(source[1], "S")] = (result, 0)
                    pulse_site((source[1], "A0"), (result, 1))
                    pulse_site((source[1], "A1"), (result, 2))
                    pulse_site((source[1], "X"), (result, -1))
                pulse[net] = result
                return result

            next_state = {}
            for flop in flops:
                pins = self.cells[flop][1]
                select = circuit.add(MUX, [value_of(pins["SCE"][0]), value_of(pins["D"][0]), value_of(pins["SCD"][0])])
                frame_sites[(flop, "SCE")] = (select, 0)
                frame_sites[(flop, "D")] = (select, 1)
                frame_sites[(flop, "SCD")] = (select, 2)
                hold = circuit.add(MUX, [pulse_of(pins["CLK"][0]), state[flop], select])
                if pins["CLK"][0] in self.clock_source:
                    pulse_site((flop, "CLK"), (hold, 0))
                else:
                    frame_sites[(flop, "CLK")] = (hold, 0)
                next_state[flop] = circuit.add(AND, [hold, resets[flop]])

            # BIST_EN changes as in capture: changes[0] before the burst (last shift edge, or a
            # synchronizer reset at the test_mode fall), changes[e + 1] at edge e
            if bist_en in load and neighbour in load and not relaxed:
                if frame == 0:
                    changes.append(circuit.add(OR, [circuit.add(XOR, [load[neighbour], load[bist_en]]),
                                                    circuit.add(XOR, [load[bist_en], state[bist_en]])]))
                changes.append(circuit.add(XOR, [state[bist_en], next_state[bist_en]]))

            for name, cell, pins in macros:
                if relaxed:
                    for pin, nets in pins.items():
                        if pin.endswith("DOUT") or pin.endswith("DLY"):
                            continue
                        for bit, net in enumerate(nets):
                            node = pulse_of(net) if pin.endswith("CLK") else value_of(net)
                            circuit.observe.append((node, -1, "M%d.%s.%s.%d" % (frame, name, pin, bit)))
                    continue
                self._macro_edge(circuit, name, cell, pins, frame, value_of, pulse_of, macro_output,
                                 memory_writes[name], corrupt_at, access_at, changes, constant_x)

            for node, net in pending.items():
                if not circuit.fanin[node]:
                    circuit.fanin[node] = [constant_x]

            # output pads are not strobed in a burst, but kept to tell faults that reach only them
            for port in netlist.outputs:
                instance, cell, pins = self.pad_output[port]
                data = value_of(pins["c2p"][0])
                circuit.pads.append(data)
                enable = -1
                if cell == PAD_TRI:
                    enable = value_of(pins["c2p_en"][0])
                    circuit.pads.append(enable)
                if relaxed:
                    if enable >= 0:
                        circuit.observe.append((enable, -1, "S%d.%s.en" % (frame, port)))
                    circuit.observe.append((data, enable, "S%d.%s" % (frame, port)))

            frame_sites_all.append(frame_sites)
            circuit.frame_nets.append(net_node)
            state = next_state

        final = frame_sites_all[-1]
        for chain, chain_flops in enumerate(self.chains):
            for position, flop in enumerate(chain_flops):
                circuit.observe.append((final[(flop, "Q")][0], -1, "U%d.%d" % (chain, position)))
        if relaxed:
            for flop in flops:
                if flop not in load:
                    circuit.observe.append((final[(flop, "Q")][0], -1, "F." + flop))
        for frame_sites in frame_sites_all:
            for key, site in frame_sites.items():
                circuit.sites[key].append(site)
        circuit.frame_sites = frame_sites_all
        circuit.load = load
        circuit.primary = pads
        circuit.changes = changes
        circuit.probes = list(changes)
        return circuit

    def _macro_edge(self, circuit, name, cell, pins, frame, value_of, pulse_of, macro_output,
                    writes, corrupt_at, access_at, changes, constant_x):
        ports = {}
        for letter in macro_ports(cell, pins):
            def pin_value(pin, bit=None):
                nets = pins[letter + "_" + pin]
                return value_of(nets[len(nets) - 1 - bit] if bit is not None else nets[0])
            select = pin_value("BIST_EN")

            def muxed(pin, bit=None):
                return circuit.add(MUX, [select, pin_value(pin, bit), pin_value("BIST_" + pin, bit)])
            width = len(pins[letter + "_DIN"])
            clock = circuit.add(MUX, [select, pulse_of(pins[letter + "_CLK"][0]),
                                      pulse_of(pins[letter + "_BIST_CLK"][0])])
            enable = muxed("MEN")
            write = circuit.add(AND, [clock, enable, muxed("WEN")])
            read = circuit.add(AND, [clock, enable, muxed("REN")])
            access = circuit.add(AND, [clock, enable])
            address = [muxed("ADDR", bit) for bit in range(len(pins[letter + "_ADDR"]))]
            data = [muxed("DIN", bit) for bit in range(width)]
            mask = [muxed("BM", bit) for bit in range(width)]

            # the word at this address, from the writes of earlier edges in the window
            old = [constant_x] * width
            for edge, w_write, w_address, w_data, w_mask in writes:
                match = circuit.add(AND, [w_write] + [circuit.add(XNOR, [a, b]) for a, b in zip(w_address, address)])
                old = [circuit.add(MUX, [circuit.add(AND, [match, w_mask[bit]]), old[bit], w_data[bit]])
                       for bit in range(width)]
                old = [circuit.add(MUX, [corrupt_at[(name, edge)], value, constant_x]) for value in old]
            merged = [circuit.add(MUX, [mask[bit], old[bit], data[bit]]) for bit in range(width)]
            previous = macro_output.get((name, letter), [constant_x] * width)
            output = [circuit.add(MUX, [read, previous[bit], circuit.add(MUX, [write, old[bit], merged[bit]])])
                      for bit in range(width)]
            ports[letter] = (output, access, read, write, address, (frame, write, address, data, mask))

        # A read at an edge where the other port writes the same address is unknown. The kit's
        # model compares no addresses, so the read returns the new word only when the writing
        # port's clock pin rises first, which the layout decides and a tester cannot rely on.
        if len(ports) == 2:
            colliding = {}
            for letter, other in (("A", "B"), ("B", "A")):
                read, address = ports[letter][2], ports[letter][4]
                other_write, other_address = ports[other][3], ports[other][4]
                same = [circuit.add(XNOR, [a, b]) for a, b in zip(address, other_address)]
                colliding[letter] = circuit.add(AND, [read, other_write] + same)
            for letter, collision in colliding.items():
                output, access, read, write, address, record = ports[letter]
                output = [circuit.add(MUX, [collision, value, constant_x]) for value in output]
                ports[letter] = (output, access, read, write, address, record)

        # An access within one edge of a BIST_EN change leaves contents and outputs unknown
        # from that edge on: an access at this edge next to a change at the previous or this
        # edge, or an access at the previous edge next to a change at this edge.
        accesses = [entry[1] for entry in ports.values()]
        access = accesses[0] if len(accesses) == 1 else circuit.add(OR, accesses)
        access_at[(name, frame)] = access
        terms = [circuit.add(AND, [access, circuit.add(OR, [changes[frame], changes[frame + 1]])])]
        if frame > 0:
            terms.append(circuit.add(AND, [access_at[(name, frame - 1)], changes[frame + 1]]))
        corrupt = circuit.add(OR, terms)
        corrupt_at[(name, frame)] = corrupt
        for letter, (output, access, read, write, address, record) in ports.items():
            macro_output[(name, letter)] = [circuit.add(MUX, [corrupt, value, constant_x]) for value in output]
            writes.append(record)


def levelize(circuit):
    count = len(circuit.op)
    level = [-1] * count
    order = []
    readers = [[] for _ in range(count)]
    waiting = [0] * count
    for node in range(count):
        waiting[node] = len(circuit.fanin[node])
        for source in circuit.fanin[node]:
            readers[source].append(node)
    ready = [node for node in range(count) if waiting[node] == 0]
    for node in ready:
        level[node] = 0
    while ready:
        node = ready.pop()
        order.append(node)
        for reader in readers[node]:
            waiting[reader] -= 1
            if level[node] + 1 > level[reader]:
                level[reader] = level[node] + 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != count:
        loop = [node for node in range(count) if waiting[node] > 0][:10]
        raise ValueError("combinational loop through nodes %s" % loop)
    order.sort(key=lambda node: level[node])
    return order, level, readers


# Reference good machine, straight from the netlist cells (no compiled nodes)

def _eval_tree(tree, pins, values):
    kind = tree[0]
    if kind == "pin":
        return values.get(pins[tree[1]][0])
    if kind == "const":
        return tree[1]
    children = [_eval_tree(child, pins, values) for child in tree[1]]
    if kind == "not":
        return None if children[0] is None else 1 - children[0]
    if kind == "and":
        return 0 if 0 in children else (None if None in children else 1)
    if kind == "or":
        return 1 if 1 in children else (None if None in children else 0)
    if kind == "xor":
        return None if None in children else children[0] ^ children[1]
    raise ValueError(kind)


def _merge(a, b):
    return a if a == b else None


class Reference:
    def __init__(self, model):
        self.model = model
        cells = []
        for name, cell, pins in model.netlist.instances:
            if cell in FLOP_CELLS or cell == GATE_CELL or cell not in model.liberty or name in model.clock_cells:
                continue
            if cell == LATCH_CELL:
                cells.append((name, ("and", [("pin", "D"), ("pin", "RESET_B")]), pins, pins["Q"][0]))
                continue
            (out_pin, text), = model.liberty[cell]["function"].items()
            if out_pin in pins:
                cells.append((name, parse_function(text), pins, pins[out_pin][0]))
        driven = {cell[3]: index for index, cell in enumerate(cells)}
        order, state = [], {}

        def visit(index):
            stack = [(index, False)]
            while stack:
                item, done = stack.pop()
                if done:
                    state[item] = 2
                    order.append(item)
                    continue
                if state.get(item):
                    continue
                state[item] = 1
                stack.append((item, True))
                for pin, nets in cells[item][2].items():
                    source = driven.get(nets[0])
                    if source is not None and not state.get(source):
                        stack.append((source, False))
        for index in range(len(cells)):
            visit(index)
        self.cells = [cells[index] for index in order]
        self.flops = [name for name, cell, pins in model.netlist.instances if cell in FLOP_CELLS]
        self.macros = [(name, cell, pins) for name, cell, pins in model.netlist.instances
                       if cell.startswith(MACRO_PREFIX)]

    def _pulse(self, net, values, pulses=None):
        model = self.model
        while True:
            if net in model.pad_input:
                if pulses is None:
                    return 1 if model.pad_input[net] == "core_clk" else 0
                return pulses.get(model.pad_input[net], 0)
            driver = model.driver.get(net)
            if driver is None:
                return 0
            instance, pin = driver
            cell, pins = model.cells[instance]
            if cell == GATE_CELL:
                enable = 1 if 1 in (values.get(pins["GATE"][0]), values.get(pins["SCE"][0])) else (
                    None if None in (values.get(pins["GATE"][0]), values.get(pins["SCE"][0])) else 0)
                if enable == 0:
                    return 0
                upstream = self._pulse(pins["CLK"][0], values, pulses)
                return upstream if enable == 1 else (0 if upstream == 0 else None)
            if cell.startswith("sg13g2_mux2"):
                select = values.get(pins["S"][0])
                if select is None:
                    return _merge(self._pulse(pins["A0"][0], values, pulses),
                                  self._pulse(pins["A1"][0], values, pulses))
                net = pins["A1" if select else "A0"][0]
                continue
            if cell.startswith("sg13g2_tie"):
                return 0
            inputs = [p for p, d in model.liberty[cell]["pins"].items() if d == "input"]
            net = pins[inputs[0]][0]

    def _combinational(self, values, exact=False):
        for name, tree, pins, out in self.cells:
            value = _eval_tree(tree, pins, values)
            if value is None and exact:
                value = self._eval_exact(tree, pins, values)
            values[out] = value

    @staticmethod
    def _eval_exact(tree, pins, values):
        """A cell's output where every value of its unknown input nets gives the same one."""
        used, stack = set(), [tree]
        while stack:
            node = stack.pop()
            if node[0] == "pin":
                used.add(pins[node[1]][0])
            elif node[0] != "const":
                stack.extend(node[1])
        local = {net: values.get(net) for net in used}
        unknown = [net for net, value in local.items() if value is None]
        result = None
        for choice in range(1 << len(unknown)):
            for bit, net in enumerate(unknown):
                local[net] = (choice >> bit) & 1
            value = _eval_tree(tree, pins, local)
            if choice and value != result:
                return None
            result = value
        return result

    def _macro_edge(self, values, memory, dout, pulses=None):
        """The macros at one edge, by the kit model: writes go to memory, returns the new DOUT.

        A read at an edge where the other port of a two-port macro can write the same address
        is unknown, as in the generator's model."""
        new_dout = dict(dout)
        writes = []
        for name, cell, pins in self.macros:
            ports = {}
            for letter in macro_ports(cell, pins):
                def get(pin, bit=None):
                    nets = pins[letter + "_" + pin]
                    return values.get(nets[len(nets) - 1 - bit] if bit is not None else nets[0])
                bist = get("BIST_EN")
                if bist is None:
                    raise ValueError("BIST_EN unknown at %s" % name)
                prefix = "BIST_" if bist else ""
                width = len(pins[letter + "_DIN"])
                ports[letter] = {
                    "clock": self._pulse(pins[letter + "_" + prefix + "CLK"][0], values, pulses),
                    "enable": get(prefix + "MEN"), "write": get(prefix + "WEN"), "read": get(prefix + "REN"),
                    "address": [get(prefix + "ADDR", bit) for bit in range(len(pins[letter + "_ADDR"]))],
                    "data": [get(prefix + "DIN", bit) for bit in range(width)],
                    "mask": [get(prefix + "BM", bit) for bit in range(width)]}

            for letter, port in ports.items():
                clock, enable, write, read = port["clock"], port["enable"], port["write"], port["read"]
                address_bits, data, mask = port["address"], port["data"], port["mask"]
                width = len(data)
                if clock == 0 or enable == 0 or (write == 0 and read == 0):
                    continue
                if None in (clock, enable, write, read) or None in address_bits:
                    new_dout[(name, letter)] = [None] * width
                    if write != 0:
                        writes.append((name, None, None))
                    continue
                address = sum(bit << k for k, bit in enumerate(address_bits))
                old = memory[name].get(address, [None] * width)
                merged = [old[b] if mask[b] == 0 else (data[b] if mask[b] == 1 else _merge(old[b], data[b]))
                          for b in range(width)]
                if write:
                    writes.append((name, address, merged))
                    if read:
                        new_dout[(name, letter)] = merged
                elif read:
                    new_dout[(name, letter)] = list(old)
                if read and any(self._may_write(other, address_bits) for key, other in ports.items()
                                if key != letter):
                    new_dout[(name, letter)] = [None] * width
        for name, address, merged in writes:
            if address is None:
                memory[name] = {"unknown": True}
            elif "unknown" not in memory[name]:
                memory[name][address] = merged
        for name in memory:
            if "unknown" in memory[name]:
                memory[name] = {}
        return new_dout

    @staticmethod
    def _may_write(port, address_bits):
        """Whether the port can write the given known address at this edge."""
        if 0 in (port["clock"], port["enable"], port["write"]):
            return False
        return all(bit is None or bit == other for bit, other in zip(port["address"], address_bits))

    def _flops_at_edge(self, values, state, pulses=None):
        model = self.model
        next_state = {}
        for flop in self.flops:
            pins = model.cells[flop][1]
            select = values.get(pins["SCE"][0])
            data = values.get(pins["D"][0]) if select == 0 else (
                values.get(pins["SCD"][0]) if select == 1 else _merge(values.get(pins["D"][0]),
                                                                      values.get(pins["SCD"][0])))
            pulse = self._pulse(pins["CLK"][0], values, pulses)
            value = data if pulse == 1 else (state[flop] if pulse == 0 else _merge(data, state[flop]))
            reset = values.get(pins["RESET_B"][0])
            next_state[flop] = 0 if reset == 0 else (_merge(value, 0) if reset is None else value)
        return next_state

    def simulate(self, load, pi, captures):
        model = self.model
        state = {flop: load.get(flop) for flop in self.flops}
        memory = {name: {} for name, cell, pins in self.macros}
        dout = {}
        pads = dict(pi)
        pads.update({"test_mode": 1, "scan_en": 0, "sys_clk": 0, "core_clk": None})
        strobes = []
        for frame in range(captures + 1):
            values = {"1'b0": 0}
            for net, pad in model.pad_input.items():
                values[net] = pads.get(pad)
            for (name, letter), bits in dout.items():
                pins = model.cells[name][1]
                nets = pins[letter + "_DOUT"]
                for bit, net in enumerate(reversed(nets)):
                    values[net] = bits[bit]
            for flop in self.flops:
                pins = model.cells[flop][1]
                if "Q" in pins:
                    values[pins["Q"][0]] = state[flop]
            if frame == captures:
                break
            self._combinational(values)
            if frame == 0:
                # the reset pads act from the dead cycle on
                for flop in self.flops:
                    reset = values.get(model.cells[flop][1]["RESET_B"][0])
                    state[flop] = 0 if reset == 0 else (_merge(state[flop], 0) if reset is None else state[flop])
                for flop in self.flops:
                    pins = model.cells[flop][1]
                    if "Q" in pins:
                        values[pins["Q"][0]] = state[flop]
                self._combinational(values)
            strobe = {}
            for port in model.netlist.outputs:
                instance, cell, pins = model.pad_output[port]
                data = values.get(pins["c2p"][0])
                enable = values.get(pins["c2p_en"][0]) if "c2p_en" in pins else 1
                strobe[port] = "X" if enable != 1 or data is None else str(data)
            strobes.append(strobe)
            next_state = self._flops_at_edge(values, state)
            dout = self._macro_edge(values, memory, dout)
            state = next_state
        unload = {flop: state[flop] for flop in self.flops}
        return strobes, unload

    # At-speed bursts: test_mode 0, each tree on its own pad, resets from the synchronizers

    def _settle(self, pads, state, dout, exact):
        model = self.model
        values = {"1'b0": 0}
        for net, pad in model.pad_input.items():
            values[net] = pads.get(pad)
        for (name, letter), bits in dout.items():
            nets = model.cells[name][1][letter + "_DOUT"]
            for bit, net in enumerate(reversed(nets)):
                values[net] = bits[bit]
        for flop in self.flops:
            pins = model.cells[flop][1]
            if "Q" in pins:
                values[pins["Q"][0]] = state[flop]
        self._combinational(values, exact)
        return values

    def _settle_resets(self, pads, state, dout, exact):
        # RESET_B acts at once, and a cleared flop may drive another flop's reset
        for _ in range(8):
            values = self._settle(pads, state, dout, exact)
            changed = False
            for flop in self.flops:
                reset = values.get(self.model.cells[flop][1]["RESET_B"][0])
                if reset == 1:
                    continue
                cleared = 0 if reset == 0 else _merge(state[flop], 0)
                if cleared != state[flop]:
                    state[flop] = cleared
                    changed = True
            if not changed:
                return values
        raise ValueError("the flop resets do not settle")

    def simulate_burst(self, load, pi, edges, trace=None, exact=False):
        """Good machine through one burst of (core_clk pulse, sys_clk pulse) edges.

        Returns every flop's value after the last edge. trace, when given, gets
        the state after the test_mode fall and after each edge. With exact, a
        cell's output is known wherever its unknown inputs cannot change it (a
        mux with equal data inputs, for example), not only where the Liberty
        expression in three values says so."""
        model = self.model
        state = {flop: load.get(flop) for flop in self.flops}
        memory = {name: {} for name, cell, pins in self.macros}
        dout = {}
        # A clock pad read as data is unknown: sys_clk is still high at the
        # middle edges of an aligned burst.
        pads = dict(pi)
        pads.update({"test_mode": 0, "scan_en": 0, "core_rst_n": 1, "sys_rst_n": 1,
                     "core_clk": None, "sys_clk": None})

        # test_mode fall, with the synchronizers' second stage on RESET_B
        values = self._settle_resets(pads, state, dout, exact)
        if trace is not None:
            trace.append(dict(state))

        for core_pulse, sys_pulse in edges:
            pulses = {"core_clk": core_pulse, "sys_clk": sys_pulse}
            next_state = self._flops_at_edge(values, state, pulses)
            dout = self._macro_edge(values, memory, dout, pulses)
            state = next_state
            values = self._settle_resets(pads, state, dout, exact)
            if trace is not None:
                trace.append(dict(state))
        return dict(state)
