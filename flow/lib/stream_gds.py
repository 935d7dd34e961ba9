# GDS of a routed level
# The DEF is read with the kit's layer map, and every cell and block is taken from its own GDS.
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = layouts.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that another GDS brings again come back with a suffix. A copy whose content equals the first one
# is merged into it; a copy that differs keeps its own name.
names = {layout.cell(index).name: index for index in range(layout.cells())}
duplicates = []
for index in range(layout.cells()):
    cell = layout.cell(index)
    base = cell.name.split("$")[0]
    if "$" not in cell.name or base not in names:
        continue
    if not pya.LayoutDiff().compare(layout.cell(names[base]), cell, pya.LayoutDiff.Silent):
        continue
    for parent_index in list(cell.each_parent_cell()):
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index == index:
                instance.cell_index = names[base]
    duplicates.append(index)
for index in sorted(duplicates, reverse=True):
    layout.delete_cell(index)
merged = len(duplicates)
kept = [layout.cell(index).name for index in range(layout.cells()) if layout.cell(index) and "$" in layout.cell(index).name]

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
# KLayout ends with status 0 on a SystemExit that carries a message, so the script exits with a code instead.
if empty:
    print("gds: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)
# No time stamps, so that the same database streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: %s, top cell %s, %d equal copies merged, %d differing copies kept" % (out, top.name, merged, len(kept)))
