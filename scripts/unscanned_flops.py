#!/usr/bin/env python3
"""Count a netlist's functional flops and those outside the scan chains."""

import re
import sys

# A spare flop whose clock is still on its tie is free and counts apart
netlist = sys.argv[1]
with open(netlist) as handle:
    text = handle.read()
scan = 0
outside = []
free_spares = 0
for cell, name, body in re.findall(r"^\s*(\S+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    if not re.match(r"(SDF|DFF|DHL|DLL)", cell):
        continue
    name = name.lstrip("\\")
    clock = re.search(r"\.CLK\(([^)]*)\)", body)
    if cell.startswith("SDF"):
        scan += 1
    elif re.match(r"spare_\d+_flop_\d+$", name) and clock and "_tie_" in clock.group(1):
        free_spares += 1
    else:
        outside.append((name, cell))
if scan == 0:
    raise SystemExit(f"unscanned: no scan flop in {netlist}")
print(f"unscanned: {netlist}: {scan + len(outside)} functional flops, {len(outside)} outside the scan chains, {free_spares} free spare flops apart")
for name, cell in outside:
    print(f"unscanned: {name} ({cell})")
