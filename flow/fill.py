# Density fill of the final GDS inside the seal ring
#   python3 flow/fill.py IN.gds OUT.gds TOP

import sys

import klayout.db as db

input_file, output_file, top_name = sys.argv[1:4]

layout = db.Layout()
layout.read(input_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"fill: no cell {top_name} in {input_file}")


def um(value):
    return int(round(value / layout.dbu))


# Kit layers as GDS layer and datatype
drawing = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21),
    "pSD": (14, 0), "TRANS": (26, 0), "SalBlock": (28, 0), "NWell": (31, 0),
    "nBuLay": (32, 0), "EdgeSeal": (39, 0), "PWell_block": (46, 21), "NoMetFiller": (160, 0),
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
}
FILLER, NOFILL, SLIT = 22, 23, 24

# Macros get no fill. Their own layouts set their densities, and their
# shapes are read only where fill comes near them.
macro_names = [cell.name for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]
macro_indexes = [layout.cell(name).cell_index() for name in macro_names]


def shapes(layer, datatype, within=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    if within is None:
        iterator.unselect_cells(macro_indexes)
    else:
        iterator.region = within
        iterator.overlapping = False
    region = db.Region(iterator)
    region.merge()
    return region


def layer(name, within=None):
    return shapes(*drawing[name], within=within)


# Areas
# Fill stays inside the seal ring and off the macros. Activ and GatPoly
# fill also stay off every cell, fill cells and pads included, so that
# no device layer lies over a cell. The kit's TopMetal fill, already in
# the layout, is no cell in that sense.
inside = layer("EdgeSeal").holes()
cell_boxes = db.Region()
macro_boxes = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    cell_boxes.insert(instance.bbox())
    if name in macro_names:
        macro_boxes.insert(instance.bbox())
cell_boxes.merge()
macro_boxes.merge()
open_area = inside - cell_boxes
near_open = open_area.sized(um(2.0))
print(f"fill: {open_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 outside the cells")


def fill(region, name, size_x, size_y, step_x, step_y, layer_number, spacing=None):
    cell = layout.create_cell(name)
    footprint = db.Box(0, 0, um(size_x), um(size_y))
    cell.shapes(layout.layer(layer_number, FILLER)).insert(footprint)
    remaining = db.Region()
    margin = db.Vector(um(spacing or 0), um(spacing or 0))
    top.fill_region(region, cell.cell_index(), footprint, db.Vector(um(step_x), 0),
                    db.Vector(0, um(step_y)), db.Point(0, 0), remaining, margin)
    return remaining


def placed(layer_number):
    region = db.Region(top.begin_shapes_rec(layout.layer(layer_number, FILLER)))
    region.merge()
    return region


# Activ and GatPoly
# They share the room beside the cells in squares of 40 um, two in five
# for Activ and the rest for GatPoly, which is further below its global
# density (32.7% and 12.5% before fill, against 35% and 15%). Spacings
# are the kit's AFil and GFil rules.
tile = um(40.0)
box = inside.bbox()
checker = [db.Region(), db.Region()]
for column in range(box.left // tile, box.right // tile + 1):
    for row in range(box.bottom // tile, box.top // tile + 1):
        square = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
        checker[0 if (column + row) % 5 < 2 else 1].insert(square)

activ = layer("Activ", near_open)
gat_poly = layer("GatPoly", near_open)
contact = layer("Cont", near_open)
nwell = layer("NWell", near_open) + layer("nBuLay", near_open)
trans = layer("TRANS", near_open)

activ_area = (open_area & checker[0]) - activ.sized(um(0.42)) - (gat_poly + contact).sized(um(1.1)) \
    - nwell.sized(um(1.0)) - trans.sized(um(1.0)) - layer("PWell_block", near_open).sized(um(1.5)) \
    - shapes(1, NOFILL)
fill(activ_area, "FILL_ACTIV", 4.0, 4.0, 5.0, 5.0, 1)
activ_fill = placed(1)

poly_keepout = activ + activ_fill + gat_poly + contact + layer("pSD", near_open) \
    + layer("nSD_block", near_open) + layer("SalBlock", near_open) + trans
poly_area = (open_area & checker[1]) - poly_keepout.sized(um(1.1)) - nwell.sized(um(1.1)) \
    - shapes(5, NOFILL)
fill(poly_area, "FILL_GATPOLY", 1.0, 5.0, 1.8, 5.8, 5)
poly_fill = placed(5)

# Metal1 to Metal5
# Squares of 1 um, 0.42 um from each other and from the metal (MFil.c),
# and 1 um from the SRAMs, whose metal is not read.
# They go over the cells too, because the routing alone leaves Metal2 to
# Metal5 under 10% in the core. Metal2 has the least there (7%) and takes
# squares of 2 um first, then 1 um squares in what is left. The others
# keep to 1 um, which holds them near 52% of the die against the limit
# of 60%.
trans_all = layer("TRANS")
for level, name in enumerate(["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], start=1):
    layer_number = drawing[name][0]
    metal = layer(name)
    metal_area = inside - macro_boxes.sized(um(1.0)) - metal.sized(um(0.42)) - trans_all.sized(um(1.0)) \
        - shapes(layer_number, NOFILL) - shapes(layer_number, SLIT) - layer("NoMetFiller")
    if name == "Metal2":
        metal_area = fill(metal_area, "FILL_METAL2_LARGE", 2.0, 2.0, 2.42, 2.42, layer_number, 0.42)
    fill(metal_area, f"FILL_METAL{level}", 1.0, 1.0, 1.42, 1.42, layer_number)
    print(f"fill: {name} {placed(layer_number).area() * layout.dbu ** 2 / 1e6:.3f} mm2")

print(f"fill: Activ {activ_fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
      f"GatPoly {poly_fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

layout.write(output_file)
