#!/usr/bin/env python3
# Fault simulation of the scan shift: chain test and the shift cycles of every pattern
import argparse
import collections
import heapq
import json
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_list  # noqa: E402
from fault_list import Access, Netlist, parse_function, read_library  # noqa: E402

CONST0, CONST1, NOT, AND, OR, XOR = range(6)
SHIFT_HIGH = ("scan_en", "test_mode", "core_rst_n", "sys_rst_n")


def fail(message):
    print(f"SHIFT FAULTS FAIL: {message}")
    sys.exit(1)


# Model of the netlist for the simulator

def program_of(tree, inputs):
    """Dual-rail operations of a function, inputs in registers 0..k-1, result in the last."""
    ops = []
    position = {pin: index for index, pin in enumerate(inputs)}

    def emit(code, a=0, b=0):
        ops.append((code, a, b))
        return len(inputs) + len(ops) - 1

    def build(node):
        kind = node[0]
        if kind == "pin":
            return position[node[1]]
        if kind == "const":
            return emit(CONST1 if node[1] else CONST0)
        if kind == "not":
            return emit(NOT, build(node[1]))
        code = {"and": AND, "or": OR, "xor": XOR}[kind]
        result = build(node[1])
        for term in node[2:]:
            result = emit(code, result, build(term))
        return result

    result = build(tree)
    if result < len(inputs) or not ops or len(inputs) + len(ops) - 1 != result:
        # a bare input or a reused register: copy it into a fresh register
        emit(AND, result, result)
    return ops


class Node:
    """A combinational node: a library cell or a clock gate's GCLK."""
    __slots__ = ("instance", "kind", "inputs", "pins", "output", "table", "type", "first_slot", "order")

    def __init__(self, instance, kind, pins, inputs, output, table):
        self.instance = instance
        self.kind = kind
        self.pins = pins
        self.inputs = inputs
        self.output = output
        self.table = table


class Model:
    def __init__(self, netlist, access):
        self.netlist = netlist
        self.access = access
        self.net_id = {}
        self.slots = []
        self.slot_of = {}
        self.nodes = []
        self.types = []
        self.type_of = {}
        self.flops = []
        self.flop_index = {}
        self.latches = []
        self.latch_index = {}
        self.gates = []
        self.gate_index = {}
        self._build()

    def net(self, name):
        if name not in self.net_id:
            self.net_id[name] = len(self.net_id)
        return self.net_id[name]

    def slot(self, instance, pin, net):
        key = (instance.name if instance else "", pin)
        self.slot_of[key] = len(self.slots)
        self.slots.append(self.net(net) if net is not None else self.net(f"<open {key}>"))
        return self.slot_of[key]

    def type_for(self, key, tree, inputs):
        if key not in self.type_of:
            self.type_of[key] = len(self.types)
            self.types.append((len(inputs), program_of(tree, inputs)))
        return self.type_of[key]

    def _build(self):
        netlist = self.netlist
        for instance in netlist.instances:
            cell = instance.cell
            if not cell.name.startswith("sg13g2_") or cell.kind in ("pad", "physical"):
                continue
            if cell.kind in ("comb", "tie"):
                output = cell.outputs[0]
                tree = parse_function(cell.functions[output])
                inputs = cell.inputs
                node = Node(instance, "cell", inputs, [instance.pins.get(pin) for pin in inputs],
                            instance.pins.get(output), cell.table[output])
                node.type = self.type_for(cell.name, tree, inputs)
                self.nodes.append(node)
            elif cell.kind == "flop":
                self.flop_index[instance.name] = len(self.flops)
                self.flops.append(instance)
            elif cell.kind == "latch":
                self.latch_index[instance.name] = len(self.latches)
                self.latches.append(instance)
            elif cell.kind == "gate":
                self.gate_index[instance.name] = len(self.gates)
                self.gates.append(instance)
                state = f"<enable {instance.name}>"
                tree = ("and", ("pin", "CLK"), ("pin", "ENABLE"))
                node = Node(instance, "gclk", ["CLK", "ENABLE"], [instance.pins.get("CLK"), state],
                            instance.pins.get("GCLK"), 0b1000)
                node.type = self.type_for("<gclk>", tree, ["CLK", "ENABLE"])
                self.nodes.append(node)
        self._order()
        for node in self.nodes:
            node.first_slot = len(self.slots)
            for pin, net in zip(node.pins, node.inputs):
                if node.kind == "gclk" and pin == "ENABLE":
                    self.slot(None, f"enable {node.instance.name}", net)
                else:
                    self.slot(node.instance, pin, net)
            if node.output:
                self.net(node.output)
        for flop in self.flops:
            for pin in ("D", "SCD", "SCE", "RESET_B"):
                self.slot(flop, pin, flop.pins.get(pin))
            self.slot(flop, "CLK", flop.pins.get("CLK"))
        for latch in self.latches:
            for pin in ("D", "GATE_N", "RESET_B"):
                self.slot(latch, pin, latch.pins.get(pin))
        for gate in self.gates:
            # the enable latch reads CLK through the slot of the GCLK node
            for pin in ("GATE", "SCE"):
                self.slot(gate, pin, gate.pins.get(pin))

    def _order(self):
        driver = {}
        for index, node in enumerate(self.nodes):
            if node.output:
                driver[node.output] = index
        waiting = []
        loads = collections.defaultdict(list)
        for index, node in enumerate(self.nodes):
            count = 0
            for net in node.inputs:
                if net in driver:
                    count += 1
                    loads[driver[net]].append(index)
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for load in loads[index]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(self.nodes):
            fail(f"combinational loop among {len(self.nodes) - len(order)} nodes")
        self.nodes = [self.nodes[index] for index in order]
        for position, node in enumerate(self.nodes):
            node.order = position
        self.node_of_net = {node.output: node for node in self.nodes if node.output}
        self.node_loads = collections.defaultdict(list)
        for node in self.nodes:
            for slot_position, net in enumerate(node.inputs):
                self.node_loads[net].append((node, slot_position))

    def cone(self, sources):
        """Nodes in the forward cone of some nets, in order."""
        seen = set()
        queue = list(sources)
        while queue:
            net = queue.pop()
            for node, _ in self.node_loads.get(net, []):
                if node.order not in seen:
                    seen.add(node.order)
                    if node.output:
                        queue.append(node.output)
        return sorted(seen)

    def write(self, path, chains):
        netlist = self.netlist
        access = self.access
        clock_net = access.clock_pads["core_clk"]
        self.pi_ports = [port for port in netlist.inputs if port != "core_clk"]
        self.pi_nets = [fault_list.pad_net(netlist, port)[0] for port in self.pi_ports]
        self.output_ports = list(netlist.outputs)
        outputs = []
        for port in self.output_ports:
            for instance in netlist.instances:
                if instance.cell.kind == "pad" and instance.pins.get("pad") == port:
                    outputs.append((port, instance.pins.get("c2p"), instance.pins.get("c2p_en")))
                    break
            else:
                fail(f"no pad on output {port}")
        gate_states = [f"<enable {gate.name}>" for gate in self.gates]
        clock_cone = self.cone([clock_net])
        state_cone = self.cone([latch.pins["Q"] for latch in self.latches] + gate_states)
        lines = [f"types {len(self.types)}"]
        for inputs, ops in self.types:
            lines.append(f"{inputs} {len(ops)} " + " ".join(f"{code} {a} {b}" for code, a, b in ops))
        lines.append(f"slots {len(self.slots)}")
        lines.append(" ".join(map(str, self.slots)))
        lines.append(f"combs {len(self.nodes)}")
        for node in self.nodes:
            output = self.net(node.output) if node.output else self.net(f"<open out {node.order}>")
            lines.append(f"{node.type} {output} {node.first_slot}")
        lines.append(f"flops {len(self.flops)}")
        for flop in self.flops:
            reset = self.slot_of[(flop.name, "RESET_B")] if flop.pins.get("RESET_B") else -1
            q = self.net(flop.pins["Q"]) if flop.pins.get("Q") else self.net(f"<open Q {flop.name}>")
            lines.append(f"{q} {self.slot_of[(flop.name, 'CLK')]} {self.slot_of[(flop.name, 'D')]} "
                         f"{self.slot_of[(flop.name, 'SCD')]} {self.slot_of[(flop.name, 'SCE')]} {reset}")
        launch = {}
        for chain in access.chains:
            previous = None
            for instance in chain["cells"]:
                if instance.cell.kind == "latch":
                    launch[instance.name] = self.flop_index[previous.name] if previous else -1
                else:
                    previous = instance
        lines.append(f"latches {len(self.latches)}")
        for latch in self.latches:
            lines.append(f"{self.net(latch.pins['Q'])} {self.slot_of[(latch.name, 'D')]} "
                         f"{self.slot_of[(latch.name, 'GATE_N')]} {self.slot_of[(latch.name, 'RESET_B')]} "
                         f"{launch.get(latch.name, -1)}")
        lines.append(f"gates {len(self.gates)}")
        for gate, state in zip(self.gates, gate_states):
            lines.append(f"{self.net(state)} {self.slot_of[(gate.name, 'CLK')]} "
                         f"{self.slot_of[(gate.name, 'GATE')]} {self.slot_of[(gate.name, 'SCE')]}")
        lines.append(f"clock_pad {self.net(clock_net)}")
        lines.append(f"pis {len(self.pi_ports)}")
        for port, net in zip(self.pi_ports, self.pi_nets):
            lines.append(f"{port} {self.net(net)}")
        lines.append(f"outputs {len(outputs)}")
        for port, data, enable in outputs:
            lines.append(f"{port} {self.net(data)} {self.net(enable) if enable else -1}")
        lines.append(f"chains {len(chains)}")
        for chain in chains:
            scan_in = self.pi_ports.index(chain["scan_in"])
            scan_out = self.output_ports.index(chain["scan_out"])
            lines.append(f"{chain['length']} {scan_in} {scan_out}")
            lines.append(" ".join(f"{self.flop_index[name]} {into} {out}" for name, into, out
                                  in zip(chain["flops"], chain["parity_in"], chain["parity_out"])))
        lines.append(f"clock_combs {len(clock_cone)}")
        lines.append(" ".join(map(str, clock_cone)))
        lines.append(f"state_combs {len(state_cone)}")
        lines.append(" ".join(map(str, state_cone)))
        lines.append("gate_flops")
        for members in gate_members(self).values():
            indices = sorted(self.flop_index[name] for name in members)
            lines.append(f"{len(indices)} " + " ".join(map(str, indices)))
        lines.append("end")
        with open(path, "w") as handle:
            handle.write(f"nets {len(self.net_id)}\n" + "\n".join(lines) + "\n")


# Effect of a fault on the shift, from a symbolic three-valued evaluation

def symbolic(table, values):
    """Output of a cell whose inputs are 0, 1, None (unknown) or a symbol (key, parity)."""
    free = [position for position, value in enumerate(values) if value not in (0, 1)]
    base = 0
    for position, value in enumerate(values):
        if value == 1:
            base |= 1 << position
    outputs = set()
    for assignment in range(1 << len(free)):
        combination = base
        for bit, position in enumerate(free):
            if assignment >> bit & 1:
                combination |= 1 << position
        outputs.add(table >> combination & 1)
        if len(outputs) == 2:
            break
    if len(outputs) == 1:
        return outputs.pop()
    depends = []
    for bit, position in enumerate(free):
        for assignment in range(1 << len(free)):
            if assignment >> bit & 1:
                continue
            combination = base
            for other, other_position in enumerate(free):
                if assignment >> other & 1:
                    combination |= 1 << other_position
            if (table >> combination & 1) != (table >> (combination | 1 << position) & 1):
                depends.append(position)
                break
    if len(depends) == 1 and isinstance(values[depends[0]], tuple):
        key, parity = values[depends[0]]
        return (key, parity ^ (table >> base & 1))
    return None


class ShiftAnalysis:
    """Shift-mode values of every net with the clock low and high, and the effect of one fault."""

    def __init__(self, model, chains):
        self.model = model
        self.netlist = model.netlist
        self.fixed = {}
        for port in self.netlist.inputs:
            if port != "core_clk":
                self.fixed[fault_list.pad_net(self.netlist, port)[0]] = 1 if port in SHIFT_HIGH else 0
        for chain in chains:
            self.fixed[fault_list.pad_net(self.netlist, chain["scan_in"])[0]] = (f"in {chain['chain']}", 0)
        self.clock_net = model.access.clock_pads["core_clk"]
        for index, flop in enumerate(model.flops):
            if flop.pins.get("Q"):
                self.fixed[flop.pins["Q"]] = (index, 0)
        for latch in model.latches:
            self.fixed[latch.pins["Q"]] = None
        low = self._evaluate(0, {})
        latches = {latch.pins["Q"]: self.latch_value(latch, low, {}) for latch in model.latches}
        self.good = [self._evaluate(0, latches), self._evaluate(1, latches)]

    def _evaluate(self, phase, latches):
        values = dict(self.fixed)
        values.update(latches)
        values[self.clock_net] = phase
        for node in self.model.nodes:
            values[node.output] = self.node_value(node, values, {})
        return values

    def latch_value(self, latch, values, forced):
        def pin(name):
            key = (latch.name, name)
            return forced[key] if key in forced else values.get(latch.pins.get(name))
        reset = pin("RESET_B")
        if reset == 0:
            return 0
        gate = pin("GATE_N")
        if gate == 0:
            value = pin("D")
            return value if reset == 1 or value == 0 else None
        if gate == 1:
            return (f"hold {latch.name}", 0)
        return None

    def node_value(self, node, values, forced):
        inputs = []
        for pin, net in zip(node.pins, node.inputs):
            key = (node.instance.name, pin)
            if key in forced:
                inputs.append(forced[key])
            elif node.kind == "gclk" and pin == "ENABLE":
                gate = node.instance
                enable = []
                for name in ("GATE", "SCE"):
                    pin_key = (gate.name, name)
                    enable.append(forced[pin_key] if pin_key in forced else values.get(gate.pins.get(name)))
                inputs.append(symbolic(0b1110, enable))
            else:
                inputs.append(values.get(net))
        return symbolic(node.table, inputs)

    def _propagate(self, good, values, forced, seeds, pinned):
        model = self.model
        view = _Overlay(good, values)
        queue = [node.order for node in seeds]
        heapq.heapify(queue)
        done = set()
        while queue:
            order = heapq.heappop(queue)
            if order in done:
                continue
            done.add(order)
            node = model.nodes[order]
            if not node.output or node.output == pinned:
                continue
            new = self.node_value(node, view, forced)
            if new != view.get(node.output):
                values[node.output] = new
                for load, _ in model.node_loads.get(node.output, []):
                    heapq.heappush(queue, load.order)

    def effect(self, instance, pin, stuck):
        """Shift pins the fault changes: (instance, pin) -> (good low, good high, faulty low, faulty high)."""
        model = self.model
        cell = instance.cell
        net = instance.pins.get(pin)
        forced = {}
        seeds = []
        pinned = None
        start = {}
        if cell.direction[pin] == "out":
            if net is None:
                return {}
            start[net] = stuck
            pinned = net
            seeds = [load for load, _ in model.node_loads.get(net, [])]
        else:
            forced[(instance.name, pin)] = stuck
            if cell.kind == "gate" and pin in ("GATE", "SCE", "CLK"):
                seeds = [model.node_of_net[instance.pins["GCLK"]]]
            elif cell.kind in ("comb", "tie") and instance.pins.get(cell.outputs[0]) in model.node_of_net:
                seeds = [model.node_of_net[instance.pins[cell.outputs[0]]]]
        phases = []
        latch_changes = {}
        for phase in (0, 1):
            good = self.good[phase]
            values = dict(start)
            values.update(latch_changes)
            self._propagate(good, values, forced, seeds + [load for q in latch_changes
                                                           for load, _ in model.node_loads.get(q, [])], pinned)
            if phase == 0:
                view = _Overlay(good, values)
                for latch in model.latches:
                    q = latch.pins["Q"]
                    if q == pinned:
                        continue
                    faulty = self.latch_value(latch, view, forced)
                    if faulty != good.get(q):
                        latch_changes[q] = faulty
                if latch_changes:
                    values.update(latch_changes)
                    self._propagate(good, values, forced,
                                    [load for q in latch_changes for load, _ in model.node_loads.get(q, [])], pinned)
            phases.append(values)

        touched = set()
        for values in phases:
            for name in values:
                for load, load_pin in self.netlist.loads.get(name, []):
                    touched.add((load, load_pin))
        if cell.direction[pin] == "in":
            touched.add((instance, pin))
        changes = {}
        for load, load_pin in touched:
            kind = load.cell.kind
            if not ((kind == "flop" and load_pin in ("CLK", "SCE", "SCD", "RESET_B"))
                    or (kind == "gate" and load_pin == "SCE") or kind == "pad"):
                continue
            key = (load.name, load_pin)
            load_net = load.pins.get(load_pin)
            record = []
            for phase in (0, 1):
                record.append(self.good[phase].get(load_net))
            for phase in (0, 1):
                record.append(forced[key] if key in forced else _Overlay(self.good[phase], phases[phase]).get(load_net))
            if record[:2] != record[2:]:
                changes[(load, load_pin)] = tuple(record)
        return changes


class _Overlay:
    """Faulty values over the good ones without copying them."""

    def __init__(self, base, changes):
        self.base = base
        self.changes = changes

    def get(self, key, default=None):
        if key in self.changes:
            return self.changes[key]
        return self.base.get(key, default)


# Fault classes in the shift

def classify(analysis, model, instance, pin, stuck, same_d_scd, gate_flops):
    """('none', reason) | ('points', points) | ('engine', always, flops, gates) | ('redundant', reason)."""
    changes = analysis.effect(instance, pin, stuck)
    if not changes:
        net = instance.pins.get(pin)
        if net is None:
            return ("none", "pin unconnected")
        held = analysis.good[0].get(net)
        if held == stuck and analysis.good[1].get(net) == stuck:
            return ("none", f"holds {stuck} in shift already")
        return ("none", "changes no shift pin")
    points = []
    flops = []
    gates = []
    dynamic = []
    for (load, load_pin), (good_low, good_high, low, high) in changes.items():
        kind = load.cell.kind
        if kind == "gate":
            if low == 0:
                gates.append(model.gate_index[load.name])
            else:
                dynamic.append(f"{load.name}/{load_pin}")
            continue
        if kind == "pad":
            port = load.pins.get("pad")
            if port not in analysis.scan_outs:
                continue
            chain = analysis.scan_outs[port]
            if load_pin == "c2p" and low in (0, 1):
                points.append((chain, 2 * (analysis.lengths[chain] + 1), low))
            else:
                dynamic.append(f"{port} {load_pin}")
            continue
        place = analysis.position.get(load.name)
        if place is None:
            continue
        chain, position = place
        if load_pin == "CLK":
            if low in (0, 1) and high in (0, 1):
                points.append((chain, 2 * position + 1, None))
            elif any(load.name in gate_flops[gate] for gate in gates):
                continue
            else:
                dynamic.append(f"{load.name}/CLK")
        elif load_pin == "SCE":
            if low == 0:
                flops.append(model.flop_index[load.name])
            else:
                dynamic.append(f"{load.name}/SCE")
        elif load_pin == "SCD":
            if low in (0, 1):
                points.append((chain, 2 * position, low))
            elif isinstance(low, tuple) and str(low[0]).startswith("hold "):
                points.append((chain, 2 * position, None))
            else:
                dynamic.append(f"{load.name}/SCD")
        elif load_pin == "RESET_B":
            if low == 0:
                points.append((chain, 2 * position + 1, 0))
            else:
                dynamic.append(f"{load.name}/RESET_B")
    # clocks lost below a gate whose enable now follows GATE come with that gate
    dynamic = [item for item in dynamic if not (item.endswith("/CLK") and any(
        item[:-4] in gate_flops[gate] for gate in gates))]
    if dynamic or (points and (flops or gates)):
        return ("engine", True, flops, gates)
    if flops or gates:
        if not gates and all(model.flops[index].name in same_d_scd for index in flops):
            return ("redundant", "D and SCD carry one signal, so SCE changes nothing")
        return ("engine", False, flops, gates)
    if points:
        return ("points", points)
    return ("none", "changes no strobed shift pin")


def chain_test_verdict(points, pad_values, chain_q, chains):
    """The chain test unloads every chain through its last changed point: detected if that
    point's value (or the unknown constant of a frozen cell) disagrees with a strobe."""
    last = {}
    for chain, order, value in points:
        if chain not in last or order > last[chain][0]:
            last[chain] = (order, value)
    for chain, (order, value) in sorted(last.items()):
        strobes = pad_values[chain]
        if value is None:
            if len(set(strobes)) == 2:
                return True, chain
            continue
        length = chains[chain]["length"]
        if order == 2 * (length + 1):
            pad = value
        else:
            position = min(order // 2, length) - 1
            pad = value ^ chains[chain]["parity_out"][position]
        if any(bit != pad for bit in strobes):
            return True, chain
    return False, None


# Test program

def scan_in_bits(load, parity_in, length):
    """Scan-in pad values for the shift edges that leave load in the chain."""
    bits = ["0"] * length
    count = len(load)
    for position, value in enumerate(load):
        edge = length - position
        if value in "01":
            bits[edge - 1] = str(int(value) ^ parity_in[position])
        else:
            bits[edge - 1] = "X"
    if count > length:
        fail("a chain is longer than the shift")
    return "".join(bits)


def shift_length(chains):
    """Shift cycles of a load: the longest chain's length."""
    return max(chain["length"] for chain in chains)


def build_program(path, model, chains, patterns, chain_test, shift_pi):
    outputs = model.output_ports
    shifts = shift_length(chains)
    lines = [f"length {shifts}", "shift_pi " + "".join(shift_pi)]
    lines.append("chain_test")
    for chain, load in zip(chains, chain_test):
        lines.append(scan_in_bits(load, chain["parity_in"], shifts) + " " + load)
    lines.append(f"patterns {len(patterns)}")
    for pattern in patterns:
        pi = []
        for port in model.pi_ports:
            if port == "scan_en":
                pi.append("0")
            elif port == "test_mode":
                pi.append("1")
            elif port in pattern["pi"]:
                pi.append(str(pattern["pi"][port]))
            else:
                pi.append("X")
        lines.append(f"pattern {pattern['captures']} {''.join(pi)}")
        for strobe in pattern["po"]:
            lines.append("".join(str(strobe.get(port, "X")) for port in outputs))
        for bits in pattern["unload"]:
            lines.append(bits)
        for chain, load in zip(chains, pattern["load"]):
            lines.append(scan_in_bits(load, chain["parity_in"], shifts))
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def random_patterns(chains, count, seed, inputs, outputs):
    generator = random.Random(seed)
    patterns = []
    for _ in range(count):
        patterns.append({
            "route": "random", "captures": 1,
            "load": ["".join(generator.choice("01") for _ in range(chain["length"])) for chain in chains],
            "pi": {port: int(port in SHIFT_HIGH) for port in inputs},
            "po": [{port: "?" for port in outputs}],
            "unload": ["?" * chain["length"] for chain in chains]})
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=fault_list.NETLIST)
    parser.add_argument("--faults", default="build/faults/faults.tsv")
    parser.add_argument("--access", default="build/faults/access.json")
    parser.add_argument("--patterns", default="build/atpg/patterns.json")
    parser.add_argument("--random", type=int, default=16, help="random loads while no pattern file exists")
    parser.add_argument("--seed", type=int, default=2101)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tries", type=int, default=4, help="departures simulated per fault before it is given up")
    parser.add_argument("--engine", default="build/faults/shift_faults")
    parser.add_argument("--out", default="build/faults")
    parser.add_argument("--check-patterns", action="store_true",
                        help="only compare the pattern file's expected values with the good machine here")
    parser.add_argument("--flip-unload", action="store_true",
                        help="flip the first known unload bit of the first pattern (bad input of --check-patterns)")
    parser.add_argument("--sample-sce", type=int, default=0,
                        help="only run this many flop SCE faults on the chain test, which must not detect them")
    parser.add_argument("--sample-stuck", type=int, default=1, help="stuck value of that sample (0 is its bad input)")
    args = parser.parse_args()
    started = time.time()
    if args.sample_sce and args.check_patterns:
        fail("--sample-sce and --check-patterns are separate runs")

    library = read_library(fault_list.default_libraries(args.netlist))
    netlist = Netlist(args.netlist, library)
    access = Access(netlist)
    with open(args.access) as handle:
        access_data = json.load(handle)
    chains = access_data["chains"]
    same_d_scd = set(access_data["same_d_scd"])
    faults = read_faults(args.faults, netlist)
    model = Model(netlist, access)
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "shift_check" if args.check_patterns else "shift_sample" if args.sample_sce
                        else "shift_work")
    os.makedirs(work, exist_ok=True)
    model.write(os.path.join(work, "model.txt"), chains)

    # the program: the chain test, then the patterns (or random loads until they exist)
    chain_test = [("0011" * (chain["length"] // 4 + 1))[:chain["length"]] for chain in chains]
    source = "random"
    if os.path.exists(args.patterns):
        with open(args.patterns) as handle:
            pattern_file = json.load(handle)
        if pattern_file.get("chains") and [list(c) for c in pattern_file["chains"]] != [c["flops"] for c in chains]:
            fail(f"{args.patterns} lists other chains than the netlist")
        chain_test = pattern_file["chain_test"]["load"]
        patterns = pattern_file["patterns"]
        source = args.patterns
    else:
        patterns = random_patterns(chains, args.random, args.seed, model.pi_ports, model.output_ports)
    if args.flip_unload:
        flip_first_unload(patterns)
    if args.sample_sce:
        patterns = []
        source = "none, chain test alone"
    shift_pi = ["1" if port in SHIFT_HIGH else "0" for port in model.pi_ports]
    build_program(os.path.join(work, "program.txt"), model, chains, patterns, chain_test, shift_pi)
    if args.check_patterns:
        check_patterns(args, work, source, len(patterns))
        return
    if args.sample_sce:
        sample_sce(args, work, faults, netlist, model)
        return

    # shift effect of every fault
    analysis = ShiftAnalysis(model, chains)
    analysis.scan_outs = {chain["scan_out"]: number for number, chain in enumerate(chains)}
    analysis.lengths = [chain["length"] for chain in chains]
    analysis.position = {}
    for number, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            analysis.position[name] = (number, position + 1)
    gate_flops = gate_members(model)
    cone = shift_cone(model)
    pad_values = []
    for chain, load in zip(chains, chain_test):
        pad_values.append([int(bit) ^ parity for bit, parity in zip(load, chain["parity_out"]) if bit in "01"])

    rings = ring_table(model, chains, analysis.position)

    def flop_place(index):
        return analysis.position.get(model.flops[index].name, (-1, 0))

    strobes = [("chain", "chain", chain_test)] + [
        ("shift", str(index), pattern["unload"]) for index, pattern in enumerate(patterns)]
    rows = {}
    engine_faults = []
    counts = collections.Counter()
    for fault in faults:
        instance = netlist.by_name[fault["instance"]]
        if (instance.name, fault["pin"]) not in cone:
            rows[fault["id"]] = ("not_detected", "-", "-", "no path to a shift pin")
            counts["no path"] += 1
            continue
        verdict = classify(analysis, model, instance, fault["pin"], fault["stuck"], same_d_scd, gate_flops)
        if verdict[0] == "none":
            rows[fault["id"]] = ("not_detected", "-", "-", verdict[1])
            counts["no effect"] += 1
        elif verdict[0] == "redundant":
            rows[fault["id"]] = ("not_detected", "-", "-", verdict[1])
            counts["redundant"] += 1
        elif verdict[0] == "points":
            found, _ = chain_test_verdict(verdict[1], pad_values, chain_test, chains)
            if found:
                rows[fault["id"]] = ("shift_detected", "chain", "chain", "-")
                counts["chain test, analytic"] += 1
            else:
                rows[fault["id"]] = ("not_detected", "-", "-", "chain test strobes agree with the stuck value")
                counts["chain test misses"] += 1
        else:
            _, always, flops, gates = verdict
            found = None if always else ring_verdict(rings, flops, gates, strobes, flop_place)
            if found:
                rows[fault["id"]] = ("shift_detected",) + found + ("-",)
                counts[f"ring, detected by {'the chain test' if found[0] == 'chain' else 'pattern shifts'}"] += 1
            else:
                engine_faults.append((fault, always, flops, gates))
    print(f"{time.time() - started:.1f} s  {len(faults)} faults: " + ", ".join(
        f"{name} {count}" for name, count in sorted(counts.items())) + f", simulated {len(engine_faults)}")

    # the simulator for the faults whose effect depends on the shifting state
    with open(os.path.join(work, "faults.txt"), "w") as handle:
        for fault, always, flops, gates in engine_faults:
            instance = netlist.by_name[fault["instance"]]
            kind, index = site_index(model, instance, fault["pin"])
            sources = [f"f{f}" for f in flops] + [f"g{g}" for g in gates]
            handle.write(f"{fault['id']} {kind} {index} {fault['stuck']} {int(always)} {' '.join(sources)}\n")
    results_path = os.path.join(work, "results.txt")
    command = [args.engine, os.path.join(work, "model.txt"), os.path.join(work, "program.txt"),
               os.path.join(work, "faults.txt"), results_path, str(args.threads), str(args.tries)]
    engine_started = time.time()
    run_engine(command)
    engine_seconds = time.time() - engine_started
    reasons = {"never": "never surely departs from the good machine in shift",
               "unseen": "departs, but no compared strobe shows it",
               "dropped": f"departs {args.tries} times, but no compared strobe shows it"}
    mismatches = None
    with open(results_path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "mismatches":
                mismatches = (int(words[1]), int(words[3]))
                continue
            fault_id, state, route, pattern = int(words[0]), words[1], words[2], words[3]
            if state == "detected":
                rows[fault_id] = ("shift_detected", route, "chain" if route == "chain" else pattern, "-")
                counts[f"simulated, detected by {'the chain test' if route == 'chain' else 'pattern shifts'}"] += 1
            else:
                rows[fault_id] = ("not_detected", "-", "-", reasons[state])
                counts[f"simulated, {reasons[state]}"] += 1
    if mismatches is None:
        fail("the shift simulator wrote no summary line")
    missing = [fault["id"] for fault in faults if fault["id"] not in rows]
    if missing:
        fail(f"{len(missing)} faults without a result, e.g. {missing[:3]}")

    with open(os.path.join(args.out, "shift_detections.tsv"), "w") as handle:
        handle.write("id\tclass\troute\tpattern\treason\n")
        for fault in faults:
            handle.write(f"{fault['id']}\t" + "\t".join(rows[fault["id"]]) + "\n")

    site_rows = collections.Counter((fault["site"], rows[fault["id"]][0], rows[fault["id"]][1]) for fault in faults)
    summary = [f"program: chain test and {len(patterns)} patterns ({source}), {shift_length(chains)} shifts each",
               f"faults: {len(faults)}, simulated {len(engine_faults)} in {engine_seconds:.1f} s, "
               f"total {time.time() - started:.1f} s, threads {args.threads}",
               f"pattern expectations against the good machine here: {mismatches[0]} disagree, "
               f"{mismatches[1]} known there and unknown here"]
    for name, count in sorted(counts.items()):
        summary.append(f"{name:<58} {count:>8}")
    summary.append("by site: class and route")
    for (site, fault_class, route), count in sorted(site_rows.items()):
        summary.append(f"  {site:<12} {fault_class:<15} {route:<6} {count:>8}")
    with open(os.path.join(args.out, "shift_summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if mismatches[0]:
        fail(f"{mismatches[0]} expected values of the pattern file disagree with the good machine")


def ring_table(model, chains, position):
    """Flops whose D is a buffered copy of their own Q or of a flop after them in their chain:
    taking D in shift, they close a ring of that length, which then feeds the rest of the chain."""
    memo = {}
    rings = {}
    flat = all(not any(chain["parity_in"]) and not any(chain["parity_out"]) for chain in chains)
    if not flat:
        return rings
    for index, flop in enumerate(model.flops):
        if flop.name not in position:
            continue
        source, parity = fault_list.canonical(model.netlist, flop.pins.get("D"), memo)
        driver = model.netlist.drivers.get(source)
        if not driver or driver[0].cell.kind != "flop" or driver[0].name not in position:
            continue
        chain, place = position[flop.name]
        other_chain, other_place = position[driver[0].name]
        if other_chain == chain and other_place >= place:
            rings[index] = (chain, place, other_place - place + 1, parity)
    return rings


def ring_verdict(rings, flops, gates, strobes, position_of):
    """A ring of length L with inversion p puts out a stream with s(t + L) = s(t) xor p, whatever it
    holds. Every unload strobe of a chain position up to the ring's end shows that stream, so the
    fault shows wherever two compared expected bits L strobes apart break the rule."""
    if gates:
        return None
    # the last flop taking D in a chain decides what its unload shows
    last_flop = {}
    for index in flops:
        chain, place = position_of(index)
        if chain not in last_flop or place > last_flop[chain][0]:
            last_flop[chain] = (place, index)
    last = {}
    for chain, (place, index) in last_flop.items():
        if index in rings:
            _, _, length, parity = rings[index]
            last[chain] = (place, length, parity)
    if not last:
        return None
    for route, pattern, unloads in strobes:
        for chain, (place, length, parity) in last.items():
            bits = unloads[chain]
            end = place + length - 1
            # strobes of positions end down to 1, in unload order
            stream = bits[:end][::-1]
            for t in range(len(stream) - length):
                first, second = stream[t], stream[t + length]
                if first in "01" and second in "01" and (int(first) ^ parity) != int(second):
                    return (route, pattern)
    return None


def run_engine(command):
    sys.stdout.flush()
    completed = subprocess.run(command)
    if completed.returncode != 0:
        fail(f"the shift simulator stopped with code {completed.returncode}")


def engine_summary(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "mismatches":
                return int(words[1]), int(words[3])
    fail(f"{path} has no summary line")


def flip_first_unload(patterns):
    for chain, bits in enumerate(patterns[0]["unload"]):
        for position, bit in enumerate(bits):
            if bit in "01":
                patterns[0]["unload"][chain] = bits[:position] + "10"[int(bit)] + bits[position + 1:]
                return
    fail("the first pattern has no known unload bit to flip")


def check_patterns(args, work, source, count):
    """Every expected value of the pattern file that is known here must agree."""
    faults_path = os.path.join(work, "no_faults.txt")
    open(faults_path, "w").close()
    results_path = os.path.join(work, "check_results.txt")
    run_engine([args.engine, os.path.join(work, "model.txt"), os.path.join(work, "program.txt"),
                faults_path, results_path, str(args.threads)])
    disagree, unknown = engine_summary(results_path)
    text = (f"{count} patterns ({source}): {disagree} expected values disagree with the good machine here, "
            f"{unknown} are known there and unknown here")
    if disagree:
        fail(text)
    print(f"PATTERN EXPECTATIONS PASS: {text}")


def sample_sce(args, work, faults, netlist, model):
    """SCE faults of scan flops run on the chain test alone; stuck-at-1 must never show."""
    pool = [fault for fault in faults if fault["pin"] == "SCE" and fault["stuck"] == args.sample_stuck
            and netlist.by_name[fault["instance"]].cell.kind == "flop"
            and not fault["instance"].startswith("spare_")]
    sample = random.Random(args.seed).sample(pool, min(args.sample_sce, len(pool)))
    faults_path = os.path.join(work, "sample_faults.txt")
    with open(faults_path, "w") as handle:
        for fault in sample:
            kind, index = site_index(model, netlist.by_name[fault["instance"]], "SCE")
            handle.write(f"{fault['id']} {kind} {index} {fault['stuck']} 1\n")
    results_path = os.path.join(work, "sample_results.txt")
    run_engine([args.engine, os.path.join(work, "model.txt"), os.path.join(work, "program.txt"),
                faults_path, results_path, str(args.threads)])
    seen = []
    with open(results_path) as handle:
        for line in handle:
            words = line.split()
            if words[0] != "mismatches" and words[1] == "detected":
                seen.append(int(words[0]))
    text = f"{len(sample)} SCE stuck-at-{args.sample_stuck} faults (seed {args.seed}) on the chain test: {len(seen)} detected"
    if seen:
        fail(f"{text}, e.g. fault {seen[0]}")
    print(f"SCE SAMPLE PASS: {text}")


def read_faults(path, netlist):
    faults = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["id", "instance", "cell", "pin", "direction", "stuck", "unit", "site"]:
            fail(f"{path} has an unexpected header")
        for number, line in enumerate(handle):
            words = line.rstrip("\n").split("\t")
            if len(words) != 8 or int(words[0]) != number:
                fail(f"{path} line {number + 2} is not a fault row")
            if words[1] not in netlist.by_name:
                fail(f"{path} names {words[1]}, which is not in the netlist")
            faults.append({"id": number, "instance": words[1], "pin": words[3], "stuck": int(words[5]),
                           "unit": words[6], "site": words[7]})
    return faults


def site_index(model, instance, pin):
    """Simulator site of a fault: (0, input slot) or (1, net)."""
    cell = instance.cell
    if cell.direction[pin] == "out":
        net = instance.pins.get(pin)
        if net is None or net not in model.net_id:
            fail(f"{instance.name}/{pin} has no net in the simulator model")
        return 1, model.net_id[net]
    return 0, model.slot_of[(instance.name, pin)]


def gate_members(model):
    """Flops clocked through each clock gate."""
    members = {}
    for index, gate in enumerate(model.gates):
        found = set()
        queue = [gate.pins.get("GCLK")]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in model.netlist.loads.get(net, []):
                if load.cell.kind == "flop" and pin == "CLK":
                    found.add(load.name)
                elif load.cell.kind == "comb":
                    queue.extend(load.pins.get(output) for output in load.cell.outputs)
        members[index] = found
    return members


def shift_cone(model):
    """Pins from which a shift pin can be reached through combinational cells."""
    netlist = model.netlist
    targets = set()
    pins = set()
    for instance in netlist.instances:
        kind = instance.cell.kind
        if kind == "flop":
            names = ("CLK", "SCE", "SCD", "RESET_B", "Q")
        elif kind == "latch":
            names = ("D", "GATE_N", "RESET_B", "Q")
        elif kind == "gate":
            names = ("CLK", "SCE", "GATE", "GCLK")
        elif kind == "pad" and instance.pins.get("pad", "").startswith("out_data["):
            names = ("c2p", "c2p_en")
        else:
            continue
        for name in names:
            if name in instance.pins:
                pins.add((instance.name, name))
                # a gate's enable only matters in shift through its own SCE fault
                if instance.cell.direction.get(name) == "in" and name != "GATE":
                    targets.add(instance.pins[name])
    seen = set()
    queue = list(targets)
    while queue:
        net = queue.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if not driver:
            continue
        instance, pin = driver
        pins.add((instance.name, pin))
        if instance.cell.kind in ("comb", "tie"):
            for input_pin in instance.cell.inputs:
                pins.add((instance.name, input_pin))
                queue.append(instance.pins.get(input_pin))
        elif instance.cell.kind == "gate":
            queue.append(instance.pins.get("CLK"))
            queue.append(instance.pins.get("SCE"))
        elif instance.cell.kind == "latch":
            queue.extend(instance.pins.get(name) for name in ("D", "GATE_N", "RESET_B"))
    for instance in netlist.instances:
        if instance.cell.kind in ("comb", "tie") and instance.pins.get(instance.cell.outputs[0]) in seen:
            for name in instance.cell.pins:
                pins.add((instance.name, name))
    return pins


if __name__ == "__main__":
    main()
