#!/usr/bin/env python3
"""Current density of the supply wires and vias from the IR run's current files"""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BUCKET_UM = 10.0
SLACK_UM = 0.005


class ParseError(Exception):
    pass


def read_limits(tech_lef):
    """Layer -> (kind, limit in mA), and the layers in stack order"""
    limits, order, layer, kind = {}, [], None, None
    for number, line in enumerate(Path(tech_lef).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer is not None:
            kind = words[1].rstrip(";")
        elif words[0] == "DCCURRENTDENSITY" and layer is not None:
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise ParseError(f"{tech_lef}:{number}: DCCURRENTDENSITY form not understood: {line.strip()}")
            limits[layer] = (kind, float(words[2]))
        elif words[0] == "END" and layer is not None and len(words) >= 2 and words[1] == layer:
            if kind in ("ROUTING", "CUT"):
                order.append((layer, kind))
            layer = None
    return limits, order


def orient(name, x, y):
    """A point turned by a LEF/DEF orientation about the origin"""
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}
    if name not in turns:
        raise ParseError(f"orientation {name} not handled")
    return turns[name]


def turn_box(name, box):
    corners = [orient(name, box[0], box[1]), orient(name, box[2], box[3])]
    return [min(corner[0] for corner in corners), min(corner[1] for corner in corners),
            max(corner[0] for corner in corners), max(corner[1] for corner in corners)]


def shape(layer, box, width, kind):
    """A conductor: layer, box in um, the width that carries current, and what it belongs to"""
    return (layer, tuple(box), width, kind)


def box_shape(layer, box, kind):
    return shape(layer, box, min(box[2] - box[0], box[3] - box[1]), kind)


def polygon_boxes(points):
    """A rectilinear polygon cut into horizontal bands of boxes"""
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0] and a[1] != b[1]]
    if any(a[0] != b[0] and a[1] != b[1] for a, b in zip(points, points[1:] + points[:1])):
        raise ParseError("polygon with a slanted edge")
    levels = sorted({point[1] for point in points})
    boxes = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append([left, bottom, right, top])
    return boxes


def section(text, name):
    found = re.search(rf"\n{name}\s+\d+\s*;(.*?)\nEND {name}\b", text, re.S)
    return found.group(1) if found else None


# DEF reading

def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_points(tokens, index, scale, last):
    """Points ( x y [extension] ) from tokens[index]; a star repeats the last coordinate"""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        if len(values) not in (2, 3):
            raise ParseError(f"point ( {' '.join(values)} ) not understood")
        x = last[0] if values[0] == "*" else float(values[0]) / scale
        y = last[1] if values[1] == "*" else float(values[1]) / scale
        extension = float(values[2]) / scale if len(values) == 3 else 0.0
        last = (x, y)
        points.append((x, y, extension))
    return points, index


def read_via_defs(text, scale, kinds):
    """Via name -> (cut layer, cuts, plates [(metal layer, box)] about the via's origin)"""
    via_defs = {}
    body = section(text, "VIAS")
    for entry in (body.split(";") if body else []):
        tokens = def_tokens(entry)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ParseError(f"via definition not understood: {entry.strip()[:80]}")
        name = tokens[1]
        fields = defaultdict(list)
        index, key = 2, None
        while index < len(tokens):
            if tokens[index] == "+":
                key = tokens[index + 1]
                fields[key].append([])
                index += 2
            elif key is None:
                raise ParseError(f"via {name}: '{tokens[index]}' outside a field")
            else:
                fields[key][-1].append(tokens[index])
                index += 1
        if "PATTERN" in fields:
            raise ParseError(f"via {name}: cut PATTERN not handled")
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"][0])
            space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"][0])
            enclosure = [float(value) / scale for value in fields["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in (fields["ROWCOL"] or [["1", "1"]])[0])
            origin = [float(value) / scale for value in (fields["ORIGIN"] or [["0", "0"]])[0]]
            offset = [float(value) / scale for value in (fields["OFFSET"] or [["0", "0", "0", "0"]])[0]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            plates = []
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                plates.append((layer, [origin[0] + shift_x - half_x - enclose_x, origin[1] + shift_y - half_y - enclose_y,
                                       origin[0] + shift_x + half_x + enclose_x, origin[1] + shift_y + half_y + enclose_y]))
            via_defs[name] = (cut, rows * columns, plates)
            continue
        unknown = set(fields) - {"RECT", "POLYGON"}
        if unknown:
            raise ParseError(f"via {name}: fields {sorted(unknown)} not handled")
        by_layer = defaultdict(list)
        for field in ("RECT", "POLYGON"):
            for words in fields[field]:
                values = [value for value in words if value not in ("(", ")")]
                if values[1] == "MASK":
                    values = [values[0]] + values[3:]
                numbers = [float(value) / scale for value in values[1:]]
                corners = list(zip(numbers[0::2], numbers[1::2]))
                if field == "RECT":
                    xs, ys = sorted(corner[0] for corner in corners), sorted(corner[1] for corner in corners)
                    by_layer[values[0]].append([xs[0], ys[0], xs[-1], ys[-1]])
                else:
                    by_layer[values[0]].extend(polygon_boxes(corners))
        cuts = [layer for layer in by_layer if kinds.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise ParseError(f"via {name} has {len(cuts)} cut layers")
        plates = [(layer, box) for layer, boxes in by_layer.items() if kinds.get(layer) == "ROUTING" for box in boxes]
        via_defs[name] = (cuts[0], len(by_layer[cuts[0]]), plates)
    return via_defs


def place_via(via_defs, name, direction, x, y):
    """A via placed at (x, y): (cut layer, footprint, cuts, name, x, y), and its plates as shapes"""
    cut, cuts, plates = via_defs[name]
    shapes, footprint = [], [math.inf, math.inf, -math.inf, -math.inf]
    for layer, box in plates:
        turned = turn_box(direction, box)
        placed = [turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y]
        shapes.append(box_shape(layer, placed, "via plate"))
        footprint = [min(footprint[0], placed[0]), min(footprint[1], placed[1]),
                     max(footprint[2], placed[2]), max(footprint[3], placed[3])]
    return (cut, footprint, cuts, name, x, y), shapes


def path_shapes(layer, width, points, kind):
    """Boxes of a special path: flush at its ends unless a point gives an extension"""
    shapes = []
    half = width / 2
    for start, end in zip(points, points[1:]):
        if start[1] == end[1]:
            left, right = sorted((start, end))
            box = [left[0] - left[2], start[1] - half, right[0] + right[2], start[1] + half]
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            box = [start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2]]
        else:
            raise ParseError(f"{layer} path from {start[:2]} to {end[:2]} is not straight")
        shapes.append(shape(layer, box, width, kind))
    return shapes


NET_FIELDS = {"USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY",
              "WIDTH", "SHIELDNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


def read_special_net(text, net, via_defs, scale, kinds):
    """Shapes and vias of a special net, and the pins it joins: ({pin}, {(instance, pin)})"""
    body = section(text, "SPECIALNETS")
    if body is None:
        raise ParseError("no SPECIALNETS")
    entry = None
    for candidate in re.split(r"\n\s*-\s", "\n" + body):
        words = candidate.split(None, 1)
        if words and words[0] == net:
            entry = candidate
    if entry is None:
        raise ParseError(f"no special net {net}")
    tokens = def_tokens(entry)[1:]
    if tokens[-1:] != [";"]:
        raise ParseError(f"special net {net} does not end with ';'")
    tokens.pop()

    every, single = set(), set()
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        instance, pin = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] != ")":
            raise ParseError(f"{net}: connection ( {instance} {pin} ... ) not understood")
        if instance == "*":
            every.add(pin)
        elif instance != "PIN":
            single.add((instance.replace("\\", ""), pin))
        index += 4

    shapes, vias = [], []
    layer, width, last, path, after_via = None, 0.0, (None, None), [], False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRING:
            index += 2 if tokens[index + 1] != "SHIELD" else 3
            layer, path = None, []
        elif token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
            field = tokens[index + 1]
            index += 2
            if tokens[index] == "MASK":
                index += 2
            name = tokens[index]
            index += 1
            direction = "N"
            if field == "VIA" and tokens[index] != "(":
                direction = tokens[index]
                index += 1
            points, index = read_points(tokens, index, scale, last)
            if field == "RECT":
                box = [min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                       max(points[0][0], points[1][0]), max(points[0][1], points[1][1])]
                shapes.append(box_shape(name, box, "special wire"))
            elif field == "POLYGON":
                for box in polygon_boxes([point[:2] for point in points]):
                    shapes.append(box_shape(name, box, "special wire"))
            else:
                if name not in via_defs:
                    raise ParseError(f"{net}: via {name} is not defined")
                for point in points:
                    via, plates = place_via(via_defs, name, direction, point[0], point[1])
                    vias.append(via)
                    shapes.extend(plates)
        elif token == "+" and tokens[index + 1] in NET_FIELDS:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif token == "NEW" or (layer is None and token != "+"):
            index += 1 if token == "NEW" else 0
            layer, width = tokens[index], float(tokens[index + 1]) / scale
            if kinds.get(layer) != "ROUTING":
                raise ParseError(f"{net}: '{layer}' is not a routing layer")
            path, after_via = [], False
            index += 2
        elif token == "(":
            # A via inside a path moves the rest of the path to the via's other layer. The grid scripts never
            # write one, so we refuse it rather than guess the layer.
            if after_via:
                raise ParseError(f"{net}: {layer} path goes on after a via")
            points, index = read_points(tokens, index, scale, last)
            last = points[-1][:2]
            shapes.extend(path_shapes(layer, width, path[-1:] + points, "special wire"))
            path.extend(points)
        elif token in via_defs:
            index += 1
            direction = "N"
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                direction = tokens[index]
                index += 1
            repeat = (1, 1, 0.0, 0.0)
            if index < len(tokens) and tokens[index] == "DO":
                repeat = (int(tokens[index + 1]), int(tokens[index + 3]),
                          float(tokens[index + 5]) / scale, float(tokens[index + 6]) / scale)
                index += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    via, plates = place_via(via_defs, token, direction, last[0] + column * repeat[2],
                                            last[1] + row * repeat[3])
                    vias.append(via)
                    shapes.extend(plates)
            after_via = True
        elif token == "+":
            raise ParseError(f"{net}: special wire field + {tokens[index + 1]} not handled")
        else:
            raise ParseError(f"{net}: cannot read '{token}' in a special wire")
    return shapes, vias, every, single


def read_ports(text, net, scale):
    """Shapes of the level's own supply pins, which the IR run turns into wires"""
    shapes = []
    for entry in (section(text, "PINS") or "").split(";"):
        tokens = def_tokens(entry)
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] != net:
            continue
        pending, index = [], 0
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer, index = tokens[index + 2], index + 3
                if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points, index = read_points(tokens, index, scale, (None, None))
                pending.append((layer, [points[0][0], points[0][1], points[1][0], points[1][1]]))
            elif tokens[index] == "+" and tokens[index + 1] in ("POLYGON", "VIA"):
                raise ParseError(f"pin {tokens[1]}: {tokens[index + 1]} not handled")
            elif tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
                points, index = read_points(tokens, index + 2, scale, (None, None))
                x, y, direction = points[0][0], points[0][1], tokens[index]
                for layer, box in pending:
                    turned = turn_box(direction, box)
                    shapes.append(box_shape(layer, [turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y], "port"))
                pending = []
            else:
                index += 1
        if pending:
            raise ParseError(f"pin {tokens[1]} has shapes but no placement")
    return shapes


def read_components(text, scale):
    """Instance -> (master, x, y, orientation)"""
    placed = {}
    for entry in (section(text, "COMPONENTS") or "").split(";"):
        words = entry.split()
        if len(words) < 3:
            continue
        where = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if where:
            placed[words[1].replace("\\", "")] = (words[2], float(where.group(1)) / scale,
                                                  float(where.group(2)) / scale, where.group(3))
    return placed


# LEF reading

def read_masters(lefs):
    """Master -> (class, width, height, {pin: [(layer, box)]}) with boxes about the placement origin"""
    masters = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for macro in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1(?=\s)", text, re.S):
            body = macro.group(2)
            size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\n\s*CLASS\s+(\w+)", body)
            origin = re.search(r"\n\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = {}
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", body, re.S):
                boxes, layer = [], None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    while words[:1] in (["PORT"], ["END"]):
                        words = words[1:]
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        values = words[3:] if words[1] == "MASK" else words[1:]
                        box = [float(value) for value in values[:4]]
                        boxes.append((layer, [box[0] + shift[0], box[1] + shift[1], box[2] + shift[0], box[3] + shift[1]]))
                    elif words[:1] == ["POLYGON"]:
                        values = [float(value) for value in (words[3:] if words[1] == "MASK" else words[1:])]
                        for box in polygon_boxes(list(zip(values[0::2], values[1::2]))):
                            boxes.append((layer, [box[0] + shift[0], box[1] + shift[1],
                                                  box[2] + shift[0], box[3] + shift[1]]))
                    elif words[:1] == ["VIA"] and layer is not None:
                        raise ParseError(f"{lef}: {macro.group(1)} pin {pin.group(1)}: VIA in a port not handled")
                pins[pin.group(1)] = boxes
            if size:
                masters[macro.group(1)] = (kind.group(1) if kind else "CORE", float(size.group(1)),
                                           float(size.group(2)), pins)
    return masters


def place_box(master, x, y, direction, box):
    """A box of a master, placed at (x, y) with the orientation, in the level's coordinates"""
    _, width, height, _ = master
    outline = turn_box(direction, [0, 0, width, height])
    turned = turn_box(direction, box)
    return [turned[0] - outline[0] + x, turned[1] - outline[1] + y, turned[2] - outline[0] + x, turned[3] - outline[1] + y]


def read_pin_shapes(components, masters, every, single):
    """Supply pin shapes of placed cells and macros; a macro's pins are counted under its master's name"""
    shapes, missing = [], Counter()
    for instance, (master_name, x, y, direction) in components.items():
        master = masters.get(master_name)
        if master is None:
            missing[master_name] += 1
            continue
        kind = f"pins of {master_name}" if master[0] == "BLOCK" else "cell pins"
        for pin, boxes in master[3].items():
            if pin in every or (instance, pin) in single:
                for layer, box in boxes:
                    shapes.append(box_shape(layer, place_box(master, x, y, direction, box), kind))
    return shapes, missing


# Segments of the IR run

def buckets(box):
    for column in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
        for row in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
            yield column, row


def inside(box, x, y, slack=SLACK_UM):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def read_rows(path, header_start):
    """Numbered rows of one of the IR run's tables, each as long as its header"""
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[:len(header_start)] != header_start:
            raise ParseError(f"{path}: header not understood: {header}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise ParseError(f"{path}:{line_number}: {len(row)} fields")
            yield line_number, row


def read_segments(current_file):
    """Rows of a current file: (line, (layer, x, y), (layer, x, y), amperes)"""
    columns = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
               "Node1 Y location", "Current"]
    for line_number, row in read_rows(current_file, columns):
        try:
            first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
            amperes = abs(float(row[6]))
        except ValueError:
            raise ParseError(f"{current_file}:{line_number}: not a number in {row}")
        yield line_number, first, second, amperes


def check_net(current_file, shapes, vias, limits, order, scale):
    """Worst load per layer as a fraction of its limit, the segments placed on each kind of shape, and the unplaced"""
    shape_index = defaultdict(list)
    for item in shapes:
        for key in buckets(item[1]):
            shape_index[(item[0], *key)].append(item)
    via_index = defaultdict(list)
    for number, via in enumerate(vias):
        for key in buckets(via[1]):
            via_index[(via[0], *key)].append(number)
    cut_between = {}
    for index in range(1, len(order) - 1):
        if order[index][1] == "CUT":
            cut_between[frozenset((order[index - 1][0], order[index + 1][0]))] = order[index][0]

    def on_point(layer, x, y):
        return [item for item in shape_index.get((layer, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])
                if inside(item[1], x, y)]

    worst, placed, unplaced = {}, Counter(), []
    via_current = defaultdict(float)
    for line_number, first, second, amperes in read_segments(current_file):
        amperes *= scale
        if first[0] == second[0]:
            layer = first[0]
            if layer not in limits or limits[layer][0] != "ROUTING":
                raise ParseError(f"{current_file.name}:{line_number}: no DCCURRENTDENSITY for routing layer {layer}")
            x, y = (first[1] + second[1]) / 2, (first[2] + second[2]) / 2
            found = [item for item in on_point(layer, x, y) if inside(item[1], *first[1:]) and inside(item[1], *second[1:])]
            if found:
                width, kind = max((item[2], item[3]) for item in found)
            else:
                # A segment that turns a corner from one shape into another takes the narrower of the two.
                ends = [on_point(layer, *point[1:]) for point in (first, second)]
                if not ends[0] or not ends[1]:
                    unplaced.append((layer, x, y, line_number))
                    continue
                width, kind = min(max((item[2], item[3]) for item in end) for end in ends)
            placed[kind] += 1
            load = amperes * 1000 / width / limits[layer][1]
            if load > worst.get(layer, (-1,))[0]:
                worst[layer] = (load, f"{layer} {width:.2f} um wide ({kind}) at ({x:.2f}, {y:.2f}): "
                                      f"{amperes * 1000 / width:.4f} mA/um, limit {limits[layer][1]:g} mA/um")
            continue

        # The solver joins a via to the nearest node of each layer, which can lie outside the via's own plates. So
        # a via segment goes to the via that meets the box spanned by its two nodes, the nearest one if several do.
        cut = cut_between.get(frozenset((first[0], second[0])))
        x, y = (first[1] + second[1]) / 2, (first[2] + second[2]) / 2
        if cut is None:
            unplaced.append((f"{first[0]}-{second[0]}", x, y, line_number))
            continue
        span = [min(first[1], second[1]), min(first[2], second[2]), max(first[1], second[1]), max(first[2], second[2])]
        candidates = {number for key in buckets(span) for number in via_index.get((cut, *key), [])}
        meeting = [number for number in candidates
                   if vias[number][1][0] - SLACK_UM <= span[2] and span[0] <= vias[number][1][2] + SLACK_UM
                   and vias[number][1][1] - SLACK_UM <= span[3] and span[1] <= vias[number][1][3] + SLACK_UM]
        if not meeting:
            unplaced.append((cut, x, y, line_number))
            continue
        match = min(meeting, key=lambda number: (vias[number][4] - x) ** 2 + (vias[number][5] - y) ** 2)
        via_current[match] += amperes
        placed["vias"] += 1

    for number, amperes in via_current.items():
        cut, _, cuts, name, x, y = vias[number]
        if cut not in limits:
            raise ParseError(f"no DCCURRENTDENSITY for {cut}")
        load = amperes * 1000 / cuts / limits[cut][1]
        if load > worst.get(cut, (-1,))[0]:
            worst[cut] = (load, f"{cut} {name} ({cuts} cuts) at ({x:.2f}, {y:.2f}): "
                                f"{amperes * 1000 / cuts:.4f} mA per cut, limit {limits[cut][1]:g} mA")
    return worst, placed, unplaced


def check_instances(voltage_file, components, masters):
    """Instance terminals of the IR run that the layout does not hold where the run saw them"""
    faults = []
    for line_number, row in read_rows(voltage_file, ["Instance", "Terminal", "Layer", "X location", "Y location"]):
        name = row[0].replace("\\", "")
        if name not in components:
            faults.append(f"{voltage_file.name}:{line_number}: no instance {name} in the layout")
            continue
        master_name, x, y, direction = components[name]
        if master_name not in masters:
            continue
        outline = place_box(masters[master_name], x, y, direction, [0, 0, *masters[master_name][1:3]])
        if not inside(outline, float(row[3]), float(row[4]), 0.5):
            faults.append(f"{voltage_file.name}:{line_number}: {name} {row[1]} at ({row[3]}, {row[4]}) "
                          f"lies outside its outline in the layout")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout that the IR run read")
    parser.add_argument("--currents", required=True, help="folder of the IR run with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="*", default=[], help="cell and macro LEF, for their supply pins")
    parser.add_argument("--scale", type=float, default=1.25, help="factor from the run's power to the checked one")
    parser.add_argument("--share", type=float, default=0.70, help="share of the technology limit allowed")
    args = parser.parse_args()

    problems = []
    run = Path(args.currents)
    for path in [args.def_file, args.tech_lef, *args.cell_lefs,
                 *(str(run / f"{net}.{kind}.csv") for net in args.nets for kind in ("current", "voltage"))]:
        if not Path(path).is_file():
            problems.append(f"missing {path}")
    if problems:
        for problem in problems:
            print(f"current density: {problem}")
        print("current density: FAIL, inputs missing")
        return 1

    verdicts = []
    try:
        limits, order = read_limits(args.tech_lef)
        kinds = {layer: kind for layer, kind in order}
        text = Path(args.def_file).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ParseError(f"{args.def_file}: no UNITS DISTANCE MICRONS")
        scale = float(units.group(1))
        via_defs = read_via_defs(text, scale, kinds)
        components = read_components(text, scale)
        masters = read_masters(args.cell_lefs)
        blocks = [(instance, place_box(masters[master], x, y, direction, [0, 0, *masters[master][1:3]]))
                  for instance, (master, x, y, direction) in components.items()
                  if master in masters and masters[master][0] == "BLOCK"]

        for net in args.nets:
            faults = check_instances(run / f"{net}.voltage.csv", components, masters)
            for fault in faults[:5]:
                problems.append(f"{net}: the IR run did not read this layout, {fault}")
            if len(faults) > 5:
                problems.append(f"{net}: {len(faults) - 5} more instance terminals not found in the layout")

            shapes, vias, every, single = read_special_net(text, net, via_defs, scale, kinds)
            pins, missing = read_pin_shapes(components, masters, every, single)
            for master, count in sorted(missing.items()):
                problems.append(f"{net}: no LEF for {master} ({count} instances), so its supply pins are unknown")
            shapes += pins + read_ports(text, net, scale)

            worst, placed, unplaced = check_net(run / f"{net}.current.csv", shapes, vias, limits, order,
                                                args.scale)
            rows = sum(placed.values()) + len(unplaced)
            if rows == 0:
                problems.append(f"{net}: the current file has no segment")
            for layer, (load, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
                verdict = "over" if load > args.share else "within"
                print(f"current density: {net} {load * 100:5.1f}% of the limit ({verdict} {args.share * 100:.0f}%), "
                      f"{where}")
                if load > args.share:
                    verdicts.append(f"{net} {layer}")
            counts = ", ".join(f"{count} on {kind}" for kind, count in sorted(placed.items(), key=lambda item: -item[1]))
            print(f"current density: {net}: {rows} segments at {args.scale} times the run's current, "
                  f"{counts}, {len(unplaced)} unplaced")

            groups = defaultdict(list)
            for layer, x, y, line_number in unplaced:
                where = next((f"inside {instance}" for instance, box in blocks if inside(box, x, y)), "outside every macro")
                groups[(layer, where)].append((x, y, line_number))
            for (layer, where), members in sorted(groups.items(), key=lambda item: -len(item[1])):
                x, y, line_number = members[0]
                plural = "s" if len(members) > 1 else ""
                problems.append(f"{net}: {len(members)} unplaced {layer} segment{plural} {where}, "
                                f"first {net}.current.csv:{line_number} at ({x:.3f}, {y:.3f})")
    except ParseError as error:
        print(f"current density: FAIL, {error}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"current density: FAIL, input not understood ({type(error).__name__}: {error})")
        return 1

    for problem in problems:
        print(f"current density: {problem}")
    if problems or verdicts:
        print(f"current density: FAIL, {len(verdicts)} layers over the limit, {len(problems)} faults")
        return 1
    print(f"current density: PASS, {' '.join(args.nets)} within {args.share * 100:.0f}% of the limit "
          f"at {args.scale} times the run's current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
