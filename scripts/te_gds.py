import os
import re
import sys

import pya

# Cells of the SRAM views that hold no shapes by design.
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The reader takes relative paths from the DEF's folder, so the layer map is given in full.
folder = os.path.dirname(os.path.abspath(tech))
options.lefdef_config.map_file = os.path.join(folder, options.lefdef_config.map_file)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = gds.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

tops = [cell for cell in layout.top_cells() if cell.name != design]
for cell in tops:
    layout.prune_cell(cell.cell_index(), -1)
top = layout.cell(design)
if top is None:
    print(f"gds: no cell {design} in the layout", file=sys.stderr)
    sys.exit(1)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or ALLOWED_EMPTY.match(cell.name):
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    print(f"gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}", file=sys.stderr)
    sys.exit(1)

layout.write(out)
print(f"gds: {out} with {layout.cells()} cells under {design}")
