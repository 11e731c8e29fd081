# GDS of a routed level: the DEF's wiring, with each cell and macro placed from its own GDS
import os
import re
import sys

import klayout.db as db

top = os.environ["TOP"]
libraries = os.environ["CELL_GDS"].split() + os.environ["MACRO_GDS"].split()
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "")

# The platform's technology gives the layer map and the DEF options. Its LEF paths count from the
# DEF's folder, so the LEFs are named here instead.
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cells come from the GDS files alone, never from their LEF shapes.
config.macro_resolution_mode = 2
config.macro_layout_files = libraries

layout = db.Layout()
layout.read(os.environ["DEF"], options)

# Only a macro that is allowed to have no layout may stay empty.
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected {top}")
for cell in layout.each_cell():
    if cell.name == top or not cell.is_empty():
        continue
    if allowed_empty and re.fullmatch(allowed_empty, cell.name):
        print(f"gds: {cell.name} has no layout and stays a black box")
    else:
        failures.append(f"{cell.name} has no layout")
if failures:
    for failure in failures:
        print(f"gds: {failure}")
    sys.exit(1)

# No time stamps, so the same DEF always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS"], save)
print(f"gds: {os.environ['GDS']}, {layout.cells()} cells, {len(libraries)} libraries")
