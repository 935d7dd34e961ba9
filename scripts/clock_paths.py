#!/usr/bin/env python3
"""Summary of a clock network written by clock_paths.tcl: sinks by unit, and the earliest and latest sinks."""

import argparse
import collections
import math
import sys

TREE = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp")


def load(path):
    cells = {}
    sinks = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "x", "y", "parent", "arrival"]:
            sys.exit(f"clock paths: unexpected header in {path}")
        for line in handle:
            pin, master, x, y, parent, arrival = line.rstrip("\n").split("\t")
            instance = pin.rsplit("/", 1)[0]
            row = dict(pin=pin, instance=instance, master=master, x=float(x), y=float(y), parent=parent,
                       arrival=None if arrival == "NA" else float(arrival))
            if master.startswith(TREE):
                cells[instance] = row
            else:
                sinks.append(row)
    return cells, sinks


def path_of(sink, cells):
    """Tree cells from the root down to the sink's driver."""
    path = []
    parent = sink["parent"]
    while parent != "port":
        cell = cells[parent]
        path.append(cell)
        parent = cell["parent"]
    return list(reversed(path))


def unit(name, depth):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) if len(parts) > 1 else "(level's own registers)"


def describe(sink, cells):
    path = path_of(sink, cells)
    gates = [index for index, cell in enumerate(path) if cell["master"].startswith(("sg13g2_slgcp", "sg13g2_lgcp"))]
    gate = path[gates[-1]] if gates else None
    below = len(path) - 1 - gates[-1] if gates else len(path)
    driver = path[-1]
    distance = math.hypot(sink["x"] - driver["x"], sink["y"] - driver["y"])
    gate_distance = math.hypot(sink["x"] - gate["x"], sink["y"] - gate["y"]) if gate else float("nan")
    return (f"{sink['arrival']:.3f} ns  {sink['pin']}  at ({sink['x']:.0f}, {sink['y']:.0f})  "
            f"level {len(path)}, gate {gate['instance'] if gate else 'none (ungated)'}"
            f"{f' at level {gates[-1] + 1}' if gate else ''}, {below} buffers below it, "
            f"{gate_distance:.0f} um from the gate, {distance:.0f} um from its leaf {driver['instance']} "
            f"({driver['master']}, in at {driver['arrival']:.3f} ns)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--count", type=int, default=5, help="earliest and latest sinks listed")
    arguments = parser.parse_args()

    cells, sinks = load(arguments.table)
    registers = [sink for sink in sinks if sink["arrival"] is not None and not sink["master"].startswith("RM_")]
    if not registers:
        sys.exit("clock paths: no timed register in the table")
    registers.sort(key=lambda sink: sink["arrival"])
    first, last = registers[0]["arrival"], registers[-1]["arrival"]
    print(f"{len(registers)} registers, {len(cells)} tree cells, arrival {first:.3f} to {last:.3f} ns, "
          f"spread {last - first:.3f} ns")

    print("\nearliest registers")
    for sink in registers[:arguments.count]:
        print("  " + describe(sink, cells))
    print("latest registers")
    for sink in registers[-arguments.count:]:
        print("  " + describe(sink, cells))

    print("\nby unit: registers, mean, lowest and highest arrival (ns), mean tree level")
    groups = collections.defaultdict(list)
    for sink in registers:
        groups[unit(sink["instance"], arguments.depth)].append(sink)
    for name, members in sorted(groups.items(), key=lambda item: sum(s["arrival"] for s in item[1]) / len(item[1])):
        arrivals = [sink["arrival"] for sink in members]
        levels = [len(path_of(sink, cells)) for sink in members]
        print(f"  {name:44s} {len(members):5d}  {sum(arrivals) / len(arrivals):.3f}  {min(arrivals):.3f}  "
              f"{max(arrivals):.3f}  {sum(levels) / len(levels):.1f}")

    print("\nungated tree: cells by level, with their input arrival (ns)")
    levels = collections.defaultdict(list)
    for cell in cells.values():
        depth = 0
        parent = cell["parent"]
        gated = cell["master"].startswith(("sg13g2_slgcp", "sg13g2_lgcp"))
        while parent != "port":
            gated = gated or cells[parent]["master"].startswith(("sg13g2_slgcp", "sg13g2_lgcp"))
            depth += 1
            parent = cells[parent]["parent"]
        if not gated and cell["arrival"] is not None:
            levels[depth].append(cell["arrival"])
    for depth in sorted(levels):
        values = levels[depth]
        print(f"  level {depth + 1:2d}: {len(values):4d} cells, in at {min(values):.3f} to {max(values):.3f}")
    masters = collections.Counter(cell["master"] for cell in cells.values())
    print("\ntree cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
