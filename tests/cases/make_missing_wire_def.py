#!/usr/bin/env python3
"""Missing wire DEF"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with one wire of one net taken away.")
    parser.add_argument("--def", dest="path", required=True, help="DEF to copy")
    parser.add_argument("--net", required=True, help="net that loses its first plain wire")
    parser.add_argument("--out", required=True, help="copy to write")
    args = parser.parse_args()

    # find the net and its first wire between two points
    print(f"missing wire: reading {args.path}", flush=True)
    with open(args.path) as file:
        lines = file.readlines()
    head = re.compile(r"^\s*-\s+" + re.escape(args.net) + r"\s")
    wire = re.compile(r"^\s*NEW\s+M\d+\s+(TAPER\s+)?\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*;?\s*$")
    inside = False
    for index, line in enumerate(lines):
        if head.match(line):
            inside = True
        elif inside and wire.match(line):
            taken = line.strip()
            lines[index] = ";\n" if line.rstrip().endswith(";") else ""
            break
        elif inside and line.rstrip().endswith(";"):
            print(f"missing wire: ERROR  net {args.net} has no plain wire after its first path")
            sys.exit(2)
    else:
        print(f"missing wire: ERROR  no net {args.net} in {args.path}")
        sys.exit(2)

    # write the copy
    with open(args.out, "w") as file:
        file.writelines(lines)
    print(f"missing wire: took '{taken}' off {args.net}, copy in {args.out}")


if __name__ == "__main__":
    main()
