#!/usr/bin/env python3
"""Lists the chip's bond pads in package order with their pins and pad cells, from the final DEF."""

import argparse
import re
import sys

BOND_MASTER = "bondpad_70x70"
BOND_PREFIX = "IO_BOND_"
BOND_SIZE_UM = 70.0
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Fault(Exception):
    pass


def read_def(path):
    unit = None
    die = None
    components = {}
    pins = []
    section = None
    block = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            unit = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[2], numbers[3]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, _ = match.groups()
                components[name] = (master, float(x), float(y))
        elif section == "PINS":
            block += line
            if line.rstrip().endswith(";"):
                pins.append(block)
                block = ""
    if unit is None or die is None or not components or not pins:
        raise Fault(f"{path} has no units, die area, components or pins")
    return unit, die, components, pins


def pin_ports(block):
    name = block.split()[1]
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", block)
    use = re.search(r"\+\s+USE\s+(\S+)", block)
    points = [(float(x), float(y)) for x, y in POINT.findall(block)]
    if not points:
        raise Fault(f"pin {name} is not placed")
    return name, direction.group(1) if direction else "?", use.group(1) if use else "SIGNAL", points


def side_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# package order runs counter-clockwise from the north end of the west side
def order_key(side, x, y):
    rank = {"west": 0, "south": 1, "east": 2, "north": 3}[side]
    along = {"west": -y, "south": x, "east": y, "north": -x}[side]
    return rank, along


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        unit, die, components, pins = read_def(args.def_file)
        half = BOND_SIZE_UM * unit / 2
        bonds = []
        for name, (master, x, y) in components.items():
            if master != BOND_MASTER:
                continue
            if not name.startswith(BOND_PREFIX):
                raise Fault(f"bond pad {name} does not name its pad cell")
            pad = name[len(BOND_PREFIX):]
            if pad not in components or not components[pad][0].startswith("sg13g2_IOPad"):
                raise Fault(f"bond pad {name} has no pad cell {pad}")
            bonds.append({"name": name, "pad": pad, "cell": components[pad][0], "x": x + half, "y": y + half,
                          "pins": []})
        if not bonds:
            raise Fault("no bond pads")

        for block in pins:
            pin, direction, use, points = pin_ports(block)
            for px, py in points:
                found = [bond for bond in bonds if abs(bond["x"] - px) <= half and abs(bond["y"] - py) <= half]
                if len(found) != 1:
                    raise Fault(f"pin {pin} at ({px / unit:.1f}, {py / unit:.1f}) lies on {len(found)} bond pads")
                found[0]["pins"].append((pin, direction, use))
        for bond in bonds:
            if len(bond["pins"]) != 1:
                raise Fault(f"bond pad {bond['name']} carries {len(bond['pins'])} pins")
    except (Fault, OSError, ValueError) as fault:
        print(f"pad table: FAIL, {fault}")
        return 1

    for bond in bonds:
        bond["side"] = side_of(bond["x"], bond["y"], *die)
    bonds.sort(key=lambda bond: order_key(bond["side"], bond["x"], bond["y"]))
    print(f"{'number':>6} {'side':<6} {'pin':<14} {'kind':<9} {'pad cell':<20} {'x um':>8} {'y um':>8}")
    for number, bond in enumerate(bonds, 1):
        pin, direction, use = bond["pins"][0]
        kind = use.lower() if use in ("POWER", "GROUND") else direction.lower()
        print(f"{number:>6} {bond['side']:<6} {pin:<14} {kind:<9} {bond['cell']:<20} "
              f"{bond['x'] / unit:>8.1f} {bond['y'] / unit:>8.1f}")
    counts = {side: sum(1 for bond in bonds if bond["side"] == side) for side in ("west", "south", "east", "north")}
    print("pads: " + ", ".join(f"{side} {count}" for side, count in counts.items()) + f", {len(bonds)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
