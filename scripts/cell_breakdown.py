#!/usr/bin/env python3
"""Placed cells of a routed level by the step of the flow that added them"""

import argparse
import collections
import math
import re
import statistics
import sys

# Instance names that the layout steps give their cells
STEPS = (
    ("clock tree", re.compile(r"clkbuf_|clkload|lane_clock_delay|gate_clock_delay")),
    ("hold repair", re.compile(r"hold\d")),
    ("setup repair", re.compile(r"rebuffer\d|split\d|clone\d|gate_sizing")),
    ("electrical repair", re.compile(r"fanout\d|load_slew\d|max_cap\d|max_length\d|wire\d")),
    ("port buffers", re.compile(r"input\d|output\d")),
)
SYNTHESIZED = "synthesized logic"
FILL = "fill and decap (not counted)"
MACROS = "macros (not counted)"

# Kit cells and pins
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
DELAY = re.compile(r"sg13g2_dlygate")
TIE = re.compile(r"sg13g2_tie")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER_INPUT = "A"
FANOUT_LIMIT = 8

REPAIR_STEPS = ("setup repair", "electrical repair", "port buffers")
TREE_CLASSES = ("scan enable", "register reset", "constant", "port", "SRAM pins", "data fanout")
LARGEST_TREES = 10


class DefError(Exception):
    pass


class Design:
    def __init__(self):
        self.masters = {}
        self.steps = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = collections.defaultdict(dict)
        self.port_nets = {}
        self.drivers = {}
        self.loads = {}

    def is_macro(self, instance):
        return instance != "PIN" and not self.masters[instance].startswith("sg13g2_")

    def master(self, instance):
        return "port" if instance == "PIN" else self.masters[instance]

    def output_nets(self, instance):
        return [net for pin, net in self.pin_nets[instance].items() if pin in OUTPUT_PINS]

    def root_net(self, root):
        instance, pin = root
        return self.port_nets.get(pin) if instance == "PIN" else self.pin_nets[instance].get(pin)


def cell_step(name, master):
    if re.search(r"fill|decap", master):
        return FILL
    if master.startswith("RM_") or not master.startswith("sg13g2_"):
        return MACROS
    if "antenna" in master:
        return "antenna diodes"
    if "tap" in master:
        return "well taps"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    return next((label for label, pattern in STEPS if pattern.match(name)), SYNTHESIZED)


def read_connections(words, connections, where):
    """( instance pin ) pairs up to the first option; False once the options begin"""
    position = 0
    while position < len(words):
        if words[position] in ("+", ";"):
            return False
        try:
            closing = words.index(")", position)
        except ValueError:
            raise DefError(f"{where}: connection without its closing parenthesis")
        inside = words[position + 1:closing]
        if words[position] != "(" or len(inside) < 2 or "(" in inside or (len(inside) > 2 and inside[2] != "+"):
            raise DefError(f"{where}: connection not understood: {' '.join(words[position:closing + 1])}")
        connections.append((words[position + 1], words[position + 2]))
        position = closing + 1
    return True


def read_design(path, with_nets):
    design = Design()
    sections = set()
    section = None
    net = None
    listing = False
    port = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    sections.add(section)
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS" and not with_nets:
                    break
                section = None
                continue

            # Components and ports
            if section == "COMPONENTS":
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    design.masters[words[1]] = words[2]
                continue
            if section == "PINS":
                words = line.split()
                if len(words) >= 2 and words[0] == "-":
                    port = words[1]
                    design.ports[port] = None
                if "DIRECTION" in words[:-1] and port is not None:
                    design.ports[port] = words[words.index("DIRECTION") + 1]
                continue

            # Connections before the wiring
            stripped = line.lstrip()
            if not listing and not stripped.startswith("- "):
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1]
                design.nets[net] = []
                words = words[2:]
            listing = read_connections(words, design.nets[net], f"{path}:{number}")

    if "COMPONENTS" not in sections:
        raise DefError(f"no COMPONENTS section in {path}")
    if with_nets and "NETS" not in sections:
        raise DefError(f"no NETS section in {path}")
    if with_nets and not any(design.nets.values()):
        raise DefError(f"no connections in the NETS section of {path}")
    for name, master in design.masters.items():
        design.steps[name] = cell_step(name, master)
    return design


def connect(design):
    # Driver and loads of every net
    for net, connections in design.nets.items():
        driver = None
        macro_pins = []
        for instance, pin in connections:
            if instance == "PIN":
                design.port_nets[pin] = net
                if design.ports.get(pin) == "INPUT":
                    driver = (instance, pin)
                continue
            if instance not in design.masters:
                raise DefError(f"net {net} connects {instance}, which is not among the components")
            design.pin_nets[instance][pin] = net
            if design.is_macro(instance):
                macro_pins.append((instance, pin))
            elif pin in OUTPUT_PINS:
                driver = (instance, pin)

        # The DEF gives no direction for a macro's pins, so a macro drives a net that nothing else drives
        if driver is None and len(macro_pins) == 1:
            driver = macro_pins[0]
        design.drivers[net] = driver
        design.loads[net] = [connection for connection in connections if connection != driver]


def downstream(design, nets, passes, passed=None):
    """End loads in the order found, with the cells passed through on the way added to passed"""
    pending = collections.deque(nets)
    seen = set(nets)
    while pending:
        for instance, pin in design.loads.get(pending.popleft(), ()):
            if instance == "PIN" or not passes(instance, pin):
                yield instance, pin
                continue
            if passed is not None:
                passed.append(instance)
            for net in design.output_nets(instance):
                if net not in seen:
                    seen.add(net)
                    pending.append(net)


def fanout_floor(loads, driver_takes_loads):
    """Fewest repeaters of fanout 8 below the driver for this many loads"""
    buffers = 0
    level = loads
    while True:
        level = math.ceil(level / FANOUT_LIMIT)
        buffers += level
        if level <= 1:
            break
    return buffers - 1 if driver_takes_loads else buffers


def pin_base(pin):
    return pin.split("[")[0]


def print_table(title, header, rows):
    texts = [[f"{value:,}" if isinstance(value, int) else str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in texts) for column in range(len(header))]
    print()
    print(title)
    for row in texts:
        cells = [text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                 for column, text in enumerate(row)]
        print("  ".join(cells).rstrip())


def print_counts(design):
    counts = collections.Counter(design.steps.values())
    total = sum(number for label, number in counts.items() if "not counted" not in label)
    for label, number in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{label:32} {number:8,}")
    print(f"{'placed cells':32} {total:8,}")


def step_cells(design, *steps):
    return {name for name, step in design.steps.items() if step in steps}


# Repair buffer trees
def repair_buffers(design):
    return {name for name in step_cells(design, *REPAIR_STEPS) if REPEATER.match(design.masters[name])}


def repair_trees(design):
    repair = repair_buffers(design)
    hold = step_cells(design, "hold repair")

    # Hold cells in a tree are looked through to the driver but not counted
    through = repair | hold
    roots = {}
    for buffer in repair:
        path = []
        current = buffer
        while current in through and current not in roots:
            path.append(current)
            net = design.pin_nets[current].get(REPEATER_INPUT)
            driver = design.drivers.get(net)
            if driver is None:
                current = ("undriven", net)
            elif driver[0] in through:
                current = driver[0]
            else:
                current = driver
        root = roots.get(current, current)
        for cell in path:
            roots[cell] = root

    members = collections.Counter(root for cell, root in roots.items() if cell in repair)
    trees = []
    for root, cells in members.items():
        start = [root[1]] if root[0] == "undriven" else [design.root_net(root)]
        ends = list(downstream(design, start, lambda instance, pin: instance in through and pin == REPEATER_INPUT))
        trees.append((root, cells, ends, tree_class(design, root, ends)))
    return trees


def load_kind(design, instance, pin):
    if instance == "PIN":
        return "port"
    master = design.masters[instance]
    if master.startswith("RM_"):
        return f"SRAM input {pin_base(pin)}"
    if design.is_macro(instance):
        return f"{master} input {pin_base(pin)}"
    if pin == "SCE" and (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
        return "scan enable"
    if pin == "RESET_B":
        return "register reset"
    if pin == "SCD":
        return "scan input"
    if pin == "D":
        return "register data"
    return "other logic"


def tree_class(design, root, ends):
    instance, pin = root
    if instance not in ("PIN", "undriven") and TIE.match(design.masters[instance]):
        return "constant"
    if instance == "PIN" and pin == "scan_en":
        return "scan enable"

    kinds = collections.Counter(load_kind(design, load, load_pin) for load, load_pin in ends)
    kinds["SRAM"] = sum(number for kind, number in kinds.items() if kind.startswith("SRAM"))
    half = len(ends) / 2
    if kinds["scan enable"] > half:
        return "scan enable"
    if kinds["register reset"] > half:
        return "register reset"
    if instance == "PIN" or kinds["port"]:
        return "port"
    if kinds["SRAM"] > half:
        return "SRAM pins"
    return "data fanout"


def driver_name(design, root):
    instance, pin = root
    if instance == "undriven":
        return f"undriven net {pin}", ""
    if instance == "PIN":
        return pin, "port"
    if design.is_macro(instance):
        return f"{instance} {pin}", design.masters[instance]
    return instance, design.masters[instance]


def end_summary(ends):
    pins = collections.Counter("port" if instance == "PIN" else pin_base(pin) for instance, pin in ends)
    return " ".join(f"{pin} {number}" for pin, number in pins.most_common(3))


def report_trees(design):
    trees = repair_trees(design)
    if not trees:
        print("\nrepair buffers: none")
        return

    rows = []
    for label in TREE_CLASSES:
        chosen = [tree for tree in trees if tree[3] == label]
        floor = sum(fanout_floor(len(ends), root[0] != "PIN") for root, _, ends, _ in chosen)
        rows.append([label, len(chosen), sum(tree[1] for tree in chosen), sum(len(tree[2]) for tree in chosen),
                     floor])
    rows.append(["all", len(trees), sum(tree[1] for tree in trees), sum(len(tree[2]) for tree in trees),
                 sum(row[4] for row in rows)])
    print_table("repair buffers by tree class (setup, electrical and port buffers traced to their driver)",
                ["class", "trees", "cells", "end loads", "fanout 8 floor"], rows)

    rows = []
    for root, cells, ends, label in sorted(trees, key=lambda tree: (-tree[1], str(tree[0])))[:LARGEST_TREES]:
        name, master = driver_name(design, root)
        rows.append([name, master, label, cells, len(ends), end_summary(ends)])
    print_table(f"largest {LARGEST_TREES} repair trees", ["driver", "master", "class", "cells", "end loads",
                                                          "end pins"], rows)


# Hold chains
def hold_class(design, ends):
    kinds = collections.Counter()
    for instance, pin in ends:
        kind = load_kind(design, instance, pin)
        if kind == "port":
            kind = "output port"
        elif kind in ("scan enable", "register reset"):
            kind = "other logic"
        kinds[kind] += 1
    return kinds.most_common(1)[0][0] if kinds else "other logic"


def report_hold(design):
    hold = step_cells(design, "hold repair")
    if not hold:
        print("\nhold cells: none")
        return
    repair = repair_buffers(design)

    # Chains and their end class
    chains = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    counted = set()
    for start in sorted(hold):
        driver = design.drivers.get(design.pin_nets[start].get(REPEATER_INPUT))
        if driver is not None and driver[0] in hold:
            continue
        passed = []
        ends = list(downstream(design, design.output_nets(start),
                               lambda instance, pin: instance in hold or instance in repair, passed))
        members = {start} | {cell for cell in passed if cell in hold}
        label = hold_class(design, ends)
        chains[label] += 1
        for cell in members - counted:
            cells[label]["delay" if DELAY.match(design.masters[cell]) else "buffer"] += 1
        counted |= members

    rows = [[label, chains[label], sum(cells[label].values()), cells[label]["buffer"], cells[label]["delay"]]
            for label in sorted(chains, key=lambda label: -sum(cells[label].values()))]
    rows.append(["all", sum(chains.values()), len(counted), sum(row[3] for row in rows),
                 sum(row[4] for row in rows)])
    print_table("hold cells by chain end", ["end", "chains", "cells", "buffers", "delay cells"], rows)

    masters = collections.Counter(design.masters[cell] for cell in hold)
    print_table("hold cells by master", ["master", "cells"], sorted(masters.items()))


# Clock tree
def clock_sink(design, instance, pin, buffers):
    if instance == "PIN":
        return "port"
    master = design.masters[instance]
    if instance in buffers:
        return "clock buffer"
    if CLOCK_GATE.match(master) and pin == "CLK":
        return "gate"
    if master.startswith("RM_") and pin.endswith("CLK"):
        return "SRAM clock"
    if design.is_macro(instance):
        return "block clock"
    if pin == "CLK":
        return "register"
    return "other"


def report_clock(design):
    buffers = {name for name in step_cells(design, "clock tree") if REPEATER.match(design.masters[name])}
    gates = {name for name, master in design.masters.items() if CLOCK_GATE.match(master)}
    if not buffers and not gates:
        print("\nclock tree: no clock buffers or gates")
        return

    # Sinks of every buffer and gate
    sinks = {}
    for cell in buffers | gates:
        sinks[cell] = collections.Counter(clock_sink(design, instance, pin, buffers)
                                          for net in design.output_nets(cell) for instance, pin in design.loads[net])
    totals = collections.Counter()
    for counts in sinks.values():
        totals.update(counts)
    rows = [[kind, totals[kind], sum(sinks[cell][kind] for cell in buffers), sum(sinks[cell][kind] for cell in gates)]
            for kind in ("register", "gate", "clock buffer", "SRAM clock", "block clock", "port", "other")
            if totals[kind]]
    print_table("clock sinks by driver", ["sink", "all", "on buffers", "on gates"], rows)

    masters = collections.Counter(design.masters[cell] for cell in buffers)
    rows = sorted(masters.items()) + [["all", len(buffers)]]
    print_table("clock buffers by master", ["master", "buffers"], rows)

    leaves = [sinks[cell]["register"] for cell in buffers
              if not sinks[cell]["clock buffer"] and not sinks[cell]["gate"]]
    print_table("register sinks per leaf clock buffer", ["registers", "leaf buffers"],
                [[str(count), number] for count, number in sorted(collections.Counter(leaves).items())])
    if leaves:
        print(f"leaf buffers {len(leaves):,}, registers per leaf: median {statistics.median(leaves):g}, "
              f"mean {statistics.mean(leaves):.1f}, largest {max(leaves):,}")

    # Gates by what they drive
    forms = collections.Counter()
    for gate in gates:
        registers, followers = sinks[gate]["register"], sinks[gate]["clock buffer"]
        if registers and followers:
            forms["registers and clock buffers"] += 1
        elif registers:
            forms["registers directly"] += 1
        elif followers == 1:
            forms["through one clock buffer"] += 1
        elif followers:
            forms["through several clock buffers"] += 1
        else:
            forms["no register"] += 1
    print_table("clock gates by how they reach their registers", ["form", "gates"],
                [[form, number] for form, number in forms.most_common()] + [["all", len(gates)]])

    registers = totals["register"]
    per_buffer = f"{registers / len(buffers):.1f}" if buffers else "no clock buffers"
    print(f"register sinks {registers:,}, per clock buffer {per_buffer}")


# Added cells by unit
def unit_of(design, instance):
    if instance == "PIN":
        return "top"
    if design.is_macro(instance) or "." in instance:
        return instance.split(".")[0].replace("\\", "")
    return "top"


def report_units(design):
    added = {name for name, step in design.steps.items() if step not in (SYNTHESIZED, FILL, MACROS)}
    if not added:
        print("\nadded cells: none")
        return

    # Synthesis flattens the logic between registers into cells without hierarchy, so the search goes on
    # through those to the first register, macro or port
    def passes(instance, pin):
        if instance in added:
            return True
        return "." not in instance and not design.is_macro(instance) and (
            "CLK" not in design.pin_nets[instance] or CLOCK_GATE.match(design.masters[instance]))

    # A cell without an output, such as an antenna diode, takes the unit of its net's loads or else its driver
    table = collections.defaultdict(collections.Counter)
    for cell in added:
        outputs = design.output_nets(cell)
        nets = outputs or list(design.pin_nets[cell].values())
        end = next((load for load in downstream(design, nets, passes) if load[0] != cell), None)
        if end is None and not outputs:
            end = next((design.drivers[net] for net in nets if design.drivers[net]), None)
        unit = unit_of(design, end[0]) if end else "no load"
        table[unit][design.steps[cell]] += 1

    steps = [label for label, _ in STEPS] + ["antenna diodes", "tie cells", "well taps"]
    steps = [step for step in steps if any(counts[step] for counts in table.values())]
    rows = [[unit] + [counts[step] for step in steps] + [sum(counts.values())]
            for unit, counts in sorted(table.items(), key=lambda item: -sum(item[1].values()))]
    rows.append(["all"] + [sum(row[column + 1] for row in rows) for column in range(len(steps) + 1)])
    print_table("added cells by unit of their first end load", ["unit"] + steps + ["all"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--detail", action="store_true",
                        help="also trace repair trees, hold chains and the clock tree, and give added cells by unit")
    args = parser.parse_args()

    try:
        design = read_design(args.def_file, args.detail)
        print_counts(design)
        if args.detail:
            connect(design)
            report_trees(design)
            report_hold(design)
            report_clock(design)
            report_units(design)
    except (OSError, DefError) as error:
        print(f"cell breakdown: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
