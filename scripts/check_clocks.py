#!/usr/bin/env python3
"""Holds the clock insertion and skew of a routed level to its limits, macros included."""

import argparse
import os
import re
import sys

# level: (clock, group, limit name, limit in ns); group "all" is the whole clock, "partition" each
# partition instance apart
LIMITS = {
    "track_engine": [
        ("core_clk", "all", "skew", 0.6),
    ],
    "otb_chip": [
        ("core_clk", "all", "insertion", 5.9),
        ("core_clk", "all", "skew", 0.8),
        ("core_clk", "partition", "skew", 0.6),
        ("cam_clk", "all", "insertion", 3.5),
        ("cam_clk", "all", "skew", 0.5),
        ("pmt_clk", "all", "insertion", 3.5),
        ("pmt_clk", "all", "skew", 0.5),
    ],
}
PARTITION = re.compile(r"^(u_track\d+)/")


def read_report(path):
    header = None
    sinks = {}
    unclocked = {}
    spares = None
    done = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design":
            header = dict(zip(words[0::2], words[1::2]))
        elif words[0] == "sink" and len(words) == 5:
            sinks.setdefault(words[1], []).append((words[3], float(words[4]), words[2]))
        elif words[0] == "unclocked" and len(words) == 4:
            unclocked[(words[1], words[2])] = int(words[3])
        elif words[0] == "spares" and len(words) == 2:
            spares = int(words[1])
        elif words[0] == "done":
            done = True
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if header is None or not done:
        raise ValueError(f"{path} is cut short")
    if spares is None:
        raise ValueError(f"{path} gives no count of spare flop clock pins")
    return header, sinks, unclocked, spares


def groups_of(sinks, kind):
    if kind == "all":
        return {"all": sinks}
    found = {}
    for sink in sinks:
        match = PARTITION.match(sink[0])
        if match:
            found.setdefault(match.group(1), []).append(sink)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="clock reports, one a corner")
    parser.add_argument("--limit", nargs="*", default=[], metavar="CLOCK:GROUP:NAME=NS",
                        help="a limit other than the level's own, such as core_clk:all:skew=0.05")
    parser.add_argument("--per-edge", action="store_true",
                        help="hold the rise-edge and fall-edge registers of a clock to the skew limit apart")
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        if not os.path.isfile(path):
            print(f"clocks: FAIL, report {path} is missing")
            failed = True
            continue
        try:
            header, sinks, unclocked, spares = read_report(path)
        except ValueError as error:
            print(f"clocks: FAIL, {error}")
            failed = True
            continue
        design = header["design"]
        if header.get("clocks") != "propagated":
            print(f"clocks {design}: FAIL, {path} was timed with ideal clocks, so the level has no tree to measure")
            failed = True
            continue
        limits = {(clock, group, name): value for clock, group, name, value in LIMITS.get(design, [])}
        for setting in args.limit:
            key, value = setting.split("=")
            limits[tuple(key.split(":"))] = float(value)
        if not limits:
            print(f"clocks {design}: FAIL, no limits for this level")
            failed = True
            continue

        print(f"clocks {design}, corner {header['corner']}, mode {header['mode']}")
        print(f"  {'clock':<9} {'group':<9} {'sinks':>6} {'macro pins':>10} {'min ns':>7} {'max ns':>7} "
              f"{'skew ns':>7}  limits")
        for clock in sorted({key[0] for key in limits} | set(sinks)):
            for kind in ("all", "partition"):
                wanted = {name: value for (limit_clock, group, name), value in limits.items()
                          if limit_clock == clock and group == kind}
                if kind == "partition" and not wanted:
                    continue
                groups = groups_of(sinks.get(clock, []), kind)
                if not groups:
                    if wanted:
                        print(f"  {clock:<9} {kind:<9} no sinks  FAIL")
                        failed = True
                    continue
                for group, members in sorted(groups.items()):
                    arrivals = [arrival for _, arrival, _ in members]
                    low, high = min(arrivals), max(arrivals)
                    macros = sum(1 for name, _, _ in members if "u_macro/" in name)
                    verdicts = []
                    spread = high - low
                    if args.per_edge:
                        spread = max(max(part) - min(part) for part in
                                     ([arrival for _, arrival, edge in members if edge == wanted_edge]
                                      for wanted_edge in {edge for _, _, edge in members}))
                    for name, value in sorted(wanted.items()):
                        figure = high if name == "insertion" else spread
                        good = figure <= value
                        failed |= not good
                        verdicts.append(f"{name} <= {value:g} {'pass' if good else 'FAIL'}")
                    print(f"  {clock:<9} {group:<9} {len(members):>6} {macros:>10} {low:>7.3f} {high:>7.3f} "
                          f"{high - low:>7.3f}  {', '.join(verdicts) or '-'}")
                    edges = sorted({edge for _, _, edge in members})
                    if kind == "all" and len(edges) > 1:
                        for edge in edges:
                            part = [arrival for _, arrival, member_edge in members if member_edge == edge]
                            print(f"  {'':<9} {edge + ' edge':<9} {len(part):>6} {'':>10} {min(part):>7.3f} "
                                  f"{max(part):>7.3f} {max(part) - min(part):>7.3f}")
                    if any("FAIL" in verdict for verdict in verdicts):
                        latest = max(members, key=lambda sink: sink[1])
                        earliest = min(members, key=lambda sink: sink[1])
                        print(f"      latest {latest[0]}, earliest {earliest[0]}")
        for (clock, edge), count in sorted(unclocked.items()):
            if count:
                print(f"  {count} {edge}-edge register pins of {clock} see no clock")
        print(f"  {spares} spare flop clock pins, tied low, apart from the sinks")

    print(f"clocks: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
