# TopMetal2 test layouts for scripts/check_tm2_spacing.py
#   python3 tests/cases/tm2/make_cases.py OUTPUT_DIR

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def topmetal2():
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        if entry.findtext("name") == "TopMetal2.drawing":
            layer, datatype = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source")).groups()
            return int(layer), int(datatype)
    sys.exit(f"TopMetal2.drawing is not in {properties}")


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("aucuba_chip")
    return layout, top, layout.layer(*topmetal2())


def line(cell, layer, x, y, width, length):
    cell.shapes(layer).insert(db.DBox(x, y, x + length, y + width))


output = sys.argv[1]
os.makedirs(output, exist_ok=True)

# Legal: every case sits at or just past a limit of the rule
layout, top, layer = new_layout()
line(top, layer, 0, 0, 10, 100)
line(top, layer, 0, 15, 10, 100)
line(top, layer, 0, 100, 10, 100)
line(top, layer, 50, 113, 4, 100)
line(top, layer, 0, 200, 5, 100)
line(top, layer, 0, 208, 5, 100)
strap = layout.create_cell("strap")
line(strap, layer, 0, 0, 12, 200)
top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(0, 300))))
line(top, layer, 0, 317, 12, 200)
layout.write(os.path.join(output, "legal.gds"))

# Violation: two 10 um lines 3 um apart over 100 um, one of them inside a cell
layout, top, layer = new_layout()
strap = layout.create_cell("strap")
line(strap, layer, 0, 0, 10, 100)
top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(0, 0))))
line(top, layer, 0, 13, 10, 100)
layout.write(os.path.join(output, "close_lines.gds"))
