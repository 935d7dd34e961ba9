# Damaged copies of the top's hand-off LEF and GDS for the abstract layout check
import os
import re
import sys

import pya


def stop(message):
    print("abstract faults: FAIL, " + message)
    # KLayout ends with status 0 on a SystemExit that carries a message, so the script exits with a code instead.
    sys.exit(1)


for path in (lef, gds, layer_map):
    if not os.path.isfile(path):
        stop("missing " + path)
os.makedirs(out, exist_ok=True)
with open(lef) as handle:
    lines = handle.read().splitlines()

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
drawn = {}
outline = None
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit():
            continue
        # The map names prBoundary's outline datatype DIEAREA.
        if fields[0] == "DIEAREA":
            outline = (int(fields[2]), int(fields[3]))
        elif "NET" in fields[1].split(","):
            drawn[fields[0]] = (int(fields[2]), int(fields[3]))
if outline is None or layer not in drawn or "Metal1" not in drawn:
    stop("layer map %s lacks DIEAREA, Metal1 or %s" % (layer_map, layer))
rect = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")

# Pixel pin moved north by half a micron
moved = list(lines)
in_pin = False
shifted = None
for i, line in enumerate(moved):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        in_pin = True
    elif words[:2] == ["END", pin]:
        in_pin = False
    match = rect.match(line) if in_pin and shifted is None else None
    if match:
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
        shifted = (x0, y0 + 0.5, x1, y1 + 0.5)
        moved[i] = "%s%g %g %g %g%s" % ((match.group(1),) + shifted + (match.group(6),))
if shifted is None:
    stop("no pin %s with a rectangle in %s" % (pin, lef))
with open(os.path.join(out, "pin_moved.lef"), "w") as handle:
    handle.write("\n".join(moved) + "\n")
print("abstract faults: pin %s moved to %g %g %g %g in pin_moved.lef" % ((pin,) + shifted))

# One obstruction rectangle of the layer removed, the first whose removal uncovers a drawn shape
in_obstructions = False
current = None
boxes = {}
for i, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstructions = True
    elif in_obstructions and words[:1] == ["END"]:
        in_obstructions = False
    elif in_obstructions and words[:1] == ["LAYER"]:
        current = words[1]
    match = rect.match(line) if in_obstructions and current == layer else None
    if match:
        corners = [int(round(float(value) / layout.dbu)) for value in match.groups()[1:5]]
        boxes[i] = pya.Box(*corners)
index = layout.find_layer(*drawn[layer])
removed = None
for i, box in sorted(boxes.items()):
    others = pya.Region()
    for other, other_box in boxes.items():
        if other != i:
            others.insert(other_box)
    shapes = pya.Region() if index is None else pya.Region(top.begin_shapes_rec_overlapping(index, box))
    if not ((shapes & pya.Region(box)) - others).is_empty():
        removed = i
        break
if removed is None:
    stop("no %s obstruction rectangle over a drawn shape in %s" % (layer, lef))
with open(os.path.join(out, "obstruction_removed.lef"), "w") as handle:
    handle.write("\n".join(lines[:removed] + lines[removed + 1:]) + "\n")
print("abstract faults: %s obstruction %s removed in obstruction_removed.lef" % (layer, lines[removed].strip()))

# A 10 um square of Metal1 in the middle of the notch
boundary = layout.find_layer(*outline)
outline_shapes = [] if boundary is None else list(top.shapes(boundary).each())
if len(outline_shapes) != 1:
    stop("GDS cell %s has %d shapes on %d/%d, not one outline" % ((top.name, len(outline_shapes)) + outline))
notch = pya.Region(outline_shapes[0].bbox()) - pya.Region(outline_shapes[0].polygon)
if notch.is_empty():
    stop("the outline of %s has no notch" % top.name)
centre = notch.bbox().center()
half = int(round(5 / layout.dbu))
box = pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
top.shapes(layout.layer(*drawn["Metal1"])).insert(box)
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(out, "notch_shape.gds"), save)
print("abstract faults: Metal1 box at %g %g %g %g added in notch_shape.gds" %
      tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)))
