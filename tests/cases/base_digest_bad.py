#!/usr/bin/env python3
# ============================================================================
# base_digest_bad.py   routed DEF with one filler moved a site
# ============================================================================

import re
import sys

FILLER_PREFIX = "sg13g2_fill_"

if len(sys.argv) != 3:
    sys.exit("usage: base_digest_bad.py DEF COPY")
source, copy_path = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
if not row or not start:
    sys.exit(f"{source} has no ROW with a step or no COMPONENTS section")
site = int(row.group(1))
end = text.index("\nEND COMPONENTS", start.end())

# ------------------------------------------------------- first filler cell
place = re.compile(r"^    - (\S+) (%s\d+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$"
                   % re.escape(FILLER_PREFIX), re.M)
match = place.search(text, start.end(), end)
if not match:
    sys.exit(f"{source} holds no {FILLER_PREFIX}* cell")
name, master, x, y, orient = match.groups()

moved = text[:match.start(3)] + str(int(x) + site) + text[match.end(3):]
with open(copy_path, "w") as handle:
    handle.write(moved)
print(f"{name} {master} moved from ( {x} {y} ) {orient} to ( {int(x) + site} {y} ) {orient}, one site of {site}")
