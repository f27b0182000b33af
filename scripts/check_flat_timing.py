#!/usr/bin/env python3
"""Gathers the flat timing of a level over its corners and modes and holds it to zero slack."""

import argparse
import os
import sys


def read_report(path):
    figures = {"unannotated": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design":
            figures.update(dict(zip(words[0::2], words[1::2])))
        elif words[0] == "unannotated" and len(words) == 3:
            figures["unannotated"][words[1]] = int(words[2])
        elif words[0] == "unwired" and len(words) == 3:
            figures["unwired"] = (int(words[1]), int(words[2]))
        elif words[0] == "sdc_warnings" and len(words) == 2:
            figures["sdc_warnings"] = int(words[1])
        elif words[0] == "slack" and len(words) == 9:
            figures.update({name: float(value) for name, value in zip(words[1::2], words[2::2])})
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = {"design", "corner", "mode", "clocks", "sdc_warnings", "setup_wns", "hold_wns"} - set(figures)
    if missing:
        raise ValueError(f"{path} lacks {', '.join(sorted(missing))}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="flat timing reports, one a corner and mode")
    args = parser.parse_args()

    failed = False
    rows = []
    for path in args.reports:
        if not os.path.isfile(path):
            print(f"flat timing: report {path} is missing")
            failed = True
            continue
        try:
            figures = read_report(path)
        except ValueError as error:
            print(f"flat timing: {error}")
            failed = True
            continue
        rows.append(figures)

    print(f"{'design':<13} {'mode':<6} {'corner':<6} {'clocks':<10} {'setup WNS':>9} {'setup TNS':>10} "
          f"{'hold WNS':>9} {'hold TNS':>9} {'SDC':>4} {'no RC':>6} {'unwired':>8}  result")
    for figures in rows:
        faults = []
        if figures["setup_wns"] < 0:
            faults.append("setup")
        if figures["hold_wns"] < 0:
            faults.append("hold")
        if figures["sdc_warnings"]:
            faults.append("constraints")
        # only the partitions' parasitics are complete before the top is routed
        unannotated = figures["unannotated"]
        checked = {level: count for level, count in unannotated.items()
                   if level != "top" or figures["clocks"] == "propagated"}
        if any(checked.values()):
            faults.append("parasitics")
        failed |= bool(faults)
        print(f"{figures['design']:<13} {figures['mode']:<6} {figures['corner']:<6} {figures['clocks']:<10} "
              f"{figures['setup_wns']:>9.3f} {figures['setup_tns']:>10.3f} {figures['hold_wns']:>9.3f} "
              f"{figures['hold_tns']:>9.3f} {figures['sdc_warnings']:>4} {sum(unannotated.values()):>6} "
              f"{figures.get('unwired', (0, 0))[1]:>8}  "
              f"{'FAIL (' + ', '.join(faults) + ')' if faults else 'pass'}")
        if figures["clocks"] != "propagated":
            print(f"  the top is placed, not routed: ideal clocks and placement wire estimates at the top, "
                  f"{unannotated.get('top', 0)} top drivers without estimates")

    print(f"flat timing: {'FAIL' if failed or not rows else 'PASS'}")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
