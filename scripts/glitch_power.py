#!/usr/bin/env python3
import argparse
import csv
import io
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import InputError, kind_of, unit_of  # noqa: E402

COLUMNS = ["level", "table", "item", "cells", "zero_mw", "glitch_mw", "change_mw", "change_pct", "detail"]
PARTITION = re.compile(r"^(u_track\d)/(.+)$")
SAIF_NET = re.compile(r"^\((\S+) (\(.*\))\)$")
SAIF_STATE = re.compile(r"\((T0|T1|TX|TC|IG|TZ) (\d+)\)")


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def read_instances(folder):
    path = need(os.path.join(folder, "instances.tsv"))
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: header not understood")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has 6")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: power is not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_groups(folder):
    path = need(os.path.join(folder, "groups.txt"))
    groups = {}
    window = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if words[:1] == ["GROUP"] and len(words) == 3:
                groups.setdefault(words[2], words[1])
            elif words[:1] == ["WINDOW"] and len(words) == 2:
                window = float(words[1])
            else:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
    if window is None:
        raise InputError(f"{path}: no window, so the power script did not finish")
    return groups, window


def read_toggles(path):
    need(path)
    toggles = {}
    scope = []
    blocks = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if line.startswith("(INSTANCE "):
                scope.append(line.split(None, 1)[1].replace("\\", ""))
                blocks.append("instance")
            elif line in ("(NET", "(PORT", "(SAIFILE"):
                blocks.append(line[1:])
            elif line == ")":
                if not blocks:
                    raise InputError(f"{path}:{number}: a closing bracket with no open block")
                if blocks.pop() == "instance":
                    scope.pop()
            else:
                match = SAIF_NET.match(line)
                if match and blocks and blocks[-1] == "NET":
                    states = dict(SAIF_STATE.findall(match.group(2)))
                    name = "/".join(scope[2:] + [match.group(1).replace("\\", "")])
                    toggles[name] = int(states.get("TC", 0))
    if blocks:
        raise InputError(f"{path}: ends inside a block, so it is truncated")
    return toggles


def split_level(name):
    match = PARTITION.match(name)
    if match:
        return match.group(1), match.group(2), "track_engine"
    return "chip", name, "otb_chip"


def component_of(name, cell, groups):
    if cell.startswith("RM_"):
        return "SRAMs"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if groups.get(name) == "sequential":
        return "flops"
    if groups.get(name) == "clock" or name.split("/")[-1].startswith(("clkbuf", "clock_")):
        return "clock network"
    return "logic"


def tally(rows, groups):
    tables = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, cell, _internal, _switching, _leakage, total in rows:
        level, local, kind_level = split_level(name)
        group = {local: groups[name]} if name in groups else {}
        for table, item in [
            ("total", "total"),
            ("component", component_of(name, cell, groups)),
            ("unit", unit_of(local, cell, group, kind_level)),
            ("kind", kind_of(local, cell, group, kind_level)),
        ]:
            entry = tables[(level, table)][item]
            entry[0] += 1
            entry[1] += total
    return tables


def compare(zero_dir, glitch_dir, zero_saif, glitch_saif, top):
    zero_rows = read_instances(zero_dir)
    glitch_rows = read_instances(glitch_dir)
    zero_groups, zero_window = read_groups(zero_dir)
    glitch_groups, glitch_window = read_groups(glitch_dir)
    if abs(zero_window - glitch_window) > 1.0:
        raise InputError(f"windows differ: {zero_window:.3f} ns and {glitch_window:.3f} ns")
    if sorted(row[0] for row in zero_rows) != sorted(row[0] for row in glitch_rows):
        raise InputError("the two instance tables are not of the same netlist")
    zero = tally(zero_rows, zero_groups)
    glitch = tally(glitch_rows, glitch_groups)

    lines = []
    levels = ["chip"] + sorted(level for level, table in zero if level != "chip" and table == "total")
    for level in levels:
        for table in ["total", "component", "unit", "kind"]:
            items = zero[(level, table)]
            for item in sorted(items, key=lambda key: -items[key][1]):
                before = items[item][1]
                after = glitch[(level, table)][item][1]
                change = after - before
                percent = f"{100.0 * change / before:+.1f}" if before > 1e-4 else ""
                lines.append([level, table, item, items[item][0], f"{before:.4f}", f"{after:.4f}", f"{change:+.4f}", percent, ""])

    # the chip as the power record counts it: its own cells and four partitions
    partitions = [level for level in levels if level != "chip"]
    own = [zero[("chip", "total")]["total"][1], glitch[("chip", "total")]["total"][1]]
    summed = [own[0] + sum(zero[(level, "total")]["total"][1] for level in partitions),
              own[1] + sum(glitch[(level, "total")]["total"][1] for level in partitions)]
    record = [own[0] + len(partitions) * zero[(partitions[-1], "total")]["total"][1],
              own[1] + len(partitions) * glitch[(partitions[-1], "total")]["total"][1]]
    for item, (before, after), detail in [
        ("chip with its partitions", summed, "each partition with its own activity"),
        ("chip with four times " + partitions[-1], record, "the power record's count, the partition of the chip's testbench four times"),
    ]:
        lines.append(["all", "total", item, "", f"{before:.4f}", f"{after:.4f}", f"{after - before:+.4f}",
                      f"{100.0 * (after - before) / before:+.1f}", detail])

    # nets that toggle more
    if zero_saif and glitch_saif:
        before = read_toggles(zero_saif)
        after = read_toggles(glitch_saif)
        if not set(before) & set(after):
            raise InputError("the two activity files have no net in common")
        rises = sorted(((after.get(net, 0) - count, net, count, after.get(net, 0)) for net, count in before.items()), reverse=True)
        rise_by_level = defaultdict(lambda: [0, 0, 0])
        for rise, net, count, later in rises:
            level = net.split("/")[0] if PARTITION.match(net) else "chip"
            entry = rise_by_level[level]
            entry[0] += count
            entry[1] += later
            entry[2] += 1 if rise > 0 else 0
        for level, (count, later, nets) in sorted(rise_by_level.items()):
            lines.append([level, "toggles", "all nets", "", "", "", "", f"{100.0 * (later - count) / max(count, 1):+.1f}",
                          f"{count} transitions without delays, {later} with them; {nets} nets toggle more"])
        for rise, net, count, later in rises[:top]:
            lines.append(["", "top nets", net, "", "", "", "", f"{100.0 * rise / max(count, 1):+.0f}",
                          f"{count} transitions without delays, {later} with them"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="power with and without the layout's delays")
    parser.add_argument("zero", help="power folder of the run without delays")
    parser.add_argument("glitch", help="power folder of the run with delays")
    parser.add_argument("--zero-activity", help="activity file of the run without delays")
    parser.add_argument("--glitch-activity", help="activity file of the run with delays")
    parser.add_argument("--top", type=int, default=40, help="nets listed by their rise in transitions")
    parser.add_argument("--out", help="CSV file to write")
    parser.add_argument("--runs", default="", help="run names for the first line of the file")
    args = parser.parse_args()

    try:
        lines = compare(args.zero, args.glitch, args.zero_activity, args.glitch_activity, args.top)
    except InputError as error:
        print(f"glitch power: {error}", file=sys.stderr)
        return 1

    text = io.StringIO()
    text.write(f"# generated by scripts/glitch_power.py from {args.zero} and {args.glitch}"
               + (f" (runs {args.runs})" if args.runs else "") + "\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(lines)
    print(text.getvalue(), end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
