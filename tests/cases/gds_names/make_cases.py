# Small GDS pairs for scripts/gds_names.py
#   python3 tests/cases/gds_names/make_cases.py OUTPUT_DIR

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
EDGE_SEAL = (39, 0)


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout


def box_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.DBox(0, 0, width, height))
    return cell


def place(parent, child, x, y):
    parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(x, y))))


# A chip of one kit cell, a via, fill and a seal ring, with the flow's
# structure names prefixed or not
def chip(path, top_name, prefix, fill_x=30):
    layout = new_layout()
    top = layout.create_cell(top_name)
    place(top, box_cell(layout, "sg13g2_inv_1", METAL1, 1.44, 3.78), 10, 10)
    place(top, box_cell(layout, prefix + "VIA_Via1_YY", METAL1, 0.21, 0.29), 20, 10)
    place(top, box_cell(layout, prefix + "FILL_METAL1", METAL1, 1, 1), fill_x, 10)
    place(top, box_cell(layout, prefix + "sealring", EDGE_SEAL, 100, 2), 0, 0)
    layout.write(path)


output = sys.argv[1]
os.makedirs(output, exist_ok=True)

kit = new_layout()
box_cell(kit, "sg13g2_inv_1", METAL1, 1.44, 3.78)
box_cell(kit, "sg13g2_buf_1", METAL1, 1.92, 3.78)
kit.write(os.path.join(output, "kit.gds"))

chip(os.path.join(output, "chip.gds"), "aucuba_chip", "")
chip(os.path.join(output, "top_only.gds"), "aucuba_deep_chip", "")
chip(os.path.join(output, "moved_fill.gds"), "aucuba_deep_chip", "aucuba_deep_chip_", fill_x=31)

with open(os.path.join(output, "not_gds.gds"), "w") as text:
    text.write("aucuba_deep_chip\n")
