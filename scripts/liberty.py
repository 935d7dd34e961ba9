"""Liberty reader for the project's checks of timing views"""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


@dataclass
class Group:
    kind: str
    names: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.groups:
            if group.kind == kind and group.names and group.names[0] == name:
                return group
        return None


class LibertyError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read(path):
    """The library group of a Liberty file"""
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(stream) or stream[position] != token:
            found = stream[position] if position < len(stream) else "end of file"
            raise LibertyError(f"{path}: '{token}' expected, found '{found}' at token {position}")
        position += 1

    def values():
        nonlocal position
        expect("(")
        found = []
        while stream[position] != ")":
            if stream[position] != ",":
                found.append(unquote(stream[position]))
            position += 1
        position += 1
        return found

    def group(kind, names):
        nonlocal position
        current = Group(kind, names)
        while True:
            if position >= len(stream):
                raise LibertyError(f"{path}: group {kind} {names} not closed")
            token = stream[position]
            position += 1
            if token == "}":
                return current
            if position >= len(stream):
                raise LibertyError(f"{path}: file ends after '{token}'")
            if stream[position] == ":":
                position += 1
                parts = []
                while stream[position] != ";":
                    parts.append(unquote(stream[position]))
                    position += 1
                position += 1
                current.attributes[token] = " ".join(parts)
            elif stream[position] == "(":
                arguments = values()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    current.groups.append(group(token, arguments))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    current.attributes.setdefault(token, arguments)
            else:
                raise LibertyError(f"{path}: cannot read '{token} {stream[position]}' in {kind}")

    if not stream or stream[0] != "library":
        raise LibertyError(f"{path}: no library group")
    position = 1
    names = values()
    expect("{")
    return group("library", names)


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


@dataclass
class Table:
    index_1: list
    index_2: list
    values: list

    def lookup(self, first, second=None):
        """Bilinear interpolation, and extrapolation from the outer two points, as timers do"""
        rows = self.values
        if not self.index_2:
            return interpolate(self.index_1, rows[0], first)
        if len(self.index_1) == 1:
            return interpolate(self.index_2, rows[0], second)
        column = [interpolate(self.index_2, row, second) for row in rows]
        return interpolate(self.index_1, column, first)


def interpolate(index, row, value):
    if len(index) == 1:
        return row[0]
    upper = 1
    while upper < len(index) - 1 and value > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = row[upper - 1], row[upper]
    return y0 + (y1 - y0) * (value - x0) / (x1 - x0)


def table(library, group):
    """A lookup table with the indices of its template, or of its own index attributes"""
    template = library.child("lu_table_template", group.names[0]) if group.names else None
    index_1 = group.attributes.get("index_1") or (template.attributes.get("index_1") if template else None)
    index_2 = group.attributes.get("index_2") or (template.attributes.get("index_2") if template else None)
    if "values" not in group.attributes:
        raise LibertyError(f"table {group.kind} without values")
    rows = [numbers(row) for row in group.attributes["values"]]
    first = numbers(index_1[0]) if index_1 else [0.0]
    second = numbers(index_2[0]) if index_2 else []
    if template is not None and template.attributes.get("variable_1") == "total_output_net_capacitance":
        first, second = second or first, []
    return Table(first, second, rows)


@dataclass
class Port:
    name: str
    direction: str
    capacitance: float
    bus: str = ""
    arcs: list = field(default_factory=list)


@dataclass
class Arc:
    related: str
    kind: str
    early: bool
    tables: dict


def cell_ports(library, cell_name):
    """Every bit of a cell with its timing groups"""
    cell = library.child("cell", cell_name)
    if cell is None:
        raise LibertyError(f"no cell {cell_name} in library {library.names}")
    ports = {}
    containers = [(cell, "")] + [(bus, bus.names[0]) for bus in cell.children("bus")]
    for container, bus in containers:
        for pin in container.children("pin"):
            direction = pin.attributes.get("direction", container.attributes.get("direction", ""))
            port = Port(pin.names[0], direction, float(pin.attributes.get("capacitance", 0.0)), bus)
            for timing in pin.children("timing"):
                tables = {}
                for group in timing.groups:
                    tables[group.kind] = table(library, group)
                port.arcs.append(Arc(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                                     "sdf_cond" in timing.attributes, tables))
            ports[port.name] = port
    return ports
