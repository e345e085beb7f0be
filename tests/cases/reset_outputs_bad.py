#!/usr/bin/env python3
# ============================================================================
# reset_outputs_bad.py   top netlist with trig_valid cut from its driver
# ============================================================================

import re
import sys

source, copy = sys.argv[1:3]
with open(source) as handle:
    netlist = handle.read()

# The cell output or assignment that drives the port is moved to a net of
# its own, which leaves trig_valid undriven.
driver = re.compile(r"\.(X|Q|Y)\(\s*trig_valid\s*\)")
assignment = re.compile(r"assign\s+trig_valid\s*=")
found = len(driver.findall(netlist)) + len(assignment.findall(netlist))
if found != 1:
    sys.exit(f"{found} drivers of trig_valid, 1 expected")
netlist = driver.sub(r".\1(trig_valid_cut)", netlist)
netlist = assignment.sub("assign trig_valid_cut =", netlist)
netlist = re.sub(r"(\n\s*output\s+trig_valid\s*;)", r"\1\n  wire trig_valid_cut;", netlist, count=1)
with open(copy, "w") as handle:
    handle.write(netlist)
print(f"trig_valid cut from its driver in {copy}")
