#!/usr/bin/env python3
# ============================================================================
# topmetal2_bad.py   writes TopMetal2 lines that break TM2.bR once
# ============================================================================

import sys

import klayout.db as kdb

# x0, y0, x1, y1 in um
LINES = [
    # 10 um strap with a 3 um line 4 um beside it over 100 um: breaks the rule
    (0.0, 0.0, 10.0, 100.0),
    (14.0, 0.0, 17.0, 100.0),
    # 10 um strap with a 3 um line 4 um beside it over 40 um only
    (50.0, 0.0, 60.0, 100.0),
    (64.0, 0.0, 67.0, 40.0),
    # two 3 um lines 3 um apart over 100 um, neither wide
    (100.0, 0.0, 103.0, 100.0),
    (106.0, 0.0, 109.0, 100.0),
]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
layer = layout.layer(134, 0)
for x0, y0, x1, y1 in LINES:
    top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
layout.write(sys.argv[1])
