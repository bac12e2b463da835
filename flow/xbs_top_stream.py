import os
import re
import sys

import pya

# the DEF as read with the platform's layer map; the technology file names
# its LEF relative to the flow, so the full list is given here
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in lef_files.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells keep their names; the LEF's abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(("VIA", "via")):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# the partition's own layout fills its abstract. Its cells are mapped by
# name onto the top's, so that a standard cell or a via of the same name
# stays one cell; a via's name gives its size, so equal names are equal vias
block = pya.Layout()
block.read(block_gds)
block_top = block.top_cell()
if block.dbu != layout.dbu:
    print("the partition's database unit %g differs from the top's %g" % (block.dbu, layout.dbu))
    sys.exit(1)
target = layout.cell(block_top.name)
if target is None or not target.is_empty():
    print("no empty cell %s in the top to take the partition's layout" % block_top.name)
    sys.exit(1)
for cell in block.each_cell():
    if cell.cell_index() == block_top.cell_index():
        continue
    own = layout.cell(cell.name)
    if own is not None and not own.is_empty() and own.bbox() != cell.bbox():
        print("cell %s differs between the top and the partition" % cell.name)
        sys.exit(1)
# the full mapping makes the cells that the top lacks and places them;
# shapes, and the instances of cells that the top has, are copied here
mapping = pya.CellMapping()
created = set(mapping.from_names_full(layout, target.cell_index(), block, block_top.cell_index()))
layers = pya.LayerMapping()
layers.create_full(layout, block)
for source_index, target_index in mapping.table().items():
    if target_index != target.cell_index() and target_index not in created:
        continue
    source = block.cell(source_index)
    destination = layout.cell(target_index)
    for source_layer, target_layer in layers.table().items():
        destination.shapes(target_layer).insert(source.shapes(source_layer))
    for inst in source.each_inst():
        child = mapping.cell_mapping(inst.cell_index)
        if child not in created:
            array = inst.cell_inst.dup()
            array.cell_index = child
            destination.insert(array)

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
duplicated = sorted(cell.name for cell in merged.each_cell() if "$" in cell.name)
if duplicated:
    print("cells read twice: " + " ".join(duplicated[:20]))
    sys.exit(1)
print("cells left empty: " + " ".join(empty))
print("cells: %d, top %s" % (merged.cells(), merged_top.name))

merged.write(out_file)
