#!/usr/bin/env python3
"""Counts the standard cells of a placed or routed DEF by kind, with their area from the LEF,
the spare cells apart. Pads, macros, partitions and fill cells are left out."""

import argparse
import re
import sys

REPAIR = re.compile(r"^(hold|rebuffer|fanout|split|input|output|load_slew|max_length|wire)\d")
KINDS = ["flops", "clock gates", "clock tree", "hold and repair buffers", "logic", "spares and their ties"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def kind_of(name, master, prefix):
    if name.startswith(prefix):
        return "spares and their ties"
    if "sdf" in master or "dfr" in master or "dll" in master:
        return "flops"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if name.startswith(("clkbuf", "clock_")):
        return "clock tree"
    if REPAIR.match(name) or master.startswith("sg13g2_dlygate"):
        return "hold and repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-prefix", required=True)
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    counts = {kind: [0, 0.0] for kind in KINDS}
    inside = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if not master.startswith("sg13g2_") or re.match(r"sg13g2_(IOPad|Corner|Filler|fill|decap|antenna)", master):
            continue
        if master not in sizes:
            sys.exit(f"cell_counts: no LEF size for {master}")
        kind = kind_of(name, master, args.spare_prefix)
        counts[kind][0] += 1
        counts[kind][1] += sizes[master]
    if not inside:
        sys.exit(f"cell_counts: no COMPONENTS in {args.def_file}")
    total = [sum(value[0] for value in counts.values()), sum(value[1] for value in counts.values())]
    print("kind,cells,area_um2")
    for kind in KINDS:
        print(f"{kind},{counts[kind][0]},{counts[kind][1]:.1f}")
    print(f"all,{total[0]},{total[1]:.1f}")


if __name__ == "__main__":
    main()
