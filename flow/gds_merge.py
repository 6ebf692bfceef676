# ==============================================================================
# gds_merge.py                      Final DEF streamed with the cells' layouts
# ==============================================================================

import os
import re
import sys

import klayout.db as db


def paths(name):
    return [os.path.abspath(path) for path in os.environ.get(name, "").split()]


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
design      = os.environ["DESIGN_NAME"]
layout_def  = os.environ["GDS_DEF"]
output      = os.environ["GDS_OUT"]
technology  = os.environ["GDS_TECH"]
lefs        = paths("GDS_LEFS")
layouts     = paths("GDS_FILES")
empty_ok    = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "") or "(?!)")

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder. They are
# given here in full instead, or the vias go missing with only a warning.
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(layout_def, options)
top_index = layout.cell(design).cell_index()

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
for path in layouts:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Macros with no layout of their own stay empty cells. Only those that the
# pattern allows may, since signoff takes them as black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty_ok.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)

merged.write(output)
print(f"wrote {output}: {sum(1 for _ in merged.each_cell())} cells")
