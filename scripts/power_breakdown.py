#!/usr/bin/env python3
import argparse
import csv
import io
import json
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["level", "table", "item", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct", "detail"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
CHIP_UNITS = ["u_iter", "u_pmt", "u_hit", "u_out", "u_event", "u_spi", "u_clkrst"]
REPAIR_NAMES = re.compile(r"^(hold|rebuffer|fanout|split|input|output|load_slew)\d")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# out_clk is core_clk divided by two in the output link, so it has no period of its own
DIVIDED_CLOCKS = {"out_clk": ("core_clk", 2)}


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in ["power_mw", "workload_ns"] + [f"{part}_power_mw" for part in COMPONENTS]:
        if name not in figures:
            raise InputError(f"{path}: no figure {name}")
    return report


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in POWER_COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        index = {name: header.index(name) for name in POWER_COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[index[name]]) * 1e3 for name in POWER_COLUMNS[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: power is not a number")
            rows.append((fields[index["instance"]], fields[index["cell"]], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_groups(folder):
    # the log holds the timer's own messages too, so only its group and clock lines are read
    path = need(os.path.join(folder, "power", "clocks.log"))
    groups = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if words[:1] == ["GROUP"] and len(words) == 3:
                groups.setdefault(words[2], words[1])
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                pass
            elif words[:1] in (["GROUP"], ["CLOCK"]):
                raise InputError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished:
        raise InputError(f"{path}: the clock group script did not finish")
    return groups


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: activity is not a number")
            elif not activity or line.startswith("set "):
                raise InputError(f"{path}:{number}: line not understood: {line[:60]}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def spare_prefix(level):
    return "chip_spare_" if level.startswith("otb_chip") else "te_spare_"


def is_flop(cell):
    return re.match(r"sg13g2_s?df|sg13g2_dl[hl]", cell) is not None


def is_physical(cell):
    return re.match(r"sg13g2_(fill|decap|antenna)|sg13g2_Filler|sg13g2_Corner|bondpad", cell) is not None


def on_clock(name, cell, groups):
    if cell.startswith("sg13g2_IOPad"):
        return False
    return name.startswith(("clkbuf", "clock_")) or cell.startswith("sg13g2_slgcp") or groups.get(name) == "clock"


def kind_of(name, cell, groups, level):
    if cell.startswith("RM_"):
        return "SRAMs"
    if cell == "track_engine":
        return "partitions"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if on_clock(name, cell, groups):
        return "clock buffers and gates"
    if is_flop(cell):
        return "spare cells" if name.startswith(spare_prefix(level)) else "flops"
    if name.startswith(spare_prefix(level)):
        return "spare cells"
    if is_physical(cell):
        return "fill and diodes"
    if "dlygate" in cell or REPAIR_NAMES.match(name.split(".")[-1]):
        return "hold and repair buffers"
    return "other logic"


def top_level_kind(name, cell, groups, level):
    kind = kind_of(name, cell, groups, level)
    labels = {
        "clock buffers and gates": "clock tree (top level)",
        "hold and repair buffers": "hold and repair buffers (top level)",
        "spare cells": "spare cells",
        "fill and diodes": "fill and diodes",
    }
    return labels.get(kind, "other logic (top level)")


def unit_of(name, cell, groups, level):
    if level.startswith("otb_chip"):
        for unit in CHIP_UNITS:
            if name.startswith(unit + "."):
                return unit
        if name.startswith("u_pad_") or cell.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            return "pads"
        if cell == "track_engine":
            return "partitions"
        if "." not in name and is_flop(cell) and not name.startswith(spare_prefix(level)):
            return "registers (top level)"
        return top_level_kind(name, cell, groups, level)
    top = name.split(".")[0]
    if top.startswith("g_lane["):
        return "lanes g_lane[*]"
    if top.startswith("g_bank["):
        return "banks g_bank[*]"
    if top in ("u_peak", "u_road", "u_reset"):
        return {"u_peak": "peak scan u_peak", "u_road": "road test u_road", "u_reset": "reset u_reset"}[top]
    if top == "u_gate":
        return "clock gate u_gate"
    if "." not in name and is_flop(cell) and not name.startswith(spare_prefix(level)):
        base = register_name(name)
        return "input registers" if base.endswith("_q") else "control registers"
    return top_level_kind(name, cell, groups, level)


def register_name(name):
    name = name.split("$")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def add(table, key, row, count=1):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += count
    for position in range(4):
        entry[position + 1] += row[position + 2]


def line(level, table, item, count, values, whole, detail=""):
    internal, switching, leakage, total = [value + 0.0 if abs(value) > 5e-7 else 0.0 for value in values]
    share = 100.0 * total / whole if whole else 0.0
    return [level, table, item, count, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.5f}", f"{total:.4f}", f"{share:.2f}", detail]


def breakdown(folder):
    folder = folder.rstrip("/")
    level = os.path.basename(folder)
    report = read_report(folder)
    figures = report["figures"]
    rows = read_instances(folder)
    groups = read_groups(folder)
    activity = read_activity(folder)
    lines = []
    whole = figures["power_mw"]

    # partitions count with their own run's power
    partitions = [row for row in rows if row[1] == "track_engine"]
    listed = sum(row[5] for row in rows)
    partition_mw = (whole - listed) / len(partitions) if partitions else 0.0
    rows = [(row[0], row[1], 0.0, 0.0, 0.0, partition_mw) if row[1] == "track_engine" else row for row in rows]

    # components as sign-off reports them
    for part in COMPONENTS:
        value = figures[f"{part}_power_mw"]
        lines.append([level, "component", part, "", "", "", "", f"{value:.4f}", f"{100.0 * value / whole:.2f}", "report.json"])
    lines.append([level, "component", "total", "", "", "", "", f"{whole:.4f}", "100.00", "report.json"])

    # the same groups rebuilt from the instance table
    rebuilt = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        name, cell = row[0], row[1]
        if cell.startswith("RM_") or cell == "track_engine":
            group = "macro"
        elif cell.startswith("sg13g2_IOPad"):
            group = "pad"
        elif groups.get(name) == "sequential":
            group = "sequential"
        elif groups.get(name) == "clock":
            group = "clock"
        else:
            group = "combinational"
        add(rebuilt, group, row)
    for group in ["clock", "sequential", "combinational", "macro", "pad"]:
        entry = rebuilt[group]
        difference = entry[4] - figures[f"{group}_power_mw"]
        lines.append(line(level, "component check", group, entry[0], entry[1:], whole, f"instances.tsv minus report.json {difference:+.6f} mW"))
    sums = [sum(row[position] for row in rows) for position in (2, 3, 4, 5)]
    lines.append(line(level, "component check", "total", len(rows), sums, whole,
                      f"instances.tsv minus report.json {sums[3] - whole:+.6f} mW; partitions at {partition_mw:.4f} mW each" if partitions
                      else f"instances.tsv minus report.json {sums[3] - whole:+.6f} mW"))

    # units
    units = {}
    srams = defaultdict(float)
    flops = defaultdict(int)
    for row in rows:
        unit = unit_of(row[0], row[1], groups, level)
        add(units, unit, row)
        if row[1].startswith("RM_"):
            srams[unit] += row[5]
        if is_flop(row[1]) and not row[0].startswith(spare_prefix(level)):
            flops[unit] += 1
    for unit, entry in sorted(units.items(), key=lambda item: -item[1][4]):
        detail = f"{flops[unit]} flops"
        if srams[unit]:
            detail += f"; SRAMs {srams[unit]:.4f} mW"
        lines.append(line(level, "unit", unit, entry[0], entry[1:], whole, detail))

    # cell kinds
    kinds = {}
    for row in rows:
        add(kinds, kind_of(row[0], row[1], groups, level), row)
    for kind, entry in sorted(kinds.items(), key=lambda item: -item[1][4]):
        lines.append(line(level, "kind", kind, entry[0], entry[1:], whole))

    # register groups
    registers = {}
    for row in rows:
        if is_flop(row[1]) and not row[0].startswith(spare_prefix(level)):
            add(registers, (unit_of(row[0], row[1], groups, level), register_name(row[0])), row)
    top = 25 if level.startswith("otb_chip") else 15
    for (unit, name), entry in sorted(registers.items(), key=lambda item: -item[1][4])[:top]:
        lines.append(line(level, "registers", name, entry[0], entry[1:], whole, unit))

    # workload activity: transitions a second and the share of time high
    window = figures["workload_ns"]
    lines.append([level, "workload", "window", "", "", "", "", "", "", f"{window:.3f} ns"])
    periods = {name[len("period_"):-len("_ns")]: value for name, value in figures.items() if re.match(r"period_.+_clk_ns$", name)}
    for clock, (source, divider) in DIVIDED_CLOCKS.items():
        if source in periods and clock in activity:
            periods[clock] = periods[source] * divider
    for clock in sorted(periods):
        if clock not in activity:
            continue
        density, duty = activity[clock]
        running = density * periods[clock] * 1e-9 / 2
        lines.append([level, "workload", clock, round(density * window * 1e-9), "", "", "", "", f"{100 * running:.2f}",
                      f"runs {100 * running:.2f}% of the window at {periods[clock]:g} ns; duty {duty:.4f}"])
    # gated clocks, the gates of one bank taken together
    banks = {}
    for name in activity:
        if not name.endswith(".GCLK") or not re.search(r"u_(gate|used_gate|marks_gate)\.u_cell\.GCLK$", name):
            continue
        bank = re.sub(r"\[\d+\]", "[*]", name[:-len(".u_cell.GCLK")])
        banks.setdefault(bank, []).append(name)
    for bank, names in sorted(banks.items()):
        clock = "cam_clk" if bank.startswith("u_hit.") else "core_clk"
        if clock not in periods:
            raise SystemExit(f"{folder}: no period for {clock}, which clocks {bank}")
        edges = sum(activity[name][0] for name in names) * window * 1e-9 / 2
        running = sum(activity[name][0] for name in names) * periods[clock] * 1e-9 / 2 / len(names)
        enable = sum(activity.get(name[:-len("GCLK")] + "GATE", (0.0, 0.0))[1] for name in names) / len(names)
        lines.append([level, "workload", bank, round(edges), "", "", "", "", f"{100 * running:.2f}",
                      f"{len(names)} gated clocks on {clock}, each running {100 * running:.2f}% of the window on average; "
                      f"enable high {100 * enable:.2f}%"])
    for name in sorted(name for name in activity if re.match(r"u_track\d\.run$|run$|out_valid$|out_data\[\d+\]$", name)):
        density, duty = activity[name]
        lines.append([level, "workload", name, round(density * window * 1e-9), "", "", "", "", f"{100 * duty:.2f}",
                      f"high {100 * duty:.2f}% of the window"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="power breakdown of sign-off folders")
    parser.add_argument("folders", nargs="+", help="sign-off folders, such as build/signoff/otb_chip")
    parser.add_argument("--out", help="CSV file to write")
    parser.add_argument("--run", default="", help="run name for the first line of the file")
    args = parser.parse_args()

    try:
        lines = []
        for folder in args.folders:
            lines.extend(breakdown(folder))
    except (InputError, json.JSONDecodeError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    text = io.StringIO()
    source = ", ".join(args.folders)
    text.write(f"# generated by scripts/power_breakdown.py from {source}" + (f" (run {args.run})" if args.run else "") + "\n")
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
