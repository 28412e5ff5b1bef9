#!/usr/bin/env python3
"""Virus power of a sign-off run by design unit, beside a hand estimate."""
import argparse
import collections
import re
import sys
from pathlib import Path

import pandas as pd

import power_files as files

CORE_HZ = 120e6
SYS_HZ = 40e6
VOLTS = 1.2
FLOP = 'sg13g2_sdfrbpq_1'
CONTROL_PINS = {'CLK', 'SCE', 'SCD', 'RESET_B', 'GATE'}
OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'GCLK', 'p2c'}

# Clock-gate enables under the virus, as fractions of core_clk cycles.
# A cm line moves for every other 32-strip group of its lane (40 MS/s), and
# each of its four banks on every fourth of those pushes (release 2.0), a FIR
# history for every sample of its lane, the ring FIFO's storage once per event
# (one event per 384 core cycles), and the register file never after setup.
GATE_DUTY = [
    (r'u_cm\.g_line_lane\[\d\]\.g_line_parity\[\d\]\.u_gate', 1 / 6),
    (r'u_cm\.g_line_lane\[\d\]\.g_line_parity\[\d\]\.g_bank\[\d\]\.u_gate', 1 / 24),
    (r'u_cm\.u_engine\.u_engine_gate', 1.0),
    (r'u_fir\.g_history_gate\[\d\]', 1 / 3),
    (r'u_fir\.u_datapath_gate', 1.0),
    (r'u_ring\.u_fifo_gate', 1 / 384),
    (r'u_cfg\.u_reg_gate', 0.0),
]

# Data toggles per clocked edge that we expect of a unit's registers under the
# virus. The sample sign flips on every sample, so most datapath bits do too.
DATA_TOGGLE = {'fir': 0.9, 'ped': 0.9, 'cm': 0.9, 'thr': 0.9, 'clus': 0.3, 'event ring': 0.3}
CONTROL_TOGGLE = 0.1
WIRE_FARAD = 5e-15
CLOCK_WIRE_FARAD = 3e-15
FLOW_GROUPS = {'clock trees', 'scan', 'pads', 'SRAMs', 'fill and antenna'}

# Readout pads drive the 10 pF board load from the 3.3 V pad supply. The saturated
# bus sends a byte per sys_clk cycle, so each data bit toggles half the cycles.
PAD_BOARD_FARAD = 10e-12
PAD_VOLTS = 3.3
PAD_TOGGLES = 8 * SYS_HZ / 2

# SRAM accesses per second per macro under the virus: 80 MS/s per pipeline
# (2 samples per 3 core cycles) and 16 cluster words written and read per
# pipeline and event (312.5 kHz), split over the two banks of the ring.
SRAM_ACCESSES = {
    'u_ped': {'A': ('read', 80e6), 'B': ('write', 80e6)},
    'u_thr': {'A': ('read', 80e6)},
    'u_evta': {'A': ('both', 5e6)},
    'u_evtb': {'A': ('both', 5e6)},
}


def liberty_cell(path, cell):
    text = Path(path).read_text()
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text).start()
    end = text.find('\n  cell (', start + 10)
    return text[start:end if end > 0 else len(text)]


def groups_of(pin):
    return re.findall(r'internal_power \(\) \{\s*rise_power.*?values \( \\\s*"([^"]+)".*?values \( \\\s*"([^"]+)"',
                      pin, re.S)


def flop_energies(liberty):
    """Clock energy per cycle, and energy per data toggle (CLK-to-Q arc plus the D and
    SCD pins, since the scan input follows a neighbour's data), of the scan flop, in joules."""
    cell = liberty_cell(liberty, FLOP)
    clock_pin = cell[cell.index('pin (CLK)'):]
    clock_pin = clock_pin[:clock_pin.index('pin (D)')]
    # The unconditional group is the last one; take the 0.0966 ns slew column
    rise, fall = (float(values.split(',')[1]) for values in groups_of(clock_pin)[-1])
    output_pin = cell[cell.index('pin (Q)'):cell.index('pin (CLK)')]
    second_row = r'values \( \\\s*"[^"]+",\s*\\\s*"([^"]+)"'
    arcs = re.findall(r'related_pin : "CLK";\s*rise_power.*?' + second_row + '.*?' + second_row, output_pin, re.S)
    rise_q, fall_q = (float(values.split(',')[1]) for values in arcs[-1])
    data_pin = cell[cell.index('pin (D)'):cell.index('pin (RESET_B)')]
    rise_d, fall_d = (float(values.split(',')[1]) for values in groups_of(data_pin)[-1])
    capacitance = float(re.search(r'capacitance : ([\d.]+);', clock_pin).group(1))
    toggle = (rise_q + fall_q) / 2 + (rise_d + fall_d)
    return (rise + fall) * 1e-12, toggle * 1e-12, capacitance * 1e-12


def sram_energies(macro):
    """Energy per read and per write of a macro port, in joules, from its typical Liberty."""
    path = files.SRAM_DIR / 'lib' / f'{macro}_typ_1p20V_25C.lib'
    text = path.read_text()
    energies = {}
    for port in 'AB':
        found = dict(re.findall(r'when : "%s_MEN\s*&\s*(!?%s_WEN\s*&\s*!?%s_REN)";\s*rise_power[^{]*\{\s*values \(([\d.]+)\)'
                                % (port, port, port), text))
        if not found:
            continue
        key = {re.sub(r'\s+', '', when).replace(f'{port}_', ''): float(value) * 1e-12 for when, value in found.items()}
        energies[port] = {'read': key['!WEN&REN'], 'write': key['WEN&!REN']}
    return energies


def classify(power, netlist):
    """Unit of every instance. Cells that the flow added take the unit of the named nets
    and of the already assigned cells on their pins, by vote, repeated until nothing changes."""
    unit = {}
    for name, cell in zip(power.instance, power.cell):
        if files.is_pad(cell):
            unit[name] = 'pads'
        elif files.is_macro(cell):
            unit[name] = 'SRAMs'
        elif name.startswith(('clkbuf_', 'clkload')) or cell.startswith('sg13g2_slgcp') or '_clk_mux' in name:
            unit[name] = 'clock trees'
        elif name.startswith('scan_en_tree') or name.startswith('scan_lockup'):
            unit[name] = 'scan'
        elif cell.startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')):
            unit[name] = 'fill and antenna'
        else:
            unit[name] = files.unit_of(name)

    on_net = collections.defaultdict(list)
    for name, (cell, nets) in netlist.items():
        for pin, net in nets.items():
            if pin not in CONTROL_PINS:
                on_net[net].append(name)

    open_names = [name for name in power.instance if unit.get(name) is None and name in netlist]
    for _ in range(20):
        decided = {}
        for name in open_names:
            votes = collections.Counter()
            for pin, net in netlist[name][1].items():
                if pin in CONTROL_PINS:
                    continue
                weight = 2 if pin in OUTPUT_PINS else 1
                owner = files.unit_of(net)
                if owner:
                    votes[owner] += 2 * weight
                    continue
                for other in on_net[net]:
                    owner = unit.get(other)
                    if other != name and owner and owner not in FLOW_GROUPS:
                        votes[owner] += weight
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        unit.update(decided)
        open_names = [name for name in open_names if name not in decided]
    for name in open_names:
        unit[name] = 'rest (no rule)'
    return power.instance.map(lambda name: unit.get(name) or 'rest (no rule)')


def clock_sources(netlist):
    """Clock net -> the gate, mux or pad that starts its tree."""
    driver = {}
    for name, (cell, nets) in netlist.items():
        for pin, net in nets.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, cell, nets)
    source = {}

    def walk(net):
        seen = []
        while net in driver and net not in source:
            name, cell, nets = driver[net]
            seen.append(net)
            if cell.startswith(('sg13g2_buf', 'sg13g2_inv')) and 'A' in nets:
                net = nets['A']
                continue
            source[net] = name
            break
        for each in seen:
            source[each] = source.get(net, net)
        return source.get(seen[0] if seen else net, net)

    return walk


def estimate(power, netlist, activity, liberty):
    clock_energy, q_energy, clock_cap = flop_energies(liberty)
    walk = clock_sources(netlist)
    rows = []
    for name, cell, unit in zip(power.instance, power.cell, power.unit):
        if not cell.startswith('sg13g2_sdf') or name not in netlist:
            continue
        root = walk(netlist[name][1].get('CLK', ''))
        hertz = SYS_HZ if 'sys_clk' in root else CORE_HZ
        duty = 1.0
        for pattern, value in GATE_DUTY:
            if re.search(pattern, root):
                duty = value
        toggle = next((value for key, value in DATA_TOGGLE.items() if unit.endswith(key)), CONTROL_TOGGLE)
        edges = hertz * duty
        annotated = activity.get(name + '.CLK', (0.0, 0.0))[0] / 2
        rows.append((unit, edges, annotated,
                     edges * clock_energy,
                     edges * toggle * (q_energy + 0.5 * WIRE_FARAD * VOLTS ** 2),
                     edges * (clock_cap + CLOCK_WIRE_FARAD) * VOLTS ** 2))
    flops = pd.DataFrame(rows, columns=['unit', 'edges', 'annotated_edges', 'clock_w', 'data_w', 'clock_pin_w'])
    return flops, clock_energy, q_energy


def sram_estimate(power):
    rows = []
    for name, cell in zip(power.instance, power.cell):
        if not files.is_macro(cell):
            continue
        block = name.split('.')[2]
        energies = sram_energies(cell)
        watts = 0.0
        for port, (kind, rate) in SRAM_ACCESSES[block].items():
            energy = (energies[port]['read'] + energies[port]['write']) / 2 if kind == 'both' else energies[port][kind]
            watts += rate * energy
        rows.append((name, cell, watts))
    return pd.DataFrame(rows, columns=['instance', 'cell', 'estimate_w'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=Path)
    parser.add_argument('--power', type=Path, help='instances.tsv (default: the run own)')
    parser.add_argument('--liberty', type=Path,
                        default=files.PLATFORM / 'lib' / 'sg13g2_stdcell_typ_1p20V_25C.lib')
    parser.add_argument('--out', type=Path, help='folder for units.tsv, srams.tsv and instance_units.tsv')
    args = parser.parse_args()

    power = pd.read_csv(args.power or args.run / 'power' / 'instances.tsv', sep='\t')
    netlist = files.read_netlist(args.run)
    activity = files.read_activity(args.run)
    power['unit'] = classify(power, netlist).values
    power['register'] = power.cell.str.startswith('sg13g2_sdf')

    flops, clock_energy, q_energy = estimate(power, netlist, activity, args.liberty)
    srams = sram_estimate(power)
    srams = srams.merge(power[['instance', 'total_w']], on='instance')

    table = power.groupby('unit').agg(cells=('instance', 'size'), registers=('register', 'sum'),
                                      internal_w=('internal_w', 'sum'), switching_w=('switching_w', 'sum'),
                                      leakage_w=('leakage_w', 'sum'), total_w=('total_w', 'sum'))
    table['register_w'] = power[power.register].groupby('unit').total_w.sum()
    by_unit = flops.groupby('unit').agg(clock_w=('clock_w', 'sum'), data_w=('data_w', 'sum'),
                                        clock_pin_w=('clock_pin_w', 'sum'), edges=('edges', 'sum'),
                                        annotated_edges=('annotated_edges', 'sum'))
    table = table.join(by_unit)
    table.loc['SRAMs', 'estimate_w'] = srams.estimate_w.sum()
    table['estimate_w'] = table.estimate_w.fillna(table.clock_w + table.data_w)
    table.loc['clock trees', 'estimate_w'] = flops.clock_pin_w.sum()
    table.loc['pads', 'estimate_w'] = PAD_TOGGLES * 0.5 * PAD_BOARD_FARAD * PAD_VOLTS ** 2
    table['ratio'] = table.register_w.fillna(table.total_w) / table.estimate_w
    table.loc[['SRAMs', 'pads'], 'ratio'] = table.total_w / table.estimate_w
    table.loc['clock trees', 'ratio'] = table.switching_w['clock trees'] / table.estimate_w['clock trees']
    table['clocked'] = table.annotated_edges / table.edges
    table = table.fillna(0).sort_values('total_w', ascending=False)

    print(f'flop clock energy {clock_energy * 1e15:.1f} fJ per cycle, {q_energy * 1e15:.1f} fJ per data toggle')
    print(f'total {power.total_w.sum() * 1e3:.3f} mW, {len(power)} instances')
    shown = table[['cells', 'registers', 'total_w', 'register_w', 'estimate_w', 'ratio', 'clocked']].copy()
    for column in ('total_w', 'register_w', 'estimate_w'):
        shown[column] = shown[column] * 1e3
    shown.columns = ['cells', 'registers', 'total mW', 'registers mW', 'estimate mW', 'ratio', 'clocked/design']
    print(shown.to_string(float_format=lambda value: f'{value:.3f}'))
    print()
    print((srams.assign(total_mw=srams.total_w * 1e3, estimate_mw=srams.estimate_w * 1e3)
           [['instance', 'cell', 'total_mw', 'estimate_mw']]).to_string(index=False, float_format=lambda v: f'{v:.3f}'))

    low = table[(table.estimate_w > 50e-6) & (table.ratio < 0.5)]
    for unit in low.index:
        print(f'LOW {unit}: {table.ratio[unit]:.2f} of the hand estimate', file=sys.stderr)
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        table.to_csv(args.out / 'units.tsv', sep='\t')
        srams.to_csv(args.out / 'srams.tsv', sep='\t', index=False)
        power[['instance', 'cell', 'unit', 'total_w']].to_csv(args.out / 'instance_units.tsv', sep='\t', index=False)


if __name__ == '__main__':
    main()
