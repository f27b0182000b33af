import os
import re
import sys

import pya

# SRAM bit-kit cells are empty by design
EMPTY_BY_DESIGN = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$"
)


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The DEF reader resolves the layer map from the DEF's folder unless the path is absolute.
folder = os.path.dirname(os.path.abspath(tech))
options.lefdef_config.map_file = os.path.join(folder, options.lefdef_config.map_file)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = gds.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

for cell in [cell for cell in layout.top_cells() if cell.name != design]:
    layout.prune_cell(cell.cell_index(), -1)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

missing = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index()
    and not EMPTY_BY_DESIGN.match(cell.name)
    and (cell.is_ghost_cell() or cell.is_empty())
)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# seal ring
# Its shapes are flattened into the top cell, because the deck check holds every cell instance
# of the stream to the database.
ring_file = globals().get("sealring", "")
if ring_file:
    ring = pya.Layout()
    ring.read(ring_file)
    if ring.dbu != layout.dbu:
        fail(f"seal ring database unit {ring.dbu} differs from {layout.dbu}")
    ring_top = ring.top_cell()
    ring_top.flatten(True)
    ring_box = ring_top.bbox()
    with open(def_file) as lines:
        header = lines.read(20000)
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M).group(1))
    die_area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.M)
    die_box = pya.DBox(*(int(value) / unit for value in die_area.groups()))
    ring_micron = ring_box.to_dtype(ring.dbu)
    if not (die_box.contains(ring_micron.p1) and die_box.contains(ring_micron.p2)):
        fail(f"seal ring {ring_micron} lies outside the die {die_box}")
    shapes = 0
    for index in ring.layer_indexes():
        info = ring.get_info(index)
        target = layout.layer(info.layer, info.datatype)
        for shape in ring_top.shapes(index).each():
            top.shapes(target).insert(shape)
            shapes += 1
    print(f"gds: seal ring of {shapes} shapes, {ring_box.width() * ring.dbu:.1f} um wide")

layout.write(out)
print(f"gds: {out} with {layout.cells()} cells under {design}")
