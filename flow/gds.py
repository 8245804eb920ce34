# ============================================================================
# gds.py : GDS of the final layout with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"gds: setting {name} is not set")
    return value


top_name = setting("TOP")

# ---- DEF with the platform's layer map -----------------------------------------
# The LEF files are named with their full paths, because the technology
# file's own paths count from the folder of the DEF, and a via that is not
# found is dropped with a warning only.
technology = db.Technology()
technology.load(setting("KLAYOUT_TECH"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [setting("TECH_LEF")] + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(setting("GDS_DEF"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {top_name}")

# ---- cells from the kit's GDS --------------------------------------------------
# The abstracts that the DEF brought in are emptied, and the kit's layouts
# fill them by name. The macros have no layout in the kit and stay empty,
# as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in setting("CELL_GDS").split():
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# ---- every cell drawn ----------------------------------------------------------
black_boxes = re.compile(setting("GDS_BLACK_BOXES"))
faults = []
for cell in final.each_cell():
    if cell.is_empty() and not black_boxes.fullmatch(cell.name):
        faults.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")
for fault in faults:
    print(f"gds: {fault}")
if faults:
    sys.exit(f"gds: {len(faults)} faults, no GDS written")

empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
print(f"gds: {final.cells()} cells, black boxes: {' '.join(empty) or 'none'}")
final.write(setting("GDS_FILE"))
