# ============================================================================
# layout_svg.py -- layout picture of a routed level as SVG
# ============================================================================
"""Draws a routed level for the documents, run by OpenROAD's Python:

    PICTURE_DEF=... PICTURE_LEFS="..." PICTURE_FILE=x.svg openroad -python -exit flow/layout_svg.py

Blocks and macros are drawn whole, standard cells as their density on a
grid of PICTURE_BIN um, the supply straps of PICTURE_STRAPS as thin lines,
and the signal pins as ticks on their edge, counted by side. Straps are
drawn as their centre lines.
"""

import os
from collections import Counter

import odb

DEF_FILE = os.environ["PICTURE_DEF"]
LEF_FILES = os.environ["PICTURE_LEFS"].split()
OUT_FILE = os.environ["PICTURE_FILE"]
STRAP_LAYERS = os.environ.get("PICTURE_STRAPS", "").split()
BIN_UM = float(os.environ.get("PICTURE_BIN", "1.0"))
SCALE = float(os.environ.get("PICTURE_SCALE", "2.0"))  # pixels per um
TITLE = os.environ.get("PICTURE_TITLE", "")

STRAP_COLOURS = {"VDD": "#d62728", "VSS": "#1f77b4"}
PIN_COLOURS = {"INPUT": "#2ca02c", "OUTPUT": "#ff7f0e", "INOUT": "#9467bd"}
SKIPPED = ("FILLER", "FILLCELL", "TAPCELL", "DECAP")

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
for path in LEF_FILES:
    odb.read_lef(db, path)
odb.read_def(db.getTech(), DEF_FILE)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width_um = die.dx() / units
height_um = die.dy() / units
margin = 14.0


def x_of(value):
    return margin + (value - die.xMin()) / units * SCALE


def y_of(value):
    return margin + (die.yMax() - value) / units * SCALE


def rect(box, style):
    x0, x1 = x_of(box.xMin()), x_of(box.xMax())
    y0, y1 = y_of(box.yMax()), y_of(box.yMin())
    return f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.2f}" height="{y1 - y0:.2f}" {style}/>'


shapes = []
labels = []

# ----------------------------------------------------------------------------
# Cells, macros and blocks
# ----------------------------------------------------------------------------

density = Counter()
bin_units = BIN_UM * units
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name.startswith(SKIPPED):
        continue
    box = inst.getBBox()
    if master.isBlock():
        kind = "block" if master.getName() == "engine" else "macro"
        fill = "#e8e8e8" if kind == "block" else "#8c6d31"
        shapes.append(rect(box, f'fill="{fill}" stroke="#555" stroke-width="0.6"'))
        if kind == "block":
            labels.append((x_of((box.xMin() + box.xMax()) / 2), y_of((box.yMin() + box.yMax()) / 2),
                           inst.getName().replace("\\", "")))
        continue
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    column = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) // bin_units)
    row = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) // bin_units)
    density[(column, row)] += area

bin_area = bin_units * bin_units
for (column, row), area in sorted(density.items()):
    share = min(1.0, area / bin_area)
    x0 = margin + column * BIN_UM * SCALE
    y0 = margin + (height_um - (row + 1) * BIN_UM) * SCALE
    size = BIN_UM * SCALE
    shapes.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{size:.2f}" height="{size:.2f}" '
                  f'fill="#4a7b3a" fill-opacity="{0.15 + 0.85 * share:.2f}"/>')

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    colour = STRAP_COLOURS.get(net.getName(), "#777")
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in STRAP_LAYERS:
                continue
            # a strap as its centre line, so the cells below stay visible
            x0, x1, y0, y1 = x_of(box.xMin()), x_of(box.xMax()), y_of(box.yMax()), y_of(box.yMin())
            if x1 - x0 > y1 - y0:
                y0 = y1 = (y0 + y1) / 2
            else:
                x0 = x1 = (x0 + x1) / 2
            shapes.append(f'<line x1="{x0:.1f}" y1="{y0:.1f}" x2="{x1:.1f}" y2="{y1:.1f}" '
                          f'stroke="{colour}" stroke-opacity="0.45" stroke-width="0.7"/>')

# ----------------------------------------------------------------------------
# Signal pins by side
# ----------------------------------------------------------------------------

sides = Counter()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        continue
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    side = min(distances, key=distances.get)
    sides[side] += 1
    colour = PIN_COLOURS.get(bterm.getIoType(), "#000")
    px, py = x_of(x), y_of(y)
    tick = 5.0
    if side in ("west", "east"):
        px0 = px - tick if side == "west" else px
        shapes.append(f'<rect x="{px0:.1f}" y="{py - 0.4:.1f}" width="{tick:.1f}" height="0.8" fill="{colour}"/>')
    else:
        py0 = py if side == "south" else py - tick
        shapes.append(f'<rect x="{px - 0.4:.1f}" y="{py0:.1f}" width="0.8" height="{tick:.1f}" fill="{colour}"/>')

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture_width = width_um * SCALE + 2 * margin
picture_height = height_um * SCALE + 2 * margin + 16
outline = rect(die, 'fill="#ffffff" stroke="#000" stroke-width="1"')
pin_note = ", ".join(f"{side} {sides[side]}" for side in ("west", "north", "east", "south") if sides[side])
caption = f"{TITLE} {width_um:.3f} x {height_um:.3f} um; signal pins: {pin_note}".strip()
with open(OUT_FILE, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{picture_width:.0f}" height="{picture_height:.0f}" '
              f'font-family="sans-serif">\n')
    out.write(f"<!-- generated by flow/layout_svg.py (make picture) from {DEF_FILE} -->\n")
    out.write(f'<rect width="100%" height="100%" fill="#fafafa"/>\n{outline}\n')
    out.write("\n".join(shapes) + "\n")
    for x, y, text in labels:
        out.write(f'<text x="{x:.1f}" y="{y:.1f}" font-size="{max(8.0, 3.0 * SCALE):.0f}" text-anchor="middle" '
                  f'fill="#333">{text}</text>\n')
    out.write(f'<text x="{margin}" y="{picture_height - 5:.0f}" font-size="11" fill="#333">{caption}</text>\n')
    out.write("</svg>\n")
print(f"picture {OUT_FILE}: {len(shapes)} shapes, {caption}")
