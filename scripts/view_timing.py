#!/usr/bin/env python3
"""Timing views of a level against its routed layout, port by port at every corner"""

import argparse
import fnmatch
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import liberty  # noqa: E402
from sessions import env, run_session, tcl_words  # noqa: E402

CONDITIONS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
              "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
NOTES_LOAD = 0.020
DRIVER = ("sg13g2_buf_4", "X")

# Port groups of the record, first match wins
GROUPS = {
    "glm_lane": [("clock and reset", ["clk_pix", "rst_n"]),
                 ("configuration", ["dist_*_cfg_*", "edge_*"]),
                 ("memory test", ["dist_*_bist_*", "res_*_bist_*"]),
                 ("pixels", ["dist_*"]),
                 ("results", ["res_*"]),
                 ("stripe links", ["nbr_*"]),
                 ("scan and test", ["scan_*", "test_mode"])],
    "ninebark_glm": [("clocks and resets", ["clk_pix", "hclk", "tck", "rst_pix_n", "hresetn", "trst_n"]),
                     ("pixels", ["s_axis_pix_*"]),
                     ("results", ["m_axis_res_*"]),
                     ("AHB-Lite", ["ahb_*", "irq"]),
                     ("JTAG", ["tms", "tdi", "tdo"]),
                     ("scan and test", ["scan_*", "test_mode"])],
}

# Sense of each kind: +1 where a larger value is the worse one for the parent
SENSE = {"setup": 1, "hold": 1, "late": 1, "early": -1}


def group_of(level, port):
    base = port.split("[")[0]
    for name, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return "other"


def port_clocks(sdc_path):
    """Clocks of each port's delays in the hand-off constraints, and the lines that the view's session keeps"""
    clocks = {}
    kept = []
    delay = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$")
    for line in Path(sdc_path).read_text().splitlines():
        match = delay.match(line)
        if match:
            direction, clock, options, port = match.groups()
            fall = "-clock_fall" in options
            clocks.setdefault(port, set()).add((direction, clock, fall))
            continue
        command = line.split(" ", 1)[0]
        if command in ("create_clock", "set_clock_groups", "set_case_analysis") and \
                not re.search(r"get_(pins|cells|nets)", line):
            kept.append(line)
    return clocks, kept


def driver_slew(cells, capacitance):
    """Output slew of the notes' driver at this load with an ideal input edge, the worse of rise and fall"""
    ports = liberty.cell_ports(cells, DRIVER[0])
    arc = ports[DRIVER[1]].arcs[0]
    return max(arc.tables[kind].lookup(0.0, capacitance) for kind in ("rise_transition", "fall_transition"))


def bracket(index, value):
    """The table points on each side of a value"""
    below = [point for point in index if point < value]
    above = [point for point in index if point > value]
    return (below[-1] if below else index[0]), (above[0] if above else index[-1])


def read_values(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = tcl_words(line)
        point, port, kind = words[:3]
        found[(point, port, kind)] = words[3:]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="hand-off folder with the level's views, SDC and SPEF")
    parser.add_argument("--lane-views", default="", help="hand-off folder with the lane's Liberty, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--session", required=True,
                        help="timing tool command; {script} is the Tcl script and {log} the log")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--optimism", type=float, default=0.010, help="largest optimism allowed, ns")
    parser.add_argument("--pessimism", type=float, default=0.050, help="pessimism listed beyond this, ns")
    parser.add_argument("--pessimism-share", type=float, default=0.05, help="or beyond this share of the arc")
    parser.add_argument("--port-table", default="", help="reStructuredText table of the view's port timing, written here")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    level = args.level
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    failures = []

    # Views, constraints and netlist
    netlist = views / f"{level}.v"
    sdc = views / f"{level}_func.sdc"
    for path in [netlist, sdc] + [views / f"{level}_{corner}.lib" for corner in args.corners]:
        if not path.is_file():
            print(f"view timing: FAIL, missing {path}")
            return 1
    clocks, kept = port_clocks(sdc)
    clock_ports = sorted(re.search(r"\[get_ports \{(\S+)\}\]", line).group(1) for line in kept
                         if line.startswith("create_clock"))
    macros = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", netlist.read_text())))
    script = Path(__file__).with_name("view_timing.tcl")

    sessions = []
    points = {}
    view_ports = {}
    for corner in args.corners:
        cells_condition, memory_condition = CONDITIONS[corner]
        cells_lib = platform / "lib" / f"sg13g2_stdcell_{cells_condition}.lib"
        view_lib = views / f"{level}_{corner}.lib"
        library = liberty.read(view_lib)
        ports = liberty.cell_ports(library, level)
        view_ports[corner] = ports

        # Arcs from port to port would need a timing of their own, which this check does not make.
        through = sorted({name for name, port in ports.items() for arc in port.arcs if arc.kind.startswith("combinational")})
        if through:
            failures.append(f"{corner}: port-to-port arcs not compared, at {', '.join(through[:5])}")
        inputs = sorted(name for name, port in ports.items() if port.direction == "input" and name not in clock_ports)
        outputs = sorted(name for name, port in ports.items() if port.direction == "output")

        # Table points: the notes' driver on the clock pin, and the index points beside its slew and the load
        cells = liberty.read(cells_lib)
        slews = {}
        for clock in clock_ports:
            for arc in ports[clock].arcs:
                if arc.kind == "max_clock_tree_path":
                    slews[clock] = driver_slew(cells, ports[clock].capacitance)
                    slew_index = arc.tables["cell_rise"].index_1
        notes_slew = max(slews.values())
        low_slew, high_slew = bracket(slew_index, notes_slew)
        loads = {}
        for name in outputs:
            late = [arc for arc in ports[name].arcs if arc.kind.endswith("_edge") and not arc.early]
            index = late[0].tables["cell_rise"].index_2 if late else [NOTES_LOAD]
            low_load, high_load = bracket(index, NOTES_LOAD)
            loads[name] = {"notes": NOTES_LOAD, "low": low_load, "high": high_load}
        points[corner] = {"notes": notes_slew, "low": low_slew, "high": high_slew}

        # Port delays of zero on each port's own clocks
        folder = out / corner
        folder.mkdir(exist_ok=True)
        lines = []
        # The first delay of a port replaces those of the level's constraints, and the others add to it.
        for port in inputs + outputs:
            for number, (direction, clock, fall) in enumerate(sorted(clocks.get(port, ()))):
                lines.append(f"set_{direction}_delay 0 -clock [get_clocks {{{clock}}}]"
                             f"{' -clock_fall' if fall else ''}{' -add_delay' if number else ''} [get_ports {{{port}}}]")
        lines.append(f"set input_ports {{{' '.join('{%s}' % name for name in inputs)}}}")
        lines.append(f"set output_ports {{{' '.join('{%s}' % name for name in outputs)}}}")
        lines.append(f"set clock_ports {{{' '.join(clock_ports)}}}")
        lines.append(f"set points {{{{low {low_slew}}} {{high {high_slew}}} {{notes {notes_slew}}}}}")
        lines.append("set loads {" + " ".join("{%s} {low %g high %g notes %g}" % (name, value["low"], value["high"],
                                                                               value["notes"])
                                             for name, value in loads.items()) + "}")
        (folder / "ports.tcl").write_text("\n".join(lines) + "\n")
        (folder / "view.sdc").write_text("\n".join(kept) + "\n")
        (folder / "wrapper.v").write_text(wrapper(level, ports))

        # Sessions of the layout and of the view
        memories = [kit / "sg13g2_sram" / "lib" / f"{macro}_{memory_condition}.lib" for macro in macros]
        blocks = [Path(args.lane_views) / f"glm_lane_{corner}.lib"] if args.lane_views else []
        spef = views / f"{level}_{cells_condition}.spef"
        common = dict(LEVEL=level, PORTS=str(folder / "ports.tcl"))
        sessions.append((corner, "layout", env(
            SIDE="layout", LIBRARIES=" ".join(str(path) for path in [cells_lib] + memories + blocks),
            NETLIST=str(netlist), DESIGN=level, SPEF=str(spef), SDC=f"constraints/{level}/func.sdc",
            CHECK_OUT=str(folder / "layout.txt"), **common)))
        sessions.append((corner, "view", env(
            SIDE="view", LIBRARIES=f"{cells_lib} {view_lib}", NETLIST=str(folder / "wrapper.v"),
            DESIGN=f"{level}_view", SDC=str(folder / "view.sdc"), INSTANCE="u_view",
            CHECK_OUT=str(folder / "view.txt"), **common)))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = [pool.submit(run_session, args.session, script, out / corner / f"{side}.log", environment)
                 for corner, side, environment in sessions]
    results = {}
    for (corner, side, _), code in zip(sessions, codes):
        result = out / corner / f"{side}.txt"
        if code.result() != 0 or not result.is_file() or "done" not in (out / corner / f"{side}.log").read_text():
            log = out / corner / f"{side}.log"
            tail = log.read_text().splitlines()[-3:] if log.is_file() else []
            failures.append(f"{side} session at {corner} did not finish: {' / '.join(tail)}")
            continue
        results[(corner, side)] = read_values(result)

    # Arc by arc
    rows = []
    insertion = []
    for corner in args.corners:
        layout, view = results.get((corner, "layout")), results.get((corner, "view"))
        if layout is None or view is None:
            continue
        ports = view_ports[corner]
        for key in sorted(set(layout) | set(view)):
            point, port, kind = key
            if kind == "slew" or kind.startswith("insertion"):
                continue
            on_layout, on_view = layout.get(key, ["none"]), view.get(key, ["none"])
            if on_layout[0] == "none" and on_view[0] == "none":
                continue
            if on_layout[0] == "none" or on_view[0] == "none":
                rows.append((corner, point, port, kind, on_layout[0], on_view[0], None, None, "arc on one side only"))
                continue
            layout_value, view_value = float(on_layout[1]), float(on_view[1])
            optimism = SENSE[kind] * (layout_value - view_value)
            rows.append((corner, point, port, kind, on_layout[0], on_view[0], layout_value, view_value, on_layout[2]))
        for (point, clock, kind), words in layout.items():
            if kind.startswith("insertion:") and point == "notes":
                insertion.append((corner, clock, kind.split(":")[1], int(words[0]), float(words[1]), float(words[2])))
        for clock in clock_ports:
            slew, arrival = (float(value) for value in view[("notes", clock, "slew")][:2])
            arcs = {arc.kind: arc for arc in ports[clock].arcs}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in arcs:
                    failures.append(f"{corner}: no {kind} on {clock} in the view")
                    continue
                values = [arcs[kind].tables[name].lookup(slew) for name in ("cell_rise", "cell_fall")
                          if name in arcs[kind].tables]
                insertion.append((corner, clock, f"view {kind.split('_')[0]}", 0, arrival + min(values),
                                  arrival + max(values)))

    report = write_report(level, args, rows, insertion, points, out)
    if args.port_table:
        Path(args.port_table).write_text(port_table(level, args.corners, rows))
    print(report)
    for failure in failures:
        print(f"view timing: {failure}")
    minutes = (time.time() - started) / 60
    # An arc that only the layout has is a check that the parent never makes.
    optimistic = [row for row in rows if row[1] == "notes" and
                  (row[5] == "none" or row[6] is not None and SENSE[row[3]] * (row[6] - row[7]) > args.optimism)]
    if failures or optimistic or len(results) != 2 * len(args.corners):
        print(f"view timing: FAIL {level}, {len(optimistic)} arcs optimistic beyond {args.optimism * 1000:.0f} ps at the "
              f"notes' slew and load, {len(failures)} faults ({minutes:.1f} min)")
        return 1
    print(f"view timing: PASS {level}, {len(rows)} arcs at {len(args.corners)} corners, none optimistic beyond "
          f"{args.optimism * 1000:.0f} ps at the notes' slew and load ({minutes:.1f} min)")
    return 0


def write_report(level, args, rows, insertion, points, out):
    """Worst arcs by corner, point and port group, the listed pessimism, and the insertion delays"""
    lines = []
    lines.append(f"{level}: view against layout, ns; optimism is what the view gives better than the layout")
    for corner in args.corners:
        marks = points.get(corner)
        if marks:
            lines.append(f"  {corner}: input slew low {marks['low']:g}, notes {marks['notes']:.4f} "
                         f"(sg13g2_buf_4 on the clock pin), high {marks['high']:g}; load notes {NOTES_LOAD:g} pF")
    lines.append("")
    lines.append(f"{'corner':6} {'point':6} {'kind':6} {'arcs':>5} {'worst optimism':>15} {'port':28} "
                 f"{'worst pessimism':>16} {'port':28}")
    for corner in args.corners:
        for point in ("notes", "low", "high"):
            for kind in SENSE:
                chosen = [row for row in rows if row[0] == corner and row[1] == point and row[3] == kind and row[6] is not None]
                if not chosen:
                    continue
                scored = [(SENSE[kind] * (row[6] - row[7]), row[2]) for row in chosen]
                best = max(scored)
                worst = min(scored)
                lines.append(f"{corner:6} {point:6} {kind:6} {len(chosen):5} {best[0]:15.4f} {best[1]:28} "
                             f"{-worst[0]:16.4f} {worst[1]:28}")
    lines.append("")
    lines.append("by port group at the notes' slew and load (optimism, largest and smallest):")
    for corner in args.corners:
        for name, _ in GROUPS[level] + [("other", [])]:
            chosen = [row for row in rows if row[0] == corner and row[1] == "notes" and row[6] is not None and
                      group_of(level, row[2]) == name]
            if not chosen:
                continue
            parts = []
            for kind in SENSE:
                scored = [SENSE[kind] * (row[6] - row[7]) for row in chosen if row[3] == kind]
                if scored:
                    parts.append(f"{kind} {max(scored):+.4f}/{min(scored):+.4f}")
            lines.append(f"  {corner:5} {name:16} {len(chosen):4} arcs  " + ", ".join(parts))
    one_sided = [row for row in rows if row[6] is None]
    if one_sided:
        lines.append("")
        lines.append("arcs on one side only:")
        for row in one_sided:
            lines.append(f"  {row[0]} {row[1]} {row[2]} {row[3]}: layout {row[4]}, view {row[5]}")
    lines.append("")
    lines.append(f"pessimistic beyond {args.pessimism * 1000:.0f} ps or {args.pessimism_share:.0%} of the arc, "
                 "at the notes' slew and load:")
    listed = 0
    for row in rows:
        if row[1] != "notes" or row[6] is None:
            continue
        pessimism = -SENSE[row[3]] * (row[6] - row[7])
        if pessimism > max(args.pessimism, args.pessimism_share * abs(row[6])):
            listed += 1
            lines.append(f"  {row[0]} {row[2]} {row[3]}: layout {row[6]:.4f}, view {row[7]:.4f}, "
                         f"pessimism {pessimism:.4f} ({row[8]})")
    if not listed:
        lines.append("  none")
    lines.append("")
    lines.append("clock insertion from the driver's input, earliest and latest, rise and fall "
                 "(layout: arrival at each kind of sink; view: arrival at the pin and the tree's delay in the view):")
    for corner, clock, kind, count, early, late in insertion:
        lines.append(f"  {corner:5} {clock:8} {kind:16} {count:6} {early:.4f} {late:.4f}")
    table = out / "arcs.tsv"
    with open(table, "w") as handle:
        handle.write("corner\tpoint\tport\tkind\tclock\tlayout\tview\toptimism\tlayout end\n")
        for row in rows:
            optimism = "" if row[6] is None else f"{SENSE[row[3]] * (row[6] - row[7]):.4f}"
            layout_value = "" if row[6] is None else f"{row[6]:.4f}"
            view_value = "" if row[7] is None else f"{row[7]:.4f}"
            handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]}\t{layout_value}\t{view_value}\t"
                         f"{optimism}\t{row[8]}\n")
    text = "\n".join(lines)
    (out / "report.txt").write_text(text + "\n")
    return text


def port_table(level, corners, rows):
    """The view's own times at the notes' driver and load, the worst bit of each port, as a list table"""
    worst = {}
    clocks = {}
    for corner, point, port, kind, _, clock, _, view_value, _ in rows:
        if point != "notes" or view_value is None:
            continue
        clocks.setdefault(port.split("[")[0], set()).add(clock)
        key = (port.split("[")[0], kind, corner)
        if key not in worst or SENSE[kind] * (view_value - worst[key]) > 0:
            worst[key] = view_value
    order = [name for name, _ in GROUPS[level]] + ["other"]
    names = sorted({key[0] for key in worst}, key=lambda name: (order.index(group_of(level, name)), name))
    lines = [f".. Generated by make -f checks.mk view-timing LEVEL={level} VIEW_PORT_TABLE=FILE from the hand-off "
             "views; not edited by hand.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Port",
             "     - Group",
             "     - Clock"]
    for kind, title in (("setup", "Setup"), ("hold", "Hold"), ("late", "Output latest"), ("early", "Output earliest")):
        lines.append(f"     - {title}, ns ({', '.join(corners)})")
    for name in names:
        lines.append(f"   * - ``{name}``")
        lines.append(f"     - {group_of(level, name)}")
        lines.append(f"     - {', '.join(f'``{clock}``' for clock in sorted(clocks[name]))}")
        for kind in SENSE:
            values = [worst.get((name, kind, corner)) for corner in corners]
            text = ", ".join("" if value is None else f"{value:.3f}" for value in values)
            lines.append(f"     - {text}" if any(value is not None for value in values) else "     -")
    return "\n".join(lines) + "\n"


def wrapper(level, ports):
    """A module with the level's ports that holds one instance of its view"""
    buses = {}
    singles = []
    for name, port in ports.items():
        if port.bus:
            bit = int(name[len(port.bus) + 1:-1])
            buses.setdefault(port.bus, [port.direction, bit, bit])
            buses[port.bus][1] = max(buses[port.bus][1], bit)
            buses[port.bus][2] = min(buses[port.bus][2], bit)
        else:
            singles.append((name, port.direction))
    names = [name for name, _ in singles] + list(buses)
    lines = [f"module {level}_view ({', '.join(names)});"]
    for name, direction in singles:
        lines.append(f"  {direction} {name};")
    for name, (direction, high, low) in buses.items():
        lines.append(f"  {direction} [{high}:{low}] {name};")
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
