#!/usr/bin/env python3
# ============================================================================
# layer_diff_bad.py   sector GDS copies: a Metal2 box, a moved cell
# ============================================================================

import sys

import klayout.db as db

METAL2 = (10, 0)
BASE_LAYERS = ((1, 0), (5, 0))
SITE_DBU = 480
SKIPPED = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")

if len(sys.argv) != 4:
    sys.exit("usage: layer_diff_bad.py GDS METAL_COPY MOVED_COPY")
source, metal_copy, moved_copy = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False

# --------------------------------------------------------- Metal2 shape
# A 1 x 2 um box south-west of the rows, where no cell lies
box = db.Box(2000, 2000, 3000, 4000)
top.shapes(layout.layer(*METAL2)).insert(box)
layout.write(metal_copy, options)
print(f"{metal_copy}: Metal2 box {box} added to {top.name}")

# ---------------------------------------------------------- moved cell
# The first standard cell of the top with Activ and GatPoly, one site east
base = [layout.find_layer(*layer) for layer in BASE_LAYERS]
if None in base:
    sys.exit(f"{source} has no Activ or GatPoly layer")
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("sg13g2_") or cell.name.startswith(SKIPPED):
        continue
    if all(not cell.bbox(index).empty() for index in base):
        break
else:
    sys.exit(f"{source} places no standard cell with Activ and GatPoly")
before = instance.trans
instance.transform(db.Trans(SITE_DBU, 0))
layout.write(moved_copy, options)
print(f"{moved_copy}: {cell.name} at {before} moved to {instance.trans}, and the Metal2 box")
