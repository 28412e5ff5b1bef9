#!/usr/bin/env python3
"""Evidence that a sign-off run's power workload is the power virus: bench figures,
annotation share and toggle rates at the pins that the virus must keep busy."""
import argparse
import collections
import re
from pathlib import Path

import pandas as pd

import power_files as files

CORE_HZ = 120e6
SYS_HZ = 40e6

# Pin groups, by pattern on the activity's pin names. Release 1.3's netlists
# have 32-entry lines, release 2.0's have four banks of eight in each line.
LINE = r'^u_core\.u_pipe\d\.u_cm\.g_line_lane\[\d\]\.g_line_parity\[\d\]\.'
BANK = LINE + r'g_bank\[\d\]\.'
GROUPS = [
    ('ADC pins', r'^adc\d_data\[\d\]$', SYS_HZ),
    ('FIR multiplier outputs (product flop D)', r'^u_core\.u_pipe\d\.u_fir\.product(_low|_high)?\[\d+\]\[\d+\]\$\w+\.D$', CORE_HZ),
    ('FIR products (product flop Q)', r'^u_core\.u_pipe\d\.u_fir\.product(_low|_high)?\[\d+\]\[\d+\]\$\w+\.Q$', CORE_HZ),
    ('CM delay lines (flop Q)', LINE + r'\w+\[\d+\](\[\d+\])?\$\w+\.Q$', CORE_HZ),
    ('CM delay lines (gated clock)', LINE + r'\w+\[\d+\](\[\d+\])?\$\w+\.CLK$', CORE_HZ),
    ('CM banks (flop Q)', BANK + r'\w+\[\d+\](\[\d+\])?\$\w+\.Q$', CORE_HZ),
    ('CM bank values (flop Q)', BANK + r'value\[\d+\]\[\d+\]\$\w+\.Q$', CORE_HZ),
    ('CM bank excess (flop Q)', BANK + r'excess\[\d+\]\[\d+\]\$\w+\.Q$', CORE_HZ),
    ('CM banks (gated clock)', BANK + r'\w+\[\d+\](\[\d+\])?\$\w+\.CLK$', CORE_HZ),
    ('bus data pads', r'^out_data\[\d\]$', SYS_HZ),
    ('bus control pads', r'^(out_valid|out_sof|tok_out|tok_in|busy)$', SYS_HZ),
]
BANK_NAME = re.compile(r'^u_core\.u_pipe(\d)\.u_cm\.g_line_lane\[(\d)\]\.g_line_parity\[(\d)\]\.g_bank\[(\d)\]\.'
                       r'\w+\[\d+\](\[\d+\])?\$\w+\.Q$')
COLUMNS = ['group', 'pins', 'busy_pins', 'mean_per_s', 'max_per_s', 'per_cycle', 'per_clocked_edge']


def bench_lines(run):
    log = (Path(run) / 'activity' / 'run.log').read_text()
    figures = dict(re.findall(r'^FIGURE (\w+) (\S+)', log, re.M))
    summary = re.search(r'^(\w+): (\d+) triggers, (\d+) accepted, (.*)$', log, re.M)
    verdict = re.search(r'^BENCH (\w+)', log, re.M)
    return figures, summary, verdict.group(1) if verdict else 'missing'


def annotation(run):
    log = (Path(run) / 'power' / 'power.log').read_text()
    pins = re.search(r'^PINS (\d+)', log, re.M)
    left = [line for line in (Path(run) / 'power' / 'unannotated.txt').read_text().splitlines() if line.strip()]
    return (int(pins.group(1)) if pins else None), len(left)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=Path)
    parser.add_argument('--out', type=Path, help='TSV of the toggle rates by pin group')
    args = parser.parse_args()

    figures, summary, verdict = bench_lines(args.run)
    print(f'bench: {verdict}')
    for name, value in figures.items():
        print(f'  {name} = {value}')
    if summary:
        test, sent, accepted, rest = summary.groups()
        print(f'  test={test}: {sent} triggers sent, {accepted} accepted, '
              f'{int(sent) - int(accepted)} refused (sent less accepted); {rest}')
    else:
        print('  no trigger summary line in the bench log')

    pins, left = annotation(args.run)
    if pins:
        print(f'annotated pins: {pins - left} of {pins} ({100.0 * (pins - left) / pins:.2f}%)')
    else:
        print('annotated pins: the power log has no PINS line')

    activity = files.read_activity(args.run)
    rows = [group_row(activity, *group) for group in GROUPS]
    print(format_table(rows))
    print('per_cycle: transitions per cycle of the clock that paces the group (40 MHz at the pins '
          'and the bus, 120 MHz inside the core); per_clocked_edge: per rising edge at the flops own clock pin; '
          'busy_pins: pins above a tenth of the group maximum; none: no pin of the netlist matches the group; '
          '-: not a flop group, or no clock edge')

    banks = bank_rows(activity)
    if banks:
        print('CM banks, Q toggles per rising edge of the bank gated clock:')
        for (pipe, lane, parity, bank), flops, edges_per_s, per_edge in banks:
            toggles = f'{per_edge:.3f} per edge' if per_edge is not None else 'no clock edge'
            print(f'  pipe {pipe} lane {lane} parity {parity} bank {bank}: {flops} flops, '
                  f'{edges_per_s:.4g} edges/s, {toggles}')
        values = [row[3] for row in banks if row[3] is not None]
        if values:
            print(f'  {len(banks)} banks, {len(values)} clocked, per edge from {min(values):.3f} to {max(values):.3f}')
    else:
        print('CM banks: none')

    ports = sorted(pin for pin in activity if re.match(r'^(adc\d_data|out_data)\[\d\]$', pin))
    for pin in ports:
        print(f'  {pin:14s} {activity[pin][0]:10.4g} /s  duty {activity[pin][1]:.3f}')
    if args.out:
        table = pd.DataFrame([[cell if cell is not None else 'none' for cell in row] for row in rows],
                             columns=COLUMNS)
        table.to_csv(args.out, sep='\t', index=False)


def clock_edges(activity, pins):
    return sum(activity.get(pin[:-1] + 'CLK', (0.0, 0.0))[0] / 2 for pin in pins)


def group_row(activity, label, pattern, hertz):
    regex = re.compile(pattern)
    pins = [pin for pin in activity if regex.search(pin)]
    if not pins:
        return (label, None, None, None, None, None, None)
    series = pd.Series([activity[pin][0] for pin in pins])
    per_edge = '-'
    if pins[0].endswith(('.Q', '.D')):
        edges = clock_edges(activity, pins)
        per_edge = series.sum() / edges if edges else '-'
    return (label, len(series), int((series > 0.1 * series.max()).sum()), series.mean(),
            series.max(), series.mean() / hertz, per_edge)


def bank_rows(activity):
    banks = collections.defaultdict(list)
    for pin in activity:
        match = BANK_NAME.match(pin)
        if match:
            banks[tuple(int(field) for field in match.groups()[:4])].append(pin)
    rows = []
    for key in sorted(banks):
        pins = banks[key]
        edges = clock_edges(activity, pins)
        toggles = sum(activity[pin][0] for pin in pins)
        rows.append((key, len(pins), edges / len(pins), toggles / edges if edges else None))
    return rows


def format_table(rows):
    def cell(value):
        if value is None:
            return 'none'
        if isinstance(value, float):
            return f'{value:.3g}'
        return str(value)

    text = [[str(column) for column in COLUMNS]] + [[row[0]] + [cell(value) for value in row[1:]] for row in rows]
    widths = [max(len(line[k]) for line in text) for k in range(len(COLUMNS))]
    return '\n'.join(' '.join(line[k].rjust(widths[k]) for k in range(len(COLUMNS))) for line in text)


if __name__ == '__main__':
    main()
