# The top's hand-off LEF against its GDS
import os
import re
import sys
import time

import pya

started = time.time()

# Routing layers of the kit, Metal1 to TopMetal2. Their GDS numbers come from the layer map.
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal2"
PIXEL_PIN = re.compile(r"^(s_axis_pix_.*|clk_pix|rst_pix_n)$")
LISTED = 8


def stop(message):
    """Fail before the comparison could run"""
    print("abstract layout: FAIL, " + message)
    # KLayout ends with status 0 on a SystemExit that carries a message, so the script exits with a code instead.
    sys.exit(1)


def cycle(points):
    """Corners without repeated or collinear points, from the lowest one, counterclockwise"""
    corners = [point for i, point in enumerate(points) if point != points[i - 1]]
    corners = [b for a, b, c in zip(corners[-1:] + corners[:-1], corners, corners[1:] + corners[:1])
               if (b[0] - a[0]) * (c[1] - b[1]) != (b[1] - a[1]) * (c[0] - b[0])]
    if not corners:
        return []
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(corners, corners[1:] + corners[:1]))
    if area < 0:
        corners.reverse()
    start = corners.index(min(corners))
    return corners[start:] + corners[:start]


for path in (lef, gds, layer_map):
    if not os.path.isfile(path):
        stop("missing " + path)

# Layer map
drawn_layers = {}
pin_layers = {}
label_layers = {}
outline_layer = None
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#") or not fields[2].isdigit():
            continue
        name, purposes, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        # The map names prBoundary's outline datatype DIEAREA.
        if name == "DIEAREA":
            outline_layer = (number, datatype)
        elif name == "NAME" and purposes[0].endswith("/PIN"):
            label_layers[purposes[0].split("/")[0]] = (number, datatype)
        elif "NET" in purposes or "FILL" in purposes:
            drawn_layers.setdefault(name, []).append((number, datatype))
        elif "PIN" in purposes:
            pin_layers[name] = (number, datatype)
if outline_layer is None:
    stop("layer map %s has no DIEAREA (prBoundary) layer" % layer_map)
for name in ROUTING_LAYERS:
    for kind, table in (("drawing", drawn_layers), ("pin", pin_layers), ("pin label", label_layers)):
        if name not in table:
            stop("layer map %s has no %s datatype for %s" % (layer_map, kind, name))

# LEF macro
# Each statement is read on its own line, continued up to its semicolon. Inside MACRO every line must be one
# that the check understands, so that nothing the chip team reads is passed over.
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
rect_pattern = re.compile(r"^RECT\s+%s\s+%s\s+%s\s+%s\s*;$" % (NUMBER, NUMBER, NUMBER, NUMBER))
polygon_pattern = re.compile(r"^POLYGON((?:\s+%s)+)\s*;$" % NUMBER)
layer_pattern = re.compile(r"^LAYER\s+(\S+)\s*;$")
size_pattern = re.compile(r"^SIZE\s+%s\s+BY\s+%s\s*;$" % (NUMBER, NUMBER))
origin_pattern = re.compile(r"^ORIGIN\s+%s\s+%s\s*;$" % (NUMBER, NUMBER))
foreign_pattern = re.compile(r"^FOREIGN\s+(\S+)(?:\s+%s\s+%s)?(?:\s+[NSEWF]+)?\s*;$" % (NUMBER, NUMBER))
accepted_pin_lines = re.compile(r"^(DIRECTION|SHAPE|ANTENNA[A-Z]+)\s[^;]*;$")

macro = None
size = None
origin = None
foreign = None
pins = {}
obstructions = {}
context = []
pin = None
layer = None
statement = ""
start_line = 0
with open(lef) as handle:
    lef_lines = handle.read().splitlines()
for number, line in enumerate(lef_lines, 1):
    text = line.split("#")[0].strip()
    if not text:
        continue
    if not statement:
        start_line = number
    statement = (statement + " " + text).strip()
    words = statement.split()
    if not statement.endswith(";") and words[0] not in ("MACRO", "PIN", "PORT", "OBS", "END"):
        continue
    current, statement = statement, ""
    if not context:
        if words[0] == "MACRO":
            if macro is not None:
                stop("%s holds a second MACRO %s" % (lef, words[1]))
            macro = words[1]
            context.append("macro")
        continue

    where = context[-1]
    rect = rect_pattern.match(current)
    polygon = polygon_pattern.match(current)
    named_layer = layer_pattern.match(current)
    if words == {"macro": ["END", macro], "pin": ["END", pin]}.get(where, ["END"]):
        context.pop()
    elif where == "macro" and size_pattern.match(current):
        size = tuple(float(value) for value in size_pattern.match(current).groups())
    elif where == "macro" and origin_pattern.match(current):
        origin = tuple(float(value) for value in origin_pattern.match(current).groups())
    elif where == "macro" and foreign_pattern.match(current):
        foreign = foreign_pattern.match(current).groups()
    elif where == "macro" and words[0] in ("CLASS", "SYMMETRY", "SITE") and current.endswith(";"):
        pass
    elif where == "macro" and words[0] == "PIN" and len(words) == 2:
        pin = words[1]
        if pin in pins:
            stop("LEF line %d: pin %s given twice" % (start_line, pin))
        pins[pin] = {"use": "SIGNAL", "ports": []}
        context.append("pin")
    elif where == "macro" and words == ["OBS"] or where == "pin" and words == ["PORT"]:
        context.append(words[0].lower())
        layer = None
    elif where == "pin" and words[0] == "USE" and len(words) == 3:
        pins[pin]["use"] = words[1]
    elif where == "pin" and accepted_pin_lines.match(current):
        pass
    elif where in ("port", "obs") and named_layer:
        layer = named_layer.group(1)
    elif where == "port" and rect and layer:
        pins[pin]["ports"].append((layer, [float(value) for value in rect.groups()]))
    elif where == "obs" and rect and layer:
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        obstructions.setdefault(layer, []).append([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
    elif where == "obs" and polygon and layer and len(polygon.group(1).split()) % 2 == 0:
        values = [float(value) for value in polygon.group(1).split()]
        obstructions.setdefault(layer, []).append(list(zip(values[0::2], values[1::2])))
    else:
        stop("LEF line %d inside MACRO %s not understood: %s" % (start_line, macro, current))
    if not context:
        break

if macro is None:
    stop("%s has no MACRO" % lef)
if context:
    stop("LEF MACRO %s does not end (open %s)" % (macro, context[-1]))
if size is None:
    stop("LEF MACRO %s has no SIZE" % macro)
if not pins:
    stop("LEF MACRO %s has no PIN" % macro)
if not obstructions:
    stop("LEF MACRO %s has no OBS section" % macro)
for name, entry in sorted(pins.items()):
    if not entry["ports"]:
        stop("LEF pin %s has no PORT rectangle" % name)
# LEF's own default, which the layout tool relies on by writing no ORIGIN
if origin is None:
    origin = (0.0, 0.0)
    origin_note = "ORIGIN 0 0 by default"
else:
    origin_note = "ORIGIN %g %g" % origin

# GDS
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop("GDS %s not read: %s" % (gds, error))
top = layout.cell(macro)
if top is None:
    stop("GDS %s has no cell %s" % (gds, macro))
dbu = layout.dbu


def to_database(point):
    return pya.Point(int(round(point[0] / dbu)), int(round(point[1] / dbu)))


def microns(value):
    return "%g" % (value * dbu)


def place(box):
    return "%s %s %s %s" % (microns(box.left), microns(box.bottom), microns(box.right), microns(box.top))


def layer_index(key):
    return layout.find_layer(key[0], key[1])


# LEF shapes in database units
ports = {}
for name, entry in pins.items():
    ports[name] = [(layer, pya.Box(to_database(values[0:2]), to_database(values[2:4])))
                   for layer, values in entry["ports"]]
obstruction_regions = {}
for name, polygons in obstructions.items():
    obstruction_regions[name] = pya.Region()
    for points in polygons:
        obstruction_regions[name].insert(pya.Polygon([to_database(point) for point in points]))
    obstruction_regions[name].merge()

outline_index = layer_index(outline_layer)
outlines = [] if outline_index is None else [shape for shape in top.shapes(outline_index).each()
                                             if shape.is_polygon() or shape.is_simple_polygon() or shape.is_box()]
if len(outlines) != 1:
    stop("GDS cell %s has %d prBoundary polygons on %d/%d, not one" % ((macro, len(outlines)) + outline_layer))
outline = outlines[0].polygon
die = outline.bbox()
notch_region = pya.Region(die) - pya.Region(outline)
if notch_region.count() != 1:
    stop("prBoundary outline gives %d notches, not one" % notch_region.count())
notch = notch_region.bbox()
results = []

# Pins
# Every LEF port rectangle must be a pin shape of the top cell on its layer's pin datatype, with its own label
pin_shapes = {}
labels = {}
for name in ROUTING_LAYERS:
    index = layer_index(pin_layers[name])
    pin_shapes[name] = {}
    if index is not None:
        for shape in top.shapes(index).each():
            if not shape.is_text():
                pin_shapes[name].setdefault(shape.bbox(), []).append(shape.polygon.is_box())
    index = layer_index(label_layers[name])
    labels[name] = []
    if index is not None:
        labels[name] = [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each(pya.Shapes.STexts)]

pin_faults = []
matched_shapes = set()
signal_count = 0
supply_count = 0
for name, entry in sorted(pins.items()):
    supply = entry["use"] in ("POWER", "GROUND")
    supply_count += supply
    signal_count += not supply
    for layer, box in ports[name]:
        if supply and layer != SUPPLY_LAYER:
            pin_faults.append("supply pin %s on %s, not %s" % (name, layer, SUPPLY_LAYER))
        if layer not in pin_shapes:
            pin_faults.append("pin %s on %s, which is not a routing layer" % (name, layer))
            continue
        if layer_index(pin_layers[layer]) is None:
            pin_faults.append("pin %s: GDS has no %s pin layer %d/%d" % ((name, layer) + pin_layers[layer]))
            continue
        if box not in pin_shapes[layer] or not all(pin_shapes[layer][box]):
            pin_faults.append("pin %s: no %s pin shape of the GDS at %s" % (name, layer, place(box)))
            continue
        matched_shapes.add((layer, box))
        if not any(text == name and box.contains(position) for text, position in labels[layer]):
            pin_faults.append("pin %s: its %s pin shape at %s has no label %s" % (name, layer, place(box), name))

# Every label and pin shape of the GDS must be a LEF pin
for layer in ROUTING_LAYERS:
    for text, position in labels[layer]:
        if not any(port_layer == layer and box.contains(position) for port_layer, box in ports.get(text, [])):
            pin_faults.append("GDS label %s on %s at %s %s has no LEF pin there" %
                              (text, layer, microns(position.x), microns(position.y)))
    for box in pin_shapes[layer]:
        if (layer, box) not in matched_shapes:
            pin_faults.append("GDS %s pin shape at %s has no LEF pin" % (layer, place(box)))
results.append(not pin_faults)
state = "PASS" if not pin_faults else "FAIL, %d faults" % len(pin_faults)
print("pins: %s, %d signal and %d supply pins of the LEF compared with the GDS pin shapes and labels" %
      (state, signal_count, supply_count))
for fault in pin_faults[:LISTED]:
    print("  " + fault)

# Outline
outline_faults = []
width, height = (to_database(size).x, to_database(size).y)
if (width, height) != (die.width(), die.height()):
    outline_faults.append("SIZE %g BY %g, prBoundary box %s by %s" %
                          (size + (microns(die.width()), microns(die.height()))))
if to_database(origin) != pya.Point(-die.left, -die.bottom):
    outline_faults.append("%s, prBoundary box starts at %s %s" % (origin_note, microns(die.left), microns(die.bottom)))
# The LEF's shapes are compared in the GDS cell's own coordinates, so its FOREIGN offset must be zero.
if foreign is not None and (foreign[0] != macro or any(float(value or 0) for value in foreign[1:])):
    outline_faults.append("FOREIGN %s, the GDS cell is %s at 0 0" % (" ".join(value or "" for value in foreign), macro))
overlap = obstructions.get("OVERLAP", [])
outline_points = [(point.x, point.y) for point in outline.each_point_hull()]
if len(overlap) != 1:
    outline_faults.append("%d OVERLAP shapes in the LEF, not one" % len(overlap))
elif cycle([(to_database(point).x, to_database(point).y) for point in overlap[0]]) != cycle(outline_points):
    outline_faults.append("OVERLAP polygon %s differs from the prBoundary polygon %s" %
                          (" ".join("%g %g" % point for point in overlap[0]),
                           " ".join("%s %s" % (microns(x), microns(y)) for x, y in outline_points)))
results.append(not outline_faults)
print("outline: %s, SIZE %g BY %g and %s against the prBoundary box, OVERLAP against its %d-corner polygon" %
      (("PASS" if not outline_faults else "FAIL"), size[0], size[1], origin_note, len(cycle(outline_points))))
for fault in outline_faults:
    print("  " + fault)

# Obstruction coverage
# Drawn shapes are flattened through every cell, but only where their bounding box meets the area that the
# layer's obstructions leave open, since flattening Metal1 over the whole top takes minutes. Uncovered pieces
# that touch a pin of their layer are the pins' access and are allowed, every other piece is a fault.
coverage_started = time.time()
frame = pya.Region(top.bbox().enlarged(1000, 1000) + die)
uncovered_count = 0
access_count = 0
largest = None
coverage_faults = []
for name in ROUTING_LAYERS:
    open_area = frame - obstruction_regions.get(name, pya.Region())
    drawn = pya.Region()
    for key in drawn_layers[name]:
        index = layer_index(key)
        if index is not None and not open_area.is_empty():
            drawn.insert(pya.RecursiveShapeIterator(layout, top, index, open_area, False))
    pin_region = pya.Region()
    for entry in ports.values():
        for layer, box in entry:
            if layer == name:
                pin_region.insert(box)
    outside = (drawn & open_area) - pin_region
    access = outside.interacting(pin_region)
    uncovered = outside.not_interacting(pin_region)
    access_count += access.count()
    if uncovered.is_empty():
        continue
    uncovered_count += uncovered.count()
    worst = max(uncovered.each(), key=lambda polygon: polygon.area())
    coverage_faults.append("%s: %d pieces outside the obstructions, %g um2 in all, largest %g um2 at %s" %
                           (name, uncovered.count(), uncovered.area() * dbu * dbu, worst.area() * dbu * dbu,
                            place(worst.bbox())))
    if largest is None or worst.area() > largest[1].area():
        largest = (name, worst)
coverage_time = time.time() - coverage_started
results.append(not coverage_faults)
if coverage_faults:
    state = "FAIL, %d shapes uncovered, largest on %s, %g um2 at %s" % (
        uncovered_count, largest[0], largest[1].area() * dbu * dbu, place(largest[1].bbox()))
else:
    state = "PASS, every drawn shape inside the obstructions"
print("coverage: %s, %d layers Metal1 to TopMetal2, %d pin access pieces, %.1f s" %
      (state, len(ROUTING_LAYERS), access_count, coverage_time))
for fault in coverage_faults:
    print("  " + fault)

# Notch
notch_faults = []
for name, region in sorted(obstruction_regions.items()):
    inside = region & notch_region
    if not inside.is_empty():
        notch_faults.append("LEF %s obstruction inside the notch at %s" % (name, place(inside.bbox())))
gds_layers = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    gds_layers += 1
    inside = pya.Region(top.begin_shapes_rec_touching(index, notch)) & notch_region
    if not inside.is_empty():
        notch_faults.append("GDS %d/%d shape inside the notch at %s" % (info.layer, info.datatype,
                                                                         place(inside.bbox())))
results.append(not notch_faults)
print("notch: %s, %d LEF obstruction layers and %d GDS layers against the notch at %s" %
      (("PASS" if not notch_faults else "FAIL"), len(obstructions), gds_layers, place(notch)))
for fault in notch_faults[:LISTED]:
    print("  " + fault)

# Pixel pins
# Each must stand on the notch's north edge with its layer free of obstructions over the pin and below it.
edge_faults = []
blocked_faults = []
pixel_count = 0
on_edge = 0
for name, entry in sorted(ports.items()):
    if not PIXEL_PIN.match(name):
        continue
    pixel_count += 1
    if len(entry) != 1:
        edge_faults.append("pixel pin %s has %d rectangles, not one" % (name, len(entry)))
    layer, box = entry[0]
    if box.bottom != notch.top or box.left < notch.left or box.right > notch.right:
        edge_faults.append("pixel pin %s at %s: south edge not on the notch edge at y = %s" %
                           (name, place(box), microns(notch.top)))
    else:
        on_edge += 1
    path = pya.Region(pya.Box(box.left, min(box.bottom, notch.top), box.right, box.top))
    blocked = path & obstruction_regions.get(layer, pya.Region())
    if not blocked.is_empty():
        blocked_faults.append("pixel pin %s at %s: %s obstruction over the pin or between it and the notch at %s" %
                              (name, place(box), layer, place(blocked.bbox())))
if pixel_count == 0:
    edge_faults.append("no pixel pin in the LEF")
results.append(not edge_faults and not blocked_faults)
print("pixel pins: %s, %d of %d on the notch edge at y = %s, %d blocked by an obstruction of their layer" %
      (("PASS" if results[-1] else "FAIL"), on_edge, pixel_count, microns(notch.top), len(blocked_faults)))
for fault in edge_faults[:LISTED] + blocked_faults[:LISTED]:
    print("  " + fault)

# Summary
failed = results.count(False)
print("abstract layout: %s, %d pins compared, %d layers compared, %d shapes uncovered, %d of %d pixel pins on "
      "the notch edge, %d of %d checks failed, %.0f s" %
      (("PASS" if not failed else "FAIL"), len(pins), len(ROUTING_LAYERS), uncovered_count, on_edge, pixel_count,
       failed, len(results), time.time() - started))
sys.exit(1 if failed else 0)
