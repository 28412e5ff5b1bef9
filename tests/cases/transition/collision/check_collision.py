#!/usr/bin/env python3
# Two-port collisions on the hand netlist beside this file, in the generator's circuits and the reference
#   python3 tests/cases/transition/collision/check_collision.py [--atpg FOLDER_OF_MODEL_PY]
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Edge 0 of every case: port A writes {1, 0} to word 1 and port B writes {0, 1}
# to word 0. The data flops toggle, so at edge 1 A writes {0, 1} and B {1, 0}.
# DOUT after edge 1 reaches the out flops at edge 2 and holds to the unload.
FIRST_EDGE = {"a_write0": 1, "a_addr0": 1, "a_data": 1, "b_write0": 1, "b_addr0": 0, "b_data": 0}
CASES = [
    ("A reads the word that B writes", {"a_read1": 1, "a_addr1": 0, "b_write1": 1, "b_addr1": 0},
     {"a_out1": "X", "a_out0": "X"}),
    ("A reads while B writes the other word", {"a_read1": 1, "a_addr1": 0, "b_write1": 1, "b_addr1": 1},
     {"a_out1": "0", "a_out0": "1"}),
    ("A and B read the same word", {"a_read1": 1, "a_addr1": 0, "b_read1": 1, "b_addr1": 0},
     {"a_out1": "0", "a_out0": "1", "b_out1": "0", "b_out0": "1"}),
    ("B reads the word that A writes", {"a_write1": 1, "a_addr1": 1, "b_read1": 1, "b_addr1": 1},
     {"b_out1": "X", "b_out0": "X"}),
    ("B reads while A writes the other word", {"a_write1": 1, "a_addr1": 0, "b_read1": 1, "b_addr1": 1},
     {"b_out1": "1", "b_out0": "0"}),
    ("A writes through the word that B writes", {"a_write1": 1, "a_read1": 1, "a_addr1": 1, "b_write1": 1,
                                                 "b_addr1": 1},
     {"a_out1": "X", "a_out0": "X"}),
    ("A writes through while B is idle", {"a_write1": 1, "a_read1": 1, "a_addr1": 1},
     {"a_out1": "0", "a_out0": "1"}),
]
ALIGNED = [(1, 1), (1, 0), (1, 0), (1, 1)]
PADS = {"core_rst_n": 1, "sys_rst_n": 1, "din": 0}


def text(value):
    return "X" if value is None else str(value)


def evaluate(model, circuit, inputs):
    """Good values of a compiled circuit in three values, as the fault simulator takes them."""
    order = model.levelize(circuit)[0]
    values = [None] * len(circuit.op)
    named = {node: inputs.get(name) for name, node in circuit.inputs}
    for node in order:
        op = circuit.op[node]
        fanin = [values[source] for source in circuit.fanin[node]]
        if op in (model.CONST0, model.CONST1):
            value = 1 if op == model.CONST1 else 0
        elif op == model.CONSTX:
            value = None
        elif op == model.INPUT:
            value = named[node]
        elif op == model.BUF:
            value = fanin[0]
        elif op == model.NOT:
            value = None if fanin[0] is None else 1 - fanin[0]
        elif op in (model.AND, model.NAND):
            value = 0 if 0 in fanin else (None if None in fanin else 1)
            if op == model.NAND and value is not None:
                value = 1 - value
        elif op in (model.OR, model.NOR):
            value = 1 if 1 in fanin else (None if None in fanin else 0)
            if op == model.NOR and value is not None:
                value = 1 - value
        elif op in (model.XOR, model.XNOR):
            value = None if None in fanin else sum(fanin) % 2
            if op == model.XNOR and value is not None:
                value = 1 - value
        else:
            select, low, high = fanin
            value = low if select == 0 else high if select == 1 else (low if low == high else None)
        values[node] = value
    return values


def circuit_unload(model, netlist_model, circuit, load, pads):
    inputs = {"P" + port: value for port, value in pads.items()}
    for chain, flops in enumerate(netlist_model.chains):
        for position, flop in enumerate(flops):
            inputs["L%d.%d" % (chain, position)] = load[flop]
    values = evaluate(model, circuit, inputs)
    unload = {}
    for node, guard, label in circuit.observe:
        if label.startswith("U"):
            chain, position = map(int, label[1:].split("."))
            unload[netlist_model.chains[chain][position]] = values[node]
    return unload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--atpg", default=os.path.join(HERE, "..", "..", "..", "..", "atpg"),
                        help="folder of the model.py under test")
    args = parser.parse_args()
    sys.path.insert(0, os.path.abspath(args.atpg))
    import model

    netlist_model = model.Model(os.path.join(HERE, "netlist.v"), os.path.join(HERE, "chains.csv"))
    reference = model.Reference(netlist_model)
    flops = [flop for chain in netlist_model.chains for flop in chain]
    kinds = {
        "capture": (netlist_model.build(frames=len(ALIGNED)),
                    lambda load: reference.simulate(load, PADS, len(ALIGNED))[1]),
        "aligned burst": (netlist_model.build_burst(ALIGNED),
                          lambda load: reference.simulate_burst(load, PADS, ALIGNED)),
    }

    wrong = 0
    for title, edge_one, expected in CASES:
        load = {flop: 0 for flop in flops}
        for flop in flops:
            if "stage1_n" in flop or "stage2_n" in flop:
                load[flop] = 1
        load.update(FIRST_EDGE)
        load.update(edge_one)
        for kind, (circuit, simulate) in kinds.items():
            from_circuit = circuit_unload(model, netlist_model, circuit, load, PADS)
            from_reference = simulate(load)
            problems = []
            for flop, value in sorted(expected.items()):
                for source, unload in (("circuit", from_circuit), ("reference", from_reference)):
                    if text(unload[flop]) != value:
                        problems.append("%s %s %s, expected %s" % (source, flop, text(unload[flop]), value))
            for flop in flops:
                if text(from_circuit[flop]) != text(from_reference[flop]):
                    problems.append("%s: circuit %s, reference %s" % (flop, text(from_circuit[flop]),
                                                                      text(from_reference[flop])))
            shown = " ".join("%s %s" % (flop, text(from_circuit[flop])) for flop in sorted(expected))
            print("%s %s, %s: %s" % ("WRONG" if problems else "ok   ", kind, title,
                                     "; ".join(problems) if problems else shown))
            wrong += bool(problems)
    if wrong:
        print("COLLISION CASES FAIL: %d of %d" % (wrong, len(CASES) * len(kinds)))
        return 1
    print("COLLISION CASES PASS: %d" % (len(CASES) * len(kinds)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
