import os
import re
import sys

import pya

platform = os.environ["PLATFORM"]
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
lefs = os.environ["LEFS"].split()
cell_layouts = os.environ["CELL_GDS"].split()
allowed_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))

# READ THE DEF
# The LEF paths of the platform's technology file count from the DEF's folder, so the reader gets
# full paths here, or the vias would be lost with a warning only.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# MERGE THE CELL LAYOUTS
# Every cell but the top and the vias is emptied of its LEF shapes and refilled from its GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design)
missing = [name for name in empty if not allowed_empty.search(name)]
for name in empty:
    print(f"empty cell {name}{'' if name in missing else ' (allowed)'}")
if missing:
    sys.exit(f"{len(missing)} cells have no layout")

merged.write(out_file)
print(f"wrote {out_file}: {merged.cells()} cells")
