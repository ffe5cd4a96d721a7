# GDS merge of the routed layout

import os
import sys

import pya

# Inputs from the command line: def_file, tech_file, lef_files, gds_files, macro_lefs, out_file, top
for name in ("def_file", "tech_file", "lef_files", "gds_files", "macro_lefs", "out_file", "top"):
    if name not in globals():
        print(f"gds: {name} not given")
        sys.exit(1)
lefs = lef_files.split()
cell_gds = gds_files.split()
for path in [def_file, tech_file] + lefs + cell_gds:
    if not os.path.exists(path):
        print(f"gds: no file {path}")
        sys.exit(1)

# Layer map and reader settings of the platform, with every LEF named by its full path,
# because the technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False

# Read the layout with every cell left empty, then fill the cells from their GDS. The
# kit's memories have no layout, only LEF views, so they stay empty cells: black boxes,
# which the sign-off reads as their LEF pins. Their rows and columns are not drawn here,
# and drawing the LEF pins alone would make the abstract's 24 nm pin squares and their
# spacing to its own supply stripes look like the top's metal.
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
for path in cell_gds:
    layout.read(path)
    print(f"gds: cells from {path}")
black_boxes = set()
for path in macro_lefs.split():
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                black_boxes.add(words[1])
for name in sorted(black_boxes):
    if layout.has_cell(name):
        cell = layout.cell(name)
        cell.ghost_cell = False
        print(f"gds: {name} kept as an empty cell, a black box")

# Drop the library cells that the layout does not use
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"gds: expected the one top cell {top}, found {tops}")
    sys.exit(1)
empty = [cell.name for cell in layout.each_cell()
         if (cell.is_empty() or cell.is_ghost_cell()) and cell.name != top and cell.name not in black_boxes]
if empty:
    print(f"gds: cells without shapes: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)
# Write without the time of day, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds: wrote {out_file}, {layout.cells()} cells, dbu {layout.dbu}")
