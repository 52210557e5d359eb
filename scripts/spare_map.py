#!/usr/bin/env python3
"""Spare map"""

import argparse
import csv
import fnmatch
import glob
import gzip
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram_256x64$|trr_slice$)")


def fail(message):
    print(f"spare: FAIL  {message}")
    sys.exit(1)


def read_settings(part):
    """Read the spare settings of a part from its flow settings, as plain 'set NAME VALUE' lines"""
    values = {}
    for path in ("flow/spare_settings.tcl", f"flow/{part}/settings.tcl"):
        if not os.path.exists(path):
            fail(f"no settings file {path}")
        text = open(path).read()
        for match in re.finditer(r"^set (spare_\w+) (\{[^}]*\}|\S+)", text, re.M):
            values[match.group(1)] = match.group(2).strip("{}").split()
    for name in ("spare_reach", "spare_dense_reach", "spare_dense_units", "spare_group", "spare_tie"):
        if name not in values:
            fail(f"no {name} in the settings of {part}")
    return values


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path, sizes):
    """Read each placed component of a DEF as (name, master, x, y) with its centre in um"""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path} has no units or no components")
    scale = float(units.group(1))
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(text, start, end):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            fail(f"no size for {master} in the LEFs")
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(match.group(3)) / scale + width / 2
        y = int(match.group(4)) / scale + height / 2
        cells.append((name, master, x, y))
    if not cells:
        fail(f"no placed components in {path}")
    return cells


def leakage(masters, corner):
    """Find each master's leakage in pW from the kit's LVT Liberty of a corner, as the mean over its input states"""
    values = {}
    for path in glob.glob(f"build/kit/asap7/lib/NLDM/asap7sc7p5t_*_LVT_{corner}_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for master in masters:
            position = text.find(f"cell ({master})")
            if position < 0:
                continue
            body = text[position:text.find("    pin (", position)]
            states = {}
            for value, when in re.findall(r'leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : "([^"]*)"', body):
                states[when] = states.get(when, 0.0) + float(value)
            if states:
                values[master] = sum(states.values()) / len(states)
    missing = [master for master in masters if master not in values]
    if missing:
        fail(f"no {corner} leakage for {' '.join(missing)}")
    return values


def reach(cells, spares, units):
    """Find, for each spare type, the largest distance from a logic cell to its nearest spare of that type"""
    by_type = {}
    for spare in spares:
        by_type.setdefault(spare["type"], []).append((spare["x"], spare["y"]))
    figures = {}
    for kind, places in sorted(by_type.items()):
        worst = (0.0, "")
        worst_dense = (0.0, "")
        for name, master, x, y in cells:
            distance = min(abs(x - px) + abs(y - py) for px, py in places)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > worst_dense[0] and any(fnmatch.fnmatchcase(name, unit) for unit in units):
                worst_dense = (distance, name)
        figures[kind] = (len(places), worst, worst_dense)
    return figures


def spare_type(suffix, types):
    """Name the type of a spare from its name's suffix: a type, a type and a copy digit, or a tie"""
    if suffix.startswith("tie_"):
        return "tie"
    if suffix in types:
        return suffix
    if suffix[-1:].isdigit() and suffix[:-1] in types:
        return suffix[:-1]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--part", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--figures")
    options = parser.parse_args()

    settings = read_settings(options.part)
    sizes = read_sizes(options.lef)
    print(f"spare: reading {options.def_path}")
    placed = read_cells(options.def_path, sizes)
    logic = [cell for cell in placed if not SKIPPED.match(cell[1]) and not cell[0].startswith("spare_")]
    group_types = {settings["spare_group"][index] for index in range(0, len(settings["spare_group"]), 3)}

    # Write the map from the layout
    if options.action == "write":
        spares = []
        for name, master, x, y in placed:
            match = SPARE.match(name)
            if name.startswith("spare_") and not match:
                fail(f"spare instance {name} does not follow the naming")
            if match:
                kind = spare_type(match.group(2), group_types)
                if not kind:
                    fail(f"spare instance {name} is of no type of the group")
                spares.append({"instance": name, "cell": master, "group": int(match.group(1)),
                               "type": kind, "x": round(x, 3), "y": round(y, 3)})
        if not spares:
            fail(f"no spare cells in {options.def_path}")
        with open(options.map, "w", newline="") as file:
            file.write(f"# Spare map of {options.part}, written by scripts/spare_map.py from {options.def_path}\n")
            file.write("# x and y are each cell's centre in um\n")
            writer = csv.DictWriter(file, fieldnames=("instance", "cell", "group", "type", "x", "y"))
            writer.writeheader()
            writer.writerows(sorted(spares, key=lambda spare: spare["instance"]))
        print(f"spare: {len(spares)} spares in {len({spare['group'] for spare in spares})} groups written to {options.map}")

    # Read the map back
    with open(options.map) as file:
        rows = [line for line in file if not line.startswith("#")]
    spares = []
    for row in csv.DictReader(rows):
        try:
            spares.append({"instance": row["instance"], "cell": row["cell"], "group": int(row["group"]),
                           "type": row["type"], "x": float(row["x"]), "y": float(row["y"])})
        except (KeyError, TypeError, ValueError):
            fail(f"unreadable row in {options.map}: {row}")
    if not spares:
        fail(f"no spares in {options.map}")

    # Measure the reach of each type
    bound = float(settings["spare_reach"][0])
    dense_bound = float(settings["spare_dense_reach"][0])
    units = settings["spare_dense_units"]
    figures = reach(logic, [spare for spare in spares if spare["type"] != "tie"], units)
    lines = [f"{len(logic)} logic cells, {len(spares)} spares and ties in {len({s['group'] for s in spares})} groups"]
    failures = []
    for kind in sorted(group_types - set(figures)):
        failures.append(f"no spare of type {kind} in the map")
    for kind, (count, (worst, name), (dense, dense_name)) in figures.items():
        lines.append(f"{kind:6s} {count:4d} spares, farthest logic cell {worst:6.1f} um ({name}), "
                     f"farthest late-change cell {dense:6.1f} um ({dense_name})")
        if worst > bound:
            failures.append(f"{kind}: {name} lies {worst:.1f} um from the nearest {kind}, over the reach of {bound:.0f} um")
        if dense > dense_bound:
            failures.append(f"{kind}: {dense_name} lies {dense:.1f} um from the nearest {kind}, "
                            f"over the late-change reach of {dense_bound:.0f} um")

    # Add area and leakage of the spares
    spare_area = sum(sizes[spare["cell"]][0] * sizes[spare["cell"]][1] for spare in spares)
    logic_area = sum(sizes[master][0] * sizes[master][1] for name, master, x, y in logic)
    masters = sorted({spare["cell"] for spare in spares})
    for corner in ("TT", "SS"):
        values = leakage(masters, corner)
        total = sum(values[spare["cell"]] for spare in spares)
        lines.append(f"leakage of the spares at {corner}: {total / 1e6:.3f} uW")
    lines.append(f"spare area {spare_area:.1f} um2, {100 * spare_area / logic_area:.2f}% of the {logic_area:.1f} um2 of logic cells")

    for line in lines:
        print(f"spare: {line}")
    if options.figures:
        with open(options.figures, "w") as file:
            file.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"spare: FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"spare: pass  every logic cell within {bound:.0f} um of each spare type, late-change cells within {dense_bound:.0f} um")


if __name__ == "__main__":
    main()
