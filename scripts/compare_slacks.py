#!/usr/bin/env python3
"""Compare endpoint slacks of a metal-only change with its start"""

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram|trr_slice)")


def fail(message):
    print(f"slacks: FAIL  {message}")
    sys.exit(1)


def read_nets(path):
    """Give each routed net's DEF text, so that changed wiring shows as changed text"""
    text = open(path).read()
    if "\nNETS" not in text or "END NETS" not in text:
        fail(f"{path} has no NETS section")
    section = text[text.index("\nNETS"):text.index("END NETS")]
    return {block.split()[0].replace("\\", ""): block for block in section.split("\n    - ")[1:]}


def read_netlist(path):
    """Map each net to its driving cell and each cell to its pins"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body):
            net = net.strip()
            if net.startswith("{"):
                # A bus is listed from its top bit down
                bits = [bit.strip().replace("\\", "") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.replace("\\", "")
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    if not cells:
        fail(f"no cells read from {path}")
    return cells, drivers


def cone(start_net, cells, drivers, through_sequential):
    """Collect the nets behind a net, back to registers, macros and ports"""
    seen = set()
    stack = [start_net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, pins = cells[driver]
        if SEQUENTIAL.match(master) and not through_sequential(master):
            continue
        stack.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
    return seen


def pin_net(pin, cells):
    """Give the net on INSTANCE/PIN, or a port's own net"""
    if "/" not in pin:
        return pin
    instance, name = pin.rsplit("/", 1)
    if instance not in cells:
        return None
    return cells[instance][1].get(name)


def read_slacks(path, kinds):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] not in kinds:
            continue
        if len(fields) < 7:
            fail(f"unreadable slack line in {path}: {line.strip()}")
        slacks[(fields[2], fields[5])] = (float(fields[4]) * 1000, fields[6])
    if not slacks:
        fail(f"no {'/'.join(kinds)} slacks in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--netlist", required=True, help="the changed netlist")
    parser.add_argument("--setup", nargs=2, metavar=("OLD", "NEW"), required=True, help="sign-off timing tables at SS")
    parser.add_argument("--hold", nargs=2, metavar=("OLD", "NEW"), required=True, help="sign-off timing tables at FF")
    parser.add_argument("--bound", type=float, default=2.0, help="ps")
    parser.add_argument("--report")
    parser.add_argument("--pending", help="the project's list of open items")
    parser.add_argument("--key", help="this check's key in that list")
    options = parser.parse_args()

    # Find the nets whose wiring changed
    old_nets = read_nets(options.old_def)
    new_nets = read_nets(options.new_def)
    rerouted = {name for name, text in new_nets.items() if old_nets.get(name) != text}
    print(f"slacks: {len(rerouted)} nets rerouted or new between {options.old_def} and {options.new_def}")
    cells, drivers = read_netlist(options.netlist)

    # Tell whether an endpoint's data cone or either clock path meets a rerouted net
    def clock_cone(pin):
        instance = pin.rsplit("/", 1)[0] if "/" in pin else None
        if instance not in cells:
            return set()
        net = cells[instance][1].get("CLK")
        return cone(net, cells, drivers, lambda master: master.startswith("ICG")) if net else set()

    def touched(endpoint, startpoint):
        net = pin_net(endpoint, cells)
        nets = cone(net, cells, drivers, lambda master: False) if net else set()
        nets |= clock_cone(endpoint) | clock_cone(startpoint)
        return bool(nets & rerouted)

    # Compare every endpoint at both corners
    lines = []
    failures = 0
    for label, (old_path, new_path), kinds in (("setup SS", options.setup, ("setup", "output setup")),
                                               ("hold FF", options.hold, ("hold", "output hold"))):
        old = read_slacks(old_path, kinds)
        new = read_slacks(new_path, kinds)
        missing = sorted(set(old) - set(new))
        if missing:
            fail(f"{label}: {len(missing)} endpoints of the start are not timed after the change, first {missing[0][1]}")
        worst_clean = (0.0, "")
        through = []
        for key, (slack, start) in sorted(new.items()):
            if key not in old:
                through.append((key[1], None, slack, start))
                continue
            shift = slack - old[key][0]
            if touched(key[1], start) or touched(key[1], old[key][1]):
                through.append((key[1], old[key][0], slack, start))
            elif abs(shift) > abs(worst_clean[0]):
                worst_clean = (shift, key[1])
            if abs(shift) > options.bound and not touched(key[1], start) and not touched(key[1], old[key][1]):
                failures += 1
                lines.append(f"{label}: FAIL {key[1]} moved {shift:+.1f} ps ({old[key][0]:.1f} to {slack:.1f}) "
                             f"through no rerouted net")
        old_worst = min(value[0] for value in old.values())
        new_worst = min(value[0] for value in new.values())
        lines.append(f"{label}: worst {old_worst:.1f} -> {new_worst:.1f} ps; {len(new) - len(through)} endpoints "
                     f"through no rerouted net, largest shift {worst_clean[0]:+.1f} ps ({worst_clean[1] or 'none'})")
        lines.append(f"{label}: {len(through)} endpoints through rerouted or new nets, worst ten after the change:")
        for endpoint, before, after, start in sorted(through, key=lambda item: item[2])[:10]:
            before_text = "new" if before is None else f"{before:.1f}"
            lines.append(f"{label}:   {endpoint} from {start}: {before_text} -> {after:.1f} ps")
    for line in lines:
        print(f"slacks: {line}")
    if options.report:
        with open(options.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    # Let a listed miss stand open, and refuse a listed row under which nothing fails
    listed = None
    if options.pending and options.key:
        for line in open(options.pending):
            if line.split() and line.split()[0] == options.key:
                listed = line.strip()
    if failures and listed:
        print(f"slacks: OPEN  {failures} endpoints through no rerouted net moved more than {options.bound:.0f} ps, "
              f"listed in {options.pending}: {listed}")
        return
    if failures:
        fail(f"{failures} endpoints through no rerouted net moved more than {options.bound:.0f} ps")
    if listed:
        fail(f"{options.key} stands in {options.pending}, but nothing under it fails")
    print(f"slacks: PASS  every endpoint through no rerouted net is within {options.bound:.0f} ps of the start")


if __name__ == "__main__":
    main()
