# Routed shapes of a DEF

import re
import sys

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def fail(message):
    print(f"route_shapes: FAIL  {message}")
    sys.exit(1)


def read_lefs(paths):
    """Routing layer widths, via shapes and cell pin shapes of the LEFs, in microns."""
    widths = {}
    pitches = {}
    vias = {}
    pins = {}
    sizes = {}
    for path in paths:
        with open(path) as file:
            lines = [line.split("#")[0] for line in file.read().splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and len(inner) == 3 and name not in widths:
                        widths[name] = float(inner[1])
                    if inner[:1] == ["PITCH"] and name not in pitches:
                        pitches[name] = min(float(value) for value in inner[1:] if value != ";")
                    index += 1
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layer = None
                rects = []
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        rects.append((layer, *map(float, inner[1:5])))
                    index += 1
                vias[name] = rects
            elif words[0] == "MACRO":
                macro = words[1]
                pin = None
                layer = None
                while index < len(lines) and lines[index].split()[:2] != ["END", macro]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        sizes[macro] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] in (["RECT"], ["POLYGON"]) and pin is not None:
                        values = list(map(float, inner[1:]))
                        xs, ys = values[0::2], values[1::2]
                        pins.setdefault((macro, pin), []).append((layer, min(xs), min(ys), max(xs), max(ys)))
                    index += 1
    return {"widths": widths, "pitches": pitches, "vias": vias, "pins": pins, "sizes": sizes}


def parse_routing(text, net):
    """Wire segments, vias and patches of one net's routing statements."""
    elements = []
    for path in re.split(r"\bNEW\b", text):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        taper = False
        if position < len(tokens) and tokens[position] == "TAPER":
            taper = True
            position += 1
        if position < len(tokens) and tokens[position] in ("TAPERRULE", "STYLE", "MASK"):
            fail(f"net {net}: unhandled routing keyword {tokens[position]}")
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    fail(f"net {net}: unparsed point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    elements.append(("wire", layer, last[0], last[1], x, y, taper))
                last = (x, y)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                values = list(map(int, tokens[position + 2:close]))
                if last is None or len(values) != 4:
                    fail(f"net {net}: unparsed patch")
                elements.append(("rect", layer, last[0] + values[0], last[1] + values[1],
                                 last[0] + values[2], last[1] + values[3]))
                position = close + 1
            elif token in ("MASK", "VIRTUAL"):
                fail(f"net {net}: unhandled routing keyword {token}")
            else:
                if last is None:
                    fail(f"net {net}: via {token} before a point")
                elements.append(("via", token, last[0], last[1]))
                position += 1
    return elements


def read_def(path, wanted=None):
    """Units, components, generated vias and each net's pins and routing."""
    layout = {"units": None, "components": {}, "vias": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "VIAS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, macro, x, y, orient = match.groups()
                    layout["components"][name] = (macro, int(x), int(y), orient)
            elif section == "VIAS":
                match = re.match(r"\s*-\s+(\S+)", text)
                rects = re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                if rects:
                    layout["vias"][match.group(1)] = [(layer, *map(int, box)) for layer, *box in rects]
                elif rule:
                    layout["vias"][match.group(1)] = [(layer, 0, 0, 0, 0) for layer in rule.groups()]
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", text)
                name = match.group(1)
                if wanted is not None and name not in wanted:
                    continue
                head, _, routing = text.partition("+ ROUTED")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0][match.end():])
                routing = re.split(r"\s\+\s", " " + routing.rstrip().rstrip(";"))[0]
                layout["nets"][name] = {"pins": sorted(pins), "routing": " ".join(routing.split())}
    if layout["units"] is None:
        fail(f"{path} has no UNITS line")
    return layout


def net_elements(layout, name):
    """Parsed routing of a net, kept once parsed."""
    net = layout["nets"][name]
    if "elements" not in net:
        net["elements"] = parse_routing(net["routing"], name) if net["routing"] else []
    return net["elements"]


def via_layers(name, layout, lefs):
    """Layers that a via's shapes cover."""
    if name in layout["vias"]:
        return sorted({rect[0] for rect in layout["vias"][name]})
    if name in lefs["vias"]:
        return sorted({rect[0] for rect in lefs["vias"][name]})
    fail(f"via {name} is in neither the DEF nor the LEFs")


def element_layers(element, layout, lefs):
    if element[0] == "via":
        return via_layers(element[1], layout, lefs)
    return [element[1]]


def element_boxes(element, layout, lefs):
    """Rectangles of an element, layer by layer, in database units."""
    units = layout["units"]
    if element[0] == "wire":
        _, layer, x1, y1, x2, y2, _ = element
        half = round(lefs["widths"].get(layer, 0.018) * units / 2)
        return [(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]
    if element[0] == "rect":
        return [element[1:]]
    _, name, x, y = element
    if name in layout["vias"]:
        rects = layout["vias"][name]
        return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in rects]
    if name in lefs["vias"]:
        return [(layer, x + round(a * units), y + round(b * units), x + round(c * units), y + round(d * units))
                for layer, a, b, c, d in lefs["vias"][name]]
    fail(f"via {name} is in neither the DEF nor the LEFs")


def pin_boxes(instance, pin, layout, lefs):
    """Shapes of a cell pin, placed."""
    if instance not in layout["components"]:
        fail(f"no component {instance}")
    macro, x, y, orient = layout["components"][instance]
    if (macro, pin) not in lefs["pins"]:
        fail(f"no pin {pin} of {macro} in the LEFs")
    units = layout["units"]
    width, height = (round(value * units) for value in lefs["sizes"][macro])
    boxes = []
    for layer, a, b, c, d in lefs["pins"][(macro, pin)]:
        a, b, c, d = (round(value * units) for value in (a, b, c, d))
        if orient == "N":
            box = (a, b, c, d)
        elif orient == "FS":
            box = (a, height - d, c, height - b)
        elif orient == "FN":
            box = (width - c, b, width - a, d)
        elif orient == "S":
            box = (width - c, height - d, width - a, height - b)
        else:
            fail(f"component {instance} has orientation {orient}")
        boxes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return boxes


def touching(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def trim(elements, keep_pins, drop_pins, layout, lefs):
    """Split a net's routing into what still serves a kept pin and what served only dropped pins.

    An element is taken off when it touches no kept pin and the rest stays in one piece without it, starting at each
    dropped pin and going on through the neighbours of what was taken, so each stub ends at its junction.
    """
    boxes = [element_boxes(element, layout, lefs) for element in elements]
    count = len(elements)
    boxes += [pin_boxes(instance, pin, layout, lefs) for instance, pin in keep_pins]
    neighbours = [set() for _ in boxes]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if (first < count or second < count) and touching(boxes[first], boxes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    anchored = set(range(count, len(boxes)))
    if not anchored:
        fail("a trimmed net has no kept pin")
    alive = set(range(len(boxes)))

    def whole_without(index):
        rest = alive - {index}
        seen = {min(anchored)}
        frontier = list(seen)
        while frontier:
            for other in neighbours[frontier.pop()]:
                if other in rest and other not in seen:
                    seen.add(other)
                    frontier.append(other)
        return len(seen) == len(rest)

    shapes = {pin: pin_boxes(*pin, layout, lefs) for pin in drop_pins}
    taken = {pin: [] for pin in drop_pins}
    changed = True
    while changed:
        changed = False
        for pin in drop_pins:
            frontier = [index for index in sorted(alive) if index < count and touching(boxes[index], shapes[pin])]
            frontier += [other for index in taken[pin] for other in neighbours[index] if other in alive and other < count]
            progress = True
            while progress:
                progress = False
                for index in list(frontier):
                    if index in alive and index not in anchored and whole_without(index):
                        alive.discard(index)
                        taken[pin].append(index)
                        frontier.remove(index)
                        frontier.extend(other for other in neighbours[index] if other in alive and other not in frontier)
                        progress = changed = True
    removed = {pin: [elements[index] for index in sorted(taken[pin])] for pin in drop_pins}
    left = {pin: [elements[index] for index in sorted(alive) if index < count and touching(boxes[index], shapes[pin])]
            for pin in drop_pins}
    return [elements[index] for index in sorted(alive) if index < count], removed, left


def via_bottom(name, layout, lefs):
    metals = [layer for layer in via_layers(name, layout, lefs) if layer.startswith("M")]
    return min(metals, key=lambda layer: int(layer[1:]))


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\\$\[\]{}\"]", text) else text


def tcl_wiring(elements, layout, lefs):
    """Wires, vias and patches as a Tcl list for the layout's wire encoder."""
    words = []
    for element in elements:
        if element[0] == "wire":
            words.append("{wire %s %d %d %d %d}" % element[1:6])
        elif element[0] == "via":
            words.append("{via %s %s %d %d}" % (element[1], via_bottom(element[1], layout, lefs), element[2], element[3]))
        else:
            words.append("{rect %s %d %d %d %d}" % element[1:])
    return " ".join(words)


def trim_command(arguments):
    """Write the kept wiring of every net that loses a pin, and the stubs taken off, pin by pin."""
    lefs = read_lefs(arguments.lef)
    start = read_def(arguments.start)
    edited = read_def(arguments.edited)
    lines = ["# Kept wiring of the nets that lose pins, written by scripts/route_shapes.py trim", "set trimmed_wiring {}"]
    report = []
    for name in sorted(start["nets"]):
        if name not in edited["nets"]:
            continue
        before = set(start["nets"][name]["pins"])
        after = set(edited["nets"][name]["pins"])
        drop = sorted(before - after)
        if not drop:
            continue
        keep = sorted(before & after)
        print(f"route_shapes: trim {name}, {len(drop)} of {len(before)} pins leave")
        kept, removed, left = trim(net_elements(start, name), keep, drop, start, lefs)
        for pin in drop:
            if left[pin]:
                fail(f"net {name} keeps {len(left[pin])} shapes on leaving pin {pin[0]}/{pin[1]}")
            layers = sorted({layer for element in removed[pin] for layer in element_layers(element, start, lefs)})
            report.append(f"{name} {pin[0]}/{pin[1]} {len(removed[pin])} {','.join(layers) or '-'}")
            for element in removed[pin]:
                report.append("  " + " ".join(map(str, element)))
        lines.append(f"dict set trimmed_wiring {tcl_word(name)} {{{tcl_wiring(kept, start, lefs)}}}")
    with open(arguments.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print(f"route_shapes: {len(lines) - 2} nets trimmed, stubs in {arguments.report}")


def shape_index(elements):
    """Wires merged by layer and track, and the vias and patches, for a coverage test."""
    tracks = {}
    points = set()
    others = set()
    for element in elements:
        if element[0] == "wire":
            _, layer, x1, y1, x2, y2, _ = element
            if y1 == y2 and x1 != x2:
                tracks.setdefault((layer, "h", y1), []).append((min(x1, x2), max(x1, x2)))
            elif x1 == x2 and y1 != y2:
                tracks.setdefault((layer, "v", x1), []).append((min(y1, y2), max(y1, y2)))
            elif x1 == x2 and y1 == y2:
                points.add((layer, x1, y1))
            else:
                fail(f"a wire runs at an angle: {element}")
        else:
            others.add(element)
    for key, spans in tracks.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        tracks[key] = merged
    return tracks, points, others


def covered(element, index):
    tracks, points, others = index
    if element[0] != "wire":
        return element in others
    _, layer, x1, y1, x2, y2, _ = element

    def within(key, low, high):
        return any(start <= low and high <= end for start, end in tracks.get(key, []))

    if y1 == y2 and x1 != x2:
        return within((layer, "h", y1), min(x1, x2), max(x1, x2))
    if x1 == x2 and y1 != y2:
        return within((layer, "v", x1), min(y1, y2), max(y1, y2))
    return (layer, x1, y1) in points or within((layer, "h", y1), x1, x1) or within((layer, "v", x1), y1, y1)


def differences(first, second):
    """Elements of the first list that the second does not cover, and the other way round."""
    first_index, second_index = shape_index(first), shape_index(second)
    return [element for element in first if not covered(element, second_index)], \
        [element for element in second if not covered(element, first_index)]


def layers_of(elements, layout, lefs):
    return sorted({layer for element in elements for layer in element_layers(element, layout, lefs)},
                  key=lambda layer: (layer[0] != "M", int(re.sub(r"\D", "", layer) or 0)))


def read_stub_list(path):
    """The change plan's stubs: net, leaving pin and the layers of the wiring that goes with it."""
    stubs = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3:
                fail(f"{path} line {number} should read NET INSTANCE/PIN LAYERS")
            stubs[(words[0], words[1])] = words[2]
    return stubs


def compare_command(arguments):
    """Compare a changed layout with its start, shape by shape."""
    lefs = read_lefs(arguments.lef)
    start = read_def(arguments.start)
    end = read_def(arguments.end)
    planned = read_stub_list(arguments.stubs)
    errors = []
    report = []
    changed_layers = set()

    # Nets that the change adds or drops
    dropped_nets = sorted(set(start["nets"]) - set(end["nets"]))
    new_nets = sorted(set(end["nets"]) - set(start["nets"]))
    errors += [f"net {name} of the start is gone" for name in dropped_nets]
    for name in new_nets:
        elements = net_elements(end, name)
        layers = layers_of(elements, end, lefs)
        changed_layers.update(layers)
        report.append(f"new net {name}: {len(elements)} shapes on {','.join(layers) or '-'}")

    # Nets that keep their pins: unchanged, or a moved neighbour
    touched = []
    moved = []
    for name in sorted(set(start["nets"]) & set(end["nets"])):
        if start["nets"][name]["pins"] != end["nets"][name]["pins"]:
            touched.append(name)
            continue
        if start["nets"][name]["routing"] == end["nets"][name]["routing"]:
            continue
        missing, added = differences(net_elements(start, name), net_elements(end, name))
        if missing or added:
            layers = layers_of(missing + added, start, lefs)
            changed_layers.update(layers)
            moved.append(name)
            report.append(f"moved neighbour {name}: {len(missing)} shapes gone and {len(added)} new on {','.join(layers)}")

    # Touched nets: every start shape kept but the stubs of leaving pins, which must be gone
    found = {}
    for name in touched:
        before = set(start["nets"][name]["pins"])
        after = set(end["nets"][name]["pins"])
        drop = sorted(before - after)
        kept, removed, left = trim(net_elements(start, name), sorted(before & after), drop, start, lefs)
        end_index = shape_index(net_elements(end, name))
        lost = [element for element in kept if not covered(element, end_index)]
        if lost:
            errors.append(f"net {name} lost {len(lost)} start shapes outside the listed stubs on "
                          f"{','.join(layers_of(lost, start, lefs))}, first {lost[0]}")
        for pin in drop:
            layers = ",".join(layers_of(removed[pin], start, lefs)) or "-"
            found[(name, f"{pin[0]}/{pin[1]}")] = layers
            stayed = [element for element in removed[pin] if covered(element, end_index)]
            if stayed or left[pin]:
                errors.append(f"net {name}: the stub of {pin[0]}/{pin[1]} is still there ({len(stayed) + len(left[pin])} shapes)")
            changed_layers.update(layers_of(removed[pin], start, lefs))
            report.append(f"stub {name} {pin[0]}/{pin[1]}: {len(removed[pin])} shapes on {layers}")
        _, added = differences(kept, net_elements(end, name))
        layers = layers_of(added, end, lefs)
        changed_layers.update(layers)
        report.append(f"touched net {name}: {len(kept) - len(lost)} of {len(kept)} kept shapes there, "
                      f"{len(added)} new on {','.join(layers) or '-'}, {len(drop)} pins leave, {len(after - before)} join")

    # The stubs against the plan's list
    for key in sorted(set(found) | set(planned)):
        if key not in planned:
            errors.append(f"stub of {key[1]} on net {key[0]} ({found[key]}) is not in the plan's list {arguments.stubs}")
        elif key not in found:
            errors.append(f"the plan lists a stub of {key[1]} on net {key[0]}, but that pin does not leave the net")
        elif planned[key] != found[key]:
            errors.append(f"stub of {key[1]} on net {key[0]} covers {found[key]}, the plan lists {planned[key]}")

    # Sum up
    order = sorted(changed_layers, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer[0] != "M"))
    summary = [f"touched nets {len(touched)}, new nets {len(new_nets)}, moved neighbours {len(moved)} (at most {arguments.max_moved})",
               f"changed layers: {' '.join(order)}"]
    if len(moved) > arguments.max_moved:
        errors.append(f"{len(moved)} neighbours moved, more than {arguments.max_moved}: {' '.join(moved)}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(summary + report + [f"error: {error}" for error in errors]) + "\n")
    for line in summary:
        print(f"route_shapes: {line}")
    for name in moved:
        print(f"route_shapes: {[line for line in report if line.startswith(f'moved neighbour {name}:')][0]}")
    if errors:
        for error in errors[:20]:
            print(f"route_shapes: {error}")
        fail(f"{len(errors)} differences from the plan, see {arguments.report}")
    print(f"route_shapes: PASS  every start shape of the touched nets kept but the plan's stubs, report in {arguments.report}")


def pin_center(instance, pin, layout, lefs):
    boxes = pin_boxes(instance, pin, layout, lefs)
    box = max(boxes, key=lambda box: (box[0] == "M1", (box[3] - box[1]) * (box[4] - box[2])))
    return (box[1] + box[3]) // 2, (box[2] + box[4]) // 2


def anchor_box(elements, points, layout, lefs, layers):
    """Box on the kept wiring nearest to the joining pins, on the lowest layers that have any."""
    best = None
    for element in elements:
        if element[0] != "wire" or element[1] not in layers:
            continue
        _, layer, x1, y1, x2, y2, _ = element
        for x, y in points:
            nearest_x = min(max(x, min(x1, x2)), max(x1, x2))
            nearest_y = min(max(y, min(y1, y2)), max(y1, y2))
            distance = abs(nearest_x - x) + abs(nearest_y - y)
            if best is None or distance < best[0]:
                best = (distance, layer, nearest_x, nearest_y, element)
    if best is None:
        return None
    distance, layer, x, y, element = best
    _, _, x1, y1, x2, y2, _ = element
    half = round(lefs["widths"][layer] * layout["units"] / 2)
    reach = round(2 * lefs["pitches"][layer] * layout["units"])
    if y1 == y2:
        return layer, max(min(x1, x2), x - reach) - half, y - half, min(max(x1, x2), x + reach) + half, y + half, distance
    return layer, x - half, max(min(y1, y2), y - reach) - half, x + half, min(max(y1, y2), y + reach) + half, distance


def hold_command(arguments):
    """Write the scratch routing's nets: branches to route, their anchors and every other wire held in place."""
    lefs = read_lefs(arguments.lef)
    start = read_def(arguments.start)
    edited = read_def(arguments.edited)
    layers = arguments.layers.split(",")
    lines = ["# Scratch routing of the change's branches, written by scripts/route_shapes.py hold"]
    routed = set()
    for name in sorted(edited["nets"]):
        pins = edited["nets"][name]["pins"]
        if name not in start["nets"]:
            routed.add(name)
            lines.append(f"route_net {tcl_word(name)}")
            continue
        joining = sorted(set(pins) - set(start["nets"][name]["pins"]))
        if not joining:
            continue
        routed.add(name)
        elements = net_elements(edited, name)
        points = [pin_center(instance, pin, edited, lefs) for instance, pin in joining]
        anchor = anchor_box(elements, points, edited, lefs, layers) or anchor_box(elements, points, edited, lefs, list(lefs["pitches"]))
        if anchor is None:
            print(f"route_shapes: {name} keeps no wire, so it is routed between all its pins")
            lines.append(f"route_net {tcl_word(name)}")
            continue
        staying = [f"{instance}/{pin}" for instance, pin in pins if (instance, pin) not in joining]
        print(f"route_shapes: branch of {name} from {' '.join(f'{i}/{p}' for i, p in joining)} to {anchor[0]} "
              f"at {anchor[1]} {anchor[2]}, {anchor[5] / edited['units']:.1f} um from the nearest joining pin")
        lines.append(f"route_branch {tcl_word(name)} {{{' '.join(tcl_word(pin) for pin in staying)}}} {{{' '.join(map(str, anchor[:5]))}}}")
    for name in sorted(edited["nets"]):
        if not edited["nets"][name]["routing"]:
            continue
        words = []
        for element in net_elements(edited, name):
            if element[0] == "via":
                words.append("{via %s %d %d}" % element[1:])
            else:
                words.extend("{box %s %d %d %d %d}" % box for box in element_boxes(element, edited, lefs))
        lines.append(f"hold_net {tcl_word(name)} {{{' '.join(words)}}}")
    with open(arguments.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"route_shapes: {len(routed)} nets to route, every net's wiring held")


def split_at_joins(elements, layout, lefs):
    """Cut each wire where another wire ends or a via stands on its track, so that every join is a segment end.

    The extraction builds a net's resistance network from segment ends and vias, so a branch that lands in the middle
    of a kept wire reads as open there. A branch wire that doubles a kept wire makes a loop, which reads as open too,
    so those are dropped before the cut.
    """
    points = {}
    for element in elements:
        if element[0] == "wire":
            points.setdefault(element[1], set()).update({(element[2], element[3]), (element[4], element[5])})
        elif element[0] == "via":
            for layer in via_layers(element[1], layout, lefs):
                points.setdefault(layer, set()).add((element[2], element[3]))
    pieces = []
    cuts = 0
    for element in elements:
        if element[0] != "wire" or (element[2], element[3]) == (element[4], element[5]):
            pieces.append(element)
            continue
        _, layer, x1, y1, x2, y2, taper = element
        if y1 == y2:
            inside = sorted(x for x, y in points.get(layer, ()) if y == y1 and min(x1, x2) < x < max(x1, x2))
            stops = [min(x1, x2)] + inside + [max(x1, x2)]
            pieces += [("wire", layer, a, y1, b, y1, taper) for a, b in zip(stops, stops[1:])]
        else:
            inside = sorted(y for x, y in points.get(layer, ()) if x == x1 and min(y1, y2) < y < max(y1, y2))
            stops = [min(y1, y2)] + inside + [max(y1, y2)]
            pieces += [("wire", layer, x1, a, x1, b, taper) for a, b in zip(stops, stops[1:])]
        cuts += len(inside)
    return pieces, cuts


def splice_command(arguments):
    """Join each routed net's new wiring to what it kept, for the layout to take over."""
    lefs = read_lefs(arguments.lef)
    edited = read_def(arguments.edited)
    routed = read_def(arguments.routed)
    lines = ["# Spliced wiring of the change's nets, written by scripts/route_shapes.py splice", "set spliced_wiring {}"]
    for name in arguments.nets:
        if name not in routed["nets"] or name not in edited["nets"]:
            fail(f"net {name} is missing from the scratch routing")
        kept = net_elements(edited, name)
        branch = net_elements(routed, name)
        if not branch:
            fail(f"the scratch routing left net {name} without new wiring")
        layers = layers_of(branch, routed, lefs)
        length = sum(abs(e[4] - e[2]) + abs(e[5] - e[3]) for e in branch if e[0] == "wire") / routed["units"]
        print(f"route_shapes: splice {name}: {len(kept)} kept shapes and {len(branch)} new on {','.join(layers)}, {length:.1f} um of wire")
        kept_index = shape_index(kept)
        doubled = [element for element in branch if covered(element, kept_index)]
        if doubled:
            print(f"route_shapes: splice {name}: {len(doubled)} new shapes drop, since they lie on kept wiring")
        pieces, cuts = split_at_joins(kept + [element for element in branch if element not in doubled], routed, lefs)
        if cuts:
            print(f"route_shapes: splice {name}: {cuts} wires cut where the branch joins them")
        lines.append(f"dict set spliced_wiring {tcl_word(name)} {{{tcl_wiring(pieces, routed, lefs)}}}")
    with open(arguments.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")


def beside_command(arguments):
    """List the nets that run within one track of a wire that the change added or took off, with the parallel length."""
    lefs = read_lefs(arguments.lef)
    start = read_def(arguments.start)
    end = read_def(arguments.end)
    changed = {name for name in end["nets"] if name not in start["nets"]
               or start["nets"][name]["pins"] != end["nets"][name]["pins"]}
    changed |= {name for name in start["nets"] if name in end["nets"] and start["nets"][name]["routing"] != end["nets"][name]["routing"]}
    edges = []
    for name in sorted(changed):
        gone, new = differences(net_elements(start, name) if name in start["nets"] else [], net_elements(end, name))
        edges += [(name, "added", element) for element in new if element[0] == "wire"]
        edges += [(name, "removed", element) for element in gone if element[0] == "wire"]
    tracks = {}
    for name in end["nets"]:
        if name in changed:
            continue
        for element in net_elements(end, name):
            if element[0] != "wire":
                continue
            _, layer, x1, y1, x2, y2, _ = element
            if y1 == y2 and x1 != x2:
                tracks.setdefault((layer, "h"), {}).setdefault(y1, []).append((min(x1, x2), max(x1, x2), name))
            elif x1 == x2 and y1 != y2:
                tracks.setdefault((layer, "v"), {}).setdefault(x1, []).append((min(y1, y2), max(y1, y2), name))
    totals = {}
    for name, kind, element in edges:
        _, layer, x1, y1, x2, y2, _ = element
        if y1 == y2 and x1 != x2:
            key, place, low, high = (layer, "h"), y1, min(x1, x2), max(x1, x2)
        elif x1 == x2 and y1 != y2:
            key, place, low, high = (layer, "v"), x1, min(y1, y2), max(y1, y2)
        else:
            continue
        pitch = round(lefs["pitches"][layer] * start["units"])
        for other_place, spans in tracks.get(key, {}).items():
            if other_place == place or abs(other_place - place) > pitch:
                continue
            for other_low, other_high, other in spans:
                overlap = min(high, other_high) - max(low, other_low)
                if overlap > 0:
                    entry = totals.setdefault((other, layer), {"added": 0, "removed": 0, "by": set()})
                    entry[kind] += overlap
                    entry["by"].add(name)
    rows = sorted(totals.items(), key=lambda item: -(item[1]["added"] + item[1]["removed"]))
    units = start["units"]
    lines = [f"{'net':<28} {'layer':<5} {'added um':>9} {'removed um':>10}  beside"]
    for (other, layer), entry in rows:
        lines.append(f"{other:<28} {layer:<5} {entry['added'] / units:9.2f} {entry['removed'] / units:10.2f}  {' '.join(sorted(entry['by']))}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"route_shapes: {len(rows)} net and layer pairs within one track of {len(edges)} added or removed wires, list in {arguments.report}")
    for line in lines[:arguments.top + 1]:
        print(f"route_shapes: {line}")


COMMANDS = {
    "trim": (trim_command, ["start", "edited", "lef+", "tcl", "report"]),
    "compare": (compare_command, ["start", "end", "lef+", "stubs", "max-moved:int", "report"]),
    "beside": (beside_command, ["start", "end", "lef+", "report", "top:int=15"]),
    "hold": (hold_command, ["start", "edited", "lef+", "layers", "tcl"]),
    "splice": (splice_command, ["edited", "routed", "lef+", "nets+", "tcl"]),
}


def main():
    import argparse
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, (_, options) in COMMANDS.items():
        command = commands.add_parser(name)
        for option in options:
            option, _, default = option.partition("=")
            option, _, kind = option.partition(":")
            settings = {"type": int} if kind == "int" else {}
            if option.endswith("+"):
                option, settings["nargs"] = option[:-1], "+"
            if default:
                settings["default"] = int(default)
            else:
                settings["required"] = True
            command.add_argument("--" + option, **settings)
    arguments = parser.parse_args()
    COMMANDS[arguments.command][0](arguments)


if __name__ == "__main__":
    main()
