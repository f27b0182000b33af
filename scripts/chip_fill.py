import array
import os
import re
import sys
import time

import pya


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def micron(value):
    return int(round(value / layout.dbu))


# fill layers, with their keep-outs and patterns as (size, space) in um, largest first
# Metal fill keeps 0.42 um from its own layer (MFil.c) and 1 um from TRANS (MFil.d), and never
# exceeds 5 um (MFil.a2). Activ fill keeps 0.42 um from Activ, 1.1 um from GatPoly and Cont,
# and 1 um from the edges of NWell (AFil.c1, AFil.c, AFil.d).
# Metal4 and Metal5 use a 1.2 um space and Metal3 a 1.0 um one, because wider spaces keep the
# squares back from thin wires and left routed 800 um windows under the 25% local density.
METAL_CLEARANCE = 0.43
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_PATTERNS = {
    "Metal1": [(3.4, 0.6), (1.8, 0.6), (1.2, 0.6)],
    "Metal2": [(4.4, 0.6), (1.4, 0.6)],
    "Metal3": [(3.6, 1.0), (1.4, 1.0)],
    "Metal4": [(3.6, 1.2), (1.4, 1.2)],
    "Metal5": [(3.6, 1.2), (1.4, 1.2)],
}
ACTIV_PATTERNS = [(4.6, 1.0), (2.0, 1.0), (1.2, 1.0)]
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
ACTIV, GATPOLY, CONT, NWELL, SALBLOCK, TRANS = 1, 5, 6, 31, 28, 26
EDGE_SEAL = 39
NO_METAL_FILLER = 160
OUTLINE = (189, 4)

# Macros, pads and the partitions keep their own metal density, and no fill goes over them.
# A partition carries its own fill, which its timing views and sign-off see.
CLOSED_CELLS = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_|track_engine$)")
OPEN_MACROS = "RM_IHPSG13_"

SEAL_MARGIN = 5.0
TILE = 250.0
density_floor = float(globals().get("floor", "0.35"))
workers = int(globals().get("threads", "4"))

started = time.time()
layout = pya.Layout()
layout.read(unfilled)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {unfilled}")


def layer_index(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype, box, depth=None):
    iterator = top.begin_shapes_rec_overlapping(layer_index(number, datatype), box)
    if depth is not None:
        iterator.min_depth = depth
        iterator.max_depth = depth
    return pya.Region(iterator)


# interior of the seal ring, or of the outline for a block without one
seal = pya.Region(top.begin_shapes_rec(layer_index(EDGE_SEAL, 0))).merged()
outline = pya.Region(top.shapes(layer_index(*OUTLINE))).merged()
if not seal.is_empty():
    interior = seal.holes().merged() - seal.sized(micron(SEAL_MARGIN))
elif outline.count() == 1:
    interior = outline
else:
    fail(f"no seal ring (EdgeSeal) and {outline.count()} outlines in {design}")
if interior.is_empty():
    fail("the seal ring encloses no area")
die = top.bbox()
die_area = die.width() * die.height() * layout.dbu**2

closed = pya.Region()
for inst in top.each_inst():
    if CLOSED_CELLS.match(inst.cell.name):
        closed.insert(inst.bbox())
closed.merge()
print(f"fill: {closed.count()} closed areas")

# An SRAM that draws nothing on a metal layer is open on it, as the SRAMs are on Metal5, where a
# partition's straps and wires already run over its banks. Without that the banks would hold a
# partition's Metal5 under the 25% of an 800 um window. Pads stay closed on every layer.
closed_on = {}
for name, number in METALS.items():
    closed_on[name] = pya.Region()
    for inst in top.each_inst():
        if not CLOSED_CELLS.match(inst.cell.name):
            continue
        if inst.cell.name.startswith(OPEN_MACROS) and inst.cell.bbox_per_layer(layer_index(number, 0)).empty():
            continue
        closed_on[name].insert(inst.bbox())
    closed_on[name].merge()
open_layers = [name for name in METALS if closed_on[name].area() < closed.area()]
if open_layers:
    print(f"fill: SRAMs open on {', '.join(open_layers)}")


def free_metal(name, box, window):
    number = METALS[name]
    blocked = pya.Region()
    for datatype in (0, 2, FILL_DATATYPE, NOFILL_DATATYPE, SLIT_DATATYPE):
        blocked += flat(number, datatype, window)
    blocked = blocked.sized(micron(METAL_CLEARANCE))
    blocked += flat(TRANS, 0, window).sized(micron(1.0))
    blocked += flat(NO_METAL_FILLER, 0, window)
    blocked += (closed_on[name] & pya.Region(window)).sized(micron(1.0))
    return (pya.Region(box) & fill_area[name]) - blocked


# the rail contacts of the standard cells reach 0.08 um past the cell outline, so the outline
# keep-out grows by the farthest reach of Cont or GatPoly out of any placed cell
def outline_reach(number):
    reach = 0
    frame_layer = layout.find_layer(*OUTLINE)
    for index in top.each_child_cell():
        cell = layout.cell(index)
        frame = cell.bbox_per_layer(frame_layer)
        if frame.empty() or CLOSED_CELLS.match(cell.name):
            continue
        shapes = cell.bbox_per_layer(layer_index(number, 0))
        if not shapes.empty():
            reach = max(reach, frame.left - shapes.left, frame.bottom - shapes.bottom,
                        shapes.right - frame.right, shapes.top - frame.top)
    return reach


outline_keepout = micron(1.1) + max(outline_reach(GATPOLY), outline_reach(CONT))
print(f"fill: Activ keeps {outline_keepout * layout.dbu:.2f} um from cell outlines")

# A block is abutted by cells and wires of the level above, which may stand right at its outline
# and reach past their own cell outlines, so its fill keeps the rule spaces from the outline as if
# such a cell stood outside it.
fill_area = {name: interior for name in list(METALS) + ["Activ"]}
if seal.is_empty():
    margins = {name: micron(METAL_CLEARANCE) + outline_reach(number) for name, number in METALS.items()}
    margins["Activ"] = max(outline_keepout, micron(1.0) + outline_reach(NWELL), micron(0.45) + outline_reach(ACTIV))
    fill_area = {name: interior.sized(-margin) for name, margin in margins.items()}
    print("fill: margins at the outline " + ", ".join(f"{name} {margin * layout.dbu:.2f} um" for name, margin in margins.items()))

interior_area = interior.area() * layout.dbu**2
print(f"fill: interior {interior_area / 1e6:.2f} mm2 of {die_area / 1e6:.2f}")


# Activ fill stays outside every cell outline, so only the top cell's own shapes (the seal ring)
# and the wells of the cells, which reach past their outlines, are read flat.
def free_activ(box, window):
    blocked = flat(*OUTLINE, window, depth=1).sized(outline_keepout)
    blocked += flat(ACTIV, 0, window, depth=0).sized(micron(0.45))
    blocked += (flat(GATPOLY, 0, window, depth=0) + flat(CONT, 0, window, depth=0)).sized(micron(1.1))
    blocked += flat(SALBLOCK, 0, window, depth=0).sized(micron(1.0))
    blocked += flat(TRANS, 0, window, depth=0).sized(micron(1.0))
    blocked += flat(ACTIV, NOFILL_DATATYPE, window, depth=0)
    for depth in (0, 1):
        blocked += flat(NWELL, 0, window, depth=depth).sized(micron(1.0))
    blocked += (closed & pya.Region(window)).sized(micron(1.1))
    return (pya.Region(box) & fill_area["Activ"]) - blocked


# Each pattern is a cell whose footprint is the square grown by half its space, so that squares
# of one pass stand a full space apart and the next pass keeps clear of them. The free region is
# grown by the same half space first, because a footprint may overhang the keep-out, and a
# square may not. Later passes must not use a smaller space than earlier ones.
def pattern_cells(patterns):
    cells = []
    for size, space in patterns:
        cell = layout.create_cell(f"fill_{size}_{space}")
        square = pya.Box(0, 0, micron(size), micron(size))
        footprint = square.enlarged(micron(space / 2), micron(space / 2))
        cells.append((cell, square, footprint, micron(space / 2)))
    return cells


def fill_boxes(region, cells):
    boxes = array.array("q")
    overhang = cells[0][3]
    grown = region.sized(overhang)
    # growing closes every gap narrower than the space, such as the keep-out along a thin wire,
    # and a footprint across it would put its square on the wire, so the gaps are cut out again
    gaps = grown.sized(-overhang) - region
    remaining = grown - gaps
    for cell, square, footprint, margin in cells:
        if remaining.is_empty():
            break
        scratch = layout.create_cell("fill_scratch")
        left = pya.Region()
        untouched = pya.Region()
        scratch.fill_region(remaining, cell.cell_index(), footprint, None, left, pya.Vector(margin, margin), untouched)
        for inst in scratch.each_inst():
            for trans in inst.cell_inst.each_trans():
                placed = square.transformed(trans)
                boxes.extend((placed.left, placed.bottom, placed.right, placed.top))
        scratch.delete()
        # parts too small for this pattern come back apart from the rest and must go on to the next,
        # or the rows between the cell rails get no Metal1
        remaining = left + untouched
    return boxes


patterns = {name: pattern_cells(METAL_PATTERNS[name]) for name in METALS}
patterns["Activ"] = pattern_cells(ACTIV_PATTERNS)
layer_names = list(METALS) + ["Activ"]

# tiles
# Each tile is shrunk by half a space at its edges, so that squares of neighbouring tiles never
# touch and merge beyond the width limit.
tile = micron(TILE)
edge = micron(0.6)
tiles = []
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        tiles.append(pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.bottom + die.height())))


def fill_tile(box):
    inner = box.enlarged(-edge, -edge)
    window = box.enlarged(micron(2.0), micron(2.0))
    result = {}
    for name in METALS:
        result[name] = fill_boxes(free_metal(name, inner, window), patterns[name])
    result["Activ"] = fill_boxes(free_activ(inner, window), patterns["Activ"])
    # the fill inside closed cells counts toward the density too
    drawn = {}
    for name in layer_names:
        number = ACTIV if name == "Activ" else METALS[name]
        drawn[name] = ((flat(number, 0, box) + flat(number, FILL_DATATYPE, box)) & pya.Region(box)).area()
    return result, drawn


# The tiles are shared out to forked workers, which write the squares' corners to files.
def run_share(share, path):
    with open(path, "wb") as out:
        for index in share:
            result, drawn = fill_tile(tiles[index])
            for name in layer_names:
                data = result[name].tobytes()
                out.write(array.array("q", [drawn[name], layer_names.index(name), len(data)]).tobytes())
                out.write(data)


children = []
for worker in range(workers):
    path = f"{out}.part{worker}"
    pid = os.fork()
    if pid == 0:
        code = 1
        try:
            run_share(range(worker, len(tiles), workers), path)
            code = 0
        except Exception as error:
            print(f"fill: worker failed: {error!r}", file=sys.stderr)
        os._exit(code)
    children.append((pid, path))

collected = {name: pya.Region() for name in layer_names}
drawn_area = {name: 0 for name in layer_names}
for pid, path in children:
    _, status = os.waitpid(pid, 0)
    if status != 0:
        fail(f"worker {pid} ended with status {status}")
for pid, path in children:
    with open(path, "rb") as source:
        while True:
            header = source.read(24)
            if not header:
                break
            drawn, layer, length = array.array("q", header)
            values = array.array("q", source.read(length))
            drawn_area[layer_names[layer]] += drawn
            shapes = collected[layer_names[layer]]
            for offset in range(0, len(values), 4):
                shapes.insert(pya.Box(*values[offset : offset + 4]))
    os.remove(path)

# write the squares flat into the top cell, then report density over the die
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("fill_")]:
    cell.delete()
short = []
for name in layer_names:
    number = ACTIV if name == "Activ" else METALS[name]
    target = layer_index(number, FILL_DATATYPE)
    top.shapes(target).insert(collected[name])
    density = (drawn_area[name] + collected[name].area()) * layout.dbu**2 / die_area
    print(f"fill: {name:7s} {collected[name].count():8d} squares, density {100 * density:5.2f}%")
    if density < density_floor:
        short.append(name)

layout.write(out)
print(f"fill: {out} in {time.time() - started:.0f} s")
if short:
    fail(f"density under {100 * density_floor:.0f}% on {', '.join(short)}")
