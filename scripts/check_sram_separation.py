#!/usr/bin/env python3
"""Time from a port B write of a two-port bank to the next port A read of the same word, from the
routed clock arrivals at both ports, held to the clock period less an allowance."""
import argparse
import os
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
HEADER = re.compile(r"^design (\S+) corner (\S+) clocks (\S+) clock (\S+) period " + NUMBER + "$")
UNANNOTATED = re.compile(r"^unannotated (\S+) (\d+)$")
BANK = re.compile(r"^bank (\S+) a_early {0} a_late {0} b_early {0} b_late {0} common (\S+) credit {0}$".format(NUMBER))


def read_report(path):
    header = None
    unannotated = {}
    banks = []
    done = False
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        if done:
            raise ValueError(f"{path}:{number}: line after done: {line}")
        match = HEADER.match(line)
        if match and header is None:
            header = {"design": match[1], "corner": match[2], "clocks": match[3], "clock": match[4],
                      "period": float(match[5])}
            continue
        match = UNANNOTATED.match(line)
        if match and header is not None:
            unannotated[match[1]] = int(match[2])
            continue
        match = BANK.match(line)
        if match and header is not None:
            a_early, a_late, b_early, b_late = (float(match[index]) for index in range(2, 6))
            banks.append({"name": match[1], "a_early": a_early, "a_late": a_late, "b_early": b_early,
                          "b_late": b_late, "common": match[6], "credit": float(match[7])})
            continue
        if line == "done" and header is not None:
            done = True
            continue
        raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if header is None or not done:
        raise ValueError(f"{path} is cut short")
    if not unannotated:
        raise ValueError(f"{path} gives no count of nets without parasitics")
    return header, unannotated, banks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="separation reports, one a corner")
    parser.add_argument("--banks", type=int, required=True, help="two-port banks that every report must hold")
    parser.add_argument("--allowance", type=float, required=True,
                        help="ns by which the separation may fall short of the period")
    parser.add_argument("--period", type=float, help="the grade's core period in ns, which every report must give")
    args = parser.parse_args()

    failed = False
    least = []
    for path in args.reports:
        if not os.path.isfile(path):
            print(f"sram separation: FAIL, report {path} is missing")
            failed = True
            continue
        try:
            header, unannotated, banks = read_report(path)
        except ValueError as error:
            print(f"sram separation: FAIL, {error}")
            failed = True
            continue

        design, corner, period = header["design"], header["corner"], header["period"]
        faults = []
        if header["clocks"] != "propagated":
            faults.append(f"timed with {header['clocks']} clocks, so there is no tree to measure")
        if args.period is not None and abs(period - args.period) > 0.0005:
            faults.append(f"period {period:.3f} ns, where the grade's is {args.period:.3f} ns")
        for level, count in sorted(unannotated.items()):
            if count:
                faults.append(f"{count} nets of {level} without parasitics")
        if len(banks) != args.banks:
            faults.append(f"{len(banks)} banks, where {args.banks} are expected")

        floor = period - args.allowance
        print(f"sram separation {design}, corner {corner}, {header['clock']} period {period:.3f} ns, "
              f"floor {floor:.3f} ns")
        print(f"  {'bank':<36} {'A early':>7} {'A late':>7} {'B late':>7} {'credit':>7} {'offset':>7} "
              f"{'worst':>7} {'separation':>10}")
        for bank in banks:
            offset = bank["b_late"] - bank["a_late"]
            worst = bank["b_late"] - bank["a_early"] - bank["credit"]
            separation = period - worst
            good = separation >= floor
            if not good:
                faults.append(f"{bank['name']} separation {separation:.3f} ns under {floor:.3f} ns")
            least.append((corner, separation, bank["name"]))
            print(f"  {bank['name']:<36} {bank['a_early']:>7.3f} {bank['a_late']:>7.3f} {bank['b_late']:>7.3f} "
                  f"{bank['credit']:>7.3f} {offset:>7.3f} {worst:>7.3f} {separation:>10.3f}"
                  f"{'' if good else '  FAIL'}")
        for fault in faults:
            print(f"  FAIL, {fault}")
        failed |= bool(faults)

    for corner in dict.fromkeys(entry[0] for entry in least):
        separation, name = min((entry[1], entry[2]) for entry in least if entry[0] == corner)
        print(f"sram separation: least at {corner} {separation:.3f} ns, {name}")
    print(f"sram separation: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
