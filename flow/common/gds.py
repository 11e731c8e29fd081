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

# A hardened block's GDS brings its own copies of the standard cells, which the reader keeps as
# NAME$1 beside the library's NAME. Their instances are moved to the library's cell and the copies
# deleted, so every cell keeps its library name, and a standard cell whose copy differs stops the
# merge. A via of the block's DEF may share its name with one of this level's and differ from it,
# so such a copy stays as it is.
standard_cells = set()
for lef in os.environ["CELL_LEFS"].split():
    with open(lef) as file:
        standard_cells.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))


def content(cell):
    shapes = {}
    for layer in layout.layer_indexes():
        shapes[layer] = sorted(str(shape) for shape in cell.shapes(layer).each())
    children = sorted(str(instance) for instance in cell.each_inst())
    return {layer: listed for layer, listed in shapes.items() if listed}, children


failures = []
for cell in list(layout.each_cell()):
    name, _, number = cell.name.rpartition("$")
    if not name or not number.isdigit() or not layout.has_cell(name):
        continue
    original = layout.cell(name)
    if content(cell) != content(original):
        if name in standard_cells:
            failures.append(f"{cell.name} differs from {name}")
        continue
    for parent in list(cell.each_parent_inst()):
        instance = parent.child_inst()
        instance.cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())

# Only a macro that is allowed to have no layout may stay empty.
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
print(f"gds: {os.environ['GDS']}, {sum(1 for _ in layout.each_cell())} cells, {len(libraries)} libraries")
