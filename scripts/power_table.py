#!/usr/bin/env python3
# Power by unit

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO = "fakeram_256x64"

# Units by instance name, first match wins
# Clock buffers and clock gates count as clock tree whatever unit they sit in, and the spare groups as spares even
# where a metal change has wired one of their cells into the function.
UNITS = [
    ("clock tree", r"^clkbuf_|^clkload|^clknet"),
    ("spare cells", r"^spare_\d+_"),
    ("parameter buffer macros", r"^u_param_buffer\..*\.u_macro$"),
    ("parameter buffer", r"^u_param_buffer\.|^free_"),
    ("pointer cache macros", r"^u_ptr_cache\..*\.u_macro$"),
    ("pointer cache", r"^u_ptr_cache\."),
    ("list readers", r"^g_list\[|^lookup_|^u_creq_port\."),
    ("merge", r"^u_merge\.|^g_tile\[|^tile_|^u_desc_port\."),
    ("vertex fetch", r"^u_vertex_fetch\.|^u_vreq_port\."),
    ("walker", r"^u_walker\."),
    ("AXI read", r"^u_axi_read\."),
    ("return bus", r"^u_return_bus\.|^ret_"),
    ("pass-through", r"^u_passthru\."),
    ("APB registers", r"^u_apb_regs\."),
    ("clock-domain crossing", r"^u_cdc\."),
    ("reset synchronizers", r"^u_clk_reset_sync\.|^u_apb_reset_sync\.|^slice_rst_stage"),
    ("slice u_slice0", r"^u_slice0$"),
    ("slice u_slice1", r"^u_slice1$"),
    ("slice u_slice2", r"^u_slice2$"),
    ("slice u_slice3", r"^u_slice3$"),
]
APB_SIDE = ("APB registers", "clock-domain crossing", "reset synchronizers")

# Parts of "other", for reading only
OTHER_PARTS = [
    ("buffers of the layout", r"^(rebuffer|load_slew|input|output|hold|si_hold|si_drive|split|wire)\d+"),
    ("logic outside any unit", r"^_\d+_|^eco_\d+|^remap\d+"),
    ("fill and taps", r"^(FILLER|PHY_|TAP_)"),
]


class ReadError(Exception):
    pass


def load_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise ReadError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReadError(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReadError(f"{path} lacks the figures {', '.join(missing)}")
    return report


def load_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise ReadError(f"missing {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ReadError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ReadError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read the figures of {fields[0]}")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise ReadError(f"{path} holds no instance")
    return rows


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def block_reports(folder, report, override):
    # Find the reports of the hardened blocks that the run read, by the digests it recorded
    found = {}
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith("/report.json"):
            continue
        if override:
            place = Path(override)
            if not place.is_file():
                raise ReadError(f"missing {place}")
        else:
            places = [Path(name), folder.parent / Path(name).parent.name / "report.json"]
            place = next((place for place in places if place.is_file() and sha256(place) == digest), None)
            if place is None:
                raise ReadError(f"the run read {name}, which is not found with the same contents "
                                f"(give it with --block-report)")
        try:
            block = json.loads(place.read_text())
            found[block["top"]] = (place, float(block["figures"]["power_mw"]))
        except (ValueError, KeyError, TypeError) as error:
            raise ReadError(f"cannot read the block's power from {place}: {error}")
    return found


def tabulate(folder, macro_mw, override):
    report = load_report(folder)
    rows = load_instances(folder)
    figures = report["figures"]
    blocks = block_reports(folder, report, override)

    # Sum the instances by unit
    units = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name, _ in UNITS}
    units["other"] = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    parts = {name: 0.0 for name, _ in OTHER_PARTS}
    parts["the rest"] = 0.0
    macros = 0
    for instance, cell, internal, switching, leakage, total in rows:
        unit = next((name for name, pattern in UNITS if re.search(pattern, instance)), None)
        if unit is None and cell.startswith("ICG"):
            unit = "clock tree"
        if unit is None:
            unit = "other"
            part = next((name for name, pattern in OTHER_PARTS if re.search(pattern, instance)), "the rest")
            parts[part] += total * 1e3
        entry = units[unit]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[5] += total * 1e3
        if cell == MACRO:
            macros += 1
            entry[4] += macro_mw
        elif cell in blocks:
            entry[4] += blocks[cell][1]

    # Decide whether the instance figures already hold the additions
    cells_mw = sum(entry[5] for entry in units.values())
    added_mw = sum(entry[4] for entry in units.values())
    block_mw = sum(blocks[cell][1] for _, cell, *_ in rows if cell in blocks)
    residual = figures["power_mw"] - cells_mw
    tolerance = max(0.05, 0.002 * figures["power_mw"])
    if abs(residual - added_mw) <= tolerance:
        held = False
    elif abs(residual - block_mw) <= tolerance:
        held = True
        for entry in units.values():
            entry[4] = 0.0
        for instance, cell, *_ in rows:
            if cell in blocks:
                unit = next(name for name, pattern in UNITS if re.search(pattern, instance))
                units[unit][4] += blocks[cell][1]
    else:
        raise ReadError(f"{folder}: power_mw {figures['power_mw']:.3f} mW is neither the instances' "
                        f"{cells_mw:.3f} mW plus {added_mw:.3f} mW of macros and blocks, nor plus the blocks' "
                        f"{block_mw:.3f} mW alone")
    for entry in units.values():
        entry[5] += entry[4]
    return report, units, parts, macros, blocks, held


def print_table(folder, macro_mw, override):
    report, units, parts, macros, blocks, held = tabulate(folder, macro_mw, override)
    figures = report["figures"]
    power = figures["power_mw"]
    print(f"power: {folder} ({report.get('name')}, top {report.get('top')}, verdict {report.get('verdict')})")
    print()
    print(f"  {'figure':28s} {'mW':>10s}")
    for name in FIGURES:
        value = figures[name]
        print(f"  {name:28s} {value:10.3f}" + ("  (ns)" if name == "workload_ns" else ""))
    leakage_share = 100 * figures["leakage_power_mw"] / power
    print(f"  {'leakage share':28s} {leakage_share:9.2f}%")
    print()
    if held:
        print(f"  The instance figures already hold the {macro_mw} mW of each {MACRO}.")
    else:
        print(f"  The instance figures hold Liberty's power alone, so {macro_mw} mW is added to each of the "
              f"{macros} {MACRO} instances here.")
    for cell, (place, value) in blocks.items():
        print(f"  Each {cell} instance counts with {value:.3f} mW, the power_mw of {place}.")
    print()
    print(f"  {'unit':28s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'added':>9s} "
          f"{'total':>9s} {'share':>7s}")
    shown = [name for name, _ in UNITS if units[name][0]] + ["other"]
    for name in shown:
        count, internal, switching, leakage, added, total = units[name]
        print(f"  {name:28s} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {added:9.3f} "
              f"{total:9.3f} {100 * total / power:6.1f}%")
        if name == "other":
            for part, value in parts.items():
                print(f"    {part:26s} {'':6s} {'':9s} {'':9s} {'':9s} {'':9s} {value:9.3f}")
    apb = sum(units[name][5] for name in APB_SIDE)
    if any(units[name][0] for name in APB_SIDE):
        print(f"  {'APB side (the three above)':28s} {'':6s} {'':9s} {'':9s} {'':9s} {'':9s} {apb:9.3f} "
              f"{100 * apb / power:6.1f}%")
    total = sum(units[name][5] for name in shown)
    print()
    print(f"  sum of units {total:.3f} mW, power_mw {power:.3f} mW, difference {total - power:+.3f} mW")
    print()


def own_check(folder, macro_mw, override, bound):
    report, units, _, macros, _, held = tabulate(folder, macro_mw, override)
    own = sum(entry[5] for name, entry in units.items() if not name.startswith("slice "))
    slices = sum(entry[0] for name, entry in units.items() if name.startswith("slice "))
    source = "held in the instance figures" if held else f"{macro_mw} mW added for each"
    print(f"own power: {folder}, {macros} {MACRO} of the top ({source}), {slices} slices left out")
    verdict = "PASS" if own <= bound else "FAIL"
    print(f"own power: {verdict}  {own:.2f} mW outside u_slice0 to u_slice3, bound {bound} mW")
    return 0 if own <= bound else 1


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, from its report and instances")
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders")
    parser.add_argument("--macro-mw", type=float, default=2.5, help=f"power added to each {MACRO} (mW)")
    parser.add_argument("--block-report", help="report.json of the hardened slice, where the run's own is not found")
    parser.add_argument("--own", type=float, metavar="BOUND_MW",
                        help="check the top's power outside its slices against this bound instead")
    arguments = parser.parse_args()

    status = 0
    for folder in arguments.folders:
        try:
            if arguments.own is None:
                print_table(folder, arguments.macro_mw, arguments.block_report)
            else:
                status = max(status, own_check(folder, arguments.macro_mw, arguments.block_report, arguments.own))
        except ReadError as error:
            print(f"power: ERROR  {error}", file=sys.stderr)
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
