import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+(setup|hold)\s+(-?\d+\.\d+)\s+(.+ -> .+)$")


def read_summary(path, scenes):
    try:
        with open(path) as summary:
            lines = summary.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    slacks = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        scene, side, slack, path_name = match.groups()
        if (scene, side) in slacks:
            raise ValueError(f"{path}: {scene} {side} given twice")
        slacks[scene, side] = (float(slack), path_name)
    missing = [f"{scene} {side}" for scene in scenes for side in ("setup", "hold") if (scene, side) not in slacks]
    if missing:
        raise ValueError(f"{path}: no figure for {', '.join(missing)}")
    extra = sorted({scene for scene, _ in slacks} - set(scenes))
    if extra:
        raise ValueError(f"{path}: scenes not asked for: {', '.join(extra)}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("LABEL", "SCENES", "BEFORE", "AFTER"),
                    help="a level's label, its scenes joined by commas, and its summaries without and with fill")
parser.add_argument("--out", required=True)
parser.add_argument("--hold-floor", type=float, default=0.0, help="least hold slack with fill, in ns")
arguments = parser.parse_args()

faults = []
rows = []
paths = []
for label, scene_list, before_path, after_path in arguments.run:
    scenes = scene_list.split(",")
    try:
        before = read_summary(before_path, scenes)
        after = read_summary(after_path, scenes)
    except ValueError as error:
        faults.append(str(error))
        continue
    for scene in scenes:
        row = [label, scene]
        for side in ("setup", "hold"):
            old, old_path = before[scene, side]
            new, new_path = after[scene, side]
            row += [f"{old:+.3f}", f"{new:+.3f}", f"{new - old:+.3f}"]
            paths.append(f"{label} {scene} {side}\n  without fill {old:+.3f} {old_path}\n  with fill    {new:+.3f} {new_path}")
            floor = arguments.hold_floor if side == "hold" else 0.0
            if new < floor:
                faults.append(f"{label} {scene} {side} slack with fill is {new:+.3f} ns, under {floor:+.3f} ns: {new_path}")
        rows.append(row)

header = ["level", "scene", "setup_before", "setup_after", "setup_change", "hold_before", "hold_after", "hold_change"]
widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
table = [" ".join(f"{cell:<{width}}" if index < 2 else f"{cell:>{width}}" for index, (cell, width) in enumerate(zip(row, widths)))
         for row in [header] + rows]
text = "\n".join(table) + "\n\nworst paths\n" + "\n".join(paths) + "\n"
text += "".join(f"FAIL {fault}\n" for fault in faults) or f"PASS no setup slack with fill below zero, no hold slack below {arguments.hold_floor:+.3f} ns\n"
with open(arguments.out, "w") as report:
    report.write(text)
print("\n".join(table))
for fault in faults:
    print(f"fill timing: FAIL {fault}", file=sys.stderr)
sys.exit(1 if faults else 0)
