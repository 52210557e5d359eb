#!/usr/bin/env python3
"""Moved cell GDS"""

import argparse
import os
import re
import sys

import klayout.db as db

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with one standard cell of the top cell moved.")
    parser.add_argument("--gds", default="build/trr_spare/final/trr.gds", help="GDS to copy (default %(default)s)")
    parser.add_argument("--top", default="trr", help="top cell (default %(default)s)")
    parser.add_argument("--out", default="build/mask_list/trr_moved_cell.gds", help="copy to write (default %(default)s)")
    parser.add_argument("--dx", type=float, default=0.054, help="move in x, um (default one placement site, %(default)s)")
    args = parser.parse_args()

    # read the layout
    print(f"moved cell: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        print(f"moved cell: ERROR  no cell {args.top} in {args.gds}")
        sys.exit(2)
    top = layout.cell(args.top)

    # pick the logic cell nearest the middle of the top cell
    middle = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        if not STANDARD_CELL.search(instance.cell.name) or PHYSICAL_ONLY.match(instance.cell.name):
            continue
        distance = instance.bbox().center().distance(middle)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        print(f"moved cell: ERROR  no logic cell placed in {args.top}")
        sys.exit(2)
    instance = chosen[1]

    # move it by the given distance
    before = instance.trans.disp
    name = instance.property(1)
    instance.transform(db.Trans(db.Vector(round(args.dx / layout.dbu), 0)))
    print(f"moved cell: {name or 'unnamed'} ({instance.cell.name}) moved from "
          f"{before.x * layout.dbu:.3f},{before.y * layout.dbu:.3f} to "
          f"{instance.trans.disp.x * layout.dbu:.3f},{instance.trans.disp.y * layout.dbu:.3f} um", flush=True)

    # write the copy
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"moved cell: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
