#!/usr/bin/env python3
"""Abstract of a level cut to its die outline, for a die that is not a rectangle"""

import argparse
import re
import sys


def die_outline(def_path):
    """Corners of the DEF's die area in microns"""
    with open(def_path) as handle:
        text = handle.read(1 << 20)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def bands(points):
    """The rectilinear outline as rectangles, one band between each pair of neighbouring corner heights"""
    heights = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    rectangles = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in vertical if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


def inner_pins(lines, points):
    """Port rectangles, by layer, of the pins on an edge of the outline that is not on its bounding box"""
    left, bottom = min(x for x, _ in points), min(y for _, y in points)
    right, top = max(x for x, _ in points), max(y for _, y in points)
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (x0 == x1 and x0 not in (left, right)) or (y0 == y1 and y0 not in (bottom, top)):
            edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    pins = {}
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            break
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            box = tuple(float(value) for value in words[1:5])
            touching = [edge for edge in edges
                        if box[0] <= edge[2] and edge[0] <= box[2] and box[1] <= edge[3] and edge[1] <= box[3]]
            if touching:
                pins.setdefault(layer, []).append(box)
    return pins


def cut(box, hole):
    """A rectangle less a hole, as up to four rectangles"""
    x0, y0, x1, y1 = box
    h0, g0, h1, g1 = hole
    if h0 >= x1 or h1 <= x0 or g0 >= y1 or g1 <= y0:
        return [box]
    pieces = []
    if g0 > y0:
        pieces.append((x0, y0, x1, g0))
    if g1 < y1:
        pieces.append((x0, g1, x1, y1))
    if h0 > x0:
        pieces.append((x0, max(y0, g0), h0, min(y1, g1)))
    if h1 < x1:
        pieces.append((h1, max(y0, g0), x1, min(y1, g1)))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-clearance", type=float, default=0.21,
                        help="obstruction kept this far from a pin on an inner edge (um), Metal2's spacing")
    args = parser.parse_args()

    points = die_outline(args.def_path)
    rectangles = bands(points)
    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    pins = inner_pins(lines, points)

    # Obstructions clipped to each band of the outline
    # The layout tool covers the whole bounding box, so a notch would be closed to the parent's cells and wires.
    # Its obstructions also cover the pins. A pin on the notch's edge is reached from the notch, so its layer's
    # obstructions are cut back from it by the clearance.
    output = []
    in_obstructions = False
    layer = None
    clipped = 0
    opened = 0
    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    for line in lines:
        if re.match(r"^\s*OBS\b", line):
            in_obstructions = True
            output.append(line)
            # Outline for the parent's placer, on the OVERLAP layer
            corners = " ".join("%g %g" % point for point in points)
            output.append("    LAYER OVERLAP ;")
            output.append("     POLYGON  %s ;" % corners)
            continue
        if in_obstructions and re.match(r"^\s*END\s*$", line):
            in_obstructions = False
        if in_obstructions and line.split()[:1] == ["LAYER"]:
            layer = line.split()[1]
        match = rect.match(line) if in_obstructions else None
        if match is None or len(rectangles) == 1:
            output.append(line)
            continue
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        for left, bottom, right, top in rectangles:
            box = (max(x0, left), max(y0, bottom), min(x1, right), min(y1, top))
            if box[0] >= box[2] or box[1] >= box[3]:
                continue
            pieces = [box]
            for pin in pins.get(layer, []):
                hole = (pin[0] - args.pin_clearance, pin[1] - args.pin_clearance,
                        pin[2] + args.pin_clearance, pin[3] + args.pin_clearance)
                pieces = [piece for whole in pieces for piece in cut(whole, hole)]
            opened += pieces != [box]
            for piece in pieces:
                output.append("%sRECT  %.10g %.10g %.10g %.10g ;" % (match.group(1), *piece))
        clipped += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("outline lef: %s, outline of %d corners in %d rectangles, %d obstructions clipped, %d pins on inner "
          "edges opened in %d of them" % (args.out, len(points), len(rectangles), clipped,
                                          sum(len(boxes) for boxes in pins.values()), opened))


if __name__ == "__main__":
    sys.exit(main())
