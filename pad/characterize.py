#!/usr/bin/env python3
"""Characterize the kit's sg13g2_IOPadTriOut30mA pad in ngspice and write its Liberty view per corner."""

import argparse
import concurrent.futures
import csv
import os
import re
import signal
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL = "sg13g2_IOPadTriOut30mA"
EXTRA_LOADS = (12.5, 15.0)
MID_SLEW = 0.33
SETTLED = 0.02

# Deck timeline in ns. The slowest edge (slow corner, 15 pF, 2.5 ns slew) settles within
# about 10 ns of its input edge, so a 20 ns window leaves a quiet stretch for the leakage reference.
LEAD = 2.0
WINDOW = 20.0
PINS_WINDOW = 10.0
QUIET = 1.0
DIAGNOSTIC = ("DIAGNOSTIC: kit diode models without the breakdown emission coefficient nbv; "
              "not a view of the kit's pad")
PREFIXES = {"": 1.0, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
STATES = [("!c2p_en&!c2p", 0, 0), ("!c2p_en&c2p", 0, 1), ("c2p_en&c2p&pad", 1, 1), ("c2p_en&!c2p&!pad", 1, 0)]

# Deck kinds: moving input, the other input's level, pad start, and the node watched at each edge
DECKS = {
    "A": dict(moving="c2p", held=("c2p_en", 1), start=None, edges=[("pad", "rise"), ("pad", "fall")]),
    "B": dict(moving="c2p_en", held=("c2p", 1), start=0, edges=[("pad", "rise"), ("x1.pgate", "rise")]),
    "C": dict(moving="c2p_en", held=("c2p", 0), start=1, edges=[("pad", "fall"), ("x1.ngate", "fall")]),
    "pins": dict(moving="c2p", held=("c2p_en", 0), start=None, edges=[]),
}
LABELS = {
    "A": ("c2p -> pad with c2p_en high", "cell_rise", "cell_fall"),
    "B": ("c2p_en -> pad with c2p high", "three_state_enable cell_rise", "three_state_disable 1->Z cell_fall"),
    "C": ("c2p_en -> pad with c2p low", "three_state_enable cell_fall", "three_state_disable 0->Z cell_rise"),
}


def fail(message):
    sys.exit(f"characterize: {message}")


def number(value):
    return f"{value:.6g}"


# Kit Liberty

def group(text, pattern):
    match = re.search(pattern, text)
    if not match:
        return None
    depth = 0
    for index in range(text.index("{", match.start()), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[match.start():index + 1]
    return None


def attribute(text, name, where):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+?)\"?\s*;", text)
    if not match:
        fail(f"{where}: no {name}")
    return match.group(1).strip()


def unit(text, where):
    match = re.fullmatch(r"([\d.]+)\s*([kmunpf]?)(s|a|w|v|f|ohm)", text.strip().lower())
    if not match:
        fail(f"{where}: unit {text} not understood")
    return float(match.group(1)) * PREFIXES[match.group(2)]


def close(first, second):
    return abs(float(first) - float(second)) < 1e-6


def kit_view(kit, corner):
    side = {"ss": "slow", "tt": "typ", "ff": "fast"}[corner["process"]]
    found = []
    for path in sorted((kit / "libs.ref/sg13g2_io/lib").glob(f"sg13g2_io_{side}_*.lib")):
        text = path.read_text()
        header = text[:re.search(r"\bcell\s*\(", text).start()]
        voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE+]+)\s*\)", header))
        if (close(attribute(header, "nom_voltage", path), corner["vdd"])
                and close(voltages.get("iovdd", "nan"), corner["params"]["vddio"])
                and close(attribute(header, "nom_temperature", path), corner["temp"])):
            found.append((path, text, header, voltages))
    if len(found) != 1:
        fail(f"{corner['name']}: {len(found)} kit Liberty files match vdd, vddio and temperature")
    path, text, header, voltages = found[0]

    cell = group(text, rf"\bcell\s*\(\s*{CELL}\s*\)")
    if not cell:
        fail(f"{path}: no cell {CELL}")
    arc = group(cell, r"\bcell_rise\s*\(")
    pad = group(cell, r"\bpin\s*\(\s*pad\s*\)")
    data = group(cell, r"\bpin\s*\(\s*c2p\s*\)")
    if not (arc and pad and data):
        fail(f"{path}: {CELL} lacks a cell_rise table or pin pad or c2p")
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", header)
    if not load_unit:
        fail(f"{path}: no capacitive_load_unit")

    view = dict(path=path, tag=path.stem.removeprefix("sg13g2_io_"), voltages=voltages)
    for name in ["time_unit", "voltage_unit", "current_unit", "leakage_power_unit", "pulling_resistance_unit"]:
        view[name] = attribute(header, name, path)
        view[name + "_scale"] = unit(view[name], path)
    view["load_unit"] = (load_unit.group(1), load_unit.group(2))
    view["load_unit_scale"] = unit(load_unit.group(1) + load_unit.group(2), path)
    for name in ["nom_process", "nom_temperature", "nom_voltage", "slew_derate_from_library"]:
        view[name] = attribute(header, name, path)
    for direction in ["rise", "fall"]:
        for name in ["input_threshold_pct", "output_threshold_pct",
                     "slew_lower_threshold_pct", "slew_upper_threshold_pct"]:
            view[f"{name}_{direction}"] = float(attribute(header, f"{name}_{direction}", path))
    for name in ["area", "cell_footprint", "pad_drivers", "bond_pads"]:
        view[name] = attribute(cell, name, path)
    view["drive_current"] = attribute(pad, "drive_current", path)
    view["max_transition"] = attribute(data, "max_transition", path)
    indexes = [re.search(rf'index_{n}\s*\(\s*"([^"]+)"', arc) for n in (1, 2)]
    if not all(indexes):
        fail(f"{path}: {CELL} cell_rise has no index")
    view["slews"] = [float(value) for value in indexes[0].group(1).split(",")]
    view["loads"] = [float(value) for value in indexes[1].group(1).split(",")] + list(EXTRA_LOADS)
    if MID_SLEW not in view["slews"]:
        fail(f"{path}: slew index lacks {MID_SLEW} ns")
    return view


# Decks

def ns(value):
    return f"{value:.6g}n"


def model_lines(kit, corner, diodes):
    models = kit / "libs.tech/ngspice/models"
    process = corner["process"]
    lines = [f".lib {models}/cornerMOSlv.lib mos_{process}",
             f".lib {models}/cornerMOShv.lib mos_{process}",
             f".lib {models}/cornerRES.lib res_{corner.get('res', 'typ')}",
             f".lib {models}/cornerCAP.lib cap_{corner.get('cap', 'typ')}"]
    # dio_<p> only adds Schottky parameters on top of diodes.lib, and the pad has no Schottky diode
    lines.append(".include diodes.lib" if diodes else f".lib {models}/cornerDIO.lib dio_{process}")
    lines.append(f".include {kit}/libs.ref/sg13g2_io/spice/sg13g2_io.spi")
    return lines


def deck_text(kind, slew, load, setup):
    corner, view = setup["corner"], setup["view"]
    vdd, vddio = corner["vdd"], corner["params"]["vddio"]
    spec = DECKS[kind]
    span = (view["slew_upper_threshold_pct_rise"] - view["slew_lower_threshold_pct_rise"]) / 100
    ramp = slew * view["time_unit_scale"] / 1e-9 / span
    window = PINS_WINDOW if kind == "pins" else WINDOW
    count = 4 if kind == "pins" else 2
    edges = [LEAD + window * index for index in range(count)]
    stop = edges[-1] + window
    moving = f"pwl(0 0 {ns(edges[0])} 0 {ns(edges[0] + ramp)} {vdd} {ns(edges[1])} {vdd} {ns(edges[1] + ramp)} 0)"

    lines = [f"* {CELL} deck {kind}, {corner['name']}, slew {slew} ns, load {load} pF",
             f".temp {corner['temp']}",
             f".options {setup['options']}",
             *model_lines(setup["kit"], corner, setup["diodes"]),
             "vvss vss 0 0", "viovss iovss 0 0",
             f"vvdd vdd 0 {vdd}", f"viovdd iovdd 0 {vddio}",
             f"v{spec['moving']} {spec['moving']} 0 {moving}",
             f"v{spec['held'][0]} {spec['held'][0]} 0 {vdd * spec['held'][1]}",
             f"x1 vss vdd iovss iovdd c2p c2p_en pad {CELL}"]
    if kind == "pins":
        lines.append(f"vpad pad 0 pwl(0 0 {ns(edges[2])} 0 {ns(edges[2] + ramp)} {vddio} "
                     f"{ns(edges[3])} {vddio} {ns(edges[3] + ramp)} 0)")
    else:
        lines.append(f"cload pad 0 {number(load * view['load_unit_scale'])}")
    if spec["start"] is not None:
        lines.append(f".ic v(pad)={vddio * spec['start']}")
    # Stop off the 10 ps grid. When the run ends on it, the last step before tstop shrinks to
    # rounding error and ngspice 45 aborts with "timestep too small" at tstop.
    lines.append(f".tran 10p {ns(stop + 0.0037)}")

    # Supply charge per edge and the quiet current before each edge
    bounds = edges[:2] + [edges[2] if kind == "pins" else stop]
    for index, edge in enumerate(edges[:2], 1):
        for supply in ["vdd", "iovdd"]:
            lines.append(f".meas tran q_{supply}_{index} integ i(v{supply}) "
                         f"from={ns(edge)} to={ns(bounds[index] - QUIET)}")
        lines.append(f".meas tran q_in_{index} integ i(v{spec['moving']}) from={ns(edge)} to={ns(edge + ramp + 0.5)}")
    for index, bound in enumerate(bounds):
        for supply in ["vdd", "iovdd"]:
            lines.append(f".meas tran i_{supply}_{index} avg i(v{supply}) from={ns(bound - QUIET)} to={ns(bound)}")
    if kind == "pins":
        for index, edge in enumerate(edges[2:], 1):
            lines.append(f".meas tran q_pad_{index} integ i(vpad) from={ns(edge)} to={ns(edge + ramp + 0.5)}")

    # Delay and transition per edge
    for index, ((node, direction), edge) in enumerate(zip(spec["edges"], edges), 1):
        swing = vddio
        source = "rise" if index == 1 else "fall"
        trigger = vdd * view[f"input_threshold_pct_{source}"] / 100
        target = swing * view[f"output_threshold_pct_{direction}"] / 100
        lower = swing * view[f"slew_lower_threshold_pct_{direction}"] / 100
        upper = swing * view[f"slew_upper_threshold_pct_{direction}"] / 100
        first, second = (lower, upper) if direction == "rise" else (upper, lower)
        lines.append(f".meas tran delay_{index} trig v({spec['moving']}) val={trigger} {source}=1 td={ns(edge)} "
                     f"targ v({node}) val={target} {direction}=1 td={ns(edge)}")
        lines.append(f".meas tran slew_{index} trig v({node}) val={first} {direction}=1 td={ns(edge)} "
                     f"targ v({node}) val={second} {direction}=1 td={ns(edge)}")
        lines.append(f".meas tran settle_{index} find v({node}) at={ns(bounds[index] - 0.05)}")
    lines.append(".end")
    return "\n".join(lines) + "\n"


def leakage_text(setup):
    corner = setup["corner"]
    vdd, vddio = corner["vdd"], corner["params"]["vddio"]
    lines = [f"* {CELL} leakage states, {corner['name']}",
             f".temp {corner['temp']}",
             f".options {setup['options']}",
             *model_lines(setup["kit"], corner, setup["diodes"])]
    for index, (_, enable, data) in enumerate(STATES):
        lines += [f"vvdd{index} vdd{index} 0 {vdd}", f"viovdd{index} iovdd{index} 0 {vddio}",
                  f"vc2p{index} c2p{index} 0 {vdd * data}", f"vc2p_en{index} c2p_en{index} 0 {vdd * enable}",
                  f"x{index} 0 vdd{index} 0 iovdd{index} c2p{index} c2p_en{index} pad{index} {CELL}"]
    probes = " ".join(f"i(vvdd{index}) i(viovdd{index})" for index in range(len(STATES)))
    lines += [".control", "op", f"print {probes}", ".endc", ".end"]
    return "\n".join(lines) + "\n"


def expected(kind):
    if kind == "leakage":
        return [f"i(v{supply}{index})" for index in range(len(STATES)) for supply in ["vdd", "iovdd"]]
    names = [f"{quantity}_{index}" for quantity in ["q_vdd", "q_iovdd", "q_in"] for index in (1, 2)]
    names += [f"i_{supply}_{index}" for supply in ["vdd", "iovdd"] for index in range(3)]
    if kind == "pins":
        return names + ["q_pad_1", "q_pad_2"]
    return names + [f"{quantity}_{index}" for quantity in ["delay", "slew", "settle"] for index in (1, 2)]


# Figures from one deck's measurements, in Liberty units

def figures(kind, load, measured, setup):
    corner, view = setup["corner"], setup["view"]
    vdd, vddio = corner["vdd"], corner["params"]["vddio"]
    voltages = {"vdd": vdd, "iovdd": vddio}
    if kind == "leakage":
        return {(state, supply): -voltages[supply] * measured[f"i(v{supply}{index})"] / view["leakage_power_unit_scale"]
                for index, (state, _, _) in enumerate(STATES) for supply in voltages}

    spec = DECKS[kind]
    time_scale, load_scale = view["time_unit_scale"], view["load_unit_scale"]
    energy_scale = load_scale * view["voltage_unit_scale"] ** 2
    window = (PINS_WINDOW if kind == "pins" else WINDOW) - QUIET
    result = {}
    for index in (1, 2):
        for supply, volts in voltages.items():
            leak = (measured[f"i_{supply}_{index - 1}"] + measured[f"i_{supply}_{index}"]) / 2
            energy = volts * (leak * window * 1e-9 - measured[f"q_{supply}_{index}"])
            # The load's own charge is not internal energy, and only the rising pad takes it from iovdd
            if supply == "iovdd" and index <= len(spec["edges"]) and spec["edges"][index - 1] == ("pad", "rise"):
                energy -= load * load_scale * vddio ** 2
            result[f"energy_{supply}_{index}"] = energy / energy_scale
        sign = -1 if index == 1 else 1
        result[f"cin_{index}"] = sign * measured[f"q_in_{index}"] / vdd / load_scale
        if kind == "pins":
            result[f"cpad_{index}"] = sign * measured[f"q_pad_{index}"] / vddio / load_scale
        else:
            result[f"delay_{index}"] = measured[f"delay_{index}"] / time_scale
            result[f"slew_{index}"] = measured[f"slew_{index}"] / time_scale
    return result


def settle_problem(kind, measured, corner):
    vddio = corner["params"]["vddio"]
    for index, (node, direction) in enumerate(DECKS.get(kind, {}).get("edges", []), 1):
        goal = vddio if direction == "rise" else 0.0
        if abs(measured[f"settle_{index}"] - goal) > SETTLED * vddio:
            return f"v({node}) at {measured[f'settle_{index}']:.4g} V, not settled to {goal} V by the end of edge {index}"
    return None


# Runs

def last_error(log):
    # ngspice writes its progress and the next message on one line
    lines = [re.sub(r"^.*Reference value\s*:\s*[-+\d.]+e[-+]\d+", "", line).strip() for line in re.split(r"[\r\n]+", log)]
    lines = [line for line in lines if line]
    for pattern in [r"too small|error|singular|fatal", r"abort|fail"]:
        errors = [line for line in lines if re.search(pattern, line, re.I)]
        if errors:
            return errors[-1]
    progress = re.findall(r"Reference value\s*:\s*(\S+)", log)
    if progress:
        return f"no error line, simulated time reached {float(progress[-1]) * 1e9:.4g} ns"
    return lines[-1] if lines else "(no output)"


def place(row):
    point = "" if row["slew"] is None else f" at slew {number(row['slew'])} ns"
    point += "" if row["load"] is None else f", load {number(row['load'])} pF"
    return f"{row['corner']} deck {row['deck']}{point}"


def run(job, timeout, stop):
    row = dict(corner=job["corner"], slew=job["slew"], load=job["load"], deck=job["kind"],
               status="skipped", cpu_s="", wall_s="", message="")
    if stop.is_set():
        return row, None
    folder = job["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "deck.sp").write_text(job["text"])
    (folder / ".spiceinit").write_text(job["spiceinit"])
    if job["diodes"]:
        (folder / "diodes.lib").write_text(job["diodes"])

    started = time.monotonic()
    timed_out = False
    with open(folder / "ngspice.log", "w") as log:
        process = subprocess.Popen(["ngspice", "-b", "deck.sp"], cwd=folder, stdin=subprocess.DEVNULL,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            break
        if time.monotonic() - started > timeout:
            os.killpg(process.pid, signal.SIGKILL)
            pid, status, usage = os.wait4(process.pid, 0)
            timed_out = True
            break
        time.sleep(0.02)
    process.returncode = os.waitstatus_to_exitcode(status)
    row["wall_s"] = f"{time.monotonic() - started:.2f}"
    row["cpu_s"] = f"{usage.ru_utime + usage.ru_stime:.2f}"

    log = (folder / "ngspice.log").read_text(errors="replace")
    measured = {}
    for name, value in re.findall(r"^\s*(\S+)\s*=\s*([-+]?\d[\d.]*(?:e[-+]?\d+)?)\b", log, re.M | re.I):
        measured.setdefault(name.lower(), float(value))
    missing = [name for name in expected(job["kind"]) if name not in measured]
    if timed_out:
        row.update(status="timeout", message=f"timed out after {timeout:g} s; last line: {last_error(log)}")
    elif process.returncode:
        row.update(status="failed", message=f"ngspice exit {process.returncode}: {last_error(log)}")
    elif missing:
        row.update(status="missing", message=f"no {', '.join(missing[:4])}; {last_error(log)}")
    elif problem := settle_problem(job["kind"], measured, job["setup"]["corner"]):
        row.update(status="failed", message=problem)
    else:
        row["status"] = "ok"
        return row, figures(job["kind"], job["load"], measured, job["setup"])
    stop.set()
    return row, None


# Liberty

def join(values):
    return ", ".join(number(value) for value in values)


def table(name, template, slews, loads, values):
    lines = [f"{name} ({template}) {{", f'  index_1 ("{join(slews)}");']
    if loads is not None:
        lines.append(f'  index_2 ("{join(loads)}");')
        rows = [f'    "{join(row)}"' for row in values]
    else:
        rows = [f'    "{join(values)}"']
    rows = [row + (", \\" if index < len(rows) - 1 else " \\") for index, row in enumerate(rows)]
    return lines + ["  values ( \\", *rows, "  );", "}"]


def block(head, body):
    return [f"{head} {{"] + ["  " + line if line else line for line in body] + ["}"]


def capacitance(rises, falls):
    rise, fall = sum(rises) / len(rises), sum(falls) / len(falls)
    return [f"capacitance : {number((rise + fall) / 2)};",
            f"rise_capacitance : {number(rise)};",
            f"rise_capacitance_range ({number(min(rises))}, {number(max(rises))});",
            f"fall_capacitance : {number(fall)};",
            f"fall_capacitance_range ({number(min(falls))}, {number(max(falls))});"]


def liberty(title, setup, results):
    corner, view = setup["corner"], setup["view"]
    slews, loads = view["slews"], view["loads"]
    size = f"{len(slews)}x{len(loads)}"
    delay, power, passive = f"delay_template_{size}", f"power_template_{size}", f"passive_power_template_{len(slews)}"

    def grid(kind, key):
        return [[results[(kind, slew, load)][key] for load in loads] for slew in slews]

    header = [f"/* Generated by pad/characterize.py (ngspice, kit netlist sg13g2_io.spi, corner {corner['name']}); "
              "do not edit */"]
    if setup["diodes"]:
        header.append(f"/* {DIAGNOSTIC} */")

    library = ["delay_model : table_lookup;",
               f"time_unit : \"{view['time_unit']}\";",
               f"voltage_unit : \"{view['voltage_unit']}\";",
               f"current_unit : \"{view['current_unit']}\";",
               f"pulling_resistance_unit : \"{view['pulling_resistance_unit']}\";",
               f"leakage_power_unit : \"{view['leakage_power_unit']}\";",
               f"capacitive_load_unit ({view['load_unit'][0]}, {view['load_unit'][1]});"]
    for direction in ["rise", "fall"]:
        for key in ["input_threshold_pct", "output_threshold_pct",
                    "slew_lower_threshold_pct", "slew_upper_threshold_pct"]:
            library.append(f"{key}_{direction} : {number(view[f'{key}_{direction}'])};")
    library.append(f"slew_derate_from_library : {view['slew_derate_from_library']};")
    library += [f"voltage_map ({pin}, {view['voltages'][pin]});" for pin in ["vdd", "iovdd", "iovss", "vss", "GND"]]
    library += [f"nom_process : {view['nom_process']};",
                f"nom_temperature : {view['nom_temperature']};",
                f"nom_voltage : {view['nom_voltage']};"]
    library += block(f"operating_conditions ({corner['name']})",
                     [f"process : {view['nom_process']};",
                      f"temperature : {view['nom_temperature']};",
                      f"voltage : {view['nom_voltage']};"])
    library += [f"default_operating_conditions : {corner['name']};",
                "define_cell_area (pad_drivers, pad_driver_sites);",
                "define_cell_area (bond_pads, pad_slots);"]
    library += block(f"lu_table_template ({delay})",
                     ["variable_1 : input_net_transition;", "variable_2 : total_output_net_capacitance;",
                      f'index_1 ("{join(slews)}");', f'index_2 ("{join(loads)}");'])
    library += block(f"power_lut_template ({power})",
                     ["variable_1 : input_transition_time;", "variable_2 : total_output_net_capacitance;",
                      f'index_1 ("{join(slews)}");', f'index_2 ("{join(loads)}");'])
    library += block(f"power_lut_template ({passive})",
                     ["variable_1 : input_transition_time;", f'index_1 ("{join(slews)}");'])

    # Cell
    cell = ["pad_cell : true;", f"area : {view['area']};", "dont_touch : true;", "dont_use : true;",
            f"cell_footprint : \"{view['cell_footprint']}\";",
            f"pad_drivers : {view['pad_drivers']};", f"bond_pads : {view['bond_pads']};"]
    for pin, kind in [("iovdd", "primary_power"), ("iovss", "primary_ground"),
                      ("vdd", "primary_power"), ("vss", "primary_ground")]:
        cell += block(f"pg_pin ({pin})", [f"pg_type : {kind};", f"voltage_name : \"{pin}\";"])
    leakage = results[("leakage", None, None)]
    for state, _, _ in STATES + [(None, 0, 0)]:
        for supply in ["iovdd", "vdd"]:
            if state:
                value, when = leakage[(state, supply)], [f"when : \"{state}\";"]
            else:
                value, when = sum(leakage[(other, supply)] for other, _, _ in STATES) / len(STATES), []
            cell += block("leakage_power ()", [f"value : {number(value)};", *when, f"related_pg_pin : {supply};"])

    # Output pin
    middle = (MID_SLEW, loads[0])
    pins = results[("pins", MID_SLEW, None)]
    pad = ["direction : output;", "is_pad : true;", 'function : "c2p";', "three_state : \"c2p_en'\";",
           f"drive_current : {view['drive_current']};", "related_power_pin : iovdd;", "related_ground_pin : iovss;",
           f"max_capacitance : {number(max(loads))};",
           *capacitance([pins["cpad_1"]], [pins["cpad_2"]])]
    # Disable delay and transition are taken at the driver's gate, so they do not depend on the load
    arcs = [("c2p", "positive_unate", "combinational", [("A", 1), ("A", 1), ("A", 2), ("A", 2)]),
            ("c2p_en", "negative_unate", "three_state_disable", [("C", 2), ("C", 2), ("B", 2), ("B", 2)]),
            ("c2p_en", "positive_unate", "three_state_enable", [("B", 1), ("B", 1), ("C", 1), ("C", 1)])]
    for related, sense, kind, sources in arcs:
        body = [f"related_pin : \"{related}\";", f"timing_sense : {sense};", f"timing_type : {kind};"]
        for name, (deck, edge) in zip(["cell_rise", "rise_transition", "cell_fall", "fall_transition"], sources):
            quantity = "delay" if name.startswith("cell") else "slew"
            body += table(name, delay, slews, loads, grid(deck, f"{quantity}_{edge}"))
        pad += block("timing ()", body)
    for related, rise, fall in [("c2p", ("A", 1), ("A", 2)), ("c2p_en", ("B", 1), ("C", 1))]:
        for supply in ["iovdd", "vdd"]:
            body = [f"related_pin : \"{related}\";", f"related_pg_pin : {supply};"]
            body += table("rise_power", power, slews, loads, grid(rise[0], f"energy_{supply}_{rise[1]}"))
            body += table("fall_power", power, slews, loads, grid(fall[0], f"energy_{supply}_{fall[1]}"))
            pad += block("internal_power ()", body)
    cell += block("pin (pad)", pad)

    # Input pins
    inputs = ["direction : input;", "related_power_pin : vdd;", "related_ground_pin : vss;",
              f"max_transition : {view['max_transition']};"]
    data = capacitance([results[("A",) + middle]["cin_1"], pins["cin_1"]],
                       [results[("A",) + middle]["cin_2"], pins["cin_2"]])
    for supply in ["iovdd", "vdd"]:
        body = ['when : "!c2p_en";', f"related_pg_pin : {supply};"]
        for name, edge in [("rise_power", 1), ("fall_power", 2)]:
            body += table(name, passive, slews, None,
                          [results[("pins", slew, None)][f"energy_{supply}_{edge}"] for slew in slews])
        data += block("internal_power ()", body)
    cell += block("pin (c2p)", inputs + data)
    enable = capacitance([results[("B",) + middle]["cin_1"], results[("C",) + middle]["cin_1"]],
                         [results[("B",) + middle]["cin_2"], results[("C",) + middle]["cin_2"]])
    cell += block("pin (c2p_en)", inputs + enable)

    library += block(f"cell ({CELL})", cell)
    return "\n".join(header + block(f"library ({title})", library)) + "\n"


# Main

def diode_copy(kit):
    lines = []
    for line in (kit / "libs.tech/ngspice/models/diodes.lib").read_text().splitlines():
        if re.match(r"\s*\+\s*nbv\s*=", line, re.I):
            continue
        lines.append(re.sub(r"\s*\bnbv\s*=\s*('[^']*'|[^\s)]+)", "", line, flags=re.I))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, help="corner name or all")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("-j", type=int, default=8, dest="jobs")
    parser.add_argument("--point", nargs=2, type=float, metavar=("SLEW", "LOAD"))
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--diagnostic-diodes", action="store_true")
    parser.add_argument("--work", type=Path, default=ROOT / "build/pad_char")
    args = parser.parse_args()

    if args.diagnostic_diodes and args.out.resolve().is_relative_to((ROOT / "pad").resolve()):
        fail("--diagnostic-diodes results are not a view of the kit's pad and are never written under pad/")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    limits = tomllib.loads((ROOT / "signoff/aucuba_io.limits.toml").read_text())
    options = tomllib.loads((ROOT / "signoff/aucuba_io.toml").read_text())["spice"]["options"]
    corners = [corner for corner in limits["corner"] if args.corner in ("all", corner["name"])]
    if not corners:
        fail(f"no corner {args.corner} in signoff/aucuba_io.limits.toml")

    osdi = kit / "libs.tech/ngspice/osdi"
    spiceinit = "set num_threads=1\nset ng_nomodcheck\n" + "".join(
        f"osdi {osdi / name}\n" for name in ["psp103.osdi", "psp103_nqs.osdi", "r3_cmc.osdi", "mosvar.osdi"])
    diodes = diode_copy(kit) if args.diagnostic_diodes else None
    mode = "diagnostic" if diodes else "kit"

    # Job list
    jobs, setups = [], {}
    for corner in corners:
        view = kit_view(kit, corner)
        setup = setups[corner["name"]] = dict(corner=corner, view=view, kit=kit, options=options, diodes=diodes)
        points = [tuple(args.point)] if args.point else [(slew, load) for slew in view["slews"] for load in view["loads"]]
        runs = [] if args.point else [("leakage", None, None)] + [("pins", slew, None) for slew in view["slews"]]
        runs += [(kind, slew, load) for slew, load in points for kind in "ABC"]
        for kind, slew, load in runs:
            label = kind if slew is None else f"s{number(slew)}_c{number(load)}_{kind}" if load else f"s{number(slew)}_{kind}"
            text = leakage_text(setup) if kind == "leakage" else deck_text(kind, slew, load, setup)
            jobs.append(dict(corner=corner["name"], kind=kind, slew=slew, load=load, text=text, setup=setup,
                             folder=args.work / mode / corner["name"] / "runs" / label,
                             spiceinit=spiceinit, diodes=diodes))

    # Simulation
    started = time.monotonic()
    stop = threading.Event()
    rows, results = [None] * len(jobs), {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, job, args.timeout, stop): index for index, job in enumerate(jobs)}
        for future in concurrent.futures.as_completed(futures):
            index = futures[future]
            job = jobs[index]
            rows[index], figure = future.result()
            if figure is not None:
                results[(job["corner"], job["kind"], job["slew"], job["load"])] = figure
            elif rows[index]["status"] != "skipped":
                print(f"FAILED {place(rows[index])}: {rows[index]['message']}", flush=True)
    elapsed = time.monotonic() - started

    # Run record
    for name in setups:
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "runs.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(row for row in rows if row["corner"] == name)
    grid = [row for row in rows if row["deck"] in ("A", "B", "C") and row["status"] == "ok"]
    extra = [row for row in rows if row["deck"] not in ("A", "B", "C") and row["status"] == "ok"]
    points = len(grid) // 3
    if points:
        cpu = sum(float(row["cpu_s"]) for row in grid) / points
        wall = sum(float(row["wall_s"]) for row in grid) / points
        print(f"points {points}: {cpu:.2f} s CPU and {wall:.2f} s wall per point (three decks)")
    if extra:
        print(f"leakage and pin decks {len(extra)}: {sum(float(row['cpu_s']) for row in extra):.1f} s CPU")
    print(f"total wall {elapsed:.1f} s with -j {args.jobs}")

    failed = [row for row in rows if row["status"] not in ("ok", "skipped")]
    if failed:
        skipped = sum(row["status"] == "skipped" for row in rows)
        fail(f"{len(failed)} run(s) failed and {skipped} were not started; no Liberty written. "
             f"First: {place(failed[0])}: {failed[0]['message']}")

    # Point report
    if args.point:
        slew, load = args.point
        for job, row in zip(jobs, rows):
            figure = results[(job["corner"], job["kind"], slew, load)]
            title, first, second = LABELS[job["kind"]]
            print(f"{job['corner']} deck {job['kind']}, {title}: cpu {row['cpu_s']} s, wall {row['wall_s']} s")
            for index, name in [(1, first), (2, second)]:
                edge = "rising" if index == 1 else "falling"
                print(f"  {name}: {number(figure[f'delay_{index}'])} ns, "
                      f"transition {number(figure[f'slew_{index}'])} ns")
                print(f"  {DECKS[job['kind']]['moving']} {edge}: energy iovdd {number(figure[f'energy_iovdd_{index}'])} pJ, "
                      f"vdd {number(figure[f'energy_vdd_{index}'])} pJ, "
                      f"input capacitance {number(figure[f'cin_{index}'])} pF")
        return

    # Liberty per corner
    args.out.mkdir(parents=True, exist_ok=True)
    for name, setup in setups.items():
        local = {key[1:]: value for key, value in results.items() if key[0] == name}
        library = f"{CELL}_{setup['view']['tag']}"
        path = args.out / f"{library}.lib"
        path.write_text(liberty(library, setup, local))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
