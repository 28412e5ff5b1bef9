# Satisfiability search for one stuck-at fault in the unrolled capture window
from pysat.solvers import Solver

from model import (AND, BUF, CONST0, CONST1, CONSTX, INPUT, MUX, NAND, NOR, NOT, OR, XNOR, XOR)

SOLVER = "cadical153"


class Encoder:
    def __init__(self):
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])

    def new(self):
        self.count += 1
        return self.count

    def define_and(self, literals):
        literals = [lit for lit in literals if lit != self.true]
        if any(lit == -self.true for lit in literals):
            return -self.true
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for lit in literals:
            self.clauses.append([-out, lit])
        self.clauses.append([out] + [-lit for lit in literals])
        return out

    def define_or(self, literals):
        return -self.define_and([-lit for lit in literals])

    def define_xor(self, a, b):
        if abs(a) == self.true:
            return -b if a == self.true else b
        if abs(b) == self.true:
            return -a if b == self.true else a
        out = self.new()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def define_mux(self, s, a, b):
        if s == self.true:
            return b
        if s == -self.true:
            return a
        if a == b:
            return a
        out = self.new()
        self.clauses += [[s, -a, out], [s, a, -out], [-s, -b, out], [-s, b, -out], [-a, -b, out], [a, b, -out]]
        return out


def encode_node(enc, op, values, dual):
    """values: list of (one, zero) literal pairs of the fanins; returns the node's pair."""
    true = enc.true
    if op == CONST0:
        return (-true, true)
    if op == CONST1:
        return (true, -true)
    if op == CONSTX:
        return (-true, -true)
    if op == BUF:
        return values[0]
    if op == NOT:
        return (values[0][1], values[0][0])
    if not dual:
        ones = [v[0] for v in values]
        if op in (AND, NAND):
            lit = enc.define_and(ones)
            return (lit, -lit) if op == AND else (-lit, lit)
        if op in (OR, NOR):
            lit = enc.define_or(ones)
            return (lit, -lit) if op == OR else (-lit, lit)
        if op in (XOR, XNOR):
            lit = ones[0]
            for other in ones[1:]:
                lit = enc.define_xor(lit, other)
            return (lit, -lit) if op == XOR else (-lit, lit)
        if op == MUX:
            lit = enc.define_mux(ones[0], ones[1], ones[2])
            return (lit, -lit)
        raise ValueError(op)
    if op in (AND, NAND):
        pair = (enc.define_and([v[0] for v in values]), enc.define_or([v[1] for v in values]))
        return pair if op == AND else (pair[1], pair[0])
    if op in (OR, NOR):
        pair = (enc.define_or([v[0] for v in values]), enc.define_and([v[1] for v in values]))
        return pair if op == OR else (pair[1], pair[0])
    if op in (XOR, XNOR):
        one, zero = values[0]
        for other_one, other_zero in values[1:]:
            one, zero = (enc.define_or([enc.define_and([one, other_zero]), enc.define_and([zero, other_one])]),
                         enc.define_or([enc.define_and([one, other_one]), enc.define_and([zero, other_zero])]))
        return (one, zero) if op == XOR else (zero, one)
    if op == MUX:
        (s1, s0), (a1, a0), (b1, b0) = values
        one = enc.define_or([enc.define_and([s0, a1]), enc.define_and([s1, b1]), enc.define_and([a1, b1])])
        zero = enc.define_or([enc.define_and([s0, a0]), enc.define_and([s1, b0]), enc.define_and([a0, b0])])
        return (one, zero)
    raise ValueError(op)


class Searcher:
    """Search on one compiled circuit (op, fanin lists) with levels and readers."""

    def __init__(self, circuit, level, readers, constraints=(), max_nodes=400000):
        self.op = circuit.op
        self.fanin = circuit.fanin
        self.level = level
        self.readers = readers
        self.observe = {}
        for index, (node, guard, label) in enumerate(circuit.observe):
            self.observe.setdefault(node, []).append(guard)
        self.input_index = {node: index for index, (name, node) in enumerate(circuit.inputs)}
        self.constraints = list(constraints)
        self.max_nodes = max_nodes
        # nodes whose good value can be unknown
        count = len(self.op)
        order = sorted(range(count), key=lambda node: level[node])
        self.unknown = bytearray(count)
        for node in order:
            if self.op[node] == CONSTX:
                self.unknown[node] = 1
            elif self.op[node] not in (CONST0, CONST1, INPUT):
                for source in self.fanin[node]:
                    if self.unknown[source]:
                        self.unknown[node] = 1
                        break

    def fanout_cone(self, sites):
        cone = set()
        stack = [node for node, slot in sites]
        while stack:
            node = stack.pop()
            if node in cone:
                continue
            cone.add(node)
            stack.extend(self.readers[node])
        return cone

    def fanin_closure(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            stack.extend(self.fanin[node])
        return seen

    def target(self, sites, stuck, budget, want_cube=True, max_nodes=None):
        """Returns ("sat", cube, values) | ("unsat", None, None) | ("abort", reason, None)."""
        max_nodes = max_nodes or self.max_nodes
        cone = self.fanout_cone(sites)
        observed = [node for node in cone if node in self.observe]
        if not observed:
            return ("unsat", None, None)
        roots = set(cone)
        guards = []
        for node in observed:
            for guard in self.observe[node]:
                if guard >= 0:
                    roots.add(guard)
        roots.update(self.constraints)
        needed = self.fanin_closure(roots)
        if len(needed) + len(cone) > max_nodes:
            return ("abort", "size", None)
        enc = Encoder()
        good = {}
        order = sorted(needed, key=lambda node: self.level[node])
        for node in order:
            op = self.op[node]
            if op == INPUT:
                lit = enc.new()
                good[node] = (lit, -lit)
                continue
            dual = self.unknown[node]
            good[node] = encode_node(enc, op, [good[source] for source in self.fanin[node]], dual)
        true = enc.true
        stuck_pair = (true, -true) if stuck else (-true, true)
        site_slots = {}
        for node, slot in sites:
            site_slots[node] = slot
        faulty = {}
        for node in sorted(cone, key=lambda node: self.level[node]):
            slot = site_slots.get(node)
            if slot == -1:
                faulty[node] = stuck_pair
                continue
            op = self.op[node]
            if op == INPUT:
                faulty[node] = good[node]
                continue
            values = [faulty.get(source, good[source]) for source in self.fanin[node]]
            if slot is not None:
                values[slot] = stuck_pair
            faulty[node] = encode_node(enc, op, values, self.unknown[node])
        differences = []
        for node in observed:
            g1, g0 = good[node]
            f1, f0 = faulty[node]
            diff = enc.define_or([enc.define_and([g1, f0]), enc.define_and([g0, f1])])
            for guard in self.observe[node]:
                if guard >= 0:
                    diff_guarded = enc.define_and([diff, good[guard][0]])
                    differences.append(diff_guarded)
                else:
                    differences.append(diff)
        if all(lit == -true for lit in differences):
            return ("unsat", None, None)
        enc.clauses.append(differences)
        for node in self.constraints:
            enc.clauses.append([good[node][1]])
        with Solver(name=SOLVER, bootstrap_with=enc.clauses) as solver:
            solver.conf_budget(budget)
            result = solver.solve_limited()
            if result is None:
                return ("abort", "budget", None)
            if not result:
                return ("unsat", None, None)
            model = solver.get_model()
        assignment = bytearray(enc.count + 1)
        for lit in model:
            if lit > 0 and lit <= enc.count:
                assignment[lit] = 1

        def value(lit):
            return assignment[lit] if lit > 0 else 1 - assignment[-lit]
        cube = {}
        for node in needed:
            if self.op[node] == INPUT and node in self.input_index:
                cube[self.input_index[node]] = value(good[node][0])
        if not want_cube:
            return ("sat", cube, None)
        # good values as 0/1/None, for the relaxation of the cube
        values = {}
        for node in needed:
            one, zero = good[node]
            values[node] = 1 if value(one) else (0 if value(zero) else None)
        sensitized = set()
        for node in cone:
            g = good.get(node)
            f = faulty[node]
            if g is None:
                continue
            if (value(g[0]), value(g[1])) != (value(f[0]), value(f[1])):
                sensitized.add(node)
        return ("sat", cube, (values, sensitized, observed))

    def target_transition(self, first, second, kind, budget, want_cube=True, max_nodes=None, fixed=None):
        """As target, for a transition fault with its site in frame 0 (first) and frame 1 (second).

        kind 0 and 1 are slow to rise and slow to fall at a data site, 2 and 3 at a pulse site
        (see fsim.cpp). The frame-1 site takes its late value from the good frame-0 value and
        the value that the faulty copy brings to it. fixed maps input nodes to values that the
        solution must keep."""
        max_nodes = max_nodes or self.max_nodes
        starts = [first, second] if kind == 2 else [second]
        cone = self.fanout_cone(starts)
        observed = [node for node in cone if node in self.observe]
        if not observed:
            return ("unsat", None, None)
        before_node = first[0] if first[1] < 0 else self.fanin[first[0]][first[1]]
        roots = set(cone)
        roots.add(before_node)
        for node in observed:
            for guard in self.observe[node]:
                if guard >= 0:
                    roots.add(guard)
        roots.update(self.constraints)
        needed = self.fanin_closure(roots)
        if len(needed) + len(cone) > max_nodes:
            return ("abort", "size", None)
        enc = Encoder()
        good = {}
        for node in sorted(needed, key=lambda node: self.level[node]):
            op = self.op[node]
            if op == INPUT:
                lit = enc.new()
                good[node] = (lit, -lit)
                continue
            good[node] = encode_node(enc, op, [good[source] for source in self.fanin[node]], self.unknown[node])
        true = enc.true
        before = good[before_node]

        def late(now):
            if kind == 0:
                return (enc.define_and([before[0], now[0]]), enc.define_or([before[1], now[1]]))
            if kind in (1, 2):
                return (enc.define_or([before[0], now[0]]), enc.define_and([before[1], now[1]]))
            return (enc.define_and([now[0], before[1]]), enc.define_or([now[1], before[0]]))
        faulty = {}
        for node in sorted(cone, key=lambda node: self.level[node]):
            op = self.op[node]
            if op == INPUT:
                faulty[node] = good[node]
                continue
            values = [faulty.get(source, good[source]) for source in self.fanin[node]]
            lost = kind == 2 and node == first[0]
            if lost and first[1] >= 0:
                values[first[1]] = (-true, true)
            if node == second[0] and second[1] >= 0:
                values[second[1]] = late(values[second[1]])
            pair = encode_node(enc, op, values, self.unknown[node])
            if lost and first[1] < 0:
                pair = (-true, true)
            if node == second[0] and second[1] < 0:
                pair = late(pair)
            faulty[node] = pair
        differences = []
        for node in observed:
            g1, g0 = good[node]
            f1, f0 = faulty[node]
            diff = enc.define_or([enc.define_and([g1, f0]), enc.define_and([g0, f1])])
            for guard in self.observe[node]:
                differences.append(enc.define_and([diff, good[guard][0]]) if guard >= 0 else diff)
        if all(lit == -true for lit in differences):
            return ("unsat", None, None)
        enc.clauses.append(differences)
        for node in self.constraints:
            enc.clauses.append([good[node][1]])
        for node, bit in (fixed or {}).items():
            if node in good:
                enc.clauses.append([good[node][0] if bit else good[node][1]])
        with Solver(name=SOLVER, bootstrap_with=enc.clauses) as solver:
            solver.conf_budget(budget)
            result = solver.solve_limited()
            if result is None:
                return ("abort", "budget", None)
            if not result:
                return ("unsat", None, None)
            model = solver.get_model()
        assignment = bytearray(enc.count + 1)
        for lit in model:
            if 0 < lit <= enc.count:
                assignment[lit] = 1

        def value(lit):
            return assignment[lit] if lit > 0 else 1 - assignment[-lit]
        cube = {}
        for node in needed:
            if self.op[node] == INPUT and node in self.input_index:
                cube[self.input_index[node]] = value(good[node][0])
        if not want_cube:
            return ("sat", cube, None)
        values = {}
        for node in needed:
            one, zero = good[node]
            values[node] = 1 if value(one) else (0 if value(zero) else None)
        sensitized = set()
        for node in cone:
            g = good.get(node)
            f = faulty[node]
            if g is not None and (value(g[0]), value(g[1])) != (value(f[0]), value(f[1])):
                sensitized.add(node)
        return ("sat", cube, (values, sensitized, observed))

    def relax(self, cube, info, sites):
        """A smaller cube: justify the good values the sensitized paths and guards need."""
        values, sensitized, observed = info
        required = set()
        for node in sensitized:
            for source in self.fanin[node]:
                required.add(source)
        for node, slot in sites:
            required.add(node)
            required.update(self.fanin[node])
        for node in observed:
            for guard in self.observe[node]:
                if guard >= 0:
                    required.add(guard)
        required.update(self.constraints)
        justified = set()
        stack = list(required)
        keep = {}
        while stack:
            node = stack.pop()
            if node in justified:
                continue
            justified.add(node)
            value = values.get(node)
            if value is None:
                continue
            op = self.op[node]
            fanin = self.fanin[node]
            if op == INPUT:
                index = self.input_index.get(node)
                if index is not None:
                    keep[index] = cube[index]
                continue
            if op in (CONST0, CONST1, CONSTX):
                continue
            if op in (BUF, NOT):
                stack.append(fanin[0])
                continue
            controlling = None
            if op in (AND, NAND):
                out = value if op == AND else 1 - value
                controlling = 0 if out == 0 else None
            elif op in (OR, NOR):
                out = value if op == OR else 1 - value
                controlling = 1 if out == 1 else None
            if controlling is not None:
                best = None
                for source in fanin:
                    if values.get(source) == controlling:
                        if source in justified:
                            best = source
                            break
                        if best is None or self.level[source] < self.level[best]:
                            best = source
                if best is None:
                    stack.extend(fanin)
                else:
                    stack.append(best)
                continue
            if op == MUX:
                select, low, high = fanin
                s = values.get(select)
                if values.get(low) is not None and values.get(low) == values.get(high) and s is None:
                    stack += [low, high]
                elif s == 0:
                    stack += [select, low]
                elif s == 1:
                    stack += [select, high]
                else:
                    stack += [low, high]
                continue
            stack.extend(fanin)
        return keep

    def constraint_cube(self, fixed, rng_seed=0):
        """A small cube that keeps every constraint node at 0, with some inputs fixed."""
        needed = self.fanin_closure(self.constraints)
        enc = Encoder()
        good = {}
        for node in sorted(needed, key=lambda node: self.level[node]):
            op = self.op[node]
            if op == INPUT:
                lit = enc.new()
                good[node] = (lit, -lit)
                continue
            good[node] = encode_node(enc, op, [good[source] for source in self.fanin[node]], self.unknown[node])
        for node in self.constraints:
            enc.clauses.append([good[node][1]])
        for node, value in fixed.items():
            if node in good:
                enc.clauses.append([good[node][0] if value else good[node][1]])
        with Solver(name=SOLVER, bootstrap_with=enc.clauses) as solver:
            if not solver.solve():
                return None
            model = solver.get_model()
        assignment = bytearray(enc.count + 1)
        for lit in model:
            if 0 < lit <= enc.count:
                assignment[lit] = 1

        def value(lit):
            return assignment[lit] if lit > 0 else 1 - assignment[-lit]
        values = {}
        cube = {}
        for node in needed:
            one, zero = good[node]
            values[node] = 1 if value(one) else (0 if value(zero) else None)
            if self.op[node] == INPUT and node in self.input_index:
                cube[self.input_index[node]] = values[node]
        keep = self.relax(cube, (values, set(), []), [])
        for node, value in fixed.items():
            if node in self.input_index:
                keep[self.input_index[node]] = value
        return keep
