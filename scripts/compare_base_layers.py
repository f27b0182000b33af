import collections
import json
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    print(f"base layers: FAIL, {message}")
    sys.exit(1)


parameters = globals()
for name in ("base", "eco", "top", "table"):
    if not parameters.get(name):
        fail(f"no {name} given (-rd {name}=...)")
workers = int(parameters.get("threads", "4"))
started = time.time()

# layer table
# A metal-only change may touch the metal stack (Metal1 to TopMetal2 and the vias between them) on
# any purpose of those layers. Every other layer of the table is a base layer and must stay exactly
# as it was, which includes the seal, pad and passivation layers, since no such change moves the
# ring or the pad openings. An entry without a name of the form LAYER.PURPOSE or a plain
# layer/datatype source cannot be classified and stops the check.
STACK = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")
CHANGE_PURPOSES = ("drawing", "filler")

if not os.path.isfile(table):
    fail(f"layer table {table} is missing")
try:
    entries = [element for element in ElementTree.parse(table).getroot().iter("properties")
               if element.find("group-members") is None]
except ElementTree.ParseError as error:
    fail(f"layer table {table} cannot be read: {error}")
if not entries:
    fail(f"layer table {table} has no layers")

layers = {}
unclassified = []
for element in entries:
    name = (element.findtext("name") or "").strip()
    source = (element.findtext("source") or "").strip()
    named = re.match(r"^(\w+)\.(\w+)$", name)
    numbered = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
    if not named or not numbered:
        unclassified.append(f"'{name}' {source}")
        continue
    key = (int(numbered.group(1)), int(numbered.group(2)))
    group = "stack" if STACK.match(named.group(1)) else "base"
    if key in layers and layers[key]["group"] != group:
        unclassified.append(f"{key[0]}/{key[1]} as both {layers[key]['name']} and {name}")
        continue
    layers.setdefault(key, {"name": name, "layer": named.group(1), "purpose": named.group(2), "group": group,
                            "order": len(layers)})
if unclassified:
    fail(f"{len(unclassified)} {'entry' if len(unclassified) == 1 else 'entries'} of {table} cannot be classified: "
         f"{', '.join(unclassified[:5])}")
counts = collections.Counter(entry["group"] for entry in layers.values())
print(f"base layers: table {table}, {counts['base']} base layers and {counts['stack']} of the metal stack")

# layouts
layouts = {}
tops = {}
for role, path in (("base", base), ("eco", eco)):
    if not os.path.isfile(path):
        fail(f"{role} GDS {path} is missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{role} GDS {path} cannot be read: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"no cell {top} in {path}")
    layouts[role] = layout
    tops[role] = cell
    print(f"base layers: {role} {path}, {layout.cells()} cells, read in {time.time() - started:.0f} s")

if round(layouts["base"].dbu, 9) != round(layouts["eco"].dbu, 9):
    fail(f"database units differ ({layouts['base'].dbu} and {layouts['eco'].dbu} um)")
dbu = layouts["base"].dbu

# A layer in a layout that the table does not list cannot be classified either.
present = set()
for role, layout in layouts.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if tops[role].bbox(index).empty():
            continue
        key = (info.layer, info.datatype)
        if key not in layers:
            fail(f"{role} GDS has shapes on {key[0]}/{key[1]}, which the layer table does not list")
        present.add(key)


# flat multiples of each cell, to weigh the layers' work
def multiples(layout, cell):
    counts = collections.Counter({cell.cell_index(): 1})
    for parent_index in layout.each_cell_top_down():
        count = counts.get(parent_index, 0)
        if not count:
            continue
        for inst in layout.cell(parent_index).each_inst():
            counts[inst.cell_index] += count * inst.size()
    return counts


weights = {}
for role in layouts:
    layout = layouts[role]
    flat = multiples(layout, tops[role])
    for key in present:
        index = layout.find_layer(*key)
        if index is None:
            continue
        weights[key] = weights.get(key, 0) + sum(layout.cell(cell_index).shapes(index).size() * count
                                                 for cell_index, count in flat.items())


# one layer: deep XOR of the flat shapes, and of the text origins
def compare_layer(key, store):
    regions = {}
    texts = {}
    for role, layout in layouts.items():
        index = layout.find_layer(*key)
        if index is None:
            regions[role] = pya.Region()
            texts[role] = pya.Region()
            continue
        regions[role] = pya.Region(tops[role].begin_shapes_rec(index), store)
        texts[role] = pya.Region(tops[role].begin_shapes_rec(index), store, "*")
    difference = regions["base"] ^ regions["eco"]
    moved_texts = texts["base"] ^ texts["eco"]
    first = []
    for polygon in difference.each():
        box = polygon.bbox()
        first.append([box.left, box.bottom, box.right, box.top])
        if len(first) == 3:
            break
    if not first:
        for polygon in moved_texts.each():
            box = polygon.bbox()
            first.append([box.left, box.bottom, box.right, box.top])
            if len(first) == 3:
                break
    extent = difference.bbox() + moved_texts.bbox()
    return {
        "polygons": difference.count(),
        "area": difference.area() * dbu**2,
        "texts": moved_texts.count(),
        "first": first,
        "extent": [] if extent.empty() else [extent.left, extent.bottom, extent.right, extent.top],
    }


# The layers are shared out to forked workers, heaviest first, each with its own deep store,
# because a single store runs the top cell's own shapes on one thread.
jobs = sorted(present, key=lambda key: -weights.get(key, 0))
loads = [0] * workers
shares = [[] for _ in range(workers)]
for key in jobs:
    lightest = loads.index(min(loads))
    shares[lightest].append(key)
    loads[lightest] += weights.get(key, 0) + 1


def run_share(share, path):
    store = pya.DeepShapeStore()
    store.threads = 1
    results = {}
    for key in share:
        results[f"{key[0]}/{key[1]}"] = compare_layer(key, store)
    with open(path, "w") as out:
        json.dump(results, out)


work_dir = parameters.get("work") or tempfile.mkdtemp(prefix="base_layers.")
os.makedirs(work_dir, exist_ok=True)
children = []
for worker, share in enumerate(shares):
    if not share:
        continue
    path = os.path.join(work_dir, f".base_layers.{os.getpid()}.part{worker}")
    pid = os.fork()
    if pid == 0:
        code = 1
        try:
            run_share(share, path)
            code = 0
        except Exception as error:
            print(f"base layers: worker failed: {error!r}", file=sys.stderr)
        sys.stdout.flush()
        os._exit(code)
    children.append((pid, path))


# placed cells
# Every instance of a cell that holds base-layer shapes is compared by its parent, cell name and
# transformation, which also finds a cell placed exactly over its twin, where the XOR sees nothing.
# Via cells hold stack layers only and may change.
def placements(role):
    layout = layouts[role]
    base_indexes = [index for index in layout.layer_indexes()
                    if layers.get((layout.get_info(index).layer, layout.get_info(index).datatype), {}).get("group") == "base"]
    holds_base = {}
    for cell_index in tops[role].called_cells() + [tops[role].cell_index()]:
        cell = layout.cell(cell_index)
        holds_base[cell_index] = any(not cell.bbox(index).empty() for index in base_indexes)
    placed = {}
    for cell_index, holds in holds_base.items():
        cell = layout.cell(cell_index)
        if not holds or cell.child_instances() == 0:
            continue
        counter = collections.Counter()
        for inst in cell.each_inst():
            if holds_base[inst.cell_index]:
                array = f" {inst.na}x{inst.nb} {inst.da} {inst.db}" if inst.is_regular_array() else ""
                counter[(inst.cell.name, str(inst.dcplx_trans) + array)] += 1
        placed[cell.name] = counter
    return placed


placed_base = placements("base")
placed_eco = placements("eco")
cell_changes = []
for parent in sorted(set(placed_base) | set(placed_eco)):
    removed = placed_base.get(parent, collections.Counter()) - placed_eco.get(parent, collections.Counter())
    added = placed_eco.get(parent, collections.Counter()) - placed_base.get(parent, collections.Counter())
    for (name, where), count in sorted(removed.items()):
        cell_changes.append((parent, "removed", name, where, count))
    for (name, where), count in sorted(added.items()):
        cell_changes.append((parent, "added", name, where, count))

results = {}
failed_workers = []
for pid, path in children:
    _, status = os.waitpid(pid, 0)
    if status != 0 or not os.path.isfile(path):
        failed_workers.append(str(pid))
        continue
    with open(path) as source:
        results.update(json.load(source))
    os.remove(path)
if failed_workers:
    fail(f"worker {', '.join(failed_workers)} stopped")
missing = [f"{key[0]}/{key[1]}" for key in present if f"{key[0]}/{key[1]}" not in results]
if missing:
    fail(f"no result for {', '.join(missing)}")


def micron_box(box):
    return "(" + ", ".join(f"{value * dbu:.3f}" for value in box) + ")"


# summary
print()
print(f"{'layer':22s} {'gds':>7s} {'xor polygons':>12s} {'xor um2':>12s} {'texts':>6s}  result")
base_differ = []
quiet = 0
for key in sorted((k for k in layers if layers[k]["group"] == "base"), key=lambda k: layers[k]["order"]):
    if key not in present:
        quiet += 1
        continue
    result = results[f"{key[0]}/{key[1]}"]
    changed = result["polygons"] + result["texts"]
    state = "equal"
    if changed:
        base_differ.append(layers[key]["name"])
        state = "DIFFERS, first at " + " ".join(micron_box(box) for box in result["first"][:2])
    print(f"{layers[key]['name']:22s} {key[0]:>3d}/{key[1]:<3d} {result['polygons']:12d} {result['area']:12.3f} {result['texts']:6d}  {state}")
print(f"{quiet} other base layers of the table hold no shape in either layout")
print()

stack_changed = 0
stack_layers = 0
for key in sorted((k for k in layers if layers[k]["group"] == "stack"), key=lambda k: layers[k]["order"]):
    entry = layers[key]
    result = results.get(f"{key[0]}/{key[1]}")
    if result is None and entry["purpose"] not in CHANGE_PURPOSES:
        continue
    if result is None:
        result = {"polygons": 0, "area": 0.0, "texts": 0}
    if entry["purpose"] in CHANGE_PURPOSES and result["polygons"]:
        stack_changed += result["polygons"]
        stack_layers += 1
    state = "changed" if result["polygons"] + result["texts"] else "same"
    print(f"{entry['name']:22s} {key[0]:>3d}/{key[1]:<3d} {result['polygons']:12d} {result['area']:12.3f} {result['texts']:6d}  {state}")
print()

if cell_changes:
    count = sum(change[4] for change in cell_changes)
    print(f"placed cells: {count} {'placement differs' if count == 1 else 'placements differ'}")
    for parent, what, name, where, count in cell_changes[:12]:
        print(f"  {parent}: {what} {name} at {where}" + (f" ({count} times)" if count > 1 else ""))
    if len(cell_changes) > 12:
        print(f"  and {len(cell_changes) - 12} more")
else:
    print(f"placed cells: equal in {len(placed_base)} parent cells")

reasons = []
if base_differ:
    extent = pya.Box()
    for name in base_differ:
        key = next(k for k in layers if layers[k]["name"] == name)
        extent += pya.Box(*results[f"{key[0]}/{key[1]}"]["extent"])
    count = len(base_differ)
    reasons.append(f"{count} base {'layer differs' if count == 1 else 'layers differ'} ({', '.join(base_differ[:6])}) "
                   f"within {micron_box([extent.left, extent.bottom, extent.right, extent.top])} um")
if cell_changes:
    count = sum(change[4] for change in cell_changes)
    reasons.append(f"{count} cell {'placement differs' if count == 1 else 'placements differ'}")
if stack_changed == 0:
    reasons.append("no metal or via shape changed")
print(f"base layers: {len(present)} layers compared with {workers} workers in {time.time() - started:.0f} s")
if reasons:
    fail("; ".join(reasons))
print(f"base layers: PASS, base layers and cell placements equal, {stack_changed} XOR polygons on {stack_layers} metal and via layers")
