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

    # Read a file after the settings files that it sources
    def read(path):
        if not os.path.exists(path):
            fail(f"no settings file {path}")
        text = open(path).read()
        for match in re.finditer(r"^source \$::env\(FLOW\)/(\S+)", text, re.M):
            read(f"flow/{match.group(1)}")
        for match in re.finditer(r"^set (spare_\w+) (\{[^}]*\}|\S+)", text, re.M):
            values[match.group(1)] = match.group(2).strip("{}").split()

    read("flow/spare_settings.tcl")
    read(f"flow/{part}/settings.tcl")
    for name in ("spare_reach", "spare_dense_reach", "spare_dense_units", "spare_group", "spare_tie", "spare_pitch",
                 "spare_dense_pitch", "spare_dense_share", "spare_window"):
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

FILL = re.compile(r"^(FILLER|DECAP)")


def read_layout(path):
    """Read a DEF's rows, components, fences and the M2 shapes of its signal nets, in database units"""
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), orient, int(count), int(step)) for x, y, orient, count, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    fences = [tuple(map(int, box)) for box in
              re.findall(r"^\s*- \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE FENCE", text, re.M)]
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    components = [(name.replace("\\", ""), master, int(x), int(y), orient) for name, master, x, y, orient in
                  re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end])]
    start, end = text.find("\nNETS"), text.find("END NETS")
    shapes = []
    for path_text in re.findall(r"(?:ROUTED|NEW) (M\d[^\n]*)", text[start:end]):
        tokens = re.findall(r"\(([^)]*)\)|([A-Za-z]\w*)", path_text)
        layer = path_text.split()[0]
        point = None
        for coordinates, word in tokens[1:] if tokens and tokens[0][1] == layer else tokens:
            if coordinates:
                values = coordinates.split()
                if len(values) == 4:
                    continue
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point and layer == "M2":
                    shapes.append((min(point[0], x) - 9, min(point[1], y) - 9, max(point[0], x) + 9, max(point[1], y) + 9))
                point = (x, y)
            elif word and point:
                layers = re.match(r"[Vv][Ii][Aa](\d)_?(\d)", word)
                if layers and "2" in layers.groups():
                    shapes.append((point[0] - 20, point[1] - 20, point[0] + 20, point[1] + 20))
                if layers:
                    other = {f"M{layers.group(1)}", f"M{layers.group(2)}"} - {layer}
                    layer = other.pop() if other else layer
    return scale, rows, fences, components, shapes


def plan_sites(settings, scale, logic):
    """Plan the group sites: the middle of the logic cells of each square, split where the late-change units crowd"""
    pitch = float(settings["spare_pitch"][0])
    dense_pitch = float(settings["spare_dense_pitch"][0])
    share = float(settings["spare_dense_share"][0])
    units = settings["spare_dense_units"]
    squares = {}
    for name, master, x, y in logic:
        dense = any(fnmatch.fnmatchcase(name, unit) for unit in units)
        squares.setdefault((int(x // pitch), int(y // pitch)), []).append((x, y, dense))
    sites = []
    for key in sorted(squares):
        cells = squares[key]
        parts = [cells]
        if sum(cell[2] for cell in cells) >= share * len(cells):
            quarters = {}
            for cell in cells:
                quarters.setdefault((int(cell[0] // dense_pitch), int(cell[1] // dense_pitch)), []).append(cell)
            parts = [quarters[quarter] for quarter in sorted(quarters)]
        for part in parts:
            xs = [cell[0] for cell in part]
            ys = [cell[1] for cell in part]
            sites.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, len(parts) > 1))
    return sites


def place_groups(settings, sizes, layout, sites, output):
    """Pick each spare's place: free rows near its group's site, where the fewest M2 wires pass over it"""
    scale, rows, fences, components, shapes = layout
    site_width = rows[0][4]
    height = round(sizes[settings["spare_tie"][0]][1] * scale)
    # Join the row segments of each height, which stop at macros, into one span of the die's site grid
    by_row = {}
    for x, y, orient, count, step in rows:
        low, high = by_row.get(y, (x, y, orient, 0, step))[0], x + count * step
        if y in by_row:
            high = max(high, by_row[y][0] + by_row[y][3] * step)
            low = min(low, x)
        by_row[y] = (low, y, orient, (high - low) // step, step)
    free = {y: bytearray([2]) * row[3] for y, row in by_row.items()}
    for x, y, orient, count, step in rows:
        first = (x - by_row[y][0]) // step
        free[y][first:first + count] = bytearray(count)
    for name, master, x, y, orient in components:
        if y not in by_row or master not in sizes:
            continue
        first = (x - by_row[y][0]) // site_width
        last = first + round(sizes[master][0] * scale) // site_width
        value = 1 if FILL.match(master) else 2
        for index in range(max(first, 0), min(last, len(free[y]))):
            free[y][index] = max(free[y][index], value) if value == 2 else (free[y][index] or 1)
    for x0, y0, x1, y1 in fences:
        for y in free:
            if y0 <= y < y1:
                for index in range((x0 - by_row[y][0]) // site_width, min((x1 - by_row[y][0]) // site_width + 1, len(free[y]))):
                    free[y][index] = 2
    bottom = min(free)
    cover = {y: [0.0] * len(free[y]) for y in free}
    for x0, y0, x1, y1 in shapes:
        for row in range(max(0, (y0 - bottom) // height), (y1 - 1 - bottom) // height + 1):
            y = bottom + row * height
            if y not in cover:
                continue
            origin = by_row[y][0]
            for index in range(max(0, (x0 - origin) // site_width), min(len(cover[y]), (x1 - origin) // site_width + 1)):
                left = origin + index * site_width
                cover[y][index] += max(0, min(x1, left + site_width) - max(x0, left)) / scale

    def crowding(y, x0, x1):
        origin = by_row[y][0]
        return sum(cover[y][(x0 - origin) // site_width:(x1 - origin) // site_width])

    def pick(centre, width, window):
        best = None
        for y in free:
            if abs(y + height / 2 - centre[1]) > window:
                continue
            origin = by_row[y][0]
            low = max(0, int((centre[0] - window - origin) // site_width))
            high = min(len(free[y]) - width, int((centre[0] + window - origin) // site_width))
            for index in range(low, high + 1):
                if any(free[y][index + offset] != 1 for offset in range(width)):
                    continue
                x = origin + index * site_width
                distance = (abs(x + width * site_width / 2 - centre[0]) + abs(y + height / 2 - centre[1])) / scale
                if distance > window / scale:
                    continue
                score = 2 * crowding(y, x, x + width * site_width) + 0.5 * distance
                if best is None or score < best[0]:
                    best = (score, y, index, x)
        return best

    group = []
    for index in range(0, len(settings["spare_group"]), 3):
        kind, master, count = settings["spare_group"][index:index + 3]
        for copy in range(int(count)):
            group.append((f"{kind}{copy}" if int(count) > 1 else kind, master))
    group += [("tie_logic", settings["spare_tie"][0]), ("tie_flop", settings["spare_tie"][0])]
    group.sort(key=lambda cell: -sizes[cell[1]][0])
    window = float(settings["spare_window"][0]) * scale
    lines = []
    for number, (site_x, site_y, dense) in enumerate(sites):
        centre = (site_x * scale, site_y * scale)
        for kind, master in group:
            width = round(sizes[master][0] * scale) // site_width
            best = None
            for reach_window in (window, 2 * window, 4 * window, 8 * window):
                best = pick(centre, width, reach_window)
                if best:
                    break
            if best is None:
                fail(f"no free place for spare_{number:03d}_{kind} within {8 * window / scale:.1f} um of its site")
            score, y, index, x = best
            for offset in range(width):
                free[y][index + offset] = 2
            orient = {"N": "R0", "FS": "MX"}[by_row[y][2]]
            lines.append(f"spare_{number:03d}_{kind} {master} {x} {y} {orient} {crowding(y, x, x + width * site_width):.3f}")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    crowded = sum(1 for line in lines if float(line.split()[-1]) > 0)
    print(f"spare: {len(sites)} groups ({sum(site[2] for site in sites)} at the dense pitch), {len(lines)} cells placed,"
          f" {crowded} under M2 wires, written to {output}")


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
    parser.add_argument("action", choices=("sites", "write", "check"))
    parser.add_argument("--part", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", help="the spare map, or with sites the placement list to write", required=True)
    parser.add_argument("--figures")
    parser.add_argument("--used", help="a list of the spares that a change has taken, one instance a line")
    options = parser.parse_args()

    settings = read_settings(options.part)
    sizes = read_sizes(options.lef)
    print(f"spare: reading {options.def_path}")
    placed = read_cells(options.def_path, sizes)
    logic = [cell for cell in placed if not SKIPPED.match(cell[1]) and not cell[0].startswith("spare_")]
    group_types = {settings["spare_group"][index] for index in range(0, len(settings["spare_group"]), 3)}

    # Plan the groups and place their cells on the start layout
    if options.action == "sites":
        layout = read_layout(options.def_path)
        sites = plan_sites(settings, layout[0], logic)
        place_groups(settings, sizes, layout, sites, options.map)
        return

    # Read the spares that a change has taken
    used = set()
    if options.used:
        if not os.path.exists(options.used):
            fail(f"no list of used spares {options.used}")
        used = {line.strip() for line in open(options.used) if line.strip()}
        if not used:
            fail(f"the list of used spares {options.used} is empty")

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
        unknown = used - {spare["instance"] for spare in spares}
        if unknown:
            fail(f"used spares not in the layout: {' '.join(sorted(unknown))}")
        fields = ("instance", "cell", "group", "type", "x", "y")
        if options.used:
            fields += ("used",)
            for spare in spares:
                spare["used"] = "yes" if spare["instance"] in used else "no"
        with open(options.map, "w", newline="") as file:
            file.write(f"# Spare map of {options.part}, written by scripts/spare_map.py from {options.def_path}\n")
            file.write("# x and y are each cell's centre in um" + ("; used marks the spares that the change has taken" if options.used else "") + "\n")
            writer = csv.DictWriter(file, fieldnames=fields)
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
                           "type": row["type"], "x": float(row["x"]), "y": float(row["y"]),
                           "used": row.get("used") or "no"})
        except (KeyError, TypeError, ValueError):
            fail(f"unreadable row in {options.map}: {row}")
        if spares[-1]["used"] not in ("yes", "no"):
            fail(f"unreadable used mark in {options.map}: {row}")
    if not spares:
        fail(f"no spares in {options.map}")
    taken = [spare for spare in spares if spare["used"] == "yes"]
    if taken:
        print(f"spare: {len(taken)} spares used by the change, measured without them: "
              + " ".join(spare["instance"] for spare in taken))

    # Measure the reach of each type
    bound = float(settings["spare_reach"][0])
    dense_bound = float(settings["spare_dense_reach"][0])
    units = settings["spare_dense_units"]
    figures = reach(logic, [spare for spare in spares if spare["type"] != "tie" and spare["used"] == "no"], units)
    lines = [f"{len(logic)} logic cells, {len(spares)} spares and ties in {len({s['group'] for s in spares})} groups"
             + (f", {len(taken)} spares used" if taken else "")]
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
