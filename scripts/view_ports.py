#!/usr/bin/env python3
"""Ports of one level in its LEF, Liberty, netlist and SDC hand-off views, held against each other"""

import argparse
import bisect
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "mbist")
DIRECTIONS = {"input", "output", "inout"}
LEF_SUPPLIES = {"POWER": "power", "GROUND": "ground"}
BIT = re.compile(r"^(.*)\[(-?\d+)\]$")
BIT_RANGE = re.compile(r"^(.*)\[(-?\d+):(-?\d+)\]$")

# Direction of the objects, which these commands take as their last argument
OBJECT_DIRECTIONS = {
    "set_input_delay": "input",
    "set_driving_cell": "input",
    "set_input_transition": "input",
    "create_clock": "input",
    "set_case_analysis": "input",
    "set_output_delay": "output",
    "set_load": "output",
}
PORT_COMMANDS = ("get_ports", "all_inputs", "all_outputs")


class ViewError(Exception):
    pass


class Unparsed(Exception):
    pass


def line_finder(text):
    ends = [found.start() for found in re.finditer("\n", text)]
    return lambda position: bisect.bisect_left(ends, position) + 1


def split_bit(name):
    found = BIT.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def span(first, last):
    step = 1 if last >= first else -1
    return range(first, last + step, step)


def bit_text(indices):
    """Bit numbers as ranges from the highest down, such as 63:32,7,3:0"""
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(str(high) if high == low else f"{high}:{low}" for high, low in runs)


def bits_text(bits):
    """(port, bit) pairs by port, such as a, b[7:4,1]"""
    by_port = {}
    for name, index in bits:
        by_port.setdefault(name, set())
        if index is not None:
            by_port[name].add(index)
    return ", ".join(f"{name}[{bit_text(indices)}]" if indices else name for name, indices in sorted(by_port.items()))


class PortTable:
    """Signal ports of one view with their directions, bits (None for a single bit) and declared ranges"""

    def __init__(self, label, declares_ranges, lists_supplies):
        self.label = label
        self.declares_ranges = declares_ranges
        self.lists_supplies = lists_supplies
        self.directions = {}
        self.bits = {}
        self.ranges = {}
        self.supplies = {}
        self.problems = []

    def add(self, name, index, direction, where):
        if direction not in DIRECTIONS:
            raise ViewError(f"{where}: direction '{direction}' of {name} is none of {', '.join(sorted(DIRECTIONS))}")
        if name in self.bits and (self.bits[name] is None) != (index is None):
            raise ViewError(f"{where}: {name} is both a single pin and a bus")
        if name in self.bits and (index is None or index in self.bits[name]):
            raise ViewError(f"{where}: {name if index is None else f'{name}[{index}]'} is given twice")
        if index is None:
            self.bits[name] = None
        else:
            self.bits.setdefault(name, set()).add(index)
        self.directions.setdefault(name, set()).add(direction)

    def direction(self, name):
        return "/".join(sorted(self.directions[name]))

    def summary(self):
        buses = [name for name, indices in self.bits.items() if indices is not None]
        signal_bits = sum(1 if indices is None else len(indices) for indices in self.bits.values())
        return f"{len(self.bits)} ports ({len(buses)} buses, {signal_bits} bits)"


# LEF

def read_lef(path, top):
    table = PortTable(path.name, declares_ranges=False, lists_supplies=True)
    macro, pin, found = None, None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue

            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                found = found or macro == top
                continue
            if macro != top:
                continue
            if words[:2] == ["END", top]:
                macro = None
                continue

            if words[0] == "PIN":
                if pin is not None:
                    raise ViewError(f"{path}:{number}: PIN {words[1:2]} inside PIN {pin['name']}")
                if len(words) != 2:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
                pin = {"name": words[1], "line": number}
            elif pin is None:
                continue
            elif words[0] in ("DIRECTION", "USE"):
                if len(words) < 3 or words[-1] != ";":
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
                pin[words[0]] = words[1]
            elif words[:2] == ["END", pin["name"]]:
                where = f"{path}:{pin['line']}"
                if "DIRECTION" not in pin:
                    raise ViewError(f"{where}: pin {pin['name']} has no DIRECTION")
                if pin.get("USE") in LEF_SUPPLIES:
                    table.supplies[pin["name"]] = LEF_SUPPLIES[pin["USE"]]
                else:
                    table.add(*split_bit(pin["name"]), pin["DIRECTION"].lower(), where)
                pin = None

    if not found:
        raise ViewError(f"{path}: no MACRO {top}")
    if pin is not None:
        raise ViewError(f"{path}:{pin['line']}: pin {pin['name']} has no END")
    return table


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


@dataclass
class Group:
    kind: str
    arguments: list
    line: int
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def value(self, name):
        return self.attributes.get(name, [None])[-1]


def liberty_tokens(path, text):
    tokens = []
    position = 0
    for found in LIBERTY_TOKEN.finditer(text):
        if found.start() != position:
            break
        position = found.end()
        token = found.group()
        if not token[0].isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token, found.start()))
    if position != len(text):
        raise ViewError(f"{path}:{line_finder(text)(position)}: cannot read the text from here on")
    return tokens


def read_liberty_groups(path):
    text = path.read_text()
    tokens = liberty_tokens(path, text)
    tokens.append(("", len(text)))
    line_of = line_finder(text)

    def fail(at, message):
        raise ViewError(f"{path}:{line_of(tokens[at][1])}: {message}")

    root = Group("file", [], 1)
    stack = [root]
    i = 0
    while tokens[i][0]:
        name = tokens[i][0]
        if name == "}":
            if len(stack) == 1:
                fail(i, "'}' without its group")
            stack.pop()
            i += 1
            continue
        if name in "(){}:;,":
            fail(i, f"'{name}' where a statement should start")

        # Simple attribute
        if tokens[i + 1][0] == ":":
            end = i + 2
            while tokens[end][0] not in (";", "", "{", "}"):
                end += 1
            if tokens[end][0] != ";" or end == i + 2:
                fail(i, f"attribute {name} has no value or no ';'")
            value = " ".join(token for token, _ in tokens[i + 2:end]).strip('"')
            stack[-1].attributes.setdefault(name, []).append(value)
            i = end + 1
            continue

        # Group or complex attribute
        if tokens[i + 1][0] != "(":
            fail(i, f"'{name}' is neither an attribute nor a group")
        end = i + 2
        while tokens[end][0] not in (")", ""):
            end += 1
        if not tokens[end][0]:
            fail(i, f"'{name}(' has no ')'")
        arguments = [token.strip('"') for token, _ in tokens[i + 2:end] if token != ","]
        if tokens[end + 1][0] == "{":
            group = Group(name, arguments, line_of(tokens[i][1]))
            stack[-1].groups.append(group)
            stack.append(group)
            i = end + 2
        else:
            stack[-1].attributes.setdefault(name, []).append(arguments)
            i = end + 2 if tokens[end + 1][0] == ";" else end + 1

    if len(stack) != 1:
        raise ViewError(f"{path}: group {stack[-1].kind} at line {stack[-1].line} has no closing '}}'")
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ViewError(f"{path}: not one library group")
    return root.groups[0]


def liberty_integer(group, name, path):
    value = group.value(name)
    try:
        return None if value is None else int(value)
    except ValueError:
        raise ViewError(f"{path}:{group.line}: {name} '{value}' of type {group.arguments} is not a whole number")


def read_bus(table, bus, types, path):
    name = bus.arguments[0] if bus.arguments else ""
    where = f"{path}:{bus.line}"
    direction = bus.value("direction")
    type_name = bus.value("bus_type")
    if type_name not in types:
        raise ViewError(f"{where}: bus {name} names type '{type_name}', which the file does not define")
    bus_type = types[type_name]
    first = liberty_integer(bus_type, "bit_from", path)
    last = liberty_integer(bus_type, "bit_to", path)
    width = liberty_integer(bus_type, "bit_width", path)
    downto = bus_type.value("downto")
    if first is None or last is None:
        raise ViewError(f"{path}:{bus_type.line}: type {type_name} lacks bit_from or bit_to")
    declared = f"bit_from {first}, bit_to {last}"
    if width is not None and width != abs(first - last) + 1:
        table.problems.append(f"bus {name}: its type {type_name} has bit_width {width} with {declared}")
    if downto is not None and downto not in ("true", "false"):
        table.problems.append(f"bus {name}: its type {type_name} has downto '{downto}'")
    elif downto is not None and first != last and (downto == "true") != (first > last):
        table.problems.append(f"bus {name}: its type {type_name} has downto {downto} with {declared}")
    table.ranges[name] = (first, last)

    members = []
    for pin in bus.groups:
        if pin.kind != "pin":
            continue
        pin_direction = pin.value("direction") or direction
        if direction is not None and pin_direction != direction:
            table.problems.append(f"bus {name}: bit {pin.arguments} is {pin_direction} in a bus of {direction}")
        for argument in pin.arguments:
            ranged = BIT_RANGE.match(argument)
            single = BIT.match(argument)
            if ranged and ranged.group(1) == name:
                indices = span(int(ranged.group(2)), int(ranged.group(3)))
            elif single and single.group(1) == name:
                indices = [int(single.group(2))]
            else:
                raise ViewError(f"{path}:{pin.line}: pin '{argument}' of bus {name} is no bit of it")
            for index in indices:
                table.add(name, index, pin_direction, f"{path}:{pin.line}")
                members.append(index)
    if not members:
        raise ViewError(f"{where}: bus {name} has no pins")
    if set(members) != set(span(first, last)):
        table.problems.append(f"bus {name}: bits {bit_text(members)} under a type with {declared}")


def read_liberty(path, top):
    library = read_liberty_groups(path)
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}, not one")
    cell = cells[0]
    types = {group.arguments[0]: group for group in library.groups + cell.groups
             if group.kind == "type" and group.arguments}

    table = PortTable(path.name, declares_ranges=True, lists_supplies=True)
    for group in cell.groups:
        name = group.arguments[0] if len(group.arguments) == 1 else None
        if group.kind in ("pin", "bus", "pg_pin", "bundle") and name is None:
            raise ViewError(f"{path}:{group.line}: {group.kind} with the names {group.arguments}")
        if group.kind == "pg_pin":
            kind = group.value("pg_type") or ""
            if kind.endswith("power"):
                table.supplies[name] = "power"
            elif kind.endswith("ground"):
                table.supplies[name] = "ground"
            else:
                raise ViewError(f"{path}:{group.line}: pg_pin {name} has pg_type '{kind}'")
        elif group.kind == "pin":
            table.add(*split_bit(name), group.value("direction"), f"{path}:{group.line}")
        elif group.kind == "bus":
            read_bus(table, group, types, path)
        elif group.kind == "bundle":
            raise ViewError(f"{path}:{group.line}: bundle {name} is not read")
    return table


# Netlist

VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", re.S)


def read_netlist(path, top):
    text = path.read_text()
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise ViewError(f"{path}: no module {top}")
    ending = re.compile(r"\bendmodule\b").search(text, header.end())
    if not ending:
        raise ViewError(f"{path}: module {top} has no endmodule")
    line_of = line_finder(text)

    names = [name.strip() for name in re.sub(r"//[^\n]*|/\*.*?\*/", " ", header.group(1), flags=re.S).split(",")]
    for name in names:
        if not re.fullmatch(VERILOG_NAME, name):
            raise ViewError(f"{path}:{line_of(header.start())}: cannot read '{name}' in the header of {top}")

    # Port declarations
    # The routed netlist is written without supply ports, so supplies are compared between the LEF and the
    # Liberty views alone.
    table = PortTable(path.name, declares_ranges=True, lists_supplies=False)
    declared = set()
    position = header.end()
    for statement in text[header.end():ending.start()].split(";"):
        start = position + len(statement) - len(statement.lstrip())
        position += len(statement) + 1
        words = statement.split(None, 1)
        if not words or words[0] not in DIRECTIONS:
            continue
        where = f"{path}:{line_of(start)}"
        found = DECLARATION.match(statement.strip())
        ports = [name.strip() for name in found.group(4).split(",")] if found else []
        if not ports or not all(re.fullmatch(VERILOG_NAME, name) for name in ports):
            raise ViewError(f"{where}: cannot read the port declaration '{' '.join(statement.split())}'")
        for name in ports:
            plain = name.lstrip("\\")
            if name not in names:
                table.problems.append(f"{name} is declared at line {line_of(start)} but not in the header")
            if found.group(2) is None:
                table.add(*split_bit(plain), found.group(1), where)
            else:
                first, last = int(found.group(2)), int(found.group(3))
                for index in span(first, last):
                    table.add(plain, index, found.group(1), where)
                table.ranges[plain] = (first, last)
            declared.add(name)

    for name in names:
        if name not in declared:
            table.problems.append(f"{name} is in the header but has no port declaration")
    return table


# SDC

class Call:
    """A bracketed Tcl command, [name argument ...]"""

    def __init__(self, words):
        self.words = words


class Mixed:
    """A word with a variable, or with a command in the middle of other text"""

    def __init__(self, text):
        self.text = text


def tcl_braced(text, i, where):
    depth = 0
    for j in range(i, len(text)):
        if text[j] == "\\":
            continue
        if text[j] == "{" and text[j - 1] != "\\":
            depth += 1
        elif text[j] == "}" and text[j - 1] != "\\":
            depth -= 1
            if depth == 0:
                return text[i + 1:j], j + 1
    raise ViewError(f"{where}: '{{' without its '}}'")


def tcl_words(text, i, closing, where):
    """Words of one command from position i to its end or to the closing bracket, and where it ended"""
    words = []
    while True:
        while i < len(text) and text[i] in " \t":
            i += 1
        if i >= len(text) or text[i] in "\n;" or text[i] == closing:
            if closing and (i >= len(text) or text[i] != closing):
                raise ViewError(f"{where}: '[' without its ']'")
            return words, i

        if text[i] == "{":
            word, i = tcl_braced(text, i, where)
            words.append(word)
            continue
        if text[i] == '"':
            end = text.find('"', i + 1)
            if end < 0:
                raise ViewError(f"{where}: '\"' without its end")
            word = text[i + 1:end]
            words.append(Mixed(word) if "[" in word or "$" in word else word)
            i = end + 1
            continue

        # Bare word
        start, parts, calls = i, [], []
        while i < len(text) and text[i] not in " \t\n;" and text[i] != closing:
            if text[i] == "[":
                inner, i = tcl_words(text, i + 1, "]", where)
                calls.append(Call(inner))
                i += 1
            elif text[i] == "\\" and i + 1 < len(text):
                parts.append(text[i + 1])
                i += 2
            else:
                parts.append(text[i])
                i += 1
        if len(calls) == 1 and not parts:
            words.append(calls[0])
        elif calls or "$" in parts:
            words.append(Mixed(text[start:i]))
        else:
            words.append("".join(parts))


def tcl_commands(path):
    """(file and line, text, words) of every command"""
    original = path.read_text()
    # A backslash and newline join two lines. Two spaces stand in for them, so positions keep their lines.
    text = original.replace("\\\n", "  ")
    line_of = line_finder(text)
    commands = []
    i = 0
    while i < len(text):
        if text[i] in " \t\n;":
            i += 1
            continue
        where = f"{path.name}:{line_of(i)}"
        if text[i] == "#":
            end = text.find("\n", i)
            i = len(text) if end < 0 else end
            continue
        words, end = tcl_words(text, i, None, where)
        commands.append((where, text[i:end], words))
        i = end
    return commands


class SdcPorts:
    """Ports of the reference view by the names that get_ports takes, a whole port or one bit"""

    def __init__(self, table):
        self.table = table
        self.names = {}
        for name, indices in table.bits.items():
            self.names[name] = [(name, index) for index in sorted(indices)] if indices else [(name, None)]
            for index in indices or ():
                self.names[f"{name}[{index}]"] = [(name, index)]
        self.every_bit = set().union(*map(set, self.names.values()))
        self.faults = []
        self.calls = 0

    def match(self, pattern):
        # Brackets select bus bits, as in the timing tools, and are no character class as in Tcl's string match.
        pattern = pattern.replace("\\", "")
        wildcard = "*" in pattern or "?" in pattern
        ranged = BIT_RANGE.match(pattern)
        if ranged and not wildcard:
            name = ranged.group(1)
            wanted = span(int(ranged.group(2)), int(ranged.group(3)))
            found = {(name, index) for index in wanted if f"{name}[{index}]" in self.names}
            return found if len(found) == len(wanted) else set()
        if not wildcard:
            return set(self.names.get(pattern, ()))
        wildcards = {"*": ".*", "?": "."}
        expression = re.compile("".join(wildcards.get(character, re.escape(character)) for character in pattern))
        return {bit for name, bits in self.names.items() if expression.fullmatch(name) for bit in bits}

    def of_direction(self, bits, *directions):
        return {(name, index) for name, index in bits if self.table.directions[name] & set(directions)}

    def objects(self, word, where):
        """Bits of the ports that a word names as objects, None where it names none"""
        if isinstance(word, str):
            return None
        if isinstance(word, Mixed):
            if any(command in word.text for command in PORT_COMMANDS):
                raise Unparsed
            return None
        name, arguments = word.words[0] if word.words else "", word.words[1:]

        if name == "get_ports":
            self.calls += 1
            if not arguments or not all(isinstance(argument, str) and not argument.startswith("-")
                                        for argument in arguments):
                raise Unparsed
            bits = set()
            for pattern in " ".join(arguments).split():
                found = self.match(pattern)
                if not found:
                    self.faults.append(f"{where}: get_ports {pattern} matches no port")
                bits |= found
            return bits

        if name in ("all_inputs", "all_outputs"):
            self.calls += 1
            if arguments:
                raise Unparsed
            return self.of_direction(self.every_bit, "input" if name == "all_inputs" else "output")

        named = [self.objects(argument, where) for argument in arguments]
        if name == "list":
            return set().union(*(bits for bits in named if bits is not None))
        return None


def check_sdc(path, table, top, functional):
    ports = SdcPorts(table)
    notes = []
    constrained = {command: set() for command in ("set_input_delay", "set_case_analysis", "set_output_delay",
                                                  "create_clock", "create_generated_clock")}
    commands = tcl_commands(path)
    naming = 0
    for where, text, words in commands:
        shown = " ".join(text.split())
        shown = shown if len(shown) < 100 else shown[:96] + " ..."
        if not words or not isinstance(words[0], str):
            ports.faults.append(f"{where}: cannot parse '{shown}'")
            continue
        command = words[0]
        if command == "current_design" and words[1:] != [top]:
            ports.faults.append(f"{where}: current_design is not {top}")

        # Named ports and constrained objects
        calls = ports.calls
        written = sum(text.count(name) for name in PORT_COMMANDS)
        naming += written > 0
        try:
            named = [ports.objects(word, where) for word in words[1:]]
        except Unparsed:
            named = None
        # A port command that the parse did not reach, such as one inside braces, is unparsed too.
        if named is None or ports.calls - calls != written:
            ports.faults.append(f"{where}: cannot parse the ports in '{shown}'")
            continue
        objects = named[-1] if named else None
        if not objects:
            continue

        if command in OBJECT_DIRECTIONS:
            wanted = OBJECT_DIRECTIONS[command]
            wrong = objects - ports.of_direction(objects, wanted, "inout")
            if wrong:
                ports.faults.append(f"{where}: {command} on ports that are not {wanted}s: {bits_text(wrong)}")
        if command in constrained:
            constrained[command] |= objects

    # Unconstrained ports
    clocks = constrained["create_clock"] | constrained["create_generated_clock"]
    free_inputs = ports.of_direction(ports.every_bit, "input", "inout") - clocks
    free_inputs -= constrained["set_input_delay"] | constrained["set_case_analysis"]
    free_outputs = ports.of_direction(ports.every_bit, "output", "inout") - constrained["set_output_delay"]
    unconstrained = ports.faults if functional else notes
    if free_inputs:
        unconstrained.append(f"{path.name}: inputs without input delay or case analysis: {bits_text(free_inputs)}")
    if free_outputs:
        unconstrained.append(f"{path.name}: outputs without output delay: {bits_text(free_outputs)}")
    summary = f"{len(commands)} commands, {naming} of them naming ports, clocks {bits_text(clocks) or 'none'}"
    return summary, ports.faults, notes


# Views against each other

def disagreement(subject, tables, value):
    """A line naming each value with its views, where the views give more than one"""
    views = {}
    for table in tables:
        views.setdefault(value(table), []).append(table.label)
    if len(views) < 2:
        return []
    return [f"{subject}: " + "; ".join(f"{shown} in {', '.join(labels)}" for shown, labels in views.items())]


def compare(tables):
    differences = []
    for table in tables:
        differences += [f"{table.label}: {problem}" for problem in table.problems]

    for name in sorted(set().union(*(table.bits for table in tables))):
        present = [table for table in tables if name in table.bits]
        missing = [table.label for table in tables if name not in table.bits]
        if missing:
            differences.append(f"port {name}: in {', '.join(table.label for table in present)}; "
                               f"missing in {', '.join(missing)}")
        differences += disagreement(f"port {name} direction", present, lambda table: table.direction(name))
        differences += disagreement(f"port {name} kind", present,
                                    lambda table: "single bit" if table.bits[name] is None else "bus")
        buses = [table for table in present if table.bits[name] is not None]
        differences += disagreement(f"port {name} bits", buses, lambda table: bit_text(table.bits[name]))
        declaring = [table for table in buses if table.declares_ranges]
        differences += disagreement(f"port {name} range", declaring,
                                    lambda table: "[%d:%d]" % table.ranges[name] if name in table.ranges else
                                    "none declared")

    supplied = [table for table in tables if table.lists_supplies]
    for name in sorted(set().union(*(table.supplies for table in supplied))):
        differences += disagreement(f"supply {name}", supplied, lambda table: table.supplies.get(name, "missing"))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="level, which names the views and the cell or module")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--functional", default="func", help="mode in which every port must be constrained")
    args = parser.parse_args()
    folder = Path(args.views)

    readers = [(folder / f"{args.top}.lef", read_lef)]
    readers += [(folder / f"{args.top}_{corner}.lib", read_liberty) for corner in args.corners]
    readers += [(folder / f"{args.top}.v", read_netlist)]
    tables, faults = [], []
    for path, reader in readers:
        if not path.is_file():
            faults.append(f"missing {path}")
            continue
        try:
            table = reader(path, args.top)
        except (ViewError, UnicodeDecodeError) as error:
            faults.append(f"unread {error}")
            continue
        tables.append(table)
        supplies = f", {len(table.supplies)} supplies" if table.lists_supplies else ""
        print(f"read {path.name}: {table.summary()}{supplies}")
    unread = len(faults)
    differences = compare(tables) if tables else []

    # SDC files
    # They are held to the netlist's ports, or to the first view read when the netlist is missing.
    reference = ([table for table in tables if not table.lists_supplies] + tables)[:1]
    notes = []
    for mode in args.modes:
        path = folder / f"{args.top}_{mode}.sdc"
        if not path.is_file():
            faults.append(f"missing {path}")
            continue
        if not reference:
            faults.append(f"unchecked {path.name}: no view gave the ports")
            continue
        try:
            summary, found, noted = check_sdc(path, reference[0], args.top, mode == args.functional)
        except (ViewError, UnicodeDecodeError) as error:
            faults.append(f"unread {error}")
            continue
        print(f"read {path.name}: {summary}")
        differences += found
        notes += noted

    for line in faults + differences:
        print(f"view ports: {line}")
    for line in notes:
        print(f"view ports: note, {line}")
    if faults or differences or not tables:
        counted = f"{len(differences)} difference" + ("" if len(differences) == 1 else "s")
        print(f"view ports: FAIL {args.top}, {counted}, {unread} of {len(readers)} views and "
              f"{len(faults) - unread} of {len(args.modes)} SDC files missing or unread")
        sys.exit(1)
    supplies = max(len(table.supplies) for table in tables)
    print(f"view ports: PASS {args.top}, {len(tables)} views and {len(args.modes)} SDC files agree on "
          f"{reference[0].summary()} and {supplies} supplies")


if __name__ == "__main__":
    main()
