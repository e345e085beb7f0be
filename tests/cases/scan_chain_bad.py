#!/usr/bin/env python3
# ============================================================================
# scan_chain_bad.py   two broken-chain copies of the sector netlist
# ============================================================================

import re
import sys

source, enable_copy, cut_copy = sys.argv[1:4]
with open(source) as handle:
    netlist = handle.read()

# The first flop of a chain takes the port bit on its scan input, directly
# or through port buffers and hold delay cells.
def first_flop(chain):
    net = f"scan_in[{chain}]"
    for _ in range(8):
        pattern = re.compile(r"(\n\s*sg13g2_sdf\w+\s+(\\\S+ |\w+)\s*\((?:[^;]*?))\.SCD\(%s\)([^;]*;)"
                             % re.escape(net))
        match = pattern.search(netlist)
        if match:
            return match
        buffer = re.search(r"sg13g2_(?:buf|dlygate|dlyb)\w*\s+\S+\s*\(\s*\.A\(%s\),\s*\.X\(([^)]*)\)"
                           % re.escape(net), netlist)
        if not buffer:
            break
        net = buffer.group(1)
    sys.exit(f"no flop takes scan_in[{chain}] on its scan input")


# Chain 1: the first flop's scan enable is tied low, so it never shifts.
match = first_flop(1)
cell = match.group(0)
broken = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", cell)
with open(enable_copy, "w") as handle:
    handle.write(netlist.replace(cell, broken, 1))
print(f"chain 1: scan enable of {match.group(2).strip()} tied low in {enable_copy}")

# Chain 3: the first flop's scan input is tied low, so the chain is cut.
match = first_flop(3)
cell = match.group(0)
with open(cut_copy, "w") as handle:
    handle.write(netlist.replace(cell, re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell), 1))
print(f"chain 3: scan input of {match.group(2).strip()} tied low in {cut_copy}")
