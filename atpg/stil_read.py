#!/usr/bin/env python3
"""STIL reader for the netlist replay: cycle stream, program lint and test time"""

import argparse
import collections
import re
import sys

TOP_BLOCKS = ("Header", "Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures",
              "PatternBurst", "PatternExec", "Pattern")
DRIVE_EVENTS = {"D": "0", "U": "1"}
COMPARE_EVENTS = {"L": "0", "H": "1", "T": "Z", "X": "X"}
RESETS = ("core_rst_n", "sys_rst_n")
CLOCKS = ("core_clk", "sys_clk")
TEST_BUDGET_PS = 10000
RESET_CLEARANCE_PS = 5000
DEAD_PS = 50000
SYNCHRONIZER = re.compile(r"\bu_(core|sys)_rst_sync\.stage([12])_n\b")


class StilError(Exception):
    pass


# Tokens

class Lexer:
    TOKEN = re.compile(r"""
        (?P<space>\s+|//[^\n]*|/\*.*?\*/)
      | (?P<ann>Ann\s*\{\*.*?\*\})
      | (?P<string>"[^"]*")
      | (?P<expr>'[^']*')
      | (?P<punct>[{};=:!])
      | (?P<word>[A-Za-z0-9_#%.\-/+\[\]]+)
    """, re.S | re.X)

    def __init__(self, text):
        self.text = text
        self.position = 0
        self.peeked = None
        self.counted = 0
        self.lines = 1

    def line(self):
        """Line of the read position, counted on from the last call"""
        self.lines += self.text.count("\n", self.counted, self.position)
        self.counted = self.position
        return self.lines

    def error(self, message):
        return StilError(f"line {self.line()}: {message}")

    def _scan(self):
        while True:
            if self.position >= len(self.text):
                return ("end", "")
            match = self.TOKEN.match(self.text, self.position)
            if not match:
                raise self.error(f"cannot read {self.text[self.position:self.position + 20]!r}")
            self.position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "string":
                value = value[1:-1]
            elif kind == "expr":
                value = value[1:-1].strip()
            elif kind == "ann":
                value = value[value.index("{*") + 2:-2].strip()
            return (kind, value)

    def peek(self):
        if self.peeked is None:
            self.peeked = self._scan()
        return self.peeked

    def next(self):
        token = self.peek()
        self.peeked = None
        return token

    def expect(self, value):
        kind, text = self.next()
        if text != value or kind not in ("punct", "word"):
            raise self.error(f"expected {value!r}, found {text!r}")

    def name(self):
        kind, text = self.next()
        if kind not in ("string", "word"):
            raise self.error(f"expected a name, found {text!r}")
        return text

    def raw_until_semicolon(self):
        """Vector data: wave characters with any white space, up to the semicolon"""
        if self.peeked is not None:
            raise self.error("vector data after a look-ahead")
        end = self.text.find(";", self.position)
        if end < 0:
            raise self.error("vector data without a closing semicolon")
        data = "".join(self.text[self.position:end].split())
        self.position = end + 1
        if not re.fullmatch(r"[A-Za-z0-9#%]*", data):
            raise self.error(f"vector data {data[:20]!r} holds characters other than wave characters, # and %")
        return data


def time_ps(text, lexer):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ns|ps)", text)
    if not match:
        raise lexer.error(f"time expression {text!r} is not a plain time in ns or ps")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    return int(round(value))


# Program

class Program:
    def __init__(self, text):
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = None
        lexer = Lexer(text)
        self.lexer = lexer
        kind, word = lexer.next()
        if word != "STIL":
            raise lexer.error("the file does not begin with STIL")
        kind, version = lexer.next()
        if version != "1.0":
            raise lexer.error(f"STIL version {version}, only 1.0 is read")
        lexer.expect(";")
        while True:
            kind, word = lexer.next()
            if kind == "end":
                break
            if word not in TOP_BLOCKS:
                raise lexer.error(f"unknown block {word!r}")
            getattr(self, f"_{word.lower()}")()
        if self.executed is None:
            raise StilError("no PatternExec")
        self.inputs = [name for name in self.order if self.signals[name] == "In"]
        self.outputs = [name for name in self.order if self.signals[name] == "Out"]

    # Blocks

    def _header(self):
        self._skip_block()

    def _skip_block(self):
        self.lexer.expect("{")
        depth = 1
        while depth:
            kind, text = self.lexer.next()
            if kind == "end":
                raise self.lexer.error("file ends inside a block")
            if kind == "punct" and text == "{":
                depth += 1
            elif kind == "punct" and text == "}":
                depth -= 1

    def _signals(self):
        lexer = self.lexer
        lexer.expect("{")
        while lexer.peek()[1] != "}":
            name = lexer.name()
            direction = lexer.name()
            if direction not in ("In", "Out"):
                raise lexer.error(f"signal {name} of type {direction}, only In and Out are read")
            if name in self.signals:
                raise lexer.error(f"signal {name} twice")
            self.signals[name] = direction
            self.order.append(name)
            kind, text = lexer.next()
            if text == "{":
                while lexer.peek()[1] != "}":
                    attribute = lexer.name()
                    if attribute not in ("ScanIn", "ScanOut"):
                        raise lexer.error(f"signal attribute {attribute} is not read")
                    lexer.expect(";")
                lexer.expect("}")
            elif text != ";":
                raise lexer.error(f"unexpected {text!r} after signal {name}")
        lexer.expect("}")

    def _signalgroups(self):
        lexer = self.lexer
        lexer.expect("{")
        while lexer.peek()[1] != "}":
            name = lexer.name()
            lexer.expect("=")
            kind, expression = lexer.next()
            if kind != "expr":
                raise lexer.error(f"group {name} is not a quoted expression")
            members = []
            for term in expression.split("+"):
                term = term.strip()
                if not (term.startswith('"') and term.endswith('"')):
                    raise lexer.error(f"group {name}: term {term!r} is not a quoted signal name")
                term = term[1:-1]
                if term not in self.signals:
                    raise lexer.error(f"group {name}: unknown signal {term}")
                members.append(term)
            if name in self.groups or name in self.signals:
                raise lexer.error(f"group {name} is defined twice")
            self.groups[name] = members
            lexer.expect(";")
        lexer.expect("}")

    def members(self, name):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise self.lexer.error(f"unknown signal or group {name}")

    def has_shift(self, procedure, line):
        if procedure not in self.procedures:
            raise StilError(f"line {line}: Call of an unknown procedure {procedure}")
        return any(statement[0] == "Shift" for statement in self.procedures[procedure])

    def leaves_test_mode(self, procedure):
        """Whether a procedure drives test_mode low, which makes the pattern it follows a burst"""
        for statement in self.procedures[procedure]:
            if statement[0] not in ("V", "C"):
                continue
            for target, data in statement[1]:
                members = self.members(target)
                if "test_mode" in members and len(data) == len(members) and data[members.index("test_mode")] == "0":
                    return True
        return False

    def functional_patterns(self):
        """Patterns of the executed burst that call no procedure"""
        return [name for name in self.bursts.get(self.executed, [])
                if not any(statement[0] == "Call" for statement in self.patterns.get(name, []))]

    def pattern_calls(self):
        """Each load's label with the procedures called before the next load"""
        rows = []
        for name in self.bursts.get(self.executed, []):
            for statement in self.patterns.get(name, []):
                if statement[0] != "Call":
                    continue
                if self.has_shift(statement[1], statement[3]):
                    rows.append([statement[1]])
                elif rows:
                    rows[-1].append(statement[1])
        return [(label, calls[1:]) for label, calls in zip(self.load_labels(), rows) if label]

    def load_labels(self):
        """What each load call loads, in program order: chain, pN (scan pattern), tN
        (transition pattern), or None for the final unload"""
        labels = []
        scans = transitions = 0
        for name in self.bursts.get(self.executed, []):
            calls = [statement for statement in self.patterns.get(name, []) if statement[0] == "Call"]
            for index, call in enumerate(calls):
                if not self.has_shift(call[1], call[3]):
                    continue
                following = []
                for other in calls[index + 1:]:
                    if self.has_shift(other[1], other[3]):
                        break
                    following.append(other[1])
                if not labels:
                    labels.append("chain")
                elif not following:
                    labels.append(None)
                elif any(self.leaves_test_mode(procedure) for procedure in following):
                    labels.append(f"t{transitions}")
                    transitions += 1
                else:
                    labels.append(f"p{scans}")
                    scans += 1
        return labels

    def _timing(self):
        lexer = self.lexer
        lexer.expect("{")
        while lexer.peek()[1] != "}":
            keyword = lexer.name()
            if keyword != "WaveformTable":
                raise lexer.error(f"{keyword} in Timing is not read")
            name = lexer.name()
            table = {"period": None, "waves": {}}
            lexer.expect("{")
            while lexer.peek()[1] != "}":
                keyword = lexer.name()
                if keyword == "Period":
                    kind, text = lexer.next()
                    table["period"] = time_ps(text, lexer)
                    lexer.expect(";")
                elif keyword == "Waveforms":
                    self._waveforms(table)
                else:
                    raise lexer.error(f"{keyword} in WaveformTable {name} is not read")
            lexer.expect("}")
            if not table["period"]:
                raise lexer.error(f"WaveformTable {name} has no Period")
            self.tables[name] = table
        lexer.expect("}")

    def _waveforms(self, table):
        lexer = self.lexer
        lexer.expect("{")
        while lexer.peek()[1] != "}":
            target = lexer.name()
            members = self.members(target)
            lexer.expect("{")
            while lexer.peek()[1] != "}":
                kind, characters = lexer.next()
                if kind != "word":
                    raise lexer.error(f"wave characters expected, found {characters!r}")
                events = [[] for _ in characters]
                lexer.expect("{")
                while lexer.peek()[1] != "}":
                    kind, text = lexer.next()
                    at = time_ps(text, lexer)
                    kind, letters = lexer.next()
                    choices = letters.split("/")
                    if len(choices) == 1:
                        choices *= len(characters)
                    if len(choices) != len(characters):
                        raise lexer.error(f"{len(choices)} events for wave characters {characters}")
                    for index, event in enumerate(choices):
                        if event not in DRIVE_EVENTS and event not in COMPARE_EVENTS:
                            raise lexer.error(f"event {event} is not read")
                        if at >= table["period"]:
                            raise lexer.error(f"event at {at} ps lies outside the period")
                        events[index].append((at, event))
                    lexer.expect(";")
                lexer.expect("}")
                for character, wave in zip(characters, events):
                    for member in members:
                        table["waves"].setdefault(member, {})[character] = wave
            lexer.expect("}")
        lexer.expect("}")

    def _scanstructures(self):
        lexer = self.lexer
        lexer.expect("{")
        while lexer.peek()[1] != "}":
            keyword = lexer.name()
            if keyword != "ScanChain":
                raise lexer.error(f"{keyword} in ScanStructures is not read")
            chain = {"name": lexer.name(), "length": None, "scan_in": None, "scan_out": None,
                     "inversion": 0, "cells": [], "inverted": []}
            lexer.expect("{")
            while lexer.peek()[1] != "}":
                keyword = lexer.name()
                if keyword == "ScanLength":
                    chain["length"] = int(lexer.name())
                elif keyword in ("ScanIn", "ScanOut"):
                    signal = lexer.name()
                    if signal not in self.signals:
                        raise lexer.error(f"{keyword} {signal} is no signal")
                    chain["scan_in" if keyword == "ScanIn" else "scan_out"] = signal
                elif keyword == "ScanInversion":
                    chain["inversion"] = int(lexer.name())
                elif keyword == "ScanMasterClock":
                    chain["clock"] = lexer.name()
                elif keyword == "ScanCells":
                    parity = 0
                    while lexer.peek()[1] != ";":
                        kind, text = lexer.next()
                        if kind == "punct" and text == "!":
                            parity ^= 1
                            continue
                        if kind != "string":
                            raise lexer.error(f"scan cell {text!r} is not a quoted name")
                        chain["cells"].append(text)
                        chain["inverted"].append(parity)
                else:
                    raise lexer.error(f"{keyword} in ScanChain is not read")
                lexer.expect(";")
            lexer.expect("}")
            if chain["length"] != len(chain["cells"]):
                raise lexer.error(f"ScanChain {chain['name']}: ScanLength {chain['length']} "
                                  f"but {len(chain['cells'])} cells")
            if chain["scan_in"] is None or chain["scan_out"] is None:
                raise lexer.error(f"ScanChain {chain['name']} lacks its ScanIn or ScanOut")
            self.chains.append(chain)
        lexer.expect("}")

    def _procedures(self):
        lexer = self.lexer
        if lexer.peek()[0] == "string":
            raise lexer.error("named Procedures blocks are not read")
        lexer.expect("{")
        while lexer.peek()[1] != "}":
            name = lexer.name()
            self.procedures[name] = self._statements()
        lexer.expect("}")

    def _patternburst(self):
        lexer = self.lexer
        name = lexer.name()
        lexer.expect("{")
        keyword = lexer.name()
        if keyword != "PatList":
            raise lexer.error(f"{keyword} in PatternBurst is not read")
        lexer.expect("{")
        names = []
        while lexer.peek()[1] != "}":
            names.append(lexer.name())
            lexer.expect(";")
        lexer.expect("}")
        lexer.expect("}")
        self.bursts[name] = names

    def _patternexec(self):
        lexer = self.lexer
        lexer.expect("{")
        while lexer.peek()[1] != "}":
            keyword = lexer.name()
            if keyword != "PatternBurst":
                raise lexer.error(f"{keyword} in PatternExec is not read")
            self.executed = lexer.name()
            lexer.expect(";")
        lexer.expect("}")

    def _pattern(self):
        name = self.lexer.name()
        self.patterns[name] = self._statements()

    # Statements

    def _statements(self):
        lexer = self.lexer
        lexer.expect("{")
        statements = []
        while lexer.peek()[1] != "}":
            kind, word = lexer.next()
            line = lexer.line()
            if kind == "ann":
                statements.append(("Ann", word))
            elif word == "W":
                table = lexer.name()
                if table not in self.tables:
                    raise lexer.error(f"unknown WaveformTable {table}")
                lexer.expect(";")
                statements.append(("W", table))
            elif word in ("V", "C"):
                statements.append((word, self._assignments(), line))
            elif word == "Call":
                procedure = lexer.name()
                if lexer.peek()[1] == ";":
                    lexer.next()
                    statements.append(("Call", procedure, {}, line))
                else:
                    statements.append(("Call", procedure, dict(self._assignments()), line))
            elif word == "Shift":
                statements.append(("Shift", self._statements(), line))
            elif word == "Loop":
                count = int(lexer.name())
                if count < 1:
                    raise lexer.error(f"Loop {count}")
                statements.append(("Loop", count, self._statements()))
            else:
                raise lexer.error(f"statement {word!r} is not read")
        lexer.expect("}")
        return statements

    def _assignments(self):
        lexer = self.lexer
        lexer.expect("{")
        assignments = []
        while lexer.peek()[1] != "}":
            target = lexer.name()
            self.members(target)
            lexer.expect("=")
            assignments.append((target, lexer.raw_until_semicolon()))
        lexer.expect("}")
        return assignments


# Cycles

class Cycle:
    __slots__ = ("table", "wave", "role", "label", "unload")

    def __init__(self, table, wave, role, label, unload=None):
        self.table = table
        self.wave = wave
        self.role = role
        self.label = label
        self.unload = unload


class Parameter:
    def __init__(self, target, data):
        self.target = target
        self.data = data
        self.position = 0

    def left(self):
        return len(self.data) - self.position

    def take(self, count, advance, where):
        if self.left() < count:
            raise StilError(f"{where()}: {self.target} runs out of data")
        values = self.data[self.position:self.position + count]
        if advance:
            self.position += count
        return values


class Expander:
    """Cycles of the program in order, as the tester applies them.

    The role of a cycle is S for a shift, L for the last shift of a load,
    C for another pulse of core_clk and D for a cycle without one. Labels
    name the part of the program: setup, chain (the chain test), pN (scan
    pattern N), tN (transition pattern N), end and fN (vector N of a pattern
    without procedure calls).
    """

    def __init__(self, program, selection=None):
        self.program = program
        self.index = {name: position for position, name in enumerate(program.order)}
        self.selection = selection
        self.clock = self.index.get("core_clk")
        if self.clock is None:
            raise StilError("no core_clk signal")
        self.clock_level = "0"
        self.rises = {}
        self.compiled = {}
        self.complete = False
        self.labels = program.load_labels()
        self.last_needed = None
        if selection is not None and "functional" not in selection:
            chosen = [label for label in self.labels if self.chosen(label)]
            self.last_needed = chosen[-1] if chosen else "chain"

    def chosen(self, label):
        if self.selection is None:
            return True
        if label is None:
            return False
        return label in self.selection or ("transition" in self.selection and re.fullmatch(r"t\d+", label))

    def _compiled(self, assignments, table, where):
        key = (id(assignments), table)
        if key not in self.compiled:
            program = self.program
            waves = program.tables[table]["waves"]
            steps = []
            for target, data in assignments:
                members = program.members(target)
                if len(data) != len(members):
                    raise StilError(f"{where()}: {target} takes {len(members)} characters, not {len(data)}")
                marked = "#" in data or "%" in data
                if marked and len(set(data)) != 1:
                    raise StilError(f"{where()}: {target} mixes parameter marks with wave characters")
                allowed = [set(waves.get(member, ())) for member in members]
                if not marked:
                    for member, value, characters in zip(members, data, allowed):
                        if value not in characters:
                            raise StilError(f"{where()}: wave character {value} of {member} is not in "
                                            f"WaveformTable {table}")
                steps.append((target, [self.index[member] for member in members], members, allowed,
                              None if marked else data, marked and data[0] == "#"))
            self.compiled[key] = (steps, assignments)
        return self.compiled[key][0]

    def _apply(self, state, assignments, parameters, table, where):
        for target, positions, members, allowed, literal, advance in self._compiled(assignments, table, where):
            if literal is None:
                if target not in parameters:
                    raise StilError(f"{where()}: {target} is not passed to the procedure")
                values = parameters[target].take(len(positions), advance, where)
                for position, value, characters, member in zip(positions, values, allowed, members):
                    if value not in characters:
                        raise StilError(f"{where()}: wave character {value} of {member} is not in WaveformTable {table}")
                    state[position] = value
            else:
                for position, value in zip(positions, literal):
                    state[position] = value

    def _rising(self, table, character):
        """Whether the core_clk wave rises in the cycle, given its level before"""
        key = (table, character, self.clock_level)
        if key not in self.rises:
            level = self.clock_level
            rising = False
            for _, event in self.program.tables[table]["waves"]["core_clk"][character]:
                value = DRIVE_EVENTS.get(event)
                if value == "1" and level == "0":
                    rising = True
                if value is not None:
                    level = value
            self.rises[key] = (rising, level)
        rising, self.clock_level = self.rises[key]
        return rising

    def _cycle(self, state, table, label):
        if not self.complete:
            missing = [name for name, value in zip(self.program.order, state) if value is None]
            if missing:
                raise StilError(f"a vector leaves {missing[0]} without a wave character")
            self.complete = True
        wave = "".join(state)
        return Cycle(table, wave, "C" if self._rising(table, wave[self.clock]) else "D", label)

    def run(self):
        program = self.program
        if program.executed not in program.bursts:
            raise StilError(f"PatternExec names an unknown PatternBurst {program.executed}")
        state = [None] * len(program.order)
        context = {"table": None, "shift_calls": 0, "loaded": None, "plain": 0, "finished": False}
        for name in program.bursts[program.executed]:
            if name not in program.patterns:
                raise StilError(f"PatList names an unknown Pattern {name}")
            yield from self._pattern(program.patterns[name], state, context)
            if context["finished"]:
                return

    def _pattern(self, statements, state, context):
        calls = [statement for statement in statements if statement[0] == "Call"]
        shift_calls = [number for number, statement in enumerate(calls)
                       if self.program.has_shift(statement[1], statement[3])]
        call_number = -1
        for statement in statements:
            if statement[0] == "Call":
                call_number += 1
                yield from self._call(statement, state, context)
                if context["finished"]:
                    return
                continue
            if not calls:
                region = "functional"
            elif context["shift_calls"] == 0:
                region = "setup"
            elif shift_calls and call_number >= shift_calls[-1]:
                region = "end"
            else:
                region = "between"
            keep = self.selection is None or region in self.selection or region == "between"
            for cycle in self._plain([statement], state, context, region):
                if keep:
                    yield cycle

    def _plain(self, statements, state, context, region):
        for statement in statements:
            kind = statement[0]
            if kind == "W":
                context["table"] = statement[1]
            elif kind in ("V", "C"):
                if context["table"] is None:
                    raise StilError(f"line {statement[2]}: vector before any W statement")
                self._apply(state, statement[1], {}, context["table"], lambda: f"line {statement[2]}")
                if kind == "V":
                    label = f"f{context['plain']}" if region == "functional" else region
                    context["plain"] += region == "functional"
                    yield self._cycle(state, context["table"], label)
            elif kind == "Loop":
                for _ in range(statement[1]):
                    yield from self._plain(statement[2], state, context, region)
            elif kind == "Ann":
                continue
            else:
                raise StilError(f"{kind} outside a procedure is not read")

    def _call(self, statement, state, context):
        _, procedure, parameters, line = statement

        def where():
            return f"Call {procedure} at line {line}"

        queues = {}
        for target, data in parameters.items():
            self.program.members(target)
            if "#" in data or "%" in data:
                raise StilError(f"{where()}: parameter {target} holds # or %")
            queues[target] = Parameter(target, data)
        if self.program.has_shift(procedure, line):
            unload = context["loaded"]
            load = self.labels[context["shift_calls"]]
            label = unload or load
            selected = self.chosen(unload) or self.chosen(load)
            mask = not self.chosen(unload)
            context["shift_calls"] += 1
            context["loaded"] = load
            shift = True
        else:
            label = context["loaded"]
            if label is None:
                raise StilError(f"{where()}: a procedure call after the final unload")
            selected = self.chosen(label)
            mask = False
            shift = False
        outer = context["table"]
        cycles = self._procedure(self.program.procedures[procedure], state, queues, context, label, shift, where,
                                 selected)
        context["table"] = outer
        for target, queue in queues.items():
            if queue.left():
                raise StilError(f"{where()}: {queue.left()} characters of {target} are left over")
        if shift and self.last_needed is not None and unload == self.last_needed:
            context["finished"] = True
        if not selected:
            return
        if mask:
            for cycle in cycles:
                cycle.wave = self._masked(cycle)
        yield from cycles

    def _masked(self, cycle):
        wave = list(cycle.wave)
        for name in self.program.outputs:
            wave[self.index[name]] = no_compare(self.program, cycle.table, name)
        return "".join(wave)

    def _procedure(self, body, state, queues, context, label, shift, where, emit=True):
        cycles = []
        for statement in body:
            kind = statement[0]
            if kind == "W":
                context["table"] = statement[1]
            elif kind in ("C", "V"):
                self._apply(state, statement[1], queues, context["table"], where)
                if kind == "V":
                    cycles.append(self._cycle(state, context["table"], label))
            elif kind == "Shift":
                self._shift(statement[1], state, queues, context, label, cycles, where, emit)
            elif kind == "Ann":
                continue
            else:
                raise StilError(f"{where()}: {kind} inside a procedure is not read")
        if shift and emit:
            edges = 0
            last = None
            for cycle in cycles:
                if cycle.role == "C":
                    cycle.role = "S"
                    edges += 1
                    last = cycle
                cycle.unload = edges
            if last is None:
                raise StilError(f"{where()}: a load without a clock pulse")
            last.role = "L"
        return cycles

    def _shift(self, body, state, queues, context, label, cycles, where, emit=True):
        uses = {}
        for statement in body:
            if statement[0] != "V":
                raise StilError(f"{where()}: only V statements are read inside Shift")
            for target, data in statement[1]:
                if "#" in data:
                    uses[target] = uses.get(target, 0) + 1
        if not uses:
            raise StilError(f"{where()}: a Shift without parameter data")
        needed = {}
        for target, count in uses.items():
            if target not in queues:
                raise StilError(f"{where()}: {target} is not passed to the procedure")
            if target not in self.program.signals:
                raise StilError(f"{where()}: scan data of group {target} is not read, only of signals")
            needed[target] = count
        iterations = max(-(-queues[target].left() // count) for target, count in needed.items())
        # IEEE 1450 pads shorter scan data: a scan input ahead of its data,
        # so that the first bits shifted fall off the end of a short chain,
        # and a scan output behind it
        for target, count in needed.items():
            queue = queues[target]
            short = iterations * count - queue.left()
            if short <= 0:
                continue
            rest = queue.data[queue.position:]
            if self.program.signals[target] == "In":
                queue.data = state[self.index[target]] * short + rest
            else:
                queue.data = rest + no_compare(self.program, context["table"], target) * short
            queue.position = 0
        # A part of the program that is not selected needs only the state
        # that its last shift leaves
        if not emit and iterations > 1:
            for target, count in needed.items():
                queues[target].position += (iterations - 1) * count
            iterations = 1
        for _ in range(iterations):
            for statement in body:
                self._apply(state, statement[1], queues, context["table"], where)
                cycles.append(self._cycle(state, context["table"], label))


def no_compare(program, table, name):
    for character, events in program.tables[table]["waves"][name].items():
        if events and all(event == "X" for _, event in events):
            return character
    raise StilError(f"output {name} has no wave character without a compare in WaveformTable {table}")


# Waves

class Waves:
    """Drive levels and strobes of each wave character, cached"""

    def __init__(self, program):
        self.program = program
        self.drives = {}
        self.compares = {}

    def drive(self, table, name, character):
        key = (table, name, character)
        if key not in self.drives:
            events = []
            for at, event in self.program.tables[table]["waves"][name][character]:
                if event not in DRIVE_EVENTS:
                    raise StilError(f"input {name} wave {character} in {table} holds event {event}")
                events.append((at, DRIVE_EVENTS[event]))
            self.drives[key] = events
        return self.drives[key]

    def compare(self, table, name, character):
        key = (table, name, character)
        if key not in self.compares:
            events = [(at, COMPARE_EVENTS[event]) for at, event in self.program.tables[table]["waves"][name][character]
                      if event in COMPARE_EVENTS]
            if len(events) != 1 or len(events) != len(self.program.tables[table]["waves"][name][character]):
                raise StilError(f"output {name} wave {character} in {table}: one compare event is read, "
                                f"and no other")
            self.compares[key] = events[0]
        return self.compares[key]


class Levels:
    """Input levels through the cycles, and the edges of each signal"""

    def __init__(self, program, waves, names):
        self.program = program
        self.waves = waves
        self.index = {name: program.order.index(name) for name in names}
        self.level = {name: None for name in names}

    def step(self, cycle):
        """Level of each tracked input before the cycle, its changes in it (time, old, new) and after"""
        before = dict(self.level)
        changes = {}
        for name, position in self.index.items():
            level = self.level[name]
            for at, value in self.waves.drive(cycle.table, name, cycle.wave[position]):
                if value != level:
                    changes.setdefault(name, []).append((at, level, value))
                level = value
            self.level[name] = level
        return before, changes

    def at(self, before, changes, name, time):
        """Level of an input at a time in the cycle, events at that time not yet applied"""
        level = before[name]
        for at, _, value in changes.get(name, []):
            if at < time:
                level = value
        return level


# Stream for the testbench

def write_stream(program, out, selection):
    waves = Waves(program)
    tables = list(program.tables)
    out.write(f"INPUTS {len(program.inputs)} {' '.join(program.inputs)}\n")
    out.write(f"OUTPUTS {len(program.outputs)} {' '.join(program.outputs)}\n")
    for number, table in enumerate(tables):
        strobes = {waves.compare(table, name, character)[0]
                   for name in program.outputs for character in program.tables[table]["waves"].get(name, {})}
        if len(strobes) != 1:
            raise StilError(f"WaveformTable {table} strobes at {len(strobes)} times, one is read")
        out.write(f"TABLE {number} {program.tables[table]['period']} {strobes.pop()} {table}\n")
        for position, name in enumerate(program.inputs):
            for character in program.tables[table]["waves"].get(name, {}):
                events = waves.drive(table, name, character)
                if len(events) > 2:
                    raise StilError(f"input {name} wave {character} in {table}: more than two events")
                for at, value in events:
                    out.write(f"EVENT {number} {position} {character} {at} {value}\n")
    for number, chain in enumerate(program.chains):
        out.write(f"CHAIN {number} {chain['length']} {program.outputs.index(chain['scan_out'])} {chain['name']}\n")
        for position, (cell, inverted) in enumerate(zip(chain["cells"], chain["inverted"]), 1):
            out.write(f"CELL {number} {position} {inverted} {cell}\n")
    out.write("BEGIN\n")

    index = {name: position for position, name in enumerate(program.order)}
    inputs = [index[name] for name in program.inputs]
    outputs = [index[name] for name in program.outputs]
    scan_inputs = [chain["scan_in"] for chain in program.chains]
    levels = Levels(program, waves, ["core_clk", "scan_en", "test_mode"] + scan_inputs)
    registers = [[None] * chain["length"] for chain in program.chains]
    table_number = {name: number for number, name in enumerate(tables)}
    compares = {}
    counts = {"cycles": 0, "loads": 0, "patterns": set(), "transitions": set(), "functional": 0, "burst": 0}
    for cycle in Expander(program, selection).run():
        before, changes = levels.step(cycle)
        rises = [at for at, old, new in changes.get("core_clk", []) if new == "1"]
        for at in rises:
            shifting = levels.at(before, changes, "scan_en", at) == "1"
            for chain, register in zip(program.chains, registers):
                register.insert(0, levels.at(before, changes, chain["scan_in"], at) if shifting else None)
                register.pop()
        role = cycle.role
        if levels.level["test_mode"] == "0" and before["test_mode"] == "0":
            if cycle.label.startswith("t"):
                role = "B"
                counts["burst"] += 1
            else:
                role = "F"
                counts["functional"] += 1
        key = (cycle.table, cycle.wave)
        if key not in compares:
            compares[key] = "".join(waves.compare(cycle.table, name, cycle.wave[position])[1]
                                    for name, position in zip(program.outputs, outputs))
            if len(compares) > 100000:
                compares.clear()
        drives = "".join(cycle.wave[position] for position in inputs)
        unload = -1 if cycle.unload is None else cycle.unload
        out.write(f"V {table_number[cycle.table]} {role} {cycle.label} {unload} {drives} {compares[key]}\n")
        counts["cycles"] += 1
        if cycle.label.startswith("p"):
            counts["patterns"].add(cycle.label)
        elif cycle.label.startswith("t"):
            counts["transitions"].add(cycle.label)
        if role == "L":
            for number, (chain, register) in enumerate(zip(program.chains, registers)):
                if None in register:
                    raise StilError(f"{chain['name']}: the load labelled {cycle.label} leaves cells unset")
                values = "".join(str(int(value) ^ inverted) for value, inverted in zip(register, chain["inverted"]))
                out.write(f"LOAD {number} {values}\n")
            counts["loads"] += 1
    out.write("END\n")
    counts["patterns"] = len(counts["patterns"])
    counts["transitions"] = len(counts["transitions"])
    return counts


# Lint

def windows(program, waves, table, where):
    """Test-mode windows of a table, from the capture constraints: the clock
    edge at 0, inputs within the input budget after it, strobes within the
    output budget before the next edge. sys_clk is no clock in test mode."""
    problems = []
    period = program.tables[table]["period"]
    for name, characters in program.tables[table]["waves"].items():
        found = len(problems)
        for character in characters:
            if len(problems) > found:
                break
            if name == "core_clk":
                for at, value in waves.drive(table, name, character):
                    if value == "1" and at != 0:
                        problems.append(f"{where}: core_clk wave {character} rises at {at / 1000:g} ns, not at 0")
            elif name == "sys_clk":
                continue
            elif program.signals[name] == "In":
                for at, _ in waves.drive(table, name, character):
                    if not 0 < at <= TEST_BUDGET_PS:
                        problems.append(f"{where}: {name} wave {character} is driven at {at / 1000:g} ns, outside "
                                        f"the {TEST_BUDGET_PS / 1000:g} ns after the edge")
            else:
                at, value = waves.compare(table, name, character)
                if value != "X" and not period - TEST_BUDGET_PS <= at < period:
                    problems.append(f"{where}: {name} is strobed at {at / 1000:g} ns, outside the last "
                                    f"{TEST_BUDGET_PS / 1000:g} ns of the {period / 1000:g} ns cycle")
    return problems


def synchronizer_cells(program):
    """Chain, position and name of each reset synchronizer stage, by (domain, stage)"""
    cells = {}
    for number, chain in enumerate(program.chains):
        for position, name in enumerate(chain["cells"], 1):
            match = SYNCHRONIZER.search(name)
            if match:
                cells.setdefault((match.group(1), int(match.group(2))), []).append((number, position, name))
    return cells


class Chains:
    """Scan-in levels held by each chain, from the core_clk pad's shift edges.
    Any other clock edge makes every cell unknown."""

    def __init__(self, program):
        self.program = program
        self.registers = [collections.deque([None] * chain["length"], maxlen=chain["length"])
                          for chain in program.chains]

    def shift(self, values):
        for register, value in zip(self.registers, values):
            register.appendleft(value)

    def clear(self):
        for register in self.registers:
            register.extend([None] * len(register))

    def cell(self, chain, position):
        value = self.registers[chain][position - 1]
        if value is None:
            return None
        return str(int(value) ^ self.program.chains[chain]["inverted"][position - 1])


def release_rule(cells, stages):
    """Findings of R77 on the stages loaded before a burst, and the domains
    whose release the load launches"""
    missing = [f"{domain} stage {stage}" for domain in ("core", "sys") for stage in (1, 2)
               if len(cells.get((domain, stage), [])) != 1]
    if missing:
        return [f"leaves the reset synchronizer stages ({', '.join(missing)}) not each one scan cell"], []
    found = []
    launching = []
    for domain in ("core", "sys"):
        first, second = stages[(domain, 1)], stages[(domain, 2)]
        if first != "1":
            found.append(f"gives {cells[(domain, 1)][0][2]} {first or 'X'}, not its released value 1")
        elif second == "0":
            launching.append(domain)
        elif second != "1":
            found.append(f"gives {cells[(domain, 2)][0][2]} X")
    if len(launching) > 1:
        found.append("launches a reset release in both domains")
    return found, [(domain, cells[(domain, 2)][0][2]) for domain in launching]


def lint(program, limit=20, selection=None):
    waves = Waves(program)
    watched = [name for name in ("core_clk", "sys_clk", "scan_en", "test_mode") + RESETS if name in program.signals]
    chip_id = [name for name in program.inputs if name.startswith("chip_id")]
    scan_inputs = [chain["scan_in"] for chain in program.chains]
    levels = Levels(program, waves, watched + chip_id + [name for name in scan_inputs if name not in chip_id])
    held = [name for name in program.inputs if name not in CLOCKS and name != "test_mode"]
    index = {name: position for position, name in enumerate(program.order)}
    cells = synchronizer_cells(program)
    chains = Chains(program)
    test_tables = {}
    problems = []
    released = None
    cycles = 0
    previous_quiet = True
    burst = None
    bursts = 0

    for number, cycle in enumerate(Expander(program, selection).run()):
        cycles += 1
        before, changes = levels.step(cycle)
        table = program.tables[cycle.table]

        def where():
            return f"cycle {number} ({cycle.label}, {cycle.table})"

        # In test mode sys_clk is a data pin of the stuck-at patterns. Around
        # a burst both pads are clocks.
        test_mode = {before["test_mode"], levels.level["test_mode"]}
        functional = test_mode == {"0"}
        both = functional or test_mode == {"0", "1"} or cycle.label.startswith("t")
        clocks = CLOCKS if both else ("core_clk",)
        edges = [(name, at) for name in clocks for at, old, new in changes.get(name, []) if old is not None]
        dead = not edges and all(before[name] in ("0", None) for name in clocks)

        if "1" in test_mode and cycle.table not in test_tables:
            test_tables[cycle.table] = number
            problems.extend(windows(program, waves, cycle.table, where()))

        # Scan cells. In test mode the core_clk pad clocks both trees, and
        # scan_en selects the shift.
        rises = {name: [at for at, old, new in changes.get(name, []) if new == "1" and old is not None]
                 for name in CLOCKS}
        for at in rises["core_clk"]:
            if test_mode == {"1"} and levels.at(before, changes, "scan_en", at) == "1":
                chains.shift([levels.at(before, changes, name, at) for name in scan_inputs])
            else:
                chains.clear()
        if rises["sys_clk"] and test_mode != {"1"}:
            chains.clear()

        # Dead cycles for scan_en, test_mode and the resets. A reset released
        # in functional operation goes through its synchronizer and keeps
        # clear of every clock edge instead. The functional block's vectors
        # are 25 ns, and its test_mode fall has a dead vector on each side.
        for name in ("scan_en", "test_mode") + RESETS:
            for at, old, new in changes.get(name, []):
                if old is None:
                    continue
                if name in RESETS and functional:
                    close = [clock for clock, when in edges if abs(when - at) < RESET_CLEARANCE_PS]
                    if close:
                        problems.append(f"{where()}: {name} changes at {at / 1000:g} ns, within "
                                        f"{RESET_CLEARANCE_PS / 1000:g} ns of a {close[0]} edge")
                elif edges:
                    problems.append(f"{where()}: {name} changes together with a {edges[0][0]} pulse")
                elif not dead:
                    high = [clock for clock in clocks if before[clock] == "1"]
                    problems.append(f"{where()}: {name} changes while {high[0]} is high")
                elif table["period"] < DEAD_PS and not cycle.label.startswith("f"):
                    problems.append(f"{where()}: {name} changes in a dead cycle of {table['period'] / 1000:g} ns, "
                                    f"under {DEAD_PS / 1000:g} ns")

        # The root muxes switch with both clock pads low
        if "test_mode" in changes and before["test_mode"] is not None:
            verb = "falls" if levels.level["test_mode"] == "0" else "rises"
            for name in CLOCKS:
                if name in program.signals and before[name] == "1":
                    problems.append(f"{where()}: test_mode {verb} with {name} high"
                                    + (", before its pulse has fallen" if verb == "rises" else ""))
        if before["test_mode"] == "1" and levels.level["test_mode"] == "0":
            if edges or not previous_quiet:
                problems.append(f"{where()}: test_mode falls while a clock runs")
            high = [name for name in RESETS if levels.at(before, changes, name, table["period"]) != "0"]
            if high:
                # R66 stands unless the load releases the synchronizers (R77)
                stages = {key: chains.cell(*entries[0][:2]) for key, entries in cells.items() if len(entries) == 1}
                ends = {}
                for name in held:
                    events = waves.drive(cycle.table, name, cycle.wave[index[name]])
                    ends[name] = events[-1][1] if events else None
                found, launching = release_rule(cells, stages)
                for finding in found:
                    problems.append(f"{where()}: test_mode falls with a reset pad high after a load that "
                                    f"{finding} (R77)")
                burst = {"where": where(), "launching": launching, "pulses": {name: 0 for name in CLOCKS},
                         "levels": ends}
        elif burst is not None:
            # Inside a burst: no strobe, the resets high, every other input held
            for name in CLOCKS:
                burst["pulses"][name] += len(rises[name])
            moved = []
            for name in held:
                level = burst["levels"].get(name)
                for _, value in waves.drive(cycle.table, name, cycle.wave[index[name]]):
                    if level is not None and value != level and name not in moved:
                        moved.append(name)
                    level = value
                burst["levels"][name] = level
            if moved:
                problems.append(f"{where()}: {moved[0]} changes inside the burst from {burst['where']}")
            strobed = [name for name in program.outputs
                       if waves.compare(cycle.table, name, cycle.wave[index[name]])[1] != "X"]
            if strobed:
                problems.append(f"{where()}: {strobed[0]} is strobed inside the burst from {burst['where']}")
            low = [name for name in RESETS if levels.level[name] != "1"]
            if low:
                problems.append(f"{where()}: {low[0]} is low inside the burst from {burst['where']}")
            if levels.level["test_mode"] == "1":
                bursts += 1
                problems.extend(unclocked(burst))
                burst = None
        if functional and levels.level["scan_en"] != "0":
            problems.append(f"{where()}: scan_en is high in functional operation")
        if functional:
            if released is None and any(before[name] == "0" and levels.level[name] == "1" for name in RESETS):
                released = number
                if any(name in changes for name in chip_id):
                    problems.append(f"{where()}: chip_id changes in the cycle of the reset release")
            elif released is not None and any(name in changes for name in chip_id):
                problems.append(f"{where()}: chip_id changes after the reset release in cycle {released}")
        previous_quiet = not edges
        if len(problems) >= limit:
            break
    else:
        if burst is not None:
            problems.append(f"{burst['where']}: the burst does not end with test_mode rising")
            problems.extend(unclocked(burst))
    return problems, cycles, bursts


def unclocked(burst):
    found = []
    for domain, cell in burst["launching"]:
        if not burst["pulses"][f"{domain}_clk"]:
            found.append(f"{burst['where']}: test_mode falls with a reset pad high after a load that gives {cell} 0 "
                         f"to launch a reset release, but {domain}_clk does not pulse in the burst (R77)")
    return found


# Test time

PARTS = ("test setup", "chain test", "scan patterns", "transition patterns", "transition to the functional block",
         "functional block")


def test_time(program):
    parts = {part: [0, 0] for part in PARTS}
    shifts = 0
    bursts = 0
    levels = Levels(program, Waves(program), ["test_mode"])
    for cycle in Expander(program).run():
        label = cycle.label
        before, _ = levels.step(cycle)
        bursts += label.startswith("t") and before["test_mode"] == levels.level["test_mode"] == "0"
        if label == "setup":
            part = "test setup"
        elif label == "chain":
            part = "chain test"
        elif label.startswith("p"):
            part = "scan patterns"
        elif label.startswith("t"):
            part = "transition patterns"
        elif label == "end":
            part = "transition to the functional block"
        else:
            part = "functional block"
        parts[part][0] += 1
        parts[part][1] += program.tables[cycle.table]["period"]
        shifts += cycle.role in ("S", "L")
    return parts, shifts, bursts, loop_savings(program)


def loop_savings(program):
    """Vectors that a tester need not store, because a loop body is stored once"""
    def sizes(statements):
        applied = stored = 0
        for statement in statements:
            if statement[0] == "V":
                applied += 1
                stored += 1
            elif statement[0] == "Loop":
                body_applied, body_stored = sizes(statement[2])
                applied += statement[1] * body_applied
                stored += body_stored
        return applied, stored
    saved = 0
    for name in program.bursts[program.executed]:
        applied, stored = sizes(program.patterns[name])
        saved += applied - stored
    return saved


def write_time(program, path):
    parts, shifts, bursts, saved = test_time(program)
    lines = [f"{'part':36s} {'cycles':>9s} {'time':>12s}"]
    for part in PARTS:
        cycles, time = parts[part]
        if cycles:
            lines.append(f"{part:36s} {cycles:9d} {time / 1e6:9.3f} us")
    cycles = sum(value[0] for value in parts.values())
    time = sum(value[1] for value in parts.values())
    lines.append(f"{'total':36s} {cycles:9d} {time / 1e6:9.3f} us")
    lines.append("")
    functional = parts["functional block"][0]
    lines.append(f"vector memory per pin: {cycles} vectors as applied, {cycles - saved} with each loop "
                 f"body stored once")
    lines.append(f"scan data per scan pin: {shifts} shift cycles, one bit each "
                 f"({shifts / 8 / 1024:.1f} KiB per scan input and per scan output)")
    lines.append(f"functional block: {functional} vectors")
    if parts["transition patterns"][0]:
        kinds = collections.Counter(" ".join(calls[1:-1]) or " ".join(calls)
                                    for label, calls in program.pattern_calls() if label.startswith("t"))
        lines.append(f"transition patterns: {sum(kinds.values())} ("
                     + ", ".join(f"{count} {name}" for name, count in sorted(kinds.items()))
                     + f"), {bursts} burst cycles")
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    print(text, end="")


# Command line

def compact(labels):
    """Part text of a run of labels, such as chain,0:99,t0:49"""
    pieces = []
    for label in labels:
        match = re.fullmatch(r"([pt])(\d+)", label)
        if not match:
            pieces.append([label])
            continue
        kind, number = match.group(1), int(match.group(2))
        if pieces and len(pieces[-1]) == 3 and pieces[-1][0] == kind and pieces[-1][2] == number - 1:
            pieces[-1][2] = number
        else:
            pieces.append([kind, number, number])
    text = []
    for piece in pieces:
        if len(piece) == 1:
            text.append(piece[0])
            continue
        kind, first, last = piece
        prefix = "" if kind == "p" else "t"
        text.append(f"{prefix}{first}" if first == last else f"{prefix}{first}:{last}")
    return ",".join(text)


def chunks(program, selection, count):
    """The selected part of the program in about equal runs. A pattern's run
    begins with its load, which shifts out an unload that is not compared,
    so the runs are independent. The chain test weighs two patterns and the
    functional block its vectors over a load."""
    expander = Expander(program, selection)
    labels = [label for label in program.load_labels() if label and expander.chosen(label)]
    weights = [2 if label == "chain" else 1 for label in labels]
    functional = selection is None or "functional" in selection
    if functional and program.functional_patterns():
        vectors = sum(len(program.patterns[name]) for name in program.functional_patterns())
        labels.append("functional")
        weights.append(max(1, vectors // 2624))
    if not labels:
        raise StilError("the part selects nothing to split")
    count = max(1, min(count, len(labels)))
    share = sum(weights) / count
    runs = [[]]
    total = 0
    for label, weight in zip(labels, weights):
        if runs[-1] and total >= share * len(runs) and len(runs) < count:
            runs.append([])
        runs[-1].append(label)
        total += weight
    return [compact(run) for run in runs]


def selection_of(text):
    if text in (None, "all"):
        return None
    chosen = {"setup"}
    for part in text.split(","):
        if part in ("chain", "transition"):
            chosen.add(part)
        elif part == "functional":
            chosen.update({"functional", "end"})
        else:
            match = re.fullmatch(r"(t?)(\d+)(?::t?(\d+))?", part)
            if not match:
                raise StilError(f"cannot read the part {part!r} (chain, functional, transition, N, N:M, tN or tN:M)")
            first = int(match.group(2))
            last = int(match.group(3) or first)
            chosen.update(f"{match.group(1) or 'p'}{number}" for number in range(first, last + 1))
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["stream", "lint", "time", "patterns", "chunks"])
    parser.add_argument("stil")
    parser.add_argument("-o", "--out", help="output file of stream and time")
    parser.add_argument("--count", type=int, default=1, help="chunks: how many parts to split the program into")
    parser.add_argument("--limit", type=int, default=20, help="lint: stop after the cycle that brings this many "
                        "problems")
    parser.add_argument("--part", default="all",
                        help="stream, lint and chunks: all, or a list of chain, functional, transition, N and "
                             "N:M (scan patterns), tN and tN:M (transition patterns)")
    args = parser.parse_args()
    try:
        with open(args.stil) as handle:
            program = Program(handle.read())
        if args.command == "stream":
            selection = selection_of(args.part)
            if args.out:
                with open(args.out, "w") as out:
                    counts = write_stream(program, out, selection)
            else:
                counts = write_stream(program, sys.stdout, selection)
            print(f"STIL READ: {counts['cycles']} cycles, {counts['loads']} loads, {counts['patterns']} "
                  f"scan patterns, {counts['transitions']} transition patterns ({counts['burst']} burst cycles), "
                  f"{counts['functional']} functional vectors", file=sys.stderr)
        elif args.command == "lint":
            problems, cycles, bursts = lint(program, args.limit, selection_of(args.part))
            for problem in problems:
                print(f"  {problem}")
            if problems:
                print(f"STIL LINT FAIL: {len(problems)} problems in the first {cycles} cycles")
                sys.exit(1)
            print(f"STIL LINT PASS: {cycles} cycles; scan_en, test_mode and the resets change in dead "
                  f"cycles, test-mode edges inside the {TEST_BUDGET_PS / 1000:g} ns budgets"
                  + (f"; {bursts} bursts with the synchronizers loaded released or launching a release"
                     if bursts else ""))
        elif args.command == "patterns":
            for label, calls in program.pattern_calls():
                print(" ".join([label] + calls))
            if program.functional_patterns():
                print("functional")
        elif args.command == "chunks":
            for chunk in chunks(program, selection_of(args.part), args.count):
                print(chunk)
        else:
            write_time(program, args.out)
    except StilError as error:
        print(f"STIL READ FAIL: {error}")
        sys.exit(1)
    except BrokenPipeError:
        print("STIL READ FAIL: the reader of the stream went away", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
