import re
import sys

import pya

# the DEF as read with the platform's layer map; the technology file names
# its LEF relative to the flow, so the full list is given here
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells keep their names; the LEF's abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

empty = sorted(cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.is_empty())
allowed = re.compile(allow_empty)
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)
print("cells left empty: " + " ".join(empty))
print("cells: %d, top %s" % (merged.cells(), merged_top.name))

merged.write(out_file)
