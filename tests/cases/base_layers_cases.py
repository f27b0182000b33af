import argparse
import os
import sys

import klayout.db as db

METAL2 = (10, 0)
VIA1 = (19, 0)
OUTLINE = (189, 4)
SITE_CELL = "sg13g2_fill_1"
VIA1_CELL = "VIA_Via1_XY"

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("--top", default="otb_chip")
parser.add_argument("--out", required=True)
parser.add_argument("--cell", default="sg13g2_inv_1")
parser.add_argument("--cases", nargs="+", default=["moved", "added", "doubled", "metal"],
                    choices=["moved", "added", "doubled", "metal"])
arguments = parser.parse_args()


def load():
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"base layers cases: no cell {arguments.top} in {arguments.source}")
    return layout, top


def placements(top, name):
    found = [inst for inst in top.each_inst() if inst.cell.name == name and not inst.is_regular_array()]
    if not found:
        sys.exit(f"base layers cases: no {name} placed in {arguments.top}")
    return sorted(found, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))


def micron(layout, trans):
    return f"{trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f}"


def write(layout, case, note):
    path = os.path.join(arguments.out, f"{case}.gds")
    layout.write(path)
    print(f"base layers cases: {case}: {note}, {path}")


os.makedirs(arguments.out, exist_ok=True)

# one cell moved east by one site, the width of the one-site fill cell
if "moved" in arguments.cases:
    layout, top = load()
    site = layout.cell(SITE_CELL).bbox(layout.layer(*OUTLINE)).width()
    inst = placements(top, arguments.cell)[0]
    start = micron(layout, inst.trans)
    inst.transform(db.Trans(db.Vector(site, 0)))
    write(layout, "moved", f"{arguments.cell} at {start} moved by {site * layout.dbu:.2f} um")

# one cell placed over a fill cell that stays
if "added" in arguments.cases:
    layout, top = load()
    fill = placements(top, "sg13g2_fill_2")[0]
    top.insert(db.CellInstArray(layout.cell(arguments.cell).cell_index(), fill.trans))
    write(layout, "added", f"{arguments.cell} added over sg13g2_fill_2 at {micron(layout, fill.trans)}")

# a second cell exactly over its twin, which no layer shows
if "doubled" in arguments.cases:
    layout, top = load()
    inst = placements(top, arguments.cell)[0]
    top.insert(db.CellInstArray(inst.cell_index, inst.trans))
    write(layout, "doubled", f"{arguments.cell} placed twice at {micron(layout, inst.trans)}")

# a metal-only change near the die centre: three Metal2 wires and two Via1 cuts taken out, and a
# Metal2 wire and a Via1 cut put in
if "metal" in arguments.cases:
    layout, top = load()
    centre = top.bbox().center()
    metal2 = top.shapes(layout.layer(*METAL2))
    wires = sorted(metal2.each(), key=lambda shape: (shape.bbox().center().distance(centre), shape.bbox().left))[:3]
    for wire in wires:
        metal2.erase(wire)
    vias = sorted(placements(top, VIA1_CELL), key=lambda inst: (db.Point(inst.trans.disp.x, inst.trans.disp.y).distance(centre), inst.trans.disp.x))[:2]
    for via in vias:
        via.delete()
    metal2.insert(db.Box(centre.x - 100, centre.y - 1000, centre.x + 100, centre.y + 1000))
    top.shapes(layout.layer(*VIA1)).insert(db.Box(centre.x - 95, centre.y - 95, centre.x + 95, centre.y + 95))
    write(layout, "metal", f"{len(wires)} Metal2 shapes and {len(vias)} {VIA1_CELL} removed, "
          f"a Metal2 wire and a Via1 cut added at {centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}")
