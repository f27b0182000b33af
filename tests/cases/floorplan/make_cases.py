#!/usr/bin/env python3
"""Writes small placed DEFs of track_engine with their netlists, one good and one for each
fault of scripts/check_floorplan.py, and with --check runs the check on each."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = os.path.join(HERE, os.pardir, os.pardir, os.pardir)
sys.path.insert(0, os.path.join(TOP, "scripts"))
from check_floorplan import read_settings  # noqa: E402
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
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

# spare groups: two in the lane channels, four east of the banks
SPARE_PREFIX = read_settings(os.path.join(TOP, "flow", "track_engine", "settings.tcl"))["spare_prefix"]
SPARE_PLAN = read_settings(os.path.join(TOP, "flow", "common", "spares.tcl"))
SPARE_CENTRES = [(350.0, 786.0), (350.0, 260.0), (850.0, 260.0), (1160.0, 260.0), (850.0, 780.0), (1160.0, 780.0)]
SPARE_INPUTS = {
    "sg13g2_sdfrbpq_1": "D SCD SCE CLK RESET_B", "sg13g2_inv_1": "A", "sg13g2_nand2_1": "A B",
    "sg13g2_nor2_1": "A B", "sg13g2_nor3_1": "A B C", "sg13g2_a21o_1": "A1 A2 B1", "sg13g2_o21ai_1": "A1 A2 B1",
    "sg13g2_or2_1": "A B", "sg13g2_and2_1": "A B", "sg13g2_mux2_1": "A0 A1 S", "sg13g2_buf_2": "A", "sg13g2_buf_4": "A",
}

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
    "spare_output": ("spare_output", "spare output te_spare_g00_inv_1_0/Y drives net spare_tap"),
    "spare_group_short": ("spare_group_short", "te_spare_g01 holds sg13g2_nor3_1 1, not 2"),
    "spare_tie_overload": ("spare_tie_overload", "has 9 loads, over 8"),
    "spare_flop_clocked": ("spare_flop_clocked", "pins of spare flops are not tied low"),
    "spare_out_of_reach": ("spare_out_of_reach", "from the nearest spare group, over 440 um"),
}


def dbu(value):
    return int(round(value * UNITS))


def spares(fault):
    """Spare cells and their tie nets, with the fault planted."""
    words = SPARE_PLAN["spare_group"].split()
    mix = list(zip(words[0::2], (int(count) for count in words[1::2])))
    fanout = int(SPARE_PLAN["spare_tie_fanout"])
    cells, nets = [], []
    for number, (x, y) in enumerate(SPARE_CENTRES):
        if fault == "spare_out_of_reach" and number == 3:
            continue
        group = "%sg%02d" % (SPARE_PREFIX, number)
        members, inputs = [], []
        for master, count in mix:
            for index in range(count):
                name = "%s_%s_%d" % (group, master[len("sg13g2_"):], index)
                if fault == "spare_group_short" and number == 1 and master == "sg13g2_nor3_1" and index == 1:
                    continue
                members.append((name, master))
                inputs += [(name, pin) for pin in SPARE_INPUTS[master].split()]
        if fault == "spare_flop_clocked" and number == 0:
            inputs.remove((group + "_sdfrbpq_1_0", "CLK"))
            nets.append(("core_clk", [("PIN", "core_clk"), (group + "_sdfrbpq_1_0", "CLK")]))
        loads = [inputs[first:first + fanout] for first in range(0, len(inputs), fanout)]
        if fault == "spare_tie_overload" and number == 0:
            loads[0].append(loads[1].pop(0))
        for index, pins in enumerate(loads):
            members.append(("%s_tie_%d" % (group, index), SPARE_PLAN["spare_tie"]))
            nets.append(("%s_low_%d" % (group, index), [("%s_tie_%d" % (group, index), "L_LO")] + pins))
        members.append((group + "_high_0", SPARE_PLAN["spare_high"]))
        for index, (name, master) in enumerate(members):
            cells.append((name, master, x + 5.0 * (index % 9), y + ROW_HEIGHT * (index // 9)))
    if fault == "spare_output":
        nets.append(("spare_tap", [(SPARE_PREFIX + "g00_inv_1_0", "Y"), ("gate0", "A")]))
    return cells, nets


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
    spare_cells, nets = spares(fault)
    cells += spare_cells
    edge = DIE[0] - 0.36
    pins = [("core_clk", edge, middle), ("rst_n", edge, middle - 3.36), ("scan_in", edge, middle + 3.36),
            ("scan_out", edge, middle + 6.72)]
    if fault == "moved_pin":
        pins[2] = ("scan_in", 1000.0, DIE[1] - 0.36)
    layer = "TopMetal2" if fault == "pin_above_metal5" else "Metal3"

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN track_engine ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(DIE[0]), dbu(DIE[1]))]
    for index in range(int(round(CORE_HEIGHT / ROW_HEIGHT))):
        lines.append("ROW ROW_%d CoreSite %d %d %s DO %d BY 1 STEP %d 0 ;"
                     % (index, dbu(core[0]), dbu(core[1] + index * ROW_HEIGHT), "FS" if index % 2 else "N",
                        int(round(CORE_WIDTH / SITE_WIDTH)), dbu(SITE_WIDTH)))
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
    lines.append("NETS %d ;" % len(nets))
    for name, pins in nets:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % pin for pin in pins)))
    lines.append("END NETS")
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
