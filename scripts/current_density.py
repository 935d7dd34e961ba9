#!/usr/bin/env python3
"""Current density of the supply wires and vias from the IR run's current files"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET_UM = 10.0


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


def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path, net, macro_pins):
    """Wires {layer: [(x0, y0, x1, y1, width)]} and vias [(cut layer, box, cuts, name, x, y)] of a supply net, in um"""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    via_defs = {}
    section = re.search(r"\nVIAS\s+\d+\s*;(.*?)\nEND VIAS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            cut_size = [float(value) / scale for value in re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry).groups()]
            spacing = [float(value) / scale for value in re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry).groups()]
            rows, columns = (int(value) for value in re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry).groups())
            enclosure = [float(value) / scale for value in re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
                                                                     entry).groups()]
            width = columns * cut_size[0] + (columns - 1) * spacing[0] + 2 * max(enclosure[0], enclosure[2])
            height = rows * cut_size[1] + (rows - 1) * spacing[1] + 2 * max(enclosure[1], enclosure[3])
            via_defs[name] = (layers.group(2), rows * columns, width, height)
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rects:
                raise ParseError(f"{path}: via {name} has neither a rule nor rectangles")
            by_layer = defaultdict(list)
            for layer, *box in rects:
                by_layer[layer].append([float(value) / scale for value in box])
            cut = next((layer for layer in by_layer if re.search(r"(?i)via", layer)), None)
            if cut is None:
                raise ParseError(f"{path}: via {name} has no cut layer")
            span = [box for boxes in by_layer.values() for box in boxes]
            width = max(box[2] for box in span) - min(box[0] for box in span)
            height = max(box[3] for box in span) - min(box[1] for box in span)
            via_defs[name] = (cut, len(by_layer[cut]), width, height)

    section = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        raise ParseError(f"{path}: no SPECIALNETS")
    body = None
    for entry in section.group(1).split("\n    - ") if section else []:
        entry = entry.strip().lstrip("- ")
        if entry.split(" ", 1)[0] == net:
            body = entry
    if body is None:
        raise ParseError(f"{path}: no special net {net}")

    wires, vias = defaultdict(list), []
    for path_text in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
        tokens = def_tokens(path_text)
        if len(tokens) < 2:
            continue
        layer, width = tokens[0], float(tokens[1]) / scale
        points, index, last = [], 2, [None, None]
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = tokens[index + 1:index + 4]
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                last = [x, y]
                points.append((x, y))
                index += 4 if values[2] == ")" else 5
            elif token in via_defs:
                cut, cuts, via_width, via_height = via_defs[token]
                x, y = last
                box = (x - via_width / 2, y - via_height / 2, x + via_width / 2, y + via_height / 2)
                vias.append((cut, box, cuts, token, x, y))
                index += 1
            elif token in ("+", ";", "SHAPE", "STYLE", "MASK") or re.fullmatch(r"[A-Z]+|\d+", token):
                index += 1
            else:
                raise ParseError(f"{path}: {net}: cannot read '{token}' in a special wire")
        for start, end in zip(points, points[1:]):
            wires[layer].append((*start, *end, width))
    for layer, rects in macro_pins.items():
        wires[layer].extend(rects)
    return wires, vias


def read_macro_pins(def_path, lefs, net_pins):
    """Supply pin rectangles of placed macros as wires of their own width, in um"""
    shapes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for macro in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", macro.group(2), re.S):
                if pin.group(1) not in net_pins:
                    continue
                rects, layer = [], None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, *(float(value) for value in words[1:5])))
                pins[pin.group(1)] = rects
            if pins and size:
                shapes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = defaultdict(list)
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    for component in (section.group(1).split(";") if section else []):
        words = component.split()
        if len(words) < 3 or words[2] not in shapes:
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", component)
        if not placed:
            continue
        x0, y0 = float(placed.group(1)) / scale, float(placed.group(2)) / scale
        width, height, pins = shapes[words[2]]
        orient = placed.group(3)
        for rects in pins.values():
            for layer, left, bottom, right, top in rects:
                corners = [transform(orient, width, height, left, bottom), transform(orient, width, height, right, top)]
                xs = sorted(corner[0] for corner in corners)
                ys = sorted(corner[1] for corner in corners)
                if xs[1] - xs[0] >= ys[1] - ys[0]:
                    middle = (ys[0] + ys[1]) / 2
                    found[layer].append((x0 + xs[0], y0 + middle, x0 + xs[1], y0 + middle, ys[1] - ys[0]))
                else:
                    middle = (xs[0] + xs[1]) / 2
                    found[layer].append((x0 + middle, y0 + ys[0], x0 + middle, y0 + ys[1], xs[1] - xs[0]))
    return found


def supply_pins(def_path, net):
    """Pin names that the special net joins on every instance, such as VDD! on the memories"""
    text = Path(def_path).read_text()
    section = text[text.find("\nSPECIALNETS"):]
    header = re.search(rf"\n\s*-\s*{re.escape(net)}\s+(.*?)\+\s*USE", section, re.S)
    return set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", header.group(1))) if header else {net}


def transform(orient, width, height, x, y):
    return {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}.get(orient) or \
        (_ for _ in ()).throw(ParseError(f"macro orientation {orient} not handled"))


def buckets(x0, y0, x1, y1):
    for column in range(math.floor(min(x0, x1) / BUCKET_UM), math.floor(max(x0, x1) / BUCKET_UM) + 1):
        for row in range(math.floor(min(y0, y1) / BUCKET_UM), math.floor(max(y0, y1) / BUCKET_UM) + 1):
            yield column, row


def contains(wire, x, y, slack=0.005):
    x0, y0, x1, y1, width = wire
    half = width / 2 + slack
    if abs(y1 - y0) <= abs(x1 - x0):
        return min(x0, x1) - half <= x <= max(x0, x1) + half and abs(y - y0) <= half
    return min(y0, y1) - half <= y <= max(y0, y1) + half and abs(x - x0) <= half


def check_net(net, current_file, wires, vias, limits, order, scale, share):
    """Worst wire segment and via of a net: (load as a share of the limit, description), and the unmatched rows"""
    wire_index = defaultdict(list)
    for layer, items in wires.items():
        for wire in items:
            x0, y0, x1, y1, width = wire
            for key in buckets(x0 - width / 2, y0 - width / 2, x1 + width / 2, y1 + width / 2):
                wire_index[(layer, *key)].append(wire)
    via_index = defaultdict(list)
    for number, via in enumerate(vias):
        box = via[1]
        for key in buckets(*box):
            via_index[(via[0], *key)].append(number)
    cut_between = {}
    for index in range(1, len(order) - 1):
        if order[index][1] == "CUT":
            cut_between[frozenset((order[index - 1][0], order[index + 1][0]))] = order[index][0]

    worst, unmatched, rows = {}, [], 0
    via_current = defaultdict(float)
    with open(current_file, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            raise ParseError(f"{current_file}: header not understood: {header}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise ParseError(f"{current_file}:{line_number}: {len(row)} fields")
            try:
                first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
                amperes = abs(float(row[6])) * scale
            except ValueError:
                raise ParseError(f"{current_file}:{line_number}: not a number in {row}")
            rows += 1
            if first[0] == second[0]:
                layer = first[0]
                x, y = (first[1] + second[1]) / 2, (first[2] + second[2]) / 2
                key = (layer, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))
                found = [wire for wire in wire_index.get(key, []) if contains(wire, *first[1:]) and contains(wire, *second[1:])]
                if found:
                    width = max(wire[4] for wire in found)
                else:
                    # A segment across the corner of a pin, from one of its rectangles to another, takes the
                    # narrower of the two.
                    ends = [[wire for wire in wire_index.get((layer, math.floor(point[0] / BUCKET_UM),
                                                              math.floor(point[1] / BUCKET_UM)), [])
                             if contains(wire, *point)] for point in (first[1:], second[1:])]
                    if not ends[0] or not ends[1]:
                        unmatched.append(f"{current_file.name}:{line_number}: {layer} ({x:.3f}, {y:.3f})")
                        continue
                    width = min(max(wire[4] for wire in end) for end in ends)
                if layer not in limits:
                    raise ParseError(f"no DCCURRENTDENSITY for {layer}")
                load = amperes * 1000 / width / (limits[layer][1] * share)
                if load > worst.get(layer, (-1,))[0]:
                    worst[layer] = (load, f"{layer} {width:.2f} um wide at ({x:.2f}, {y:.2f}): "
                                          f"{amperes * 1000 / width:.4f} mA/um")
            else:
                cut = cut_between.get(frozenset((first[0], second[0])))
                if cut is None:
                    unmatched.append(f"{current_file.name}:{line_number}: no cut between {first[0]} and {second[0]}")
                    continue
                match = None
                for point in (first[1:], second[1:]):
                    key = (cut, math.floor(point[0] / BUCKET_UM), math.floor(point[1] / BUCKET_UM))
                    for number in via_index.get(key, []):
                        box = vias[number][1]
                        if box[0] - 0.005 <= point[0] <= box[2] + 0.005 and box[1] - 0.005 <= point[1] <= box[3] + 0.005:
                            match = number
                            break
                    if match is not None:
                        break
                if match is None:
                    unmatched.append(f"{current_file.name}:{line_number}: {cut} at ({first[1]:.3f}, {first[2]:.3f})")
                    continue
                via_current[match] += amperes

    for number, amperes in via_current.items():
        cut, _, cuts, name, x, y = vias[number]
        if cut not in limits:
            raise ParseError(f"no DCCURRENTDENSITY for {cut}")
        load = amperes * 1000 / cuts / (limits[cut][1] * share)
        if load > worst.get(cut, (-1,))[0]:
            worst[cut] = (load, f"{cut} {name} ({cuts} cuts) at ({x:.2f}, {y:.2f}): {amperes * 1000 / cuts:.4f} mA per cut")
    return worst, unmatched, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout that the IR run read")
    parser.add_argument("--currents", required=True, help="folder of the IR run with NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="*", default=[], help="cell and macro LEF, for their supply pins")
    parser.add_argument("--scale", type=float, default=1.25, help="factor from the run's power to the checked one")
    parser.add_argument("--share", type=float, default=0.70, help="share of the technology limit allowed")
    args = parser.parse_args()

    problems = []
    for path in [args.def_file, args.tech_lef, *args.cell_lefs,
                 *(str(Path(args.currents) / f"{net}.current.csv") for net in args.nets)]:
        if not Path(path).is_file():
            problems.append(f"missing {path}")
    if problems:
        for problem in problems:
            print(f"current density: {problem}")
        print("current density: FAIL, inputs missing")
        return 1

    try:
        limits, order = read_limits(args.tech_lef)
        verdicts = []
        for net in args.nets:
            pins = read_macro_pins(args.def_file, args.cell_lefs, supply_pins(args.def_file, net))
            wires, vias = read_def(args.def_file, net, pins)
            worst, unmatched, rows = check_net(net, Path(args.currents) / f"{net}.current.csv", wires, vias, limits,
                                               order, args.scale, args.share)
            if rows == 0:
                problems.append(f"{net}: the current file has no segment")
            for line in unmatched[:5]:
                problems.append(f"{net}: segment on no wire or via of the layout, {line}")
            if len(unmatched) > 5:
                problems.append(f"{net}: {len(unmatched) - 5} more segments on no wire or via")
            for layer, (load, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
                verdict = "over" if load > 1 else "within"
                print(f"current density: {net} {load * 100:6.1f}% of the allowed {args.share * 100:.0f}% "
                      f"({verdict}), {where}")
                if load > 1:
                    verdicts.append(f"{net} {layer}")
            print(f"current density: {net}: {rows} segments at {args.scale} times the run's current")
    except (ParseError, OSError, AttributeError) as error:
        print(f"current density: FAIL, {error}")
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
