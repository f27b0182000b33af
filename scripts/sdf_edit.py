#!/usr/bin/env python3
"""Edits SDF files for the gate-level runs with delays."""

import argparse
import re
import sys

CELL_START = re.compile(r"^\s*\(CELL\s*$")
CELL_TYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*?)\)\s*$")
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def cells(lines):
    """Yields (first, last, cell type, instance) of every CELL entry, the header apart."""
    index = 0
    while index < len(lines):
        if not CELL_START.match(lines[index]):
            index += 1
            continue
        depth = 0
        first = index
        cell_type = instance = None
        while True:
            line = lines[index]
            depth += line.count("(") - line.count(")")
            if cell_type is None and CELL_TYPE.match(line):
                cell_type = CELL_TYPE.match(line).group(1)
            if instance is None and INSTANCE.match(line):
                instance = INSTANCE.match(line).group(1)
            if depth <= 0:
                break
            index += 1
            if index == len(lines):
                raise ValueError(f"CELL entry at line {first + 1} is not closed")
        yield first, index, cell_type, instance
        index += 1


def strip(args):
    lines = open(args.sdf).readlines()
    removed = []
    keep = []
    cursor = 0
    for first, last, cell_type, instance in cells(lines):
        if cell_type in args.cell_type:
            keep.extend(lines[cursor:first])
            cursor = last + 1
            removed.append(instance)
    keep.extend(lines[cursor:])
    if not removed:
        print(f"sdf-edit: FAIL, {args.sdf} has no cell of type {', '.join(args.cell_type)}")
        return 1
    with open(args.out, "w") as file:
        file.writelines(keep)
    print(f"sdf-edit: {len(removed)} cells of type {', '.join(args.cell_type)} taken out "
          f"({' '.join(sorted(removed))}), written to {args.out}")
    return 0


def triples(line):
    """The delay triples of an entry, as lists of three strings."""
    return [list(match.groups()) for match in TRIPLE.finditer(line)]


def fold(args):
    """Writes one copy of the partition's file for each instance, with the chip's wire to each pin
    added to the partition's wires from that pin, and the chip's file without those wires."""
    chip = open(args.chip).readlines()
    wires = {}
    kept = []
    for line in chip:
        fields = line.split()
        if len(fields) > 2 and fields[0] == "(INTERCONNECT" and "/" in fields[2]:
            instance, pin = fields[2].split("/", 1)
            if instance in args.instance:
                wires[(instance, pin)] = triples(line)
                continue
        kept.append(line)
    if not wires:
        print(f"sdf-edit: FAIL, {args.chip} has no wire into {', '.join(args.instance)}")
        return 1
    with open(args.chip_out, "w") as file:
        file.writelines(kept)

    partition = open(args.partition).readlines()
    good = True
    for instance in args.instance:
        folded = set()
        lines = []
        for line in partition:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "(INTERCONNECT" and "/" not in fields[1]:
                wire = wires.get((instance, fields[1]))
                if wire:
                    own = triples(line)
                    if len(wire) == 1:
                        wire = wire * len(own)
                    summed = []
                    for own_triple, wire_triple in zip(own, wire):
                        summed.append([f"{float(a) + float(b):.4f}" if a and b else a
                                       for a, b in zip(own_triple, wire_triple)])
                    values = iter(summed)
                    line = TRIPLE.sub(lambda match: "(" + ":".join(next(values)) + ")", line)
                    folded.add(fields[1])
            lines.append(line)
        pins = {pin for name, pin in wires if name == instance}
        lost = sorted(pins - folded)
        path = args.out_pattern.format(instance=instance)
        with open(path, "w") as file:
            file.writelines(lines)
        print(f"sdf-edit: {instance}: the chip's wires to {len(folded)} of {len(pins)} pins added to the "
              f"partition's wires from them, written to {path}")
        if lost:
            print(f"sdf-edit: FAIL, {instance} has no wire inside from {' '.join(lost[:5])}")
            good = False
    print(f"sdf-edit: {len(wires)} wires into the partitions taken out of the chip's file, written to {args.chip_out}")
    return 0 if good else 1


def checks(args):
    """Zeroes the timing checks whose data pin is one of the given pins."""
    lines = open(args.sdf).readlines()
    changed = 0
    inside = False
    for index, line in enumerate(lines):
        if "(TIMINGCHECK" in line:
            inside = True
        elif "(DELAY" in line or "(CELL" in line:
            inside = False
        if not inside:
            continue
        fields = line.replace("(", " ( ").replace(")", " ) ").split()
        if len(fields) < 4 or fields[1] not in ("SETUP", "HOLD", "SETUPHOLD"):
            continue
        data = fields[3] if fields[2] == "(" else fields[2]
        if data in ("posedge", "negedge"):
            data = fields[4]
        if data in args.pin:
            lines[index] = TRIPLE.sub(lambda match: scale_triple(match, 0.0, True), line)
            changed += 1
    if not changed:
        print(f"sdf-edit: FAIL, no check on {', '.join(args.pin)} in {args.sdf}")
        return 1
    with open(args.out, "w") as file:
        file.writelines(lines)
    print(f"sdf-edit: {changed} checks on {', '.join(args.pin)} set to zero, written to {args.out}")
    return 0


def scale_triple(match, add, zero):
    values = []
    for text in match.groups():
        if text == "":
            values.append("")
        elif zero:
            values.append("0.0000")
        else:
            values.append(f"{float(text) + add:.4f}")
    return "(" + ":".join(values) + ")"


def delay(args):
    """Adds a delay to, or zeroes, the IOPATH entries of one instance from one pin."""
    lines = open(args.sdf).readlines()
    wanted = set(args.instance)
    changed = 0
    found = set()
    for first, last, cell_type, instance in cells(lines):
        instance = (instance or "").replace("\\", "")
        if instance not in wanted:
            continue
        found.add(instance)
        for index in range(first, last + 1):
            fields = lines[index].split()
            if "(IOPATH" not in fields:
                continue
            position = fields.index("(IOPATH")
            source = fields[position + 1].strip("()")
            if source.startswith("posedge") or source.startswith("negedge"):
                source = fields[position + 2].strip("()")
            if args.pin and source != args.pin:
                continue
            lines[index] = TRIPLE.sub(lambda match: scale_triple(match, args.add, args.zero), lines[index])
            changed += 1
    if not changed or found != wanted:
        print(f"sdf-edit: FAIL, no IOPATH of {' '.join(sorted(wanted - found)) or args.instance[0]} "
              f"from {args.pin or 'any pin'} in {args.sdf}")
        return 1
    with open(args.out, "w") as file:
        file.writelines(lines)
    what = "zeroed" if args.zero else f"{args.add:+.3f} ns"
    print(f"sdf-edit: {changed} IOPATH lines of {' '.join(args.instance)} from {args.pin or 'any pin'} {what}, "
          f"written to {args.out}")
    return 0


def interconnect(args):
    """Adds a delay to, or zeroes, the INTERCONNECT entries that end at one pin."""
    lines = open(args.sdf).readlines()
    wanted = args.pin
    changed = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "(INTERCONNECT":
            continue
        if (wanted and fields[2].replace("\\", "") == wanted) or (args.source and fields[1] == args.source):
            lines[index] = TRIPLE.sub(lambda match: scale_triple(match, args.add, args.zero), line)
            changed += 1
    if not changed:
        print(f"sdf-edit: FAIL, no INTERCONNECT {'to ' + args.pin if args.pin else 'from ' + args.source} in {args.sdf}")
        return 1
    with open(args.out, "w") as file:
        file.writelines(lines)
    what = "zeroed" if args.zero else f"{args.add:+.3f} ns"
    print(f"sdf-edit: {changed} INTERCONNECT lines {'to ' + args.pin if args.pin else 'from ' + args.source} {what}, "
          f"written to {args.out}")
    return 0


def negative(args):
    """Moves each cell's negative delays past it, so that the simulator, which clamps a negative
    delay to zero, sees every path through the cell at its full length. The cell's arcs grow by the
    most negative value, and its output wires shrink by as much, or where a wire is shorter, the
    load's arcs from that pin, or for a flip-flop's pin its setup shrinks and its hold grows."""
    lines = open(args.sdf).readlines()
    entries = {}
    for first, last, cell_type, instance in cells(lines):
        entries[instance] = (first, last, cell_type)

    def add(index, shift, sign):
        def replace(match):
            return "(" + ":".join(f"{float(text) + sign * shift[column]:.4f}" if text else text
                                  for column, text in enumerate(match.groups())) + ")"
        return TRIPLE.sub(replace, lines[index])

    shifts = {}
    moved = []
    for instance, (first, last, cell_type) in entries.items():
        arcs = [index for index in range(first, last + 1) if "(IOPATH" in lines[index].split()]
        lowest = [0.0, 0.0, 0.0]
        outputs = set()
        for index in arcs:
            fields = lines[index].split()
            outputs.add(fields[fields.index("(IOPATH") + 2].strip("()"))
            for triple in triples(lines[index]):
                for column, text in enumerate(triple):
                    if text:
                        lowest[column] = min(lowest[column], float(text))
        if min(lowest) >= 0.0:
            continue
        shift = [-value for value in lowest]
        for index in arcs:
            lines[index] = add(index, shift, 1)
        for output in outputs:
            shifts[f"{instance}/{output}"] = shift
        moved.append(f"{instance} ({cell_type}) {max(shift):.4f} ns")

    wired = set()
    failed = []
    for index in range(len(lines)):
        fields = lines[index].split()
        if len(fields) < 3 or fields[0] != "(INTERCONNECT" or fields[1] not in shifts:
            continue
        shift = shifts[fields[1]]
        wired.add(fields[1])
        if all(not text or float(text) >= shift[column]
               for triple in triples(lines[index]) for column, text in enumerate(triple)):
            lines[index] = add(index, shift, -1)
            continue

        # the wire is too short, so the load takes the shift
        load, pin = fields[2].rsplit("/", 1)
        if load not in entries:
            failed.append(f"{fields[1]} to {fields[2]}")
            continue
        first, last, cell_type = entries[load]
        taken = False
        for row in range(first, last + 1):
            parts = lines[row].replace("(", " ( ").replace(")", " ) ").split()
            if "IOPATH" in parts:
                source = parts[parts.index("IOPATH") + 1]
                if source in ("posedge", "negedge"):
                    source = parts[parts.index("IOPATH") + 3]
                if source == pin:
                    lines[row] = add(row, shift, -1)
                    taken = True
                    if any(text and float(text) < 0.0 for triple in triples(lines[row]) for text in triple):
                        failed.append(f"{fields[1]} to {fields[2]}")
            elif len(parts) > 3 and parts[1] in ("SETUP", "HOLD", "SETUPHOLD"):
                data = parts[3] if parts[2] == "(" else parts[2]
                if data in ("posedge", "negedge"):
                    data = parts[4]
                if data != pin:
                    continue
                values = triples(lines[row])
                signs = {"SETUP": [-1], "HOLD": [1], "SETUPHOLD": [-1, 1]}[parts[1]]
                changed = [[f"{float(text) + sign * shift[column]:.4f}" if text else text
                            for column, text in enumerate(triple)] for triple, sign in zip(values, signs)]
                changed += values[len(changed):]
                items = iter(changed)
                lines[row] = TRIPLE.sub(lambda match: "(" + ":".join(next(items)) + ")", lines[row])
                taken = True
        if not taken:
            failed.append(f"{fields[1]} to {fields[2]}")

    failed += sorted(set(shifts) - wired)
    if failed:
        print(f"sdf-edit: FAIL, negative delays of {len(moved)} cells cannot move past them ({', '.join(failed[:4])})")
        return 1
    with open(args.out, "w") as file:
        file.writelines(lines)
    print(f"sdf-edit: negative delays of {len(moved)} cells moved past them"
          f"{': ' + ', '.join(moved) if moved else ''}, written to {args.out}")
    return 0

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("strip", help="take out the CELL entries of some cell types")
    command.add_argument("sdf")
    command.add_argument("--cell-type", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=strip)

    command = commands.add_parser("delay", help="change the IOPATH delays of one instance")
    command.add_argument("sdf")
    command.add_argument("--instance", action="append", required=True, help="instance name as in the netlist, unescaped")
    command.add_argument("--pin", help="input pin of the arcs; all arcs if left out")
    command.add_argument("--add", type=float, default=0.0, help="ns added to every value")
    command.add_argument("--zero", action="store_true")
    command.add_argument("--out", required=True)
    command.set_defaults(run=delay)

    command = commands.add_parser("interconnect", help="change the wire delays into one pin")
    command.add_argument("sdf")
    command.add_argument("--pin", help="instance/pin of the load, unescaped")
    command.add_argument("--source", help="port of the level that drives the wires, as in the file")
    command.add_argument("--add", type=float, default=0.0)
    command.add_argument("--zero", action="store_true")
    command.add_argument("--out", required=True)
    command.set_defaults(run=interconnect)

    command = commands.add_parser("fold", help="move the chip's wires into the partition pins into per-instance partition files")
    command.add_argument("--chip", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--instance", action="append", required=True)
    command.add_argument("--chip-out", required=True)
    command.add_argument("--out-pattern", required=True, help="file name with {instance}")
    command.set_defaults(run=fold)

    command = commands.add_parser("negative", help="move negative cell delays onto the wires from the cell's outputs")
    command.add_argument("sdf")
    command.add_argument("--out", required=True)
    command.set_defaults(run=negative)

    command = commands.add_parser("checks", help="zero the setup and hold checks on some data pins")
    command.add_argument("sdf")
    command.add_argument("--pin", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=checks)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
