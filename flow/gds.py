import os
import re
import sys

import klayout.db as db

top_name = os.environ["TOP"]
def_file = os.environ["DEF"]
output = os.environ["GDS"]
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
map_file = os.environ["LAYER_MAP"]

# The kit's sram layouts hold bit-cell placeholders that are empty on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# layout of the design, with each cell's LEF view in place of its layout for now
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.dbu = 0.001
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# The cells' LEF views give way to their layouts. Vias and the DEF's fill stay.
library_cells = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_files:
    layout.read(path, merge)

# cells that nothing in the design uses
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty() and not allowed_empty.match(cell.name))
if empty:
    sys.exit("gds: cells without a layout: " + " ".join(empty[:20]))

layout.write(output)
print(f"gds: {top_name} written to {output}, {len(used)} cells below it")
