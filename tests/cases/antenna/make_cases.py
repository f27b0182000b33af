"""Write small GDS layouts on which the strict antenna check must pass or fail."""

import argparse
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
PSD = (14, 0)
NWELL = (31, 0)

GATE_WIDTH = 1.0
GATE_LENGTH = 0.2


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate_with_plate(cell, layout, x, ratio, driver_on_metal3=False):
    # an n-type gate of 0.2 um2 whose poly reaches Metal1 and a Metal2 plate of the given ratio
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, GATE_WIDTH)
    box(cell, layout, GATPOLY, x + 0.4, -0.2, x + 0.4 + GATE_LENGTH, GATE_WIDTH + 0.6)
    box(cell, layout, GATPOLY, x + 0.3, GATE_WIDTH + 0.4, x + 0.7, GATE_WIDTH + 0.8)
    box(cell, layout, CONT, x + 0.42, GATE_WIDTH + 0.52, x + 0.58, GATE_WIDTH + 0.68)
    box(cell, layout, METAL1, x + 0.3, GATE_WIDTH + 0.45, x + 0.7, GATE_WIDTH + 1.2)
    box(cell, layout, VIA1, x + 0.405, GATE_WIDTH + 0.9, x + 0.595, GATE_WIDTH + 1.09)

    gate_area = GATE_WIDTH * GATE_LENGTH
    plate_width = 4.0
    plate_height = ratio * gate_area / plate_width
    y0 = GATE_WIDTH + 0.8
    box(cell, layout, METAL2, x + 0.3, y0, x + 0.3 + plate_width, y0 + plate_height)

    # A p-type drain joined to the plate only through Metal3 is the driver that the kit's deck
    # counts for the whole net, and the strict deck does not.
    if driver_on_metal3:
        dx = x + 6.0
        box(cell, layout, NWELL, dx - 0.5, -0.5, dx + 1.5, 1.5)
        box(cell, layout, ACTIV, dx, 0.0, dx + 1.0, 1.0)
        box(cell, layout, PSD, dx - 0.2, -0.2, dx + 1.2, 1.2)
        box(cell, layout, CONT, dx + 0.42, 0.42, dx + 0.58, 0.58)
        box(cell, layout, METAL1, dx + 0.3, 0.3, dx + 0.7, 0.7)
        box(cell, layout, VIA1, dx + 0.405, 0.405, dx + 0.595, 0.595)
        box(cell, layout, METAL2, dx + 0.3, 0.3, dx + 0.7, 0.7)
        box(cell, layout, VIA2, dx + 0.405, 0.405, dx + 0.595, 0.595)
        box(cell, layout, VIA2, x + 0.5, y0 + 0.1, x + 0.69, y0 + 0.29)
        box(cell, layout, METAL3, x + 0.4, 0.3, dx + 0.7, y0 + 0.4)


CASES = {
    # ratio 250, above the allowance of 220
    "over_allowance": [(0.0, 250.0, False)],
    # ratio 210, above the limit and within the allowance
    "within_allowance": [(0.0, 210.0, False)],
    # ratio 300 with a driver that only Metal3 joins
    "driver_above": [(0.0, 300.0, True)],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name, gates in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(name)
        for x, ratio, driver in gates:
            gate_with_plate(top, layout, x, ratio, driver)
        layout.write(str(args.out / f"{name}.gds"))
        print(f"{name}: {args.out / f'{name}.gds'}")


if __name__ == "__main__":
    main()
