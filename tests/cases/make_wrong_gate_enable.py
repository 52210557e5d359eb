#!/usr/bin/env python3
"""Wrong macro gate enable"""

import argparse
import re

parser = argparse.ArgumentParser(description="Copy a netlist with its first SRAM gate enabled by the macro's write enable")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
text = open(args.netlist).read()

# Take the first macro's clock and write enable nets
macro = re.search(r"fakeram_256x64 \S+\s*\((.*?)\);", text, re.S).group(1)
clock = re.search(r"\.clk\(([^()]*)\)", macro).group(1)
write = re.search(r"\.we_in\(([^()]*)\)", macro).group(1)

# Enable that macro's gate by the write enable
gate = re.search(r"ICG\S+ \S+\s*\((?:(?!\);).)*\.GCLK\(" + re.escape(clock) + r"\)(?:(?!\);).)*\);", text, re.S)
changed = re.sub(r"\.ENA\([^()]*\)", f".ENA({write})", gate.group(0))
open(args.out, "w").write(text[:gate.start()] + changed + text[gate.end():])
print(f"wrong enable: the gate on {clock} now takes {write.strip()}")
