#!/usr/bin/env python3
"""Constant nets of a routed layout: no tie cell may drive a repeater or stand far from its loads"""

import argparse
import re
import sys

TIE_OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
REPEATER = re.compile(r"sg13g2_(buf_|inv_|dlygate)")
SECTIONS = ("COMPONENTS", "PINS", "NETS")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN_ENDS = 5
UNPLACED = "is not placed"


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def pin_name(instance, pin):
    return f"PIN {plain(pin)}" if instance == "PIN" else f"{plain(instance)}/{pin}"


# DEF reading

def read_sections(path):
    """Distance units and each section's statements as (line number, words)

    Net statements keep only their connections: the wiring after the first '+' holds coordinate
    pairs in the same brackets as a connection, so it is skipped up to the closing ';'.
    """
    units, sections = None, {}
    current, statement, keeping = None, None, False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) != 5 or not words[3].isdigit() or words[4] != ";":
                        raise ParseError(f"{path}:{number}: cannot parse the units: {line.strip()}")
                    units = int(words[3])
                elif words[0] in SECTIONS:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise ParseError(f"{path}:{number}: cannot parse the {words[0]} header: {line.strip()}")
                    current, declared, statements = words[0], int(words[1]), []
                continue

            if words == ["END", current]:
                if statement is not None:
                    raise ParseError(f"{path}:{statement[0]}: statement has no closing ';' before END {current}")
                if len(statements) != declared:
                    raise ParseError(f"{path}:{number}: {current} holds {len(statements)} statements, "
                                     f"its header declares {declared}")
                sections[current], current = statements, None
                continue

            # One statement a line at most
            if ";" in words[:-1]:
                raise ParseError(f"{path}:{number}: cannot parse a ';' inside the line in {current}: "
                                 f"{line.strip()[:100]}")
            if words[0] == "-":
                if statement is not None:
                    raise ParseError(f"{path}:{statement[0]}: statement has no closing ';' before line {number}")
                statement, keeping = (number, []), True
            elif statement is None:
                raise ParseError(f"{path}:{number}: cannot parse outside a statement in {current}: "
                                 f"{line.strip()[:100]}")

            closed = words[-1] == ";"
            if closed:
                words = words[:-1]
            if keeping:
                if current == "NETS" and "+" in words:
                    words, keeping = words[:words.index("+")], False
                statement[1].extend(words)
            if closed:
                statements.append(statement)
                statement = None

    if current is not None:
        raise ParseError(f"{path}: {current} section has no END {current}")
    return units, sections


def placement(path, number, words):
    """The (x, y, orientation) of a '+ PLACED ( x y ) orientation' field, or None"""
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in PLACEMENTS:
            field = " ".join(words[index + 2:index + 7])
            found = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\w+)", field)
            if not found or found.group(3) not in ORIENTATIONS:
                raise ParseError(f"{path}:{number}: cannot parse the placement {words[index + 1]} {field}")
            return int(found.group(1)), int(found.group(2)), found.group(3)
    return None


def read_components(path, statements):
    """Instance -> (master, origin or None)"""
    components = {}
    for number, words in statements:
        if len(words) < 3 or words[2] == "+":
            raise ParseError(f"{path}:{number}: cannot parse the component {' '.join(words)[:100]}")
        components[words[1]] = (words[2], placement(path, number, words))
    return components


def read_ports(path, statements):
    """Port -> placed location or None"""
    return {words[1]: placement(path, number, words) for number, words in statements}


def read_nets(path, statements, components):
    """Net -> [(instance, pin)], with 'PIN' as the instance of a port"""
    nets = {}
    for number, words in statements:
        if len(words) < 2 or (len(words) - 2) % 4:
            raise ParseError(f"{path}:{number}: cannot parse the connections of {' '.join(words)[:100]}")
        connections = []
        for index in range(2, len(words), 4):
            opening, instance, pin, closing = words[index:index + 4]
            if opening != "(" or closing != ")":
                raise ParseError(f"{path}:{number}: cannot parse the connection {' '.join(words[index:index + 4])}")
            if instance == "*":
                continue
            if instance != "PIN" and instance not in components:
                raise ParseError(f"{path}:{number}: net {plain(words[1])} names {plain(instance)}, "
                                 "which COMPONENTS lacks")
            connections.append((instance, pin))
        nets[words[1]] = connections
    return nets


# LEF reading

class Master:
    def __init__(self):
        self.kind, self.size, self.origin = None, (0.0, 0.0), (0.0, 0.0)
        self.directions, self.centres = {}, {}


def read_masters(paths):
    """Master -> its class, size, pin directions and the centre of each pin's first shape, in um"""
    masters = {}
    for path in paths:
        name, macro, pin = None, None, None
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO" and len(words) == 2:
                        name, macro, pin = words[1], Master(), None
                        masters[name] = macro
                    elif macro and pin is None and words[0] == "CLASS":
                        macro.kind = words[1]
                    elif macro and pin is None and words[0] == "SIZE":
                        macro.size = (float(words[1]), float(words[3]))
                    elif macro and pin is None and words[0] == "ORIGIN":
                        macro.origin = (float(words[1]), float(words[2]))
                    elif macro and words[0] == "PIN" and len(words) == 2:
                        pin = words[1]
                        macro.directions[pin] = None
                    elif pin and words[0] == "DIRECTION":
                        macro.directions[pin] = words[1]
                    elif pin and words[0] == "RECT" and pin not in macro.centres:
                        corners = [float(value) for value in words[1:-1] if value != ";"][-4:]
                        macro.centres[pin] = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
                    elif words[0] == "END" and len(words) == 2:
                        if words[1] == pin:
                            pin = None
                        elif macro and words[1] == name:
                            macro = None
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:100]}")
    return masters


def pin_location(master, origin, orientation, pin, units):
    """A macro pin's shape centre in DEF units, turned by the macro's orientation"""
    x = master.centres[pin][0] + master.origin[0]
    y = master.centres[pin][1] + master.origin[1]
    width, height = master.size
    turned = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
              "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x)}
    x, y = turned[orientation]
    return origin[0] + round(x * units), origin[1] + round(y * units)


# Constant trees

def connect(nets, components, masters):
    """Loads of every net, the output nets of every instance and the nets that a tie drives"""
    loads, outputs, tied = {}, {}, {}
    for net, connections in nets.items():
        loads[net] = []
        for instance, pin in connections:
            if instance == "PIN":
                loads[net].append((instance, pin))
                continue
            master = components[instance][0]
            pins = masters[master].directions if master in masters else None
            if pins is not None and pin not in pins:
                raise ParseError(f"net {plain(net)}: pin {pin} of {plain(instance)} is not in the LEF of {master}")
            if TIE_OUTPUTS.get(master) == pin:
                tied.setdefault(net, []).append(instance)
            elif pins is not None and pins[pin] == "OUTPUT":
                outputs.setdefault(instance, []).append(net)
            else:
                loads[net].append((instance, pin))
    return loads, outputs, tied


def follow(net, loads, outputs, components):
    """Repeaters on the tree below a constant net, its depth in repeaters, and its end pins"""
    repeaters, ends, depth = set(), [], 0
    frontier, seen = [(net, 0)], {net}
    while frontier:
        current, level = frontier.pop()
        for instance, pin in loads[current]:
            if instance != "PIN" and REPEATER.match(components[instance][0]):
                if instance in repeaters:
                    continue
                repeaters.add(instance)
                depth = max(depth, level + 1)
                for output in outputs.get(instance, []):
                    if output not in seen:
                        seen.add(output)
                        frontier.append((output, level + 1))
            else:
                ends.append(pin_name(instance, pin))
    return repeaters, depth, sorted(ends)


def locate(instance, pin, components, ports, masters, units):
    """Where a load is measured, or None and why not

    A macro's origin can stand a millimetre from its pin, so a macro load is measured at the
    pin's shape. Ports without a placed location are listed but not measured.
    """
    if instance == "PIN":
        where = ports.get(pin)
        return (where[:2], None) if where else (None, "not measured, the port has no placed location")
    master, where = components[instance]
    if where is None:
        return None, UNPLACED
    if master not in masters or masters[master].kind != "BLOCK":
        return where[:2], None
    if pin not in masters[master].centres:
        return None, f"not measured, the LEF of {master} gives the pin no shape"
    return pin_location(masters[master], where[:2], where[2], pin, units), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--lefs", nargs="+", required=True,
                        help="cell and macro LEF; pins of a master that none describes are taken as inputs")
    parser.add_argument("--max-distance", type=float, default=25.0, help="from a tie cell to each load, in um")
    args = parser.parse_args()

    # Layout and pin directions
    try:
        units, sections = read_sections(args.def_file)
        for name in ("COMPONENTS", "NETS"):
            if name not in sections:
                raise ParseError(f"no {name} section in {args.def_file}")
        if units is None:
            raise ParseError(f"no UNITS DISTANCE MICRONS in {args.def_file}")
        components = read_components(args.def_file, sections["COMPONENTS"])
        ports = read_ports(args.def_file, sections.get("PINS", []))
        nets = read_nets(args.def_file, sections["NETS"], components)
        masters = read_masters(args.lefs)
        used = {master for master, origin in components.values()}
        for master in sorted(used):
            if (master in TIE_OUTPUTS or REPEATER.match(master)) and master not in masters:
                raise ParseError(f"no LEF gives the pins of {master}")
        loads, outputs, tied = connect(nets, components, masters)
    except (OSError, ParseError) as error:
        reason = f"cannot read {error.filename} ({error.strerror})" if isinstance(error, OSError) else error
        print(f"constant nets: FAIL, {reason}")
        return 1

    # Repeater trees
    ties = sum(master in TIE_OUTPUTS for master, origin in components.values())
    buffered = []
    for net in sorted(tied):
        repeaters, depth, ends = follow(net, loads, outputs, components)
        if repeaters:
            buffered.append((net, repeaters, depth, ends))

    # Tie to load distances
    problems, unmeasured, unknown = [], [], set()
    largest, far = (0.0, None), 0
    for net, drivers in sorted(tied.items()):
        for tie in drivers:
            origin = components[tie][1]
            if origin is None:
                problems.append(f"tie {plain(tie)} on net {plain(net)} {UNPLACED}")
                continue
            for instance, pin in loads[net]:
                load = pin_name(instance, pin)
                if instance != "PIN" and components[instance][0] not in masters:
                    unknown.add(components[instance][0])
                where, missing = locate(instance, pin, components, ports, masters, units)
                if where is None:
                    (problems if missing == UNPLACED else unmeasured).append(
                        f"load {load} of tie {plain(tie)} {missing}")
                    continue
                distance = (abs(where[0] - origin[0]) + abs(where[1] - origin[1])) / units
                if largest[1] is None or distance > largest[0]:
                    largest = (distance, f"{load} from tie {plain(tie)}")
                if distance > args.max_distance:
                    far += 1
                    problems.append(f"tie {plain(tie)} stands farther than {args.max_distance:g} um from its load: "
                                    f"{distance:.2f} um to {load} on net {plain(net)}")

    # Summary
    repeater_count = sum(len(repeaters) for net, repeaters, depth, ends in buffered)
    verdict = "FAIL" if buffered or problems else "PASS"
    farthest = f"{largest[0]:.2f} um ({largest[1]})" if largest[1] else "none"
    print(f"constant nets: {verdict}, {len(tied)} constant nets, {ties} tie cells, "
          f"{len(buffered)} buffered constant nets, {repeater_count} repeaters carrying a constant, "
          f"largest tie-to-load distance {farthest}, {far} loads over {args.max_distance:g} um")
    for net, repeaters, depth, ends in buffered:
        drivers = ", ".join(plain(tie) for tie in tied[net])
        shown, label = ends, ":"

        # Spread over the sorted names, so that more than one bus shows up
        if len(ends) > SHOWN_ENDS:
            step = (len(ends) - 1) / (SHOWN_ENDS - 1)
            shown, label = [ends[round(index * step)] for index in range(SHOWN_ENDS)], ", for example"
        plural = "s" if len(repeaters) > 1 else ""
        print(f"buffered constant net {plain(net)} from tie {drivers}: {len(repeaters)} repeater{plural}, "
              f"depth {depth}, {len(ends)} end pins{label} {', '.join(shown)}")
    for line in problems + unmeasured:
        print(line)
    for master in sorted(unknown):
        print(f"no LEF for {master}: its pins are taken as inputs and measured at its origin")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
