#!/usr/bin/env python3
"""Writes small placed DEFs of track_engine with their netlists, one good and one for each
fault of scripts/check_floorplan.py, and with --check runs the check on each."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK_WIDTH, BANK_HEIGHT = 685.49, 219.77
MARGIN_X, MARGIN_Y = 4.8, 3.78
CORE_WIDTH = 1302.24
CORE_HEIGHT = 275 * 3.78
DIE = (CORE_WIDTH + 2 * MARGIN_X, CORE_HEIGHT + 2 * MARGIN_Y)
HALO = 10.0
LANE_CHANNEL = 74.0
SCAN_FLOP_AREA = 16.8 * 3.78

# cells of the netlist at scan size that fill the core to 52% beside the banks, and too few for 51%
FULL_COUNT = int(round((0.52 * CORE_WIDTH * CORE_HEIGHT - 4 * BANK_WIDTH * BANK_HEIGHT) / SCAN_FLOP_AREA))
SPARSE_COUNT = int(round((0.505 * CORE_WIDTH * CORE_HEIGHT - 4 * BANK_WIDTH * BANK_HEIGHT) / SCAN_FLOP_AREA))

# case: (fault to plant, words that the check must print)
CASES = {
    "good": (None, "floorplan track_engine: PASS"),
    "rotated_bank": ("rotated_bank", "not R0 (N)"),
    "moved_pin": ("moved_pin", "off the east edge"),
    "plain_flop": ("plain_flop", "without their scan twin"),
    "cell_in_keepout": ("cell_in_keepout", "inside a bank keep-out"),
    "pin_above_metal5": ("pin_above_metal5", "outside Metal1-Metal5"),
    "narrow_channel": ("narrow_channel", "lane channel 1 is"),
    "sparse_core": ("sparse_core", "utilization 50.5% is outside 51% to 53%"),
}


def dbu(value):
    return int(round(value * UNITS))


def layout(fault):
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + CORE_WIDTH, MARGIN_Y + CORE_HEIGHT)
    low_pair = core[1] + BANK_HEIGHT + LANE_CHANNEL
    if fault == "narrow_channel":
        low_pair -= 20.0
    banks = [
        ("u_bank0", core[0], core[3] - BANK_HEIGHT, "N"),
        ("u_bank1", core[0], core[3] - 2 * BANK_HEIGHT - LANE_CHANNEL, "FS"),
        ("u_bank2", core[0], low_pair, "N"),
        ("u_bank3", core[0], core[1], "FS"),
    ]
    if fault == "rotated_bank":
        banks[0] = banks[0][:3] + ("S",)
    middle = (core[1] + core[3]) / 2
    cells = [("flop%d" % index, "sg13g2_sdfrbpq_1", 100 + 30 * index, middle) for index in range(8)]
    cells.append(("gate0", "sg13g2_nand2_1", 900, middle + 3.78))
    if fault == "plain_flop":
        cells.append(("flop_plain", "sg13g2_dfrbpq_1", 500, middle))
    if fault == "cell_in_keepout":
        cells.append(("gate_near_bank", "sg13g2_nand2_1", 300, core[3] - BANK_HEIGHT - 3.78 * 2))
    cells = [(name, master, x + (BANK_WIDTH + 20 if x < BANK_WIDTH + 20 and name != "gate_near_bank" else 0), y)
             for name, master, x, y in cells]
    edge = DIE[0] - 0.36
    pins = [("core_clk", edge, middle), ("rst_n", edge, middle - 3.36), ("scan_in", edge, middle + 3.36),
            ("scan_out", edge, middle + 6.72)]
    if fault == "moved_pin":
        pins[2] = ("scan_in", 1000.0, DIE[1] - 0.36)
    layer = "TopMetal2" if fault == "pin_above_metal5" else "Metal3"

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN track_engine ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(DIE[0]), dbu(DIE[1]))]
    lines.append("COMPONENTS %d ;" % (len(banks) + len(cells)))
    for name, x, y, orient in banks:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name, BANK, dbu(x), dbu(y), orient))
    for name, master, x, y in cells:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, dbu(x), dbu(y)))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % (len(pins) + 1))
    for name, x, y in pins:
        shape = "( -360 -100 ) ( 360 100 )" if x > DIE[0] - 1 else "( -100 -360 ) ( 100 360 )"
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL + PORT + LAYER %s %s + FIXED ( %d %d ) N ;"
                     % (name, name, layer if name == "rst_n" else "Metal3", shape, dbu(x), dbu(y)))
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 ) + FIXED ( 50000 420000 ) N ;")
    lines.append("END PINS")
    lines.append("BLOCKAGES %d ;" % len(banks))
    for name, x, y, orient in banks:
        box = (max(core[0], x - HALO), max(core[1], y - HALO), min(core[2], x + BANK_WIDTH + HALO), min(core[3], y + BANK_HEIGHT + HALO))
        lines.append("    - PLACEMENT + COMPONENT %s RECT ( %d %d ) ( %d %d ) ;" % ((name,) + tuple(dbu(value) for value in box)))
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def netlist(fault):
    count = SPARSE_COUNT if fault == "sparse_core" else FULL_COUNT
    lines = ["module track_engine ();"]
    lines += ["  %s u_bank%d ();" % (BANK, index) for index in range(4)]
    lines += ["  sg13g2_dfrbpq_1 flop%d ();" % index for index in range(count)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    for case, (fault, _) in CASES.items():
        with open(os.path.join(HERE, case + ".def"), "w") as out:
            out.write(layout(fault))
        with open(os.path.join(HERE, case + ".v"), "w") as out:
            out.write(netlist(fault))
    if "--check" not in sys.argv:
        return
    failed = 0
    for case, (fault, words) in CASES.items():
        run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "track_engine", os.path.join(HERE, case + ".def"),
                              os.path.join(HERE, case + ".v")],
                             capture_output=True, text=True)
        expected = 0 if fault is None else 1
        good = run.returncode == expected and words in run.stdout
        failed += not good
        print("%s %s: exit %d%s" % ("ok" if good else "WRONG", case, run.returncode,
                                    "" if good else "\n" + run.stdout + run.stderr))
    print("%d passed, %d failed" % (len(CASES) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
