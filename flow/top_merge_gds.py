# ============================================================================
# top_merge_gds.py   top GDS with the sector's own layout
# ============================================================================
#
# klayout -zz -r flow/top_merge_gds.py -rd def_file=DEF -rd gds_file=OUT
#     -rd lef_files="LEF ..." -rd cell_gds="GDS ..." -rd sector_gds=GDS
#     -rd layer_map=MAP

import sys

import pya

# ------------------------------------------------------------------ reader
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = lef_files.split()
config.map_file = layer_map

# Every cell and macro, the sectors too, comes from its own GDS, never from
# LEF geometry, so the sector's abstract is replaced by its layout.
macro_layouts = []
for path in cell_gds.split() + [sector_gds]:
    macro_layout = pya.Layout()
    macro_layout.read(path)
    macro_layouts.append(macro_layout)
config.macro_resolution_mode = 2
config.macro_layouts = macro_layouts

layout = pya.Layout()
layout.read(def_file, options)

# ------------------------------------------------------------------- check
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("top_merge_gds: expected one top cell, found %d" % len(tops))
top = tops[0]

sector = layout.cell("mtp_sector")
if sector is None or sector.is_empty():
    sys.exit("top_merge_gds: the sector's layout is missing")

empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty():
        empty.append(child.name)
if empty:
    sys.exit("top_merge_gds: %d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

print("top_merge_gds: top %s, %d child cells, sector with %d cells below it"
      % (top.name, top.child_cells(), sector.child_cells()))

# No time stamps, so that the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("top_merge_gds: wrote %s" % gds_file)
