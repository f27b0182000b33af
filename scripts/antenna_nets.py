#!/usr/bin/env python3
"""Names the cell and input nets under each gate of a strict antenna report."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_antenna import centre, read_report  # noqa: E402

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "inputs": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] in ("INPUT", "INOUT"):
                macros[name]["inputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    units = 1000.0
    components = []
    nets = {}
    section = None
    statement = ""
    collecting = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
            section = words[0]
            statement = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = COMPONENT.match(statement.strip())
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
                statement = ""
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                collecting = True
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif collecting:
                text = line
            else:
                continue
            head = re.split(r"[+;]", text)[0]
            for inst, pin in CONNECTION.findall(head):
                nets.setdefault(inst, {})[pin] = net
            if "+" in text or ";" in text:
                collecting = False
    return components, nets


def placed_box(macros, master, x, y, orient):
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def to_local(macros, master, x0, y0, orient, x, y):
    width, height = macros[master]["size"]
    dx, dy = x - x0, y - y0
    flips = {"N": (dx, dy), "FN": (width - dx, dy), "S": (width - dx, height - dy), "FS": (dx, height - dy)}
    if orient not in flips:
        raise ValueError(f"orientation {orient} of {master} is not handled")
    return flips[orient]


def locate(levels, macros, level, x, y, path=""):
    components, nets = levels[level]
    found = []
    for name, master, x0, y0, orient in components:
        if master not in macros or macros[master]["size"] is None:
            continue
        left, bottom, right, top = placed_box(macros, master, x0, y0, orient)
        if not (left <= x <= right and bottom <= y <= top):
            continue
        if master in levels:
            local = to_local(macros, master, x0, y0, orient, x, y)
            found += locate(levels, macros, master, *local, path=f"{path}{name}/")
            continue

        # a net that also reaches a block or a pad is named with that pin
        inputs = {}
        for pin, net in nets.get(name, {}).items():
            if pin not in macros[master]["inputs"]:
                continue
            ends = [f"{inst}/{end}" for inst, end in pins_of(nets).get(net, [])
                    if masters_of(components).get(inst) in levels or masters_of(components).get(inst, "").startswith(("sg13g2_IOPad", "bondpad"))]
            inputs[pin] = net + (f" ({', '.join(ends)})" if ends else "")
        found.append((path + name, master, inputs))
    return found


_pins = {}
_masters = {}


def pins_of(nets):
    if id(nets) not in _pins:
        table = {}
        for inst, pins in nets.items():
            for pin, net in pins.items():
                table.setdefault(net, []).append((inst, pin))
        _pins[id(nets)] = table
    return _pins[id(nets)]


def masters_of(components):
    if id(components) not in _masters:
        _masters[id(components)] = {name: master for name, master, *_ in components}
    return _masters[id(components)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report database of the strict antenna deck")
    parser.add_argument("--def", dest="top_def", required=True, help="DEF of the report's top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and block")
    parser.add_argument("--block", nargs="*", default=[], metavar="MASTER=DEF",
                        help="DEF of a hardened block, searched under each of its instances")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    top, _, items = read_report(args.report)
    levels = {top: read_def(args.top_def)}
    for entry in args.block:
        master, path = entry.split("=", 1)
        levels[master] = read_def(path)

    gates = {}
    for rule, cell, polygon, ratio in items:
        key = (cell, tuple(polygon))
        if key not in gates or (ratio or 0) > (gates[key][1] or 0):
            gates[key] = (rule, ratio)
    for (cell, polygon), (rule, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0)):
        x, y = centre(polygon)
        if cell in levels:
            cells = locate(levels, macros, cell, x, y)
            names = "; ".join(f"{name} {master} {' '.join(f'{pin}={net}' for pin, net in sorted(inputs.items()))}"
                              for name, master, inputs in cells) or "no cell"
        else:
            names = f"inside {cell}"
        shown = "no ratio" if ratio is None else f"{ratio:.1f}"
        print(f"{shown} {rule} in {cell} at {x:.3f} {y:.3f}: {names}")


if __name__ == "__main__":
    main()
