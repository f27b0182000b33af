#!/usr/bin/env python3
"""Checks a level's hand-off views against one another and writes their manifest."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
# sign-off scales the nominal extraction by corner
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SUPPLY_USES = ("POWER", "GROUND")
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


class Fault(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fault(f"{path} is missing or empty")
    return open(path, errors="replace").read()


def expand(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def lef_pins(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise Fault(f"{path} has no macro {top}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    if not size:
        raise Fault(f"{path}: macro {top} has no SIZE")
    signals = {}
    supplies = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        name, body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if not direction:
            raise Fault(f"{path}: pin {name} has no direction")
        if not re.search(r"^\s*PORT\b", body, re.M):
            raise Fault(f"{path}: pin {name} has no shape")
        if use and use.group(1) in SUPPLY_USES:
            supplies[name] = use.group(1)
        else:
            signals[name] = direction.group(1).lower()
    if not signals:
        raise Fault(f"{path}: macro {top} has no signal pins")
    return (float(size.group(1)), float(size.group(2))), signals, supplies


def liberty(path, top):
    text = read_text(path)
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text, re.M)
    if not cell:
        raise Fault(f"{path} has no cell {top}")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{(.*?)direction\s*:\s*(\w+)', text, re.M | re.S):
        pins[match.group(1).strip()] = match.group(3).lower()
    if not pins:
        raise Fault(f"{path}: cell {top} has no pins")
    delays = 0.0
    for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*(?:index_\d[^;]*;\s*)*values\s*\((.*?)\)\s*;",
                             text, re.S):
        delays += sum(float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(1)))
    if delays <= 0.0:
        raise Fault(f"{path}: no cell_rise or cell_fall tables")
    return pins, delays


def verilog_ports(path, top):
    text = read_text(path)
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Fault(f"{path} has no module {top}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(1), re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            for bit in expand(name, high, low):
                ports[bit] = direction
    if not ports:
        raise Fault(f"{path}: module {top} has no ports")
    instances = len(re.findall(r"^\s*(?!module\b|assign\b)\w+\s+\\?[^\s(]+\s*\(", module.group(1), re.M))
    return ports, instances


def spef(path, top):
    with open(path, errors="replace") as file:
        head = file.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    if not design or design.group(1) != top:
        raise Fault(f"{path} is not extracted from {top}")
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+PF\s*$", head, re.M)
    if not unit:
        raise Fault(f"{path} gives no capacitance unit in pF")
    nets = 0
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("*D_NET"):
                nets += 1
    if nets == 0:
        raise Fault(f"{path} has no nets")
    return nets, float(unit.group(1))


def gds(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) < 1024:
        raise Fault(f"{path} is missing or too small")
    with open(path, "rb") as file:
        if file.read(4) != GDS_HEADER:
            raise Fault(f"{path} does not start with a GDS header")
        name = top.encode()
        found = False
        tail = b""
        while not found:
            chunk = file.read(1 << 24)
            if not chunk:
                break
            found = name in tail + chunk
            tail = chunk[-len(name):]
    if not found:
        raise Fault(f"{path} holds no cell named {top}")


def compare(label, first, second, faults):
    missing = sorted(set(first) - set(second))
    extra = sorted(set(second) - set(first))
    turned = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    if missing:
        faults.append(f"{label}: {len(missing)} pins missing, such as {' '.join(missing[:4])}")
    if extra:
        faults.append(f"{label}: {len(extra)} pins extra, such as {' '.join(extra[:4])}")
    if turned:
        faults.append(f"{label}: {len(turned)} pins of another direction, such as {' '.join(turned[:4])}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("folder")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraint files handed over")
    parser.add_argument("--timing-sdc", nargs="*", default=[], help="constraints the timing views were written from")
    parser.add_argument("--source", nargs="*", default=[], help="final database and other inputs, for the manifest")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest")
    args = parser.parse_args()

    top = args.top
    path = lambda name: os.path.join(args.folder, name)
    faults = []
    rows = []
    try:
        size, lef_signals, lef_supplies = lef_pins(path(f"{top}.lef"), top)
        rows.append(("abstract", f"{size[0]:.2f} um x {size[1]:.2f} um, {len(lef_signals)} signal pins, "
                                 f"supplies {' '.join(sorted(lef_supplies))}"))

        delays = {}
        for corner in CORNERS:
            pins, delays[corner] = liberty(path(f"{top}_{corner}.lib"), top)
            compare(f"{corner} Liberty against the abstract", lef_signals, pins, faults)
            rows.append((f"{corner} Liberty", f"{len(pins)} pins, delay tables sum {delays[corner]:.1f} ns"))
        if not delays["slow"] > delays["typ"] > delays["fast"]:
            faults.append("the corner views are not ordered slow > typ > fast in their delays")

        ports, instances = verilog_ports(path(f"{top}.v"), top)
        compare("netlist against the abstract", lef_signals, ports, faults)
        rows.append(("netlist", f"{len(ports)} ports, {instances} instances"))
        power_ports, power_instances = verilog_ports(path(f"{top}_power.v"), top)
        signal_ports = {name: value for name, value in power_ports.items() if name not in lef_supplies}
        compare("netlist with supplies against the abstract", lef_signals, signal_ports, faults)
        absent = sorted(set(lef_supplies) - set(power_ports))
        if absent:
            faults.append(f"netlist with supplies has no port {' '.join(absent)}")
        if power_instances != instances:
            faults.append(f"the netlists hold {instances} and {power_instances} instances")
        rows.append(("netlist with supplies", f"{len(power_ports)} ports, {power_instances} instances"))

        for corner in CORNERS:
            nets, scale = spef(path(f"{top}_{corner}.spef"), top)
            if abs(scale - CAPACITANCE_SCALE[corner]) > 1e-6:
                faults.append(f"{corner} parasitics scale capacitance by {scale:g}, not {CAPACITANCE_SCALE[corner]:g}")
            rows.append((f"{corner} parasitics", f"{nets} nets, capacitance unit {scale:g} pF"))
        gds(path(f"{top}.gds"), top)
        rows.append(("layout", f"{os.path.getsize(path(f'{top}.gds')) / 1e6:.1f} MB"))

        for sdc in args.sdc:
            if not re.search(r"^\s*create_clock\b", read_text(sdc), re.M):
                faults.append(f"{sdc} creates no clock")
        for sdc in args.timing_sdc:
            if re.search(r"^\s*set_driving_cell\b", read_text(sdc), re.M):
                faults.append(f"{sdc} still sets a driving cell")
    except (Fault, OSError, ValueError) as fault:
        faults.append(str(fault))

    for name, text in rows:
        print(f"  {name:<22} {text}")
    if faults:
        for fault in faults:
            print(f"  FAIL {fault}")
        print(f"views {top}: FAIL")
        return 1

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    files = sorted(name for name in os.listdir(args.folder) if os.path.isfile(path(name)) and name != "manifest.txt")
    with open(path("manifest.txt"), "w") as manifest:
        manifest.write(f"level {top}\ncommit {commit or 'unknown'}{' with local changes' if changed else ''}\n")
        for note in args.note:
            manifest.write(f"note {note}\n")
        for source in args.source:
            manifest.write(f"source {source} {digest(source)}\n")
        for name in files:
            manifest.write(f"file {name} {os.path.getsize(path(name))} {digest(path(name))}\n")
    print(f"views {top}: PASS, {len(files)} files, manifest {path('manifest.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
