#!/usr/bin/env python3
"""Mask list"""

import argparse
import collections
import csv
import glob
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLK"}
OUTLINES = ("BOUNDARY",)
MAX_THREADS = 4
MAX_LISTED = 3

DESCRIPTION = """\
Lists the GDS layers that differ between two layouts of one top cell, as their
masks would (the merged, flattened shapes of each layer and datatype under the
top cell), and fails when a base layer is among them.

Base layers are found from the kit. A layer number is a base layer when the
kit's standard-cell GDS draws it, or when the kit's layer properties put it
below the first routing layer of the tech LEF (M1), and when it is neither that
routing layer, a layer above it nor the cell outline (BOUNDARY). Every datatype
of a base layer number is base. For ASAP7 this is the front end up to and
including V0: wells, fin, gate, gate cut, active, selects, LIG, LISD, V0, SDT and
the threshold layers. M1 is not base because the top cell draws it as well
(followpin rails and the landing pads of the M1-M2 vias), so a change of wiring
can alter it. A moved, added or removed cell changes the front-end layers in
any case.

The comparison is hierarchical and then exact. The top cell's own shapes are
compared per layer, its instances by cell name and transformation, and every
child cell that both files contain by its own shapes and instances, down the
hierarchy. This gives windows outside of which the two flat layouts are known
to be equal. Only inside those windows are the flat layers XORed, so a layer is
reported as unchanged only when its flat XOR is empty.

Exit status: 0 when no base layer differs, 1 when one does, 2 when the check
cannot run (unreadable file, missing top cell, a layer without a name)."""


class CheckError(Exception):
    pass


def log(message):
    print(f"mask list: {message}", flush=True)


# Name the kit's layers
def read_layer_names(kit, extra_names):
    names = {}
    lyp_paths = sorted(glob.glob(os.path.join(kit, "KLayout", "*.lyp")))
    lyt_paths = sorted(glob.glob(os.path.join(kit, "KLayout", "*.lyt")))
    if not lyp_paths or not lyt_paths:
        raise CheckError(f"no KLayout layer properties or technology file under {kit}/KLayout")

    for properties in ElementTree.parse(lyp_paths[0]).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", properties.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = "_".join(words[:-1]) + PURPOSES[words[-1].lower()]
        else:
            name = "_".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # The LEF/DEF map of the technology file names the layers that the layer properties leave blank (DIEAREA).
    lefdef = {}
    layer_map = ElementTree.parse(lyt_paths[0]).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        lefdef[name] = (int(layer), int(datatype))
        names.setdefault(lefdef[name], name)

    for entry in extra_names:
        match = re.fullmatch(r"([^=]+)=(\d+)/(\d+)", entry)
        if not match:
            raise CheckError(f"--name {entry}: expected NAME=LAYER/DATATYPE")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names, lefdef, lyp_paths[0]


# Read the layer stack from the tech LEF
def read_stack(kit):
    lef_paths = sorted(glob.glob(os.path.join(kit, "lef", "*tech*.lef")))
    if not lef_paths:
        raise CheckError(f"no tech LEF under {kit}/lef")
    stack = []
    current = None
    with open(lef_paths[0]) as lef:
        for line in lef:
            layer = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if layer:
                current = layer.group(1)
                continue
            kind = re.match(r"\s*TYPE\s+(\w+)\s*;", line)
            if kind and current:
                stack.append((current, kind.group(1)))
                current = None
    return stack, lef_paths[0]


# Work out the base layer numbers
def find_base_layers(kit, names, lefdef):
    stack, lef_path = read_stack(kit)
    routing = [name for name, kind in stack if kind == "ROUTING"]
    if not routing or routing[0] not in lefdef:
        raise CheckError(f"{lef_path}: first routing layer has no GDS layer in the technology file's map")
    first = routing[0]
    above = [name for name, kind in stack[[name for name, _ in stack].index(first):] if kind in ("ROUTING", "CUT")]
    metal = {lefdef[name][0] for name in above if name in lefdef}
    outline = {key[0] for key, name in names.items() if name in OUTLINES}

    drawn = set()
    gds_paths = sorted(glob.glob(os.path.join(kit, "gds", "*.gds")))
    if not gds_paths:
        raise CheckError(f"no standard-cell GDS under {kit}/gds")
    for path in gds_paths:
        library = db.Layout()
        library.read(path)
        for index in library.layer_indexes():
            if any(not cell.shapes(index).is_empty() for cell in library.each_cell()):
                drawn.add(library.get_info(index).layer)

    below = {key[0] for key in names if key[0] < lefdef[first][0]}
    return (drawn | below) - metal - outline, first


# Compare one cell by name, down its hierarchy
class Comparison:
    def __init__(self, old, new, keys):
        self.layouts = (old, new)
        self.keys = keys
        self.indexes = [{key: layout.find_layer(*key) for key in keys} for layout in self.layouts]
        self.names = [[layout.cell(index).name for index in range(layout.cells())] for layout in self.layouts]
        self.boxes = [{}, {}]
        self.memo = {}

    def layer_boxes(self, side, cell):
        if cell.cell_index() not in self.boxes[side]:
            boxes = {}
            for key, index in self.indexes[side].items():
                if index is not None:
                    box = cell.bbox(index)
                    if not box.empty():
                        boxes[key] = box.enlarged(1, 1)
            self.boxes[side][cell.cell_index()] = boxes
        return self.boxes[side][cell.cell_index()]

    def own_region(self, side, cell, key):
        index = self.indexes[side][key]
        return db.Region() if index is None else db.Region(cell.shapes(index))

    def own_texts(self, side, cell, key):
        index = self.indexes[side][key]
        if index is None:
            return collections.Counter()
        return collections.Counter((shape.text_string, str(shape.text_trans))
                                   for shape in cell.shapes(index).each(db.Shapes.STexts))

    def placements(self, side, cell):
        names = self.names[side]
        counts = collections.Counter()
        for instance in cell.each_inst():
            index, placement = instance.cell_inst.to_s().split(" ", 1)
            counts[(names[int(index[1:])], placement)] += 1
        return counts

    def arrays(self, side, cell, wanted):
        names = self.names[side]
        found = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            index, placement = array.to_s().split(" ", 1)
            ident = (names[int(index[1:])], placement)
            if ident in wanted:
                found.setdefault(ident, array)
        return found

    def compare(self, name):
        if name in self.memo:
            return self.memo[name]
        cells = [layout.cell(name) for layout in self.layouts]
        windows = collections.defaultdict(db.Region)
        reasons = collections.defaultdict(set)

        # compare own shapes and labels
        for key in self.keys:
            xor = self.own_region(0, cells[0], key) ^ self.own_region(1, cells[1], key)
            if not xor.is_empty():
                windows[key].insert(xor)
                reasons[key].add(f"shapes of {name}")
            texts = [self.own_texts(side, cells[side], key) for side in (0, 1)]
            if texts[0] != texts[1]:
                for side in (0, 1):
                    if self.indexes[side][key] is None:
                        continue
                    for shape in cells[side].shapes(self.indexes[side][key]).each(db.Shapes.STexts):
                        windows[key].insert(shape.bbox().enlarged(1, 1))
                reasons[key].add(f"labels of {name}")

        # compare instance lists
        counts = [self.placements(side, cells[side]) for side in (0, 1)]
        kept = counts[0] & counts[1]
        differing = [counts[side] - counts[1 - side] for side in (0, 1)]
        children = collections.defaultdict(list)
        for ident in kept:
            children[ident[0]].append(ident)
        changed_children = [child for child in sorted(children) if self.compare(child)[0]]
        wanted = set(differing[0]) | set(differing[1])
        wanted.update(ident for child in changed_children for ident in children[child])
        arrays = [self.arrays(side, cells[side], wanted) if wanted else {} for side in (0, 1)]

        changed = collections.defaultdict(lambda: [collections.Counter(), collections.Counter()])
        for side in (0, 1):
            layout = self.layouts[side]
            for ident, count in differing[side].items():
                array = arrays[side][ident]
                boxes = self.layer_boxes(side, layout.cell(array.cell_index))
                for key, box in boxes.items():
                    for trans in array.each_cplx_trans():
                        windows[key].insert(box.transformed(trans))
                    changed[key][side][ident[0]] += count
        for key, (removed, added) in changed.items():
            cell_names = sorted(set(removed) | set(added))
            listed = ", ".join(cell_names[:MAX_LISTED]) + (" and others" if len(cell_names) > MAX_LISTED else "")
            reasons[key].add(f"placements in {name}, {sum(removed.values())} removed and {sum(added.values())} added ({listed})")

        # carry in the changes of child cells placed the same way in both
        for child in changed_children:
            child_windows, child_reasons = self.compare(child)
            for ident in children[child]:
                for trans in arrays[1][ident].each_cplx_trans():
                    for key, region in child_windows.items():
                        windows[key].insert(region.transformed(trans))
            for key in child_windows:
                reasons[key].update(child_reasons[key])

        result = ({key: region.merged() for key, region in windows.items() if not region.is_empty()}, reasons)
        self.memo[name] = result
        return result


STATE = {}


# XOR one layer flat inside its windows
def flat_xor(key):
    start = time.time()
    window = STATE["windows"][key]
    regions = []
    texts = []
    for side in (0, 1):
        layout = STATE["layouts"][side]
        index = STATE["indexes"][side][key]
        if index is None:
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        top = layout.cell(STATE["top"])
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
        regions.append(db.Region(shapes) & window)
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
        texts.append(collections.Counter((text.string, text.x, text.y)
                                         for text in db.Texts(shapes).interacting(window).each()))
    xor = regions[0] ^ regions[1]
    labels = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return key, xor.count(), labels, time.time() - start


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    if not layout.has_cell(top_name):
        raise CheckError(f"{path}: no cell {top_name}")
    return layout


def summary(reasons):
    listed = sorted(reasons)
    text = "; ".join(listed[:MAX_LISTED])
    if len(listed) > MAX_LISTED:
        text += f"; {len(listed) - MAX_LISTED} more"
    return text


def run(args):
    start = time.time()
    kit = args.kit if os.path.isabs(args.kit) else os.path.join(ROOT, args.kit)
    threads = max(1, min(args.threads, MAX_THREADS))

    # name layers and choose the base ones
    names, lefdef, lyp_path = read_layer_names(kit, args.name)
    base_numbers, first_routing = find_base_layers(kit, names, lefdef)
    log(f"layer names from {lyp_path} and its technology file, {len(args.name)} given on the command line")
    base_names = [next((names[key] for key in sorted(names) if key[0] == number), str(number)) for number in sorted(base_numbers)]
    log(f"base layers are the kit's cell layers below {first_routing}, any datatype: {' '.join(base_names)}")

    # read both layouts
    log(f"reading {args.old}")
    old = read_layout(args.old, args.top)
    log(f"reading {args.new}")
    new = read_layout(args.new, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CheckError(f"database units differ ({old.dbu} and {new.dbu} um)")

    # list the layers drawn under the top cell
    keys = set()
    for layout in (old, new):
        top = layout.cell(args.top)
        for index in layout.layer_indexes():
            if not top.bbox(index).empty():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CheckError(f"layers without a name in the layer map: {' '.join(unnamed)} (name them with --name NAME=L/D)")
    log(f"{len(keys)} layers drawn under {args.top}")

    # compare the hierarchy
    log(f"comparing the hierarchy of {args.top} ({time.time() - start:.0f} s)")
    comparison = Comparison(old, new, keys)
    windows, reasons = comparison.compare(args.top)
    log(f"{len(windows)} layers with changes in the hierarchy, {len(comparison.memo)} cells compared ({time.time() - start:.0f} s)")

    # XOR the flagged layers flat inside their windows
    STATE.update(windows=windows, layouts=(old, new), indexes=comparison.indexes, top=args.top)
    results = {}
    if windows:
        log(f"flat XOR of {len(windows)} layers inside their windows, {threads} processes")
        order = sorted(windows, key=lambda key: -windows[key].area())
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            for key, shapes, labels, seconds in pool.imap_unordered(flat_xor, order):
                results[key] = (shapes, labels)
                log(f"  {names[key]} {key[0]}/{key[1]}: {shapes} XOR shapes, {labels} labels ({seconds:.1f} s)")

    # tabulate
    rows = []
    for key in keys:
        base = key[0] in base_numbers
        shapes, labels = results.get(key, (0, 0))
        changed = shapes > 0 or labels > 0
        if changed:
            counted = f"{shapes} XOR shapes" + (f", {labels} labels" if labels else "")
            detail = f"{counted}, found from {summary(reasons[key])}"
        elif key in windows:
            detail = f"flat XOR empty where the hierarchy differs ({summary(reasons[key])})"
        else:
            detail = "no difference in the hierarchy"
        rows.append((names[key], key[0], key[1], "yes" if changed else "no", "yes" if base else "no", detail))

    width = max(len(row[0]) for row in rows)
    print(f"{'layer':<{width}}  {'gds':>7}  differs  base  detail")
    for name, layer, datatype, changed, base, detail in rows:
        print(f"{name:<{width}}  {f'{layer}/{datatype}':>7}  {changed:<7}  {base:<4}  {detail}")

    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        stream.write(f"# written by scripts/mask_list.py from {args.old} and {args.new}\n")
        writer = csv.writer(stream)
        writer.writerow(("layer", "gds_layer", "datatype", "changed", "base", "detail"))
        writer.writerows(rows)

    changed_names = [row[0] for row in rows if row[3] == "yes"]
    failed = [row[0] for row in rows if row[3] == "yes" and row[4] == "yes"]
    log(f"{len(changed_names)} layers differ: {' '.join(changed_names) or 'none'}")
    log(f"wrote {args.out} ({time.time() - start:.0f} s)")
    if failed:
        print(f"mask list: FAIL  base layers differ: {' '.join(failed)}", flush=True)
        return 1
    log("pass, no base layer differs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--kit", default="build/kit/asap7", help="kit folder with KLayout/, lef/ and gds/ (default %(default)s)")
    parser.add_argument("--name", action="append", default=[], metavar="NAME=L/D",
                        help="name a layer that the kit's map leaves out, such as the layers the DEF reader adds")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help="processes for the flat XOR, at most 4")
    args = parser.parse_args()
    try:
        status = run(args)
    except CheckError as error:
        print(f"mask list: ERROR  {error}", flush=True)
        status = 2
    except Exception as error:
        print(f"mask list: ERROR  {type(error).__name__}: {error}", flush=True)
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
