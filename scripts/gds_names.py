# Structure names that two chips' GDS files share, which must all be the kit's
#   python3 scripts/gds_names.py GDS_A GDS_B --kit GDS ...

import argparse
import os
import sys

import klayout.db as db


def read_layout(path, fail):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        fail(f"no structures in {path}")
    return layout


def fail(message):
    print(f"GDS NAMES FAIL {message}")
    sys.exit(1)


def structure_names(path):
    return {cell.name for cell in read_layout(path, fail).each_cell()}


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs=2)
    parser.add_argument("--kit", nargs="+", default=[])
    options = parser.parse_args()
    if not options.kit:
        fail("no kit GDS files given")

    kit = set()
    for path in options.kit:
        kit |= structure_names(path)
    first, second = (structure_names(path) for path in options.gds)
    shared = first & second
    own = sorted(shared - kit)

    print(f"{options.gds[0]}: {len(first)} structures, {len(first - kit)} not the kit's")
    print(f"{options.gds[1]}: {len(second)} structures, {len(second - kit)} not the kit's")
    print(f"shared: {len(shared)} structures, {len(shared) - len(own)} of them the kit's")
    for name in sorted(shared):
        print(f"  {name}{'' if name in kit else '  (not the kit)'}")
    if own:
        fail(f"{len(own)} shared structure names are not the kit's: {', '.join(own)}")
    print(f"GDS NAMES PASS only kit cells shared ({len(shared)})")
