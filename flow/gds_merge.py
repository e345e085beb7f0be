# ============================================================================
# gds_merge.py   sector GDS from the final DEF and the kit's layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------ reader
# The LEF files are named with their full paths. Found relative to the
# DEF's folder instead, they would be missed with only a warning, and the
# GDS would lose the vias of the technology LEF.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = args.lef
config.map_file = args.map
config.produce_pins = True
config.produce_labels = True

# Cells and macros come from the kit's GDS, never from LEF geometry.
cell_layouts = []
for path in args.gds:
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(args.def_file, options)

# ------------------------------------------------------------------ checks
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("gds_merge: expected one top cell, found %d" % len(tops))
top = tops[0]

empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty())
if empty:
    sys.exit("gds_merge: %d cells have no layout, such as %s" % (len(empty), ", ".join(empty[:5])))

vias = [layout.cell(index).name for index in top.each_child_cell()
        if layout.cell(index).name.upper().startswith("VIA")]
if not vias:
    sys.exit("gds_merge: the layout holds no via cells")

# Pins of the signal ports: shapes on each metal's pin datatype (2) and
# their labels (25).
pin_shapes = 0
labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for shape in top.shapes(layer_index).each():
        if info.datatype == 2 and not shape.is_text():
            pin_shapes += 1
        if info.datatype == 25 and shape.is_text():
            labels += 1
if pin_shapes == 0 or labels == 0:
    sys.exit("gds_merge: %d pin shapes and %d pin labels in the top cell" % (pin_shapes, labels))

print("gds_merge: top %s, %d child cells, %d via cells, %d pin shapes, %d labels"
      % (top.name, top.child_cells(), len(vias), pin_shapes, labels))

# No time stamps, so that the same DEF always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print("gds_merge: wrote %s" % args.out)
