#!/usr/bin/env python3
"""Write a copy of a sign-off run's static IR deck with other instance powers."""
import argparse
import re
from pathlib import Path

import pandas as pd


def tcl_word(text):
    return '"' + text.replace('\\', '\\\\').replace('"', '\\"').replace('[', '\\[').replace(']', '\\]').replace('$', '\\$') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=Path)
    parser.add_argument('net')
    parser.add_argument('out', type=Path)
    parser.add_argument('--power', type=Path, help='instances.tsv to take the powers from (default: the run own)')
    parser.add_argument('--scale', type=float, default=1.0)
    parser.add_argument('--volts', type=float)
    args = parser.parse_args()

    run = args.run.resolve()
    deck = (run / 'ir' / f'{args.net}.tcl').read_text()
    table = pd.read_csv(args.power or run / 'power' / 'instances.tsv', sep='\t')
    watts = dict(zip(table.instance, table.total_w))

    # The run's deck already leaves out the pads and fillers, so keep its set of instances
    match = re.search(r'^set ::so::watts \[list (.*)\]$', deck, re.M)
    quoted = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    names = [re.sub(r'\\(.)', r'\1', word) for word in quoted[0::2]]
    missing = [name for name in names if name not in watts]
    if missing:
        raise SystemExit(f'{len(missing)} instances of the deck have no power, first {missing[0]}')
    pairs = ' '.join(f'{tcl_word(name)} "{watts[name] * args.scale!r}"' for name in names)

    args.out.mkdir(parents=True, exist_ok=True)
    deck = deck[:match.start()] + f'set ::so::watts [list {pairs}]' + deck[match.end():]
    deck = re.sub(r'^set ::so::here .*$', f'set ::so::here {tcl_word(str(args.out.resolve()))}', deck, flags=re.M)
    deck = re.sub(r'^set ::so::odb .*$', f'set ::so::odb {tcl_word(str(run / "layout" / "final.odb"))}', deck, flags=re.M)
    if args.volts is not None:
        deck = re.sub(r'^set ::so::volts .*$', f'set ::so::volts "{args.volts}"', deck, flags=re.M)
    (args.out / f'{args.net}.tcl').write_text(deck)
    total = sum(watts[name] for name in names) * args.scale
    print(f'{args.net}: {len(names)} instances, {total * 1e3:.3f} mW')


if __name__ == '__main__':
    main()
