#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan rules of its level."""

import argparse
import os
import re
import sys


def read_settings(path):
    """Reads the 'set NAME VALUE' lines of a flow's settings file, braces spanning lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            value = text[start:text.index("\n", start)].strip()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, classes


def read_lef_pins(paths):
    """Direction of each signal pin of each macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = pin = None
    return pins


ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def statements(section):
    return [" ".join(part.split()) for part in section.split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    components = []
    for item in statements(section("COMPONENTS")):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        halo = re.search(r"\+ HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(float(value) / units for value in halo.groups()) if halo else (0.0, 0.0, 0.0, 0.0),
        })

    pins = []
    for item in statements(section("PINS")):
        words = item.split()
        use = re.search(r"\+ USE (\w+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        shapes = re.findall(r"\+ LAYER (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pin = {"name": words[1], "use": use.group(1) if use else "SIGNAL", "shapes": []}
        if place:
            x, y, orient = float(place.group(2)), float(place.group(3)), place.group(4)
            turn = ORIENTATIONS[orient]
            for layer, *corners in shapes:
                x1, y1, x2, y2 = (float(value) for value in corners)
                points = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(point[0] for point in points)
                ys = sorted(point[1] for point in points)
                pin["shapes"].append((layer, (x + xs[0]) / units, (y + ys[0]) / units, (x + xs[1]) / units, (y + ys[1]) / units))
        pins.append(pin)

    blockages = []
    soft = []
    for item in statements(section("BLOCKAGES")):
        if "PLACEMENT" not in item:
            continue
        for corners in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            box = tuple(float(value) / units for value in corners)
            (soft if re.search(r"\+\s*SOFT\b", item) else blockages).append(box)

    wires = set()
    for name in ("NETS", "SPECIALNETS"):
        for item in statements(section(name)):
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", item):
                wires.add((name, layer))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "soft_blockages": soft, "wires": wires}


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_range(text):
    low, high = text.split("-")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return order[order.index(low):order.index(high) + 1]


def read_netlist(path):
    """Maps each cell instance of a flat Verilog netlist to its master."""
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|track_engine|bondpad_\w+)\s+(\\\S+|[\w$]+)\s*\(", open(path).read(), re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def start_area(cells, settings, sizes, keep):
    """Area of the netlist's cells that keep() admits, each flip-flop at the size of its scan twin."""
    twins = settings["scan_twins"].split()
    twin = dict(zip(twins[0::2], twins[1::2]))
    area, missing = 0.0, set()
    for master in cells.values():
        if not keep(master):
            continue
        master = twin.get(master, master)
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    return area, missing


def read_spare_plan(settings_path):
    """The spare group of flow/common/spares.tcl beside the level's settings."""
    path = os.path.join(os.path.dirname(os.path.abspath(settings_path)), os.pardir, "common", "spares.tcl")
    if not os.path.isfile(path):
        sys.exit("check_floorplan: no spare plan at %s" % os.path.normpath(path))
    plan = read_settings(path)
    words = plan["spare_group"].split()
    plan["group"] = {master: int(count) for master, count in zip(words[0::2], words[1::2])}
    return plan


def logic_count(netlist):
    """Cells of the synthesized netlist less buffers and ties, as synthesis counts them."""
    return sum(1 for master in netlist.values() if re.match(r"(sg13g2|RM_IHPSG13)_", master)
               and not master.startswith(("sg13g2_buf_", "sg13g2_tie")))


def row_reach(rows, height, keepouts, centres, step):
    """Farthest Manhattan distance from a point of the free rows to its nearest centre, with the
    number of points and the farthest point. Each row is sampled along its middle line at step and
    at both ends of every free stretch."""
    farthest, where, count = -1.0, None, 0
    for x0, y, x1 in rows:
        middle = y + height / 2
        stretches = [(x0, x1)]
        for box in keepouts:
            if not box[1] <= middle <= box[3]:
                continue
            cut = []
            for left, right in stretches:
                if box[0] > left:
                    cut.append((left, min(right, box[0])))
                if box[2] < right:
                    cut.append((max(left, box[2]), right))
            stretches = [(left, right) for left, right in cut if right > left]
        offsets = [(cx, abs(middle - cy)) for cx, cy in centres]
        for left, right in stretches:
            points = [left + step * index for index in range(int((right - left) / step) + 1)] + [right]
            for x in points:
                nearest = min(abs(x - cx) + dy for cx, dy in offsets) if offsets else float("inf")
                count += 1
                if nearest > farthest:
                    farthest, where = nearest, (x, middle)
    return farthest, where, count


def check_spares(layout, settings, plan, sizes, classes, pins, nets, rows, used, region, netlist):
    """Spare groups, their ties and their reach. Prints the spares beside the utilization at the
    start (used over region) and returns the faults and the names of the spare cells."""
    faults = []
    prefix = settings.get("spare_prefix")
    if not prefix:
        return ["no spare_prefix in the settings"], set()
    members = [c for c in layout["components"] if c["name"].startswith(prefix)]
    mix = plan["group"]
    tie, high = plan["spare_tie"], plan["spare_high"]
    fanout = int(plan["spare_tie_fanout"])
    reach = float(plan["spare_reach"])
    step = float(plan["spare_sample"]) / 4
    for master in list(mix) + [tie, high]:
        if master not in pins or master not in sizes:
            return ["no LEF view of the spare cell %s" % master], {c["name"] for c in members}
    inputs = sum(count * sum(1 for direction in pins[master].values() if direction == "INPUT") for master, count in mix.items())
    ties_needed = -(-inputs // fanout)

    # groups by name
    groups = {}
    for c in members:
        match = re.match(r"(g\d+)_(\w+)_(\d+)$", c["name"][len(prefix):])
        if not match:
            faults.append("spare %s does not follow %sgNN_TYPE_K" % (c["name"], prefix))
            continue
        kind = match.group(2)
        want = {"tie": tie, "high": high}.get(kind, "sg13g2_" + kind)
        if c["master"] != want:
            faults.append("spare %s is a %s, not a %s" % (c["name"], c["master"], want))
        groups.setdefault(match.group(1), []).append(c)
    spares = [c for c in members if c["master"] not in (tie, high)]
    tie_cells = [c for c in members if c["master"] in (tie, high)]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in members)
    logic = logic_count(netlist)
    print("spares %d groups, %d spare cells and %d tie cells, %.1f um2, %.1f%% of the start area (%.1f%% utilization with them)"
          % (len(groups), len(spares), len(tie_cells), area, 100 * area / used if used else 0.0, 100 * (used + area) / region))
    print("spare cells %.1f%% of the %d logic cells of the synthesized netlist (%.1f%% with the tie cells)"
          % (100 * len(spares) / logic, logic, 100 * len(members) / logic))
    if not groups:
        faults.append("no spare group named %sgNN" % prefix)

    # mix of each group
    for group, cells in sorted(groups.items()):
        counts = {}
        for c in cells:
            counts[c["master"]] = counts.get(c["master"], 0) + 1
        want = dict(mix)
        want[tie] = ties_needed
        want[high] = 1
        wrong = ["%s %d, not %d" % (master, counts.get(master, 0), want.get(master, 0))
                 for master in sorted(set(counts) | set(want)) if counts.get(master, 0) != want.get(master, 0)]
        if wrong:
            faults.append("spare group %s%s holds %s" % (prefix, group, ", ".join(wrong)))

    # ties, open outputs
    net_of = {}
    for net, members_of_net in nets.items():
        for inst, pin in members_of_net:
            net_of[(inst, pin)] = net
    by_name = {c["name"]: c for c in members}
    tie_loads = []
    untied = unopened = 0
    flop_pins = 0
    for c in members:
        group = c["name"][len(prefix):].split("_")[0]
        for pin, direction in sorted(pins[c["master"]].items()):
            net = net_of.get((c["name"], pin))
            others = [member for member in nets.get(net, []) if member != (c["name"], pin)]
            if direction == "OUTPUT":
                if c["master"] == tie:
                    continue
                if others:
                    unopened += 1
                    if unopened <= 3:
                        faults.append("spare output %s/%s drives net %s" % (c["name"], pin, net))
                continue
            if c["master"] in (tie, high):
                continue
            drivers = [(inst, driver) for inst, driver in others if inst in by_name and by_name[inst]["master"] == tie
                       and pins[tie].get(driver) == "OUTPUT"]
            if net is None or len(drivers) != 1 or not drivers[0][0].startswith(prefix + group + "_"):
                untied += 1
                if untied <= 3:
                    faults.append("spare input %s/%s is on %s, not on a tie-low net of its group"
                                  % (c["name"], pin, net or "no net"))
            elif "CLK" in pins[c["master"]] and pin in ("CLK", "RESET_B", "SCE"):
                flop_pins += 1
    if untied > 3:
        faults.append("%d spare inputs in all are not tied low in their group" % untied)
    if unopened > 3:
        faults.append("%d spare outputs in all are connected" % unopened)
    for c in tie_cells:
        if c["master"] != tie:
            continue
        output = next(pin for pin, direction in pins[tie].items() if direction == "OUTPUT")
        net = net_of.get((c["name"], output))
        loads = [member for member in nets.get(net, []) if member != (c["name"], output)]
        tie_loads.append(len(loads))
        if len(loads) > fanout:
            faults.append("tie net %s has %d loads, over %d" % (net, len(loads), fanout))
        strangers = [inst for inst, pin in loads if inst not in by_name]
        if strangers:
            faults.append("tie net %s reaches %s, which is no spare" % (net, strangers[0]))
    flops = [c for c in spares if "CLK" in pins[c["master"]]]
    print("spare flops %d, CLK, RESET_B and SCE tied low at %d of %d pins" % (len(flops), flop_pins, 3 * len(flops)))
    if flop_pins != 3 * len(flops):
        faults.append("%d clock, reset or scan enable pins of spare flops are not tied low" % (3 * len(flops) - flop_pins))
    print("spare inputs tied low %s, at most %d loads a tie cell (limit %d), spare outputs connected %d"
          % ("all" if not untied else "but %d" % untied, max(tie_loads, default=0), fanout, unopened))

    # reach of the groups over the free rows
    centres = []
    for group, cells in sorted(groups.items()):
        boxes = [box_of(c, sizes) for c in cells if c["x"] is not None]
        if boxes:
            centres.append((sum(b[0] + b[2] for b in boxes) / 2 / len(boxes), sum(b[1] + b[3] for b in boxes) / 2 / len(boxes)))
    keepouts = list(layout["blockages"])
    for c in layout["components"]:
        if classes.get(c["master"]) == "BLOCK" and c["x"] is not None:
            box, halo = box_of(c, sizes), c["halo"]
            keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    height = sizes.get("CoreSite", (0.48, 3.78))[1]
    farthest, where, count = row_reach(rows, height, keepouts, centres, step)
    if not count:
        faults.append("no free row to reach")
    else:
        print("spare reach: %d row points at %.0f um, the farthest %.1f um from a group at (%.1f, %.1f), limit %.0f um"
              % (count, step, farthest, where[0], where[1], reach))
        if farthest > reach + 1e-6:
            faults.append("row point (%.1f, %.1f) lies %.1f um from the nearest spare group, over %.0f um"
                          % (where[0], where[1], farthest, reach))
    return faults, {c["name"] for c in members}


def check_track_engine(layout, settings, plan, sizes, classes, lef_pins, def_file, netlist):
    faults = []
    die = layout["die"]
    margin_x, margin_y = (float(value) for value in settings["core_margin"].split())
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["bank_halo"])
    lane_channel = float(settings["lane_channel"])
    bank_master = settings["bank_master"]

    # utilization at the start: the netlist's cells at scan size and the banks, over the core
    band = [float(value) for value in settings["utilization_band"].split()]
    used, missing = start_area(netlist, settings, sizes, lambda master: master != "track_engine")
    if missing:
        faults.append("no LEF size for netlist cells %s" % ", ".join(sorted(missing)))
    utilization = used / core_area
    print("core %.2f x %.2f um, utilization %.1f%% at the start (band %.0f%% to %.0f%%)"
          % (core[2] - core[0], core[3] - core[1], 100 * utilization, 100 * band[0], 100 * band[1]))
    if not band[0] - 1e-9 <= utilization <= band[1] + 1e-9:
        faults.append("utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * utilization, 100 * band[0], 100 * band[1]))
    spare_faults, spares = check_spares(layout, settings, plan, sizes, classes, lef_pins, read_connections(def_file),
                                        read_rows(def_file), used, core_area, netlist)
    faults += spare_faults
    placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"]
                 if classes.get(c["master"]) in ("CORE", "BLOCK") and c["master"] in sizes
                 and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    print("utilization %.1f%% as placed, with the cells that layout adds" % (100 * placed / core_area))

    # banks: one column on the outer edge, pairs facing their lane channels
    banks = [c for c in layout["components"] if c["master"] == bank_master]
    if len(banks) != 4:
        faults.append("%d banks of %s, not 4" % (len(banks), bank_master))
    boxes = {bank["name"]: box_of(bank, sizes) for bank in banks if bank["x"] is not None}
    outer = core[0] if settings["spine_edge"] == "east" else None
    column = sorted((bank for bank in banks if bank["name"] in boxes), key=lambda bank: -boxes[bank["name"]][1])
    for bank in banks:
        if bank["status"] != "FIXED":
            faults.append("%s is not fixed" % bank["name"])
    for bank in column:
        box = boxes[bank["name"]]
        edge = box[0] - core[0] if outer is not None else core[2] - box[2]
        if abs(edge) > 1e-3:
            faults.append("%s stands %.2f um off the outer core edge" % (bank["name"], edge))
    if len(column) == 4:
        for index, bank in enumerate(column):
            want = "N" if index % 2 == 0 else "FS"
            if bank["orient"] != want:
                faults.append("%s, bank %d from the north, is %s, not %s" % (bank["name"], index, bank["orient"], {"N": "R0 (N)", "FS": "MX (FS)"}[want]))
        for pair in (0, 1):
            upper, lower = boxes[column[2 * pair]["name"]], boxes[column[2 * pair + 1]["name"]]
            gap = upper[1] - lower[3]
            print("lane channel %d: %.2f um" % (pair, gap))
            if gap < lane_channel - 1e-3:
                faults.append("lane channel %d is %.2f um, under %.1f um" % (pair, gap, lane_channel))
        gap = boxes[column[1]["name"]][1] - boxes[column[2]["name"]][3]
        print("gap between the pairs: %.2f um" % gap)
        if gap < -1e-3:
            faults.append("the bank pairs overlap by %.2f um" % -gap)
        if abs(boxes[column[0]["name"]][3] - core[3]) > 1e-3 or abs(boxes[column[3]["name"]][1] - core[1]) > 1e-3:
            faults.append("the bank column does not span the core from edge to edge")

    # keep-outs
    keepouts = []
    for box in boxes.values():
        keepout = (max(core[0], box[0] - halo), max(core[1], box[1] - halo), min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        keepouts.append(keepout)
        if not any(all(abs(a - b) < 1e-3 for a, b in zip(keepout, blockage)) for blockage in layout["blockages"]):
            faults.append("no placement blockage of %.1f um around the bank at (%.2f, %.2f)" % (halo, box[0], box[1]))
    intruders = [c["name"] for c in layout["components"] if c["master"] != bank_master and c["x"] is not None
                 and c["master"] in sizes and any(overlap(box_of(c, sizes), keepout) for keepout in keepouts)]
    if intruders:
        faults.append("%d cells inside a bank keep-out, such as %s" % (len(intruders), intruders[0]))

    # ports on the spine edge, within the core's height
    allowed = layer_range(settings["signal_layers"])
    band_bottom, band_top = core[1], core[3]
    for pin in layout["pins"]:
        if not pin["shapes"]:
            faults.append("port %s is not placed" % pin["name"])
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND"):
                if layer != settings["grid_layer"]:
                    faults.append("supply pin %s is on %s, not %s" % (pin["name"], layer, settings["grid_layer"]))
                continue
            if layer not in allowed:
                faults.append("port %s is on %s, outside %s" % (pin["name"], layer, settings["signal_layers"]))
            edge_x = {"west": die[0], "east": die[2]}.get(settings["spine_edge"])
            if edge_x is None or min(abs(x1 - edge_x), abs(x2 - edge_x)) > 1e-3:
                faults.append("port %s is off the %s edge, at (%.2f, %.2f)" % (pin["name"], settings["spine_edge"], x1, y1))
            elif y1 < band_bottom or y2 > band_top:
                faults.append("port %s at y %.2f lies outside the core's height" % (pin["name"], y1))

    # routing layers
    for kind, layer in sorted(layout["wires"]):
        if kind == "NETS" and layer not in allowed:
            faults.append("signal wires on %s, outside %s" % (layer, settings["signal_layers"]))

    # scan
    twins = settings["scan_twins"].split()
    plain = dict(zip(twins[0::2], twins[1::2]))
    left = [c["name"] for c in layout["components"] if c["master"] in plain]
    scan = [c for c in layout["components"] if c["master"] in plain.values() and c["name"] not in spares]
    print("scan flip-flops %d, plain %d, and %d spare flops apart" % (len(scan), len(left),
                                                                     sum(1 for c in layout["components"] if c["master"] in plain.values() and c["name"] in spares)))
    if left:
        faults.append("%d flip-flops without their scan twin, such as %s" % (len(left), left[0]))
    if not scan:
        faults.append("no scan flip-flop")
    return faults


def read_connections(path):
    """Maps each net of a DEF to its (instance, pin) pairs, ports as ('PIN', name)."""
    text = open(path).read()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
        for item in statements(found.group(1) if found else ""):
            name = item.split()[1]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            nets.setdefault(name, []).extend((inst.replace("\\", ""), pin) for inst, pin in pairs)
    return nets


def read_rows(path):
    rows = []
    units = None
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words and words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x / units, y / units, (x + count * step) / units))
    return rows


def read_pin_sides(paths, macro):
    """Mean x of the signal pins of one macro, over its width (0 west edge, 1 east edge)."""
    width = None
    xs = []
    for path in paths:
        inside = signal = False
        for line in open(path):
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[:1] == ["SIZE"]:
                width = float(words[1])
            elif words[:1] == ["PIN"]:
                signal = False
            elif words[:2] == ["USE", "SIGNAL"]:
                signal = True
            elif signal and words[:1] == ["RECT"]:
                xs.append((float(words[1]) + float(words[3])) / 2)
    if width is None or not xs:
        return None
    return sum(xs) / len(xs) / width


PAD_SIDES = (
    ("west", r"cam_"),
    ("south", r"core_clk$|pmt_"),
    ("east", r"out_"),
    ("north", r"spi_|rst_n$|test_mode$|scan_"),
)


def check_otb_chip(layout, settings, plan, sizes, classes, lef_pins, def_file, lefs, netlist):
    faults = []
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print("die %.2f x %.2f um" % (width, height))
    if abs(width - height) > 1.0:
        faults.append("the die is %.2f x %.2f um, not square" % (width, height))
    rows = read_rows(def_file)
    if not rows:
        return faults + ["no placement rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + sizes.get("CoreSite", (0.48, 3.78))[1])
    components = layout["components"]
    by_name = {c["name"]: c for c in components}

    # pads by port, through the nets of their pad pins
    nets = read_connections(def_file)
    pad_of_port = {}
    for net, pins in nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        pads = [inst for inst, pin in pins if pin == "pad" and inst in by_name
                and by_name[inst]["master"].startswith("sg13g2_IOPad")]
        if len(ports) == 1 and len(pads) == 1:
            pad_of_port[ports[0]] = by_name[pads[0]]
    pads = [c for c in components if c["master"].startswith("sg13g2_IOPad")]

    def side_of(component):
        box = box_of(component, sizes)
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        return min(gaps, key=gaps.get)

    def along(component):
        box = box_of(component, sizes)
        return box[1] if side_of(component) in ("west", "east") else box[0]

    for pad in pads:
        if pad["status"] != "FIXED":
            faults.append("pad %s is not fixed" % pad["name"])
    unplaced = [pad["name"] for pad in pads if pad["x"] is None]
    if unplaced:
        return faults + ["%d pads unplaced, such as %s" % (len(unplaced), unplaced[0])]
    for port, pad in sorted(pad_of_port.items()):
        side = next((side for side, pattern in PAD_SIDES if re.match(pattern, port)), None)
        if side is None:
            faults.append("port %s has no side in the pad order" % port)
        elif side_of(pad) != side:
            faults.append("port %s is on the %s edge, not the %s edge" % (port, side_of(pad), side))
    signal_ports = {pad["name"]: port for port, pad in pad_of_port.items()}
    for side, first_pattern, label in (("south", r"core_clk$", "core_clk"), ("west", r"cam_", "a camera pad"),
                                       ("east", r"out_", "an output pad")):
        row = sorted((pad for pad in pads if side_of(pad) == side), key=along)
        first = signal_ports.get(row[0]["name"], row[0]["name"]) if row else None
        if first is None or not re.match(first_pattern, first):
            faults.append("the first pad of the %s edge is %s, not %s" % (side, first, label))
    for side in ("west", "south", "east", "north"):
        row = sorted((pad for pad in pads if side_of(pad) == side), key=along)
        kinds = {pad["master"] for pad in row}
        for kind in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            if kind not in kinds:
                faults.append("the %s edge has no %s" % (side, kind))
        for first, second in zip(row, row[1:]):
            gap = along(second) - along(first) - sizes[first["master"]][0]
            supply = first["master"] not in ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA") or \
                second["master"] not in ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA")
            if supply and gap < 1.0 - 1e-3:
                faults.append("%s abuts %s with no I/O filler between" % (first["name"], second["name"]))
    print("pads %d, %d of them on ports" % (len(pads), len(pad_of_port)))

    # partitions: west column 0 and 2, east column 1 and 3, ports facing the spine
    partitions = {c["name"]: c for c in components if c["master"] == "track_engine"}
    if sorted(partitions) != ["u_track0", "u_track1", "u_track2", "u_track3"]:
        return faults + ["partitions are %s, not u_track0 to u_track3" % sorted(partitions)]
    boxes = {name: box_of(c, sizes) for name, c in partitions.items()}
    for name, c in partitions.items():
        if c["status"] != "FIXED":
            faults.append("%s is not fixed" % name)
    west, east = (boxes["u_track0"], boxes["u_track2"]), (boxes["u_track1"], boxes["u_track3"])
    if not max(b[2] for b in west) < min(b[0] for b in east):
        faults.append("partitions 0 and 2 are not west of partitions 1 and 3")
    for lower, upper in (("u_track0", "u_track2"), ("u_track1", "u_track3")):
        channel = boxes[upper][1] - boxes[lower][3]
        print("channel %s to %s %.2f um" % (lower, upper, channel))
        if not 0 <= channel <= float(settings["channel_max"]) + 1e-3:
            faults.append("the channel from %s to %s is %.2f um, outside 0 to %s um" % (lower, upper, channel, settings["channel_max"]))
    spine = min(b[0] for b in east) - max(b[2] for b in west)
    print("spine %.2f um" % spine)
    if spine < float(settings["spine_min"]) - 1e-3:
        faults.append("the spine is %.2f um wide, under %s um" % (spine, settings["spine_min"]))
    pin_side = read_pin_sides(lefs, "track_engine")
    for name, c in partitions.items():
        if pin_side is None:
            faults.append("no signal pins of track_engine in the LEFs")
            break
        placed = pin_side if c["orient"] in ("N", "FS") else 1 - pin_side
        facing_east = placed > 0.5
        if facing_east != (name in ("u_track0", "u_track2")):
            faults.append("%s (%s) has its ports on the side away from the spine" % (name, c["orient"]))
    print("partition orientations %s" % " ".join("%s %s" % (n, partitions[n]["orient"]) for n in sorted(partitions)))

    # routing margin and channels free of cells
    margins = [
        (core[0], min(b[1] for b in boxes.values()), min(b[0] for b in west), core[3]),
        (max(b[2] for b in east), min(b[1] for b in boxes.values()), core[2], core[3]),
        (boxes["u_track2"][0], boxes["u_track2"][3], boxes["u_track2"][2], core[3]),
        (boxes["u_track3"][0], boxes["u_track3"][3], boxes["u_track3"][2], core[3]),
        (boxes["u_track0"][0], boxes["u_track0"][3], boxes["u_track0"][2], boxes["u_track2"][1]),
        (boxes["u_track1"][0], boxes["u_track1"][3], boxes["u_track1"][2], boxes["u_track3"][1]),
    ]
    intruders = [c["name"] for c in components if classes.get(c["master"]) == "CORE" and c["x"] is not None
                 and any(overlap(box_of(c, sizes), margin) for margin in margins if margin[2] > margin[0] and margin[3] > margin[1])]
    if intruders:
        faults.append("%d cells in the routing margin or a partition channel, such as %s" % (len(intruders), intruders[0]))

    # SRAM row along the south core edge, pins facing north
    srams = [c for c in components if c["master"].startswith("RM_IHPSG13_")]
    if len(srams) != 3:
        faults.append("%d SRAMs, not 3" % len(srams))
    for sram in srams:
        box = box_of(sram, sizes)
        if sram["status"] != "FIXED":
            faults.append("%s is not fixed" % sram["name"])
        if sram["orient"] != "FS":
            faults.append("%s is %s, not MX (FS) with its pins facing north" % (sram["name"], sram["orient"]))
        if abs(box[1] - core[1]) > 1e-3:
            faults.append("%s stands %.2f um off the south core edge" % (sram["name"], box[1] - core[1]))
        if box[3] > min(b[1] for b in boxes.values()):
            faults.append("%s reaches above the south band" % sram["name"])

    # utilization of the chip's own region at the start: the netlist's cells at scan size and the
    # SRAMs, over the core less the partition outlines
    band = [float(value) for value in settings["utilization_band"].split()]
    own = (core[2] - core[0]) * (core[3] - core[1]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    used, missing = start_area(netlist, settings, sizes, lambda master: not master.startswith(("sg13g2_IOPad", "bondpad_")) and master != "track_engine")
    if missing:
        faults.append("no LEF size for netlist cells %s" % ", ".join(sorted(missing)))
    print("own region %.0f um2, utilization %.1f%% at the start (band %.0f%% to %.0f%%)" % (own, 100 * used / own, 100 * band[0], 100 * band[1]))
    if not band[0] - 1e-9 <= used / own <= band[1] + 1e-9:
        faults.append("the chip's own region starts %.1f%% full, outside %.0f%% to %.0f%%" % (100 * used / own, 100 * band[0], 100 * band[1]))
    spare_faults, spares = check_spares(layout, settings, plan, sizes, classes, lef_pins, nets, rows, used, own, netlist)
    faults += spare_faults

    # the spine and the south band, each with the netlist's cells placed there, at scan size
    twins = settings["scan_twins"].split()
    twin = dict(zip(twins[0::2], twins[1::2]))
    band_top = min(b[1] for b in boxes.values())
    regions = {
        "spine": (max(b[2] for b in west), band_top, min(b[0] for b in east), core[3]),
        "south band": (core[0], core[1], core[2], band_top),
    }
    for label, region in regions.items():
        start = placed = 0.0
        for c in components:
            if c["x"] is None or c["master"] not in sizes or c["master"] == "track_engine":
                continue
            if classes.get(c["master"]) != "CORE" and c not in srams:
                continue
            if c["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            box = box_of(c, sizes)
            if not region[0] <= (box[0] + box[2]) / 2 <= region[2] or not region[1] <= (box[1] + box[3]) / 2 <= region[3]:
                continue
            width, height = sizes[c["master"]]
            placed += width * height
            if c["name"] in netlist:
                master = twin.get(netlist[c["name"]], netlist[c["name"]])
                start += sizes[master][0] * sizes[master][1] if master in sizes else 0.0
        area = (region[2] - region[0]) * (region[3] - region[1])
        print("%s %.2f x %.2f um, %.1f%% with the netlist's cells placed there, %.1f%% with every placed cell"
              % (label, region[2] - region[0], region[3] - region[1], 100 * start / area, 100 * placed / area))
        if placed / area > float(settings["utilization_max"]):
            faults.append("the %s is %.1f%% full as placed, over %.0f%%" % (label, 100 * placed / area, 100 * float(settings["utilization_max"])))

    # routing layers
    allowed = layer_range(settings["signal_layers"])
    for kind, layer in sorted(layout["wires"]):
        if kind == "NETS" and layer not in allowed:
            faults.append("signal wires on %s, outside %s" % (layer, settings["signal_layers"]))

    # scan flops and chains: scan_in[k], a quarter of the chip's flops, then u_track<k>
    twins = settings["scan_twins"].split()
    plain = dict(zip(twins[0::2], twins[1::2]))
    left = [c["name"] for c in components if c["master"] in plain]
    scan = {c["name"] for c in components if c["master"] in plain.values()} - spares
    print("scan flip-flops %d, plain %d, and %d spare flops apart"
          % (len(scan), len(left), sum(1 for c in components if c["master"] in plain.values() and c["name"] in spares)))
    if left:
        faults.append("%d flip-flops without their scan twin, such as %s" % (len(left), left[0]))
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    chained = set()
    for chain in range(4):
        port = "scan_in[%d]" % chain
        pad = pad_of_port.get(port)
        if pad is None:
            faults.append("no pad on %s" % port)
            continue
        net = net_of.get((pad["name"], "p2c"))
        count = 0
        target = ("u_track%d" % chain, "scan_in")
        while net is not None:
            # follow repair buffers from one chain element to the next
            reached, loads, seen, queue = False, [], set(), [net]
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in nets[current]:
                    if (inst, pin) == target:
                        reached = True
                    elif pin == "SCD" and inst in scan and inst not in chained:
                        loads.append(inst)
                    elif pin == "A" and inst in by_name and by_name[inst]["master"].startswith("sg13g2_buf_"):
                        if (inst, "X") in net_of:
                            queue.append(net_of[(inst, "X")])
            if reached and not loads:
                break
            if len(loads) != 1:
                net = None
                break
            chained.add(loads[0])
            count += 1
            net = net_of.get((loads[0], "Q"))
        print("chain %d: %d chip flops" % (chain, count))
        if net is None:
            faults.append("chain %d does not reach u_track%d/scan_in from %s" % (chain, chain, port))
        # the scan output may pass an AND gate whose other input is test_mode
        test_nets, queue = set(), []
        if pad_of_port.get("test_mode") is not None:
            queue.append(net_of.get((pad_of_port["test_mode"]["name"], "p2c")))
        while queue:
            current = queue.pop()
            if current is None or current in test_nets:
                continue
            test_nets.add(current)
            for inst, pin in nets[current]:
                if pin == "A" and inst in by_name and by_name[inst]["master"].startswith("sg13g2_buf_"):
                    queue.append(net_of.get((inst, "X")))
        output = pad_of_port.get("scan_out[%d]" % chain)
        tail = net_of.get(("u_track%d" % chain, "scan_out"))
        reached, queue, seen = False, [tail] if tail else [], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets[current]:
                if output and (inst, pin) == (output["name"], "c2p"):
                    reached = True
                elif pin == "A" and inst in by_name and by_name[inst]["master"].startswith("sg13g2_buf_"):
                    if (inst, "X") in net_of:
                        queue.append(net_of[(inst, "X")])
                elif pin in ("A", "B") and inst in by_name and by_name[inst]["master"].startswith("sg13g2_and2_"):
                    other = net_of.get((inst, "B" if pin == "A" else "A"))
                    if other in test_nets and (inst, "X") in net_of:
                        queue.append(net_of[(inst, "X")])
        if not reached:
            faults.append("u_track%d/scan_out does not reach the scan_out[%d] pad" % (chain, chain))
    if len(chained) != len(scan):
        faults.append("%d scan flip-flops are in no chain" % (len(scan) - len(chained)))
    return faults


LEVELS = {
    "track_engine": check_track_engine,
    "otb_chip": check_otb_chip,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("netlist", help="the synthesized netlist, for the utilization at the start")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    settings_path = args.settings or os.path.join("flow", args.level, "settings.tcl")
    settings = read_settings(settings_path)
    # a speed grade's settings over the released ones, as the flow's settings file sources them
    grade = os.environ.get("GRADE", "")
    if grade:
        grade_path = os.path.join(os.path.dirname(os.path.abspath(settings_path)), "grade_%s.tcl" % grade)
        if not os.path.exists(grade_path):
            sys.exit("check_floorplan: no settings of grade %s (%s)" % (grade, grade_path))
        settings.update(read_settings(grade_path))
    plan = read_spare_plan(settings_path)
    # the partition is checked from its own views, the chip with the pads and the partition's abstract
    view_names = ["TECH_LEF", "CELL_LEF", "SRAM_LEFS"]
    if args.level == "otb_chip":
        view_names += ["IO_LEF", "BONDPAD_LEF", "TE_LEF"]
    lefs = args.lef or [path for name in view_names for path in os.environ.get(name, "").split()]
    if not lefs:
        sys.exit("check_floorplan: no LEF given (--lef, or TECH_LEF, CELL_LEF and SRAM_LEFS)")
    sizes, classes = read_lef_sizes(lefs)
    lef_pins = read_lef_pins(lefs)
    layout = read_def(args.def_file)
    missing = sorted({c["master"] for c in layout["components"]} - set(sizes))
    if missing:
        sys.exit("check_floorplan: no LEF size for %s" % ", ".join(missing))

    netlist = read_netlist(args.netlist)
    if not netlist:
        sys.exit("check_floorplan: no cells in %s" % args.netlist)
    if args.level == "otb_chip":
        faults = check_otb_chip(layout, settings, plan, sizes, classes, lef_pins, args.def_file, lefs, netlist)
    else:
        faults = check_track_engine(layout, settings, plan, sizes, classes, lef_pins, args.def_file, netlist)
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan %s: %s" % (args.level, "FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
