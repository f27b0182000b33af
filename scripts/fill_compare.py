import argparse
import re
import sys


def net_caps(path):
    names = {}
    caps = {}
    unit = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                _, key, total = line.split()[:3]
                caps[names.get(key, key)] = float(total)
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*") and not line[1].isdigit():
                section = None
    if unit is None or not caps:
        sys.exit(f"fill compare: {path} has no capacitance unit or no nets")
    return {name: value * unit for name, value in caps.items()}


parser = argparse.ArgumentParser()
parser.add_argument("without_fill")
parser.add_argument("with_fill")
parser.add_argument("--top", type=int, default=10)
arguments = parser.parse_args()

before = net_caps(arguments.without_fill)
after = net_caps(arguments.with_fill)
if before.keys() != after.keys():
    sys.exit(f"fill compare: the extractions differ in nets ({len(before)} and {len(after)})")

added = sorted(((after[name] - before[name], name) for name in before), reverse=True)
total_before = sum(before.values())
total_after = sum(after.values())
print(f"nets {len(before)}, total {total_before / 1e3:.2f} pF without fill, {total_after / 1e3:.2f} pF with it (+{100 * (total_after / total_before - 1):.1f}%)")
grown = sorted(100 * (after[name] / before[name] - 1) for name in before if before[name] > 0)
print(f"added share per net: median {grown[len(grown) // 2]:.1f}%, 90th percentile {grown[int(0.9 * len(grown))]:.1f}%, largest {grown[-1]:.1f}%")
print(f"{'net':60s} {'without fF':>10s} {'with fF':>10s} {'added fF':>9s}")
for delta, name in added[: arguments.top]:
    print(f"{name[:60]:60s} {before[name]:10.2f} {after[name]:10.2f} {delta:9.2f}")
