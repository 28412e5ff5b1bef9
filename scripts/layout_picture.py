# Picture of the routed chip with its main units in colour (run by klayout -z)
#   QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py
#     -rd scripts=DIR -rd def_file=DEF -rd netlist_file=V -rd lefs="LEF ..." -rd image_file=PNG
#     [-rd patch_file=ECO]   marks the spares that a metal-only patch uses
import sys
from collections import Counter

import numpy
import pya

sys.path.insert(0, scripts)  # noqa: F821
from layout_db import Def, Netlist, read_lef  # noqa: E402

SIZE = 800
MARGIN = 20
LEGEND_HEIGHT = 170

# Units by instance path, each with its legend entry and colour
UNITS = [
    ("u_core.u_pipe0.u_fir", "FIR array, u_pipe0.u_fir", (255, 140, 0)),
    ("u_core.u_pipe1.u_fir", "FIR array, u_pipe1.u_fir", (255, 215, 70)),
    ("u_core.u_pipe0.u_cm", "common-mode delay lines, u_pipe0.u_cm", (30, 150, 255)),
    ("u_core.u_pipe1.u_cm", "common-mode delay lines, u_pipe1.u_cm", (130, 215, 255)),
    ("u_core.u_pipe0.u_ring u_core.u_pipe0.u_evta u_core.u_pipe0.u_evtb",
     "event ring, u_pipe0.u_ring, u_evta, u_evtb", (40, 190, 80)),
    ("u_core.u_pipe1.u_ring u_core.u_pipe1.u_evta u_core.u_pipe1.u_evtb",
     "event ring, u_pipe1.u_ring, u_evta, u_evtb", (170, 235, 120)),
    ("u_core.u_evt", "event builder, u_evt", (235, 70, 200)),
]
OTHER_LOGIC = (120, 120, 125)
SPARE = (0, 255, 240)
USED_SPARE = (255, 40, 40)
TABLES = {
    "u_ped": ("pedestal table (SRAM)", (200, 60, 60)),
    "u_thr": ("threshold table (SRAM)", (150, 80, 210)),
    "u_evta": ("event bank (SRAM)", (20, 120, 60)),
    "u_evtb": ("event bank (SRAM)", (20, 120, 60)),
}
RAILS = {"VDD": (255, 80, 80, 150), "VSS": (90, 140, 255, 150)}
GRID_LAYERS = ("TopMetal2", "TopMetal1", "Metal5")


def block_of(name):
    """Instance path of a unit down to u_core's blocks and the pipelines' blocks."""
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return None
    if parts[1].startswith("u_pipe") and len(parts) > 3:
        return ".".join(parts[:3])
    return ".".join(parts[:2])


def label_cells(netlist):
    """Block of every cell: named cells by their path, the rest by a vote of their neighbours."""
    labels = {name: block_of(name) for name in netlist.cells}
    neighbours = {name: [] for name in netlist.cells}
    nets = {}
    for name, pins in netlist.connections.items():
        for net in pins.values():
            nets.setdefault(net, []).append(name)
    for members in nets.values():
        if 1 < len(members) <= 16:
            for name in members:
                neighbours[name].extend(other for other in members if other != name)
    for _ in range(12):
        changes = {}
        for name, label in labels.items():
            if label is not None:
                continue
            votes = Counter(labels[other] for other in neighbours[name] if labels[other] is not None)
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        labels.update(changes)
    return labels


macros = read_lef(lefs.split())  # noqa: F821
layout = Def(def_file, sections=("COMPONENTS", "SPECIALNETS"))  # noqa: F821
netlist = Netlist(netlist_file, macros)  # noqa: F821
labels = label_cells(netlist)

die_x0, die_y0, die_x1, die_y1 = (value / layout.units for value in layout.die)
scale = (SIZE - 2 * MARGIN) / (die_x1 - die_x0)


def pixel(x, y):
    return MARGIN + (x - die_x0) * scale, MARGIN + (die_y1 - y) * scale


def pen(colour, width=1.0):
    line = pya.QPen(colour)
    line.setWidthF(width)
    return line


def rectangle(box):
    left, top = pixel(box[0], box[3])
    right, bottom = pixel(box[2], box[1])
    return pya.QRectF(left, top, right - left, bottom - top)


unit_index = {}
for index, (paths, _, _) in enumerate(UNITS):
    for path in paths.split():
        unit_index[path] = index

# Cell area per pixel and unit; the last plane is the other logic
area = numpy.zeros((len(UNITS) + 1, SIZE, SIZE))
pads = []
tables = []
spares = {}
for name, component in layout.components.items():
    master = component["master"]
    kind = macros.get(master, {}).get("class", "")
    if master.startswith(("sg13g2_fill", "sg13g2_decap")) or name.startswith(("FILLER", "TAP", "PHY")):
        continue
    box = layout.box(name, macros)
    if kind.startswith("PAD") or master.startswith("bondpad"):
        pads.append((name, master, box))
        continue
    if kind.startswith("BLOCK"):
        tables.append((name, box))
        continue
    if name.startswith("spare_"):
        spares.setdefault(name.split("_")[1], []).append(box)
        continue
    x, y = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    plane = unit_index.get(labels.get(name), len(UNITS))
    area[plane, min(int(y), SIZE - 1), min(int(x), SIZE - 1)] += (box[2] - box[0]) * (box[3] - box[1])

# Each cell's area is spread over about 16 um, and each pixel then takes
# the colour of its largest unit, brighter where the cells are dense
BLUR = 5
padded = numpy.pad(area, ((0, 0), (BLUR // 2, BLUR // 2), (BLUR // 2, BLUR // 2)))
area = sum(padded[:, row:row + SIZE, column:column + SIZE]
           for row in range(BLUR) for column in range(BLUR)) / BLUR ** 2
colours = numpy.array([colour for _, _, colour in UNITS] + [OTHER_LOGIC], dtype=float)
background = numpy.array([38, 38, 44], dtype=float)
total = area.sum(axis=0)
dominant = area.argmax(axis=0)
density = numpy.clip(total / (1 / scale) ** 2, 0, 1)[..., None]
strength = numpy.where(total[..., None] > 0, 0.35 + 0.65 * density, 0)
picture = background + (colours[dominant] - background) * strength
rgb = numpy.ascontiguousarray(picture.astype(numpy.uint8))

image = pya.QImage(SIZE, SIZE + LEGEND_HEIGHT, pya.QImage.Format_RGB32)
image.fill(pya.QColor(18, 18, 22))
header = f"P6 {SIZE} {SIZE} 255\n".encode()
cells = pya.QImage()
cells.loadFromData(bytes(header + rgb.tobytes()), aformat="PPM")

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(pya.QPoint(0, 0), cells)
painter.setPen(pen(pya.QColor(90, 90, 100)))
painter.setBrush(pya.QBrush())
painter.drawRect(rectangle((die_x0, die_y0, die_x1, die_y1)))

# Pad ring: I/O cells light, fillers and corners dark, bond pads gold
for name, master, box in pads:
    if master.startswith("bondpad"):
        painter.fillRect(rectangle(box), pya.QColor(212, 175, 55))
    elif master.startswith("sg13g2_IOPad"):
        painter.fillRect(rectangle(box), pya.QColor(130, 130, 140))
        painter.setPen(pen(pya.QColor(60, 60, 66)))
        painter.drawRect(rectangle(box))
    else:
        painter.fillRect(rectangle(box), pya.QColor(72, 72, 80))

# Tables, named by instance
font = pya.QFont("DejaVu Sans", 7)
painter.setFont(font)
for name, box in tables:
    block = name.split(".")[2]
    colour = pya.QColor(*TABLES[block][1])
    painter.fillRect(rectangle(box), colour)
    painter.setPen(pen(pya.QColor(235, 235, 235)))
    painter.drawRect(rectangle(box))
    painter.drawText(rectangle(box), int(pya.Qt.AlignCenter), ".".join(name.split(".")[1:3]))

# Power grid straps and rings above the cells
for net, layer, width, points in layout.wires:
    if net not in RAILS or layer not in GRID_LAYERS or width == 0:
        continue
    red, green, blue, alpha = RAILS[net]
    pen_width = max(1.0, 0.6 * width / layout.units * scale)
    painter.setPen(pen(pya.QColor(red, green, blue, alpha if layer.startswith("Top") else alpha // 2), pen_width))
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        start = pixel(x0 / layout.units, y0 / layout.units)
        end = pixel(x1 / layout.units, y1 / layout.units)
        painter.drawLine(pya.QPointF(*start), pya.QPointF(*end))

# Spare groups, each ringed, over the logic
painter.setPen(pen(pya.QColor(*SPARE), 1.5))
for boxes in spares.values():
    for box in boxes:
        painter.fillRect(rectangle(box), pya.QColor(*SPARE))
    x, y = pixel(sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                 sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
    painter.setBrush(pya.QBrush())
    painter.drawEllipse(pya.QPointF(x, y), 7, 7)

# Spares that a patch puts to use, each ringed in its own colour
used = set()
patch = globals().get("patch_file", "")
if patch:
    with open(patch) as file:
        used = {line.split()[1] for line in file if line.split()[:1] == ["spare"]}
used_boxes = [(name, layout.box(name, macros)) for name in sorted(used) if name in layout.components]
if len(used_boxes) != len(used):
    raise SystemExit(f"{patch} names {len(used)} spares, {len(used_boxes)} found in the layout")
painter.setPen(pen(pya.QColor(*USED_SPARE), 2.0))
for name, box in used_boxes:
    painter.fillRect(rectangle(box), pya.QColor(*USED_SPARE))
    x, y = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    painter.drawEllipse(pya.QPointF(x, y), 10, 10)

# Legend
entries = [(label, colour) for _, label, colour in UNITS]
entries += [("other logic", OTHER_LOGIC)]
entries += [(f"spare cells, {len(spares)} groups", SPARE)]
if used_boxes:
    entries += [(f"spares used by the patch, {len(used_boxes)}", USED_SPARE)]
entries += sorted({(label, colour) for label, colour in TABLES.values()}, reverse=True)
entries += [(f"{net} grid, TopMetal1, TopMetal2, Metal5", colour[:3]) for net, colour in RAILS.items()]
painter.setFont(pya.QFont("DejaVu Sans", 9))
rows = (len(entries) + 1) // 2
for index, (label, colour) in enumerate(entries):
    column, row = divmod(index, rows)
    x = MARGIN + column * (SIZE - 2 * MARGIN) // 2
    y = SIZE + 4 + row * 18
    painter.fillRect(pya.QRect(x, y + 2, 14, 12), pya.QColor(*colour))
    painter.setPen(pen(pya.QColor(225, 225, 225)))
    painter.drawText(x + 20, y + 12, label)
painter.setPen(pen(pya.QColor(150, 150, 150)))
painter.setFont(pya.QFont("DejaVu Sans", 8))
painter.drawText(MARGIN, SIZE + LEGEND_HEIGHT - 8, "Cells are shown by their area in each 16 um square. Signal wires are not drawn.")
painter.end()

image.save(image_file)  # noqa: F821
print(f"LAYOUT PICTURE: {image.width()} x {image.height()} px, "
      f"{sum(1 for label in labels.values() if label)} of {len(labels)} cells in a block, "
      f"{sum(len(boxes) for boxes in spares.values())} spare cells in {len(spares)} groups, "
      f"{len(used_boxes)} marked as used")
