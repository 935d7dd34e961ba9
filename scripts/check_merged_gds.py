# Merged GDS check: the block's cell in the top holds the block's whole layout, not an abstract of it
import sys

import pya


def contents(layout, cell):
    """Instance count and shape count of every layer"""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return cell.child_instances(), shapes


top_layout = pya.Layout()
top_layout.read(top)
block_layout = pya.Layout()
block_layout.read(block)
block_cell = block_layout.top_cell()

# Same cells, instances and shapes below the block
missing = []
differing = []
checked = 0
for index in [block_cell.cell_index()] + list(block_cell.called_cells()):
    cell = block_layout.cell(index)
    copy = top_layout.cell(cell.name)
    if copy is None:
        missing.append(cell.name)
    elif contents(top_layout, copy) != contents(block_layout, cell):
        differing.append(cell.name)
    checked += 1

block_copy = top_layout.cell(block_cell.name)
placed = sum(1 for parent in block_copy.each_parent_inst()) if block_copy else 0
print("merged gds: %s holds %d instances of %s, %d cells compared, %d missing, %d differing" %
      (top, placed, block_cell.name, checked, len(missing), len(differing)))
# KLayout exits with status 0 on SystemExit, so the failure is printed and the status set by sys.exit.
if placed == 0 or missing or differing:
    print("merged gds: FAIL " + " ".join((missing + differing)[:20]))
    sys.exit(1)
print("merged gds: PASS")
