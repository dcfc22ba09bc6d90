# GDS merge of the routed block

import os
import re
import sys

import klayout.db as db

lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
cell_files = os.environ["CELL_GDS"].split()
allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Read the layer map and the LEF and DEF options of the kit's technology file. Its LEF paths count from the DEF's
# folder, so the LEF files are named here by absolute paths; a DEF read without them loses its vias.
technology = db.Technology()
technology.load(os.environ["TECH_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the routed design: wires, vias, pins and the cells' abstracts
layout = db.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.top_cell()
print(f"merge: {top.name} read from {os.environ['FINAL_DEF']}, {layout.cells()} cells")

# Collect the names of the cells that the kit's layouts hold
kit_names = set()
for path in cell_files:
    kit = db.Layout()
    kit.read(path)
    kit_names |= {cell.name for cell in kit.each_cell()}

# Empty each abstract that has a layout, then read the layouts into those cells
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & kit_names:
    layout.cell(name).clear()
for path in cell_files:
    layout.read(path)
print(f"merge: {len(used & kit_names)} cells take their layout from {len(cell_files)} files")

# Drop the kit's cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Stop at a placed standard cell without a layout. Macros that may stay abstracts keep their LEF pins.
missing = sorted(name for name in used - kit_names if "_ASAP7_75t_" in name)
if missing:
    sys.exit(f"merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
abstracts = sorted(name for name in used - kit_names if allowed_empty.fullmatch(name))
print(f"merge: kept as abstracts: {', '.join(abstracts) or 'none'}")

# Write the merged layout
layout.write(os.environ["OUTPUT_GDS"])
print(f"merge: wrote {os.environ['OUTPUT_GDS']} with top cell {top.name}")
