"""Write small GDS layouts on which the TopMetal2 rule check must pass or fail.

Each case is two TopMetal2 lines side by side, in a top cell named after the case. The kit's
recommended rule asks 5.0 um beside a line wider than 5.0 um where the two run side by side over
more than 50.0 um.
"""

import argparse
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)

# case: line width, space, run side by side (um); and whether the check must fail
CASES = {
    # the chip's supply ring as it stood: 12 um lines 4 um apart over 400 um
    "wide_near": (12.0, 4.0, 400.0, True),
    # wide lines at the recommended space
    "wide_at_space": (12.0, 5.0, 400.0, False),
    # wide lines 4 um apart over a run of 40 um, which the recommended rule leaves alone
    "wide_short_run": (12.0, 4.0, 40.0, False),
    # lines of 4 um, under the recommended rule's width, 3 um apart
    "narrow_near": (4.0, 3.0, 400.0, False),
}


def write_case(path, name, width, space, run):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    layer = layout.layer(*TOPMETAL2)
    # the lower line is longer, so that only the upper line's length sets the run
    top.shapes(layer).insert(db.DBox(0.0, 0.0, run + 100.0, width))
    top.shapes(layer).insert(db.DBox(50.0, width + space, 50.0 + run, 2 * width + space))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the case layouts")
    parser.add_argument("--list", action="store_true", help="print each case and whether it must fail")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (width, space, run, must_fail) in CASES.items():
        write_case(out / f"{name}.gds", name, width, space, run)
        if args.list:
            print(name, "fail" if must_fail else "pass")


if __name__ == "__main__":
    main()
