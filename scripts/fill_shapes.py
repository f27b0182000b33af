import sys

import pya

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(gds)
top = layout.cell(design)
if top is None:
    print(f"fill shapes: no cell {design} in {gds}", file=sys.stderr)
    sys.exit(1)

# the design's own fill only, in database units of a DEF at 1000 per um
scale = layout.dbu * 1000
counts = {}
with open(out, "w") as listing:
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        counts[name] = 0
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if not shape.is_box():
                print(f"fill shapes: a {name} fill shape is not a box: {shape}", file=sys.stderr)
                sys.exit(1)
            listing.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} {round(box.right * scale)} {round(box.top * scale)}\n")
            counts[name] += 1
print("fill shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
if sum(counts.values()) == 0:
    print(f"fill shapes: {gds} has no fill in {design}", file=sys.stderr)
    sys.exit(1)
