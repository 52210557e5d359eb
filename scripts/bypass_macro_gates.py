#!/usr/bin/env python3
"""Macro gate bypass"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\?\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def pins_of(body):
    return {name: net.strip() for name, net in PIN.findall(body)}


def main():
    parser = argparse.ArgumentParser(description="Check each SRAM clock gate and take it out of a netlist copy")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--expect", type=int, required=True, help="number of gated macros")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"macro gates: FAIL  cannot read {args.netlist}: {error}")
        return 2

    # Find the gates and the macros
    gates = {}
    macros = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = pins_of(body)
        if cell.startswith("ICG") and "GCLK" in pins:
            gates[pins["GCLK"]] = (name, pins, match)
        elif cell == args.macro:
            macros.append((name, pins, match))

    # Check that each macro's clock comes from a gate enabled by its own ce_in and opened by scan_en
    failures = []
    bypassed = []
    for name, pins, match in macros:
        gate = gates.get(pins.get("clk"))
        if gate is None:
            failures.append(f"{name}: clock {pins.get('clk')} comes from no clock gate")
            continue
        gate_name, gate_pins, gate_match = gate
        if gate_pins.get("ENA") != pins.get("ce_in"):
            failures.append(f"{name}: gate {gate_name} is enabled by {gate_pins.get('ENA')}, not by ce_in {pins.get('ce_in')}")
        if gate_pins.get("SE") != "scan_en":
            failures.append(f"{name}: gate {gate_name} has {gate_pins.get('SE')} on its test enable, not scan_en")
        bypassed.append((match, gate_match, gate_pins["CLK"]))
    if len(macros) != args.expect:
        failures.append(f"found {len(macros)} {args.macro} instances, expected {args.expect}")
    for failure in failures:
        print(f"macro gates: FAIL  {failure}")
    if failures:
        return 1

    # Clock each macro from its gate's input and drop the gate
    edits = []
    for macro_match, gate_match, clock in bypassed:
        body = macro_match.group(0)
        edits.append((macro_match.start(), macro_match.end(), re.sub(r"\.clk\([^()]*\)", f".clk({clock})", body)))
        edits.append((gate_match.start(), gate_match.end(), ""))
    for start, end, replacement in sorted(set(edits), reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.out, "w") as file:
        file.write(text)
    print(f"macro gates: {len(bypassed)} macros clocked by a gate on their own ce_in with scan_en on its test enable, "
          f"bypassed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
