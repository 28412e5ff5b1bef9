#!/usr/bin/env python3
"""Worst static IR hot spots of each core rail, with the cells and macros that lie there."""
import argparse
from pathlib import Path

import numpy as np
import pandas as pd

import power_files as files


def hot_spots(x, y, drop, count, separation):
    """Worst nodes, each at least separation microns from the ones already taken."""
    picked = []
    for index in np.argsort(-drop):
        if all(np.hypot(x[index] - x[other], y[index] - y[other]) >= separation for other in picked):
            picked.append(index)
            if len(picked) == count:
                break
    return picked


def box_distance(table, x, y):
    dx = np.maximum(np.maximum(table.x0 - x, x - table.x1), 0)
    dy = np.maximum(np.maximum(table.y0 - y, y - table.y1), 0)
    return np.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=Path)
    parser.add_argument('--ir', type=Path, help='folder of the voltage files (default: the run own ir/)')
    parser.add_argument('--def', dest='def_path', type=Path, help='DEF of the same layout (default: the run own)')
    parser.add_argument('--units', type=Path, help='instance_units.tsv of power_by_unit.py')
    parser.add_argument('--count', type=int, default=5)
    parser.add_argument('--radius', type=float, default=25.0, help='microns around a hot spot')
    parser.add_argument('--separation', type=float, default=150.0, help='microns between hot spots')
    parser.add_argument('--out', type=Path, help='TSV of the hot spots')
    args = parser.parse_args()

    ir = args.ir or args.run / 'ir'
    _, components = files.read_def(args.def_path or args.run / 'layout' / 'final.def')
    power = pd.read_csv(args.run / 'power' / 'instances.tsv', sep='\t')[['instance', 'total_w']]
    components = components.merge(power, on='instance', how='left').fillna({'total_w': 0.0})
    if args.units:
        units = pd.read_csv(args.units, sep='\t')[['instance', 'unit']]
        components = components.merge(units, on='instance', how='left')
    else:
        components['unit'] = components.instance.map(files.unit_of)
    components['unit'] = components.unit.fillna('flow cells')
    macros = components[components.cell.map(files.is_macro)]

    rows = []
    for net in ('VDD', 'VSS'):
        supply = files.supply_of(ir, net)
        supply_pads = components[components.cell == f'sg13g2_IOPad{net.capitalize()}']
        nodes = files.read_voltages(ir / f'{net}.voltage.csv')
        drop = files.rail_drop(nodes, net, supply)
        x, y = nodes.x.to_numpy(), nodes.y.to_numpy()
        print(f'{net}: worst {drop.max() * 1e3:.3f} mV ({100 * drop.max() / supply:.3f}% of {supply} V), '
              f'mean {drop.mean() * 1e3:.3f} mV over {len(nodes)} nodes')
        for rank, index in enumerate(hot_spots(x, y, drop, args.count, args.separation), 1):
            near = components[box_distance(components, x[index], y[index]) <= args.radius]
            near = near[near.total_w > 0]
            by_unit = near.groupby('unit').total_w.agg(['size', 'sum']).sort_values('sum', ascending=False)
            unit_text = ', '.join(f'{unit} {int(row["size"])} cells {row["sum"] * 1e3:.3f} mW'
                                  for unit, row in by_unit.head(3).iterrows())
            close = macros[box_distance(macros, x[index], y[index]) <= 4 * args.radius]
            macro_text = ', '.join(close.instance) or 'none'
            pad_text = ''
            if len(supply_pads):
                distance = np.hypot((supply_pads.x0 + supply_pads.x1) / 2 - x[index],
                                    (supply_pads.y0 + supply_pads.y1) / 2 - y[index])
                pad_text = f'{supply_pads.instance.iloc[int(np.argmin(distance))]} at {distance.min():.0f} um'
            rows.append((net, rank, x[index], y[index], drop[index] * 1e3, 100 * drop[index] / supply,
                         nodes.instance.iloc[index], near.total_w.sum() * 1e3, unit_text, macro_text, pad_text))
            print(f'  {rank}. ({x[index]:.1f}, {y[index]:.1f}) um  {drop[index] * 1e3:.3f} mV  '
                  f'worst node {nodes.instance.iloc[index]}')
            print(f'     within {args.radius:.0f} um: {near.total_w.sum() * 1e3:.3f} mW; {unit_text}')
            print(f'     macros within {4 * args.radius:.0f} um: {macro_text}; nearest supply pad {pad_text}')
    table = pd.DataFrame(rows, columns=['net', 'rank', 'x_um', 'y_um', 'drop_mv', 'percent', 'worst_node',
                                        'local_mw', 'units', 'macros', 'nearest_supply_pad'])
    if args.out:
        table.to_csv(args.out, sep='\t', index=False)


if __name__ == '__main__':
    main()
