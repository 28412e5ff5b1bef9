#!/usr/bin/env python3
"""Copy a Liberty file so that a pin's unconditional internal_power group counts only
in the states that none of the pin's conditional groups (of the same related pin) covers."""
import argparse
import collections
import re
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f'unbalanced group at {start}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty', type=Path)
    parser.add_argument('out', type=Path)
    args = parser.parse_args()

    text = args.liberty.read_text()
    owners = [(match.start(), match.group(0)) for match in re.finditer(r'\b(cell|pin)\s*\([^)]*\)', text)]
    groups = collections.defaultdict(list)
    owner = 0
    for match in re.finditer(r'internal_power\s*\(\s*\)\s*\{', text):
        while owner + 1 < len(owners) and owners[owner + 1][0] < match.start():
            owner += 1
        cell = next(name for position, name in reversed(owners[:owner + 1]) if name.startswith('cell'))
        end = group_end(text, match.start())
        body = text[match.end():end]
        header = body.split('_power', 1)[0]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', header)
        when = re.search(r'when\s*:\s*"([^"]+)"', header)
        key = (cell, owners[owner][1], related.group(1) if related else '')
        groups[key].append((match.end(), when.group(1) if when else None))

    inserts = []
    for members in groups.values():
        conditions = [when for _, when in members if when]
        defaults = [position for position, when in members if when is None]
        if conditions and len(defaults) == 1:
            inverse = ' | '.join(f'({condition})' for condition in conditions)
            inserts.append((defaults[0], f'\n        when : "!({inverse})";'))
    for position, line in sorted(inserts, reverse=True):
        text = text[:position] + line + text[position:]
    args.out.write_text(text)
    print(f'{args.out}: {len(inserts)} unconditional groups limited')


if __name__ == '__main__':
    main()
