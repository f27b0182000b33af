#!/usr/bin/env python3
"""Worst setup and hold paths across the partition edge, from sign-off's timing and the flat timing."""

import argparse
import csv
import glob
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
GROUPS = ("into", "out", "peak")
PARTITION = r"u_track\d/"
INPUTS = re.compile(PARTITION + r"(run|part_id|cmd_|hit_|road_|cfg_road_width)")
MARKS = re.compile(PARTITION + r"(mark_|idle)")
PEAKS = re.compile(PARTITION + r"peak_")


def group_of(endpoint, startpoint):
    if INPUTS.match(endpoint):
        return "into"
    if MARKS.match(startpoint):
        return "out"
    if PEAKS.match(startpoint):
        return "peak"
    return None


def signoff_paths(folder, mode, corner):
    path = os.path.join(folder, mode, CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing")
    worst = {}
    listed = {}
    with open(path, newline="") as file:
        for row in csv.reader(file, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if row[2] not in ("setup", "hold"):
                continue
            if len(row) != 7:
                raise ValueError(f"{path}: unparsed slack row {row}")
            _, side, check, _, slack, endpoint, startpoint = row
            if (check, endpoint) not in listed or float(slack) < listed[(check, endpoint)][0]:
                listed[(check, endpoint)] = (float(slack), startpoint)
            group = group_of(endpoint, startpoint)
            if group is None:
                continue
            key = (group, check)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), startpoint, endpoint)
    return worst, listed


def flat_paths(folder, mode, corner):
    path = os.path.join(folder, f"{corner}_{mode}_edge.txt")
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing")
    worst = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6 or words[0] != "edge":
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        worst[(words[1], words[2])] = (float(words[3]), words[4], words[5])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="timing folder of the chip's sign-off run")
    parser.add_argument("--flat", required=True, help="folder of the chip's flat timing reports")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<6} {'group':<5} {'check':<6} {'sign-off':>9} {'flat':>9}  "
             f"sign-off path / flat path"]
    failed = False
    for mode in MODES:
        for corner in args.corners:
            try:
                signoff, listed = signoff_paths(args.signoff, mode, corner)
                flat = flat_paths(args.flat, mode, corner)
            except (OSError, ValueError) as error:
                print(f"edge paths: {error}")
                failed = True
                continue
            for group in GROUPS:
                for check in ("setup", "hold"):
                    first = signoff.get((group, check))
                    second = flat.get((group, check))

                    # sign-off gives the worst path of each endpoint only, so where another path
                    # into the flat path's endpoint is worse, the group shows there
                    if first is None and second is not None and (check, second[2]) in listed:
                        slack, startpoint = listed[(check, second[2])]
                        lines.append(f"{mode:<6} {corner:<6} {group:<5} {check:<6} {slack:>9.3f} {second[0]:>9.3f}  "
                                     f"{second[2]} <- {startpoint} (worst into the endpoint) / {second[2]} <- {second[1]}")
                        continue
                    if first is None or second is None:
                        print(f"edge paths: no {check} path for {group} in {mode} {corner}")
                        failed = True
                        continue
                    lines.append(f"{mode:<6} {corner:<6} {group:<5} {check:<6} {first[0]:>9.3f} {second[0]:>9.3f}  "
                                 f"{first[2]} <- {first[1]} / {second[2]} <- {second[1]}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("edge paths: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
