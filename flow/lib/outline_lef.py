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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = die_outline(args.def_path)
    rectangles = bands(points)
    with open(args.lef) as handle:
        lines = handle.read().splitlines()

    # Obstructions clipped to each band of the outline
    # The layout tool covers the whole bounding box, so a notch would be closed to the parent's cells and wires.
    output = []
    in_obstructions = False
    clipped = 0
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
        match = rect.match(line) if in_obstructions else None
        if match is None or len(rectangles) == 1:
            output.append(line)
            continue
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        for left, bottom, right, top in rectangles:
            box = (max(x0, left), max(y0, bottom), min(x1, right), min(y1, top))
            if box[0] < box[2] and box[1] < box[3]:
                output.append("%sRECT  %g %g %g %g ;" % (match.group(1), *box))
        clipped += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("outline lef: %s, outline of %d corners in %d rectangles, %d obstructions clipped" %
          (args.out, len(points), len(rectangles), clipped))


if __name__ == "__main__":
    sys.exit(main())
