# TopMetal2 spacing of wide lines (the kit's TM2.bR) on a GDS
#   klayout -b -r scripts/check_tm2_spacing.py -rd gds=FILE -rd top=aucuba_chip
#   $PYTHON_EXE scripts/check_tm2_spacing.py --gds FILE --top aucuba_chip

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_of(name):
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                              "sg13g2.lyp")
    if not os.path.isfile(properties):
        fail(f"no layer properties at {properties} (is PDK_ROOT set?)")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        if entry.findtext("name") == name:
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if match:
                return int(match.group(1)), int(match.group(2))
    fail(f"{name} is not in {properties}")


def options():
    if "gds" in globals():
        return globals()["gds"], globals().get("top"), globals().get("report")
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--report", help="KLayout marker database to write")
    arguments = parser.parse_args()
    return arguments.gds, arguments.top, arguments.report


def main():
    gds_file, top_name, report_file = options()
    if not os.path.isfile(gds_file):
        fail(f"no GDS at {gds_file}")
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"no cell {top_name} in {gds_file}")

    layer, datatype = layer_of("TopMetal2.drawing")
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"no TopMetal2 ({layer}/{datatype}) in {gds_file}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 ({layer}/{datatype}) under {top.name}")
    dbu = layout.dbu

    # Wide parts of each line
    # Shrinking by half the width and growing back keeps only what is wider
    # than 5 um, so a narrow stub on a strap does not count as wide.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # Every line against the wide parts, over a run of more than 50 um. The
    # edges of a wide part face away from the rest of its own polygon, so a
    # line is never measured against itself, but a notch is. Shielding is
    # off, because a wide part would shield the edges of its own line. Two
    # wide lines are then found from both sides, and each pair is reported
    # once.
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    found = metal.separation_check(wide, space, False, db.Region.Euclidian, None, run, None, False)
    pairs = db.EdgePairs()
    seen = set()
    for pair in found.each():
        key = (str(pair.bbox()), pair.distance())
        if key not in seen:
            seen.add(key)
            pairs.insert(pair)

    print(f"{gds_file} ({top.name}): TopMetal2 is {layer}/{datatype}, {metal.count()} shapes, "
          f"{wide.count()} wider than {WIDE_UM:g} um")

    def um(value):
        return f"{value * dbu:.3f}"

    violations = 0
    for pair in pairs.each():
        first, second = pair.first, pair.second
        box = pair.bbox()
        print(f"TM2.bR space {um(pair.distance())} um at ({um(box.left)}, {um(box.bottom)}) to "
              f"({um(box.right)}, {um(box.top)}): edge ({um(first.p1.x)}, {um(first.p1.y)}; "
              f"{um(first.p2.x)}, {um(first.p2.y)}) and edge ({um(second.p1.x)}, {um(second.p1.y)}; "
              f"{um(second.p2.x)}, {um(second.p2.y)})")
        violations += 1

    if report_file:
        markers = db.ReportDatabase("TM2.bR")
        category = markers.create_category("TM2.bR")
        category.description = (f"TopMetal2 space under {SPACE_UM:g} um beside a line wider than "
                                f"{WIDE_UM:g} um, over a run of more than {RUN_UM:g} um")
        markers.top_cell_name = top.name
        cell = markers.create_cell(top.name)
        markers.create_items(cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), pairs)
        markers.save(report_file)

    if violations:
        print(f"TM2.bR: {violations} violations")
        sys.exit(1)
    print("TM2.bR: passed")


main()
