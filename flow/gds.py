import os
import sys

import pya

# LAYERS AND VIEWS
# The kit's layer map, the LEFs named here rather than the relative path that
# the technology file holds, and the cells' own layouts in place of their LEF
# views. A macro without a layout keeps its LEF view.
technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.macro_layout_files = os.environ["CELL_GDS"].split()
config.macro_resolution_mode = 0

# MERGE
layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {len(top)}")

from_lef = sorted({layout.cell(index).name for index in top[0].each_child_cell()
                   if layout.cell(index).name.startswith("fakeram") or layout.cell(index).is_empty()})
layout.write(os.environ["GDS_FILE"])
print(f"gds: {top[0].name}, {layout.cells()} cells, written to {os.environ['GDS_FILE']}")
print(f"gds: from LEF views alone: {' '.join(from_lef) if from_lef else 'none'}")
