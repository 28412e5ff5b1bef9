#!/usr/bin/env python3
"""Evidence that a sign-off run's power workload is the power virus: bench figures,
annotation share and toggle rates at the pins that the virus must keep busy."""
import argparse
import re
from pathlib import Path

import pandas as pd

import power_files as files

CORE_HZ = 120e6
SYS_HZ = 40e6

# Pin groups, by pattern on the activity's pin names
GROUPS = [
    ('ADC pins', r'^adc\d_data\[\d\]$', SYS_HZ),
    ('FIR multiplier outputs (product flop D)', r'^u_core\.u_pipe\d\.u_fir\.product(_low|_high)?\[\d+\]\[\d+\]\$\w+\.D$', CORE_HZ),
    ('FIR products (product flop Q)', r'^u_core\.u_pipe\d\.u_fir\.product(_low|_high)?\[\d+\]\[\d+\]\$\w+\.Q$', CORE_HZ),
    ('CM delay lines (flop Q)', r'^u_core\.u_pipe\d\.u_cm\.g_line_lane\[\d\]\.g_line_parity\[\d\]\.\w+\[\d+\](\[\d+\])?\$\w+\.Q$', CORE_HZ),
    ('CM delay lines (gated clock)', r'^u_core\.u_pipe\d\.u_cm\.g_line_lane\[\d\]\.g_line_parity\[\d\]\.\w+\[\d+\](\[\d+\])?\$\w+\.CLK$', CORE_HZ),
    ('bus data pads', r'^out_data\[\d\]$', SYS_HZ),
    ('bus control pads', r'^(out_valid|out_sof|tok_out|tok_in|busy)$', SYS_HZ),
]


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
    rows = []
    for label, pattern, hertz in GROUPS:
        regex = re.compile(pattern)
        pins = [pin for pin in activity if regex.search(pin)]
        if not pins:
            rows.append((label, 0, 0, None, None, None, None))
            continue
        series = pd.Series([activity[pin][0] for pin in pins])
        per_edge = None
        if pins[0].endswith(('.Q', '.D')):
            edges = sum(activity.get(pin[:-1] + 'CLK', (0.0, 0.0))[0] / 2 for pin in pins)
            per_edge = series.sum() / edges if edges else None
        rows.append((label, len(series), int((series > 0.1 * series.max()).sum()), series.mean(),
                     series.max(), series.mean() / hertz, per_edge))
    table = pd.DataFrame(rows, columns=['group', 'pins', 'busy_pins', 'mean_per_s', 'max_per_s',
                                        'per_cycle', 'per_clocked_edge'])
    print(table.to_string(index=False, float_format=lambda value: f'{value:.3g}'))
    print('per_cycle: transitions per cycle of the clock that paces the group (40 MHz at the pins '
          'and the bus, 120 MHz inside the core); per_clocked_edge: per rising edge at the flops own clock pin; '
          'busy_pins: pins above a tenth of the group maximum')

    ports = sorted(pin for pin in activity if re.match(r'^(adc\d_data|out_data)\[\d\]$', pin))
    for pin in ports:
        print(f'  {pin:14s} {activity[pin][0]:10.4g} /s  duty {activity[pin][1]:.3f}')
    if args.out:
        table.to_csv(args.out, sep='\t', index=False)


if __name__ == '__main__':
    main()
