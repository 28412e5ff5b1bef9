#!/usr/bin/env python3
"""Power by unit of several runs side by side, from the units.tsv that
power_by_unit.py writes. With --new and --old it also checks that no unit
outside the common-mode delay lines draws less under the new workload."""

import argparse
import sys
from pathlib import Path

import pandas as pd

# Units whose power the new workload may lower: the delay lines and their
# engine, whose data the two viruses set differently
EXEMPT = ('pipe0 cm', 'pipe1 cm')


def read_units(path):
    table = pd.read_csv(path, sep='\t', index_col=0)
    if 'total_w' not in table.columns:
        raise ValueError(f'{path}: no total_w column')
    return table.total_w * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', help='LABEL=UNITS_TSV')
    parser.add_argument('--new', help='label of the run under the new workload')
    parser.add_argument('--old', help='label of the run under the old workload, on the same layout')
    parser.add_argument('--tolerance-mw', type=float, default=0.005,
                        help='a unit may draw this much less before it counts')
    args = parser.parse_args()

    columns = {}
    for item in args.runs:
        label, _, path = item.partition('=')
        if not path or not Path(path).is_file():
            print(f'FAIL no units table for {item}')
            return 1
        columns[label] = read_units(path)
    table = pd.DataFrame(columns).fillna(0.0)
    table = table.sort_values(list(columns)[0], ascending=False)
    table.loc['total'] = table.sum()
    print(table.to_string(float_format=lambda value: f'{value:.3f}'))

    if not (args.new or args.old):
        return 0
    if args.new not in columns or args.old not in columns:
        print('FAIL --new and --old must both name a run')
        return 1
    lower = table.drop(index='total')
    lower = lower[(lower[args.new] < lower[args.old] - args.tolerance_mw) & ~lower.index.isin(EXEMPT)]
    print()
    for unit, row in lower.iterrows():
        print(f'FAIL {unit} draws {row[args.new]:.3f} mW under {args.new}, '
              f'{row[args.old] - row[args.new]:.3f} mW less than under {args.old}')
    if len(lower):
        return 1
    print(f'PASS no unit outside the delay lines draws less under {args.new} than under {args.old}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
