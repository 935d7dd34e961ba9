#!/usr/bin/env python3
"""Flat timing of the top with the lanes' netlists, against the hierarchical run"""

import argparse
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from sessions import env, run_session, tcl_words  # noqa: E402

STAGES = ("final", "route", "clock", "place")
DIFFERS_NS = 0.010


def latest_database(build, level):
    """The latest stage's database; one older than the placement is left over from an earlier run"""
    placed = Path(build) / level / "place.odb"
    placed_time = placed.stat().st_mtime if placed.is_file() else 0
    for stage in STAGES:
        path = Path(build) / level / f"{stage}.odb"
        if path.is_file() and path.stat().st_mtime >= placed_time:
            return path
    return None


def read_result(path):
    """Lines of result.txt as Tcl lists of plain words and braced names"""
    found = {"worst": {}, "class": {}, "tns": {}, "latency": []}
    for line in Path(path).read_text().splitlines():
        words = tcl_words(line)
        if words[0] == "worst":
            found["worst"][words[1]] = (float(words[2]), words[3], words[4])
        elif words[0] == "class":
            found["class"][(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif words[0] == "tns":
            found["tns"][words[1]] = float(words[2].split()[-1])
        elif words[0] == "latency":
            found["latency"].append((words[1], words[2], int(words[3]), float(words[4]), float(words[5]), float(words[6])))
    return found


def corner_spef(folder, corner):
    """The parasitics of a corner in a folder: CORNER.spef, or the one file CORNER_*.spef, as sign-off names
    them by corner and condition (slow_1p08V_125C.spef). A missing or ambiguous file is passed on as the
    plain name, which the session then fails to read."""
    plain = folder / f"{corner}.spef"
    if plain.exists():
        return plain
    named = sorted(folder.glob(f"{corner}_*.spef"))
    return named[0] if len(named) == 1 else plain

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="ninebark_glm")
    parser.add_argument("--lane", default="glm_lane")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--session", required=True,
                        help="timing tool command; {script} is the Tcl script and {log} the log")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--top-parasitics", default="", help="folder with CORNER.spef of the routed top")
    parser.add_argument("--lane-parasitics", default="", help="folder with CORNER.spef of the routed lane")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).with_name("flat_timing.tcl")
    failures = []

    # Netlists and parasitics of both levels
    exports = {}
    for level, parasitics in ((args.top, args.top_parasitics), (args.lane, args.lane_parasitics)):
        database = latest_database(args.build, level)
        if database is None:
            print(f"flat timing: FAIL, no layout database of {level} under {args.build}")
            return 1
        exports[level] = (database, parasitics)
    with ThreadPoolExecutor(max_workers=2) as pool:
        codes = {level: pool.submit(run_session, args.session, script, out / f"export_{level}.log",
                                    env(STEP="export", LEVEL=level, CHECK_DB=str(database), PARASITICS=parasitics,
                                        CHECK_OUT=str(out / level)))
                 for level, (database, parasitics) in exports.items()}
    for level, code in codes.items():
        if code.result() != 0:
            print(f"flat timing: FAIL, export of {level} (log {out / f'export_{level}.log'})")
            return 1
    stages = {level: (out / level / f"{level}.stage").read_text().strip() for level in exports}
    clock_tree = "0" if stages[args.top] in ("floorplan", "place") else "1"
    print(f"flat timing: top from {exports[args.top][0]}, lane from {exports[args.lane][0]}, "
          f"{'propagated' if clock_tree == '1' else 'ideal'} clocks, "
          f"{'extracted' if args.top_parasitics else 'estimated'} parasitics")

    # One session for each view, mode and corner
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            for view in ("flat", "hier"):
                spef = {level: (corner_spef(Path(exports[level][1]), corner) if exports[level][1]
                                else out / level / f"{level}.spef") for level in exports}
                folder = out / f"{view}_{mode}_{corner}"
                (folder / "result.txt").unlink(missing_ok=True)
                sessions.append((view, mode, corner, folder, env(
                    STEP=view, MODE=mode, CORNER=corner, TOP=args.top, CLOCK_TREE=clock_tree,
                    LANE_NETLIST=str(out / args.lane / f"{args.lane}.v"),
                    TOP_NETLIST=str(out / args.top / f"{args.top}.v"),
                    TOP_SPEF=str(spef[args.top]), LANE_SPEF=str(spef[args.lane]),
                    LANE_LIB=str(Path(args.build) / args.lane / f"{args.lane}_{corner}.lib"),
                    CHECK_OUT=str(folder))))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = [pool.submit(run_session, args.session, script, folder.with_suffix(".log"), environment)
                 for _, _, _, folder, environment in sessions]
    results = {}
    for (view, mode, corner, folder, _), code in zip(sessions, codes):
        if code.result() != 0 or not (folder / "result.txt").is_file():
            tail = folder.with_suffix(".log").read_text().splitlines()[-3:] if folder.with_suffix(".log").exists() else []
            failures.append(f"{view} {mode} {corner} did not finish: {' / '.join(tail)}")
            continue
        results[(view, mode, corner)] = read_result(folder / "result.txt")

    lines = []
    lines.append(f"{'mode':6} {'corner':6} {'setup flat':>11} {'setup hier':>11} {'hold flat':>10} {'hold hier':>10}"
                 f" {'TNS flat':>9} {'THS flat':>9}")
    for mode in args.modes:
        for corner in args.corners:
            flat, hier = results.get(("flat", mode, corner)), results.get(("hier", mode, corner))
            if not flat or not hier:
                continue
            lines.append(f"{mode:6} {corner:6} {flat['worst']['setup'][0]:11.3f} {hier['worst']['setup'][0]:11.3f} "
                         f"{flat['worst']['hold'][0]:10.3f} {hier['worst']['hold'][0]:10.3f} "
                         f"{flat['tns'].get('setup', 0):9.3f} {flat['tns'].get('hold', 0):9.3f}")
            for kind in ("setup", "hold"):
                slack, start, end = flat["worst"][kind]
                if slack < 0:
                    failures.append(f"{mode} {corner} flat {kind} slack {slack:.3f} ns, {start} -> {end}")

    # Differences by path class
    lines.append("")
    lines.append("where flat and hierarchical timing differ by more than 10 ps (worst slack per class, ns):")
    for mode in args.modes:
        for corner in args.corners:
            flat, hier = results.get(("flat", mode, corner)), results.get(("hier", mode, corner))
            if not flat or not hier:
                continue
            for kind in ("setup", "hold"):
                # Paths inside a lane exist only in the flat run, which lists them as inside-lane.
                classes = sorted({name for side, name in flat["class"] if side == kind and name != "inside-lane"} |
                                 {name for side, name in hier["class"] if side == kind})
                for name in classes:
                    flat_path = flat["class"].get((kind, name))
                    hier_path = hier["class"].get((kind, name))
                    flat_slack = f"{flat_path[0]:.3f}" if flat_path else "beyond the worst ends"
                    hier_slack = f"{hier_path[0]:.3f}" if hier_path else "beyond the worst ends"
                    if flat_path and hier_path and abs(flat_path[0] - hier_path[0]) <= DIFFERS_NS:
                        continue
                    worst = flat_path or hier_path
                    lines.append(f"  {mode} {corner} {kind} {name}: flat {flat_slack}, hier {hier_slack}, "
                                 f"{'flat' if flat_path else 'hier'} path {worst[1]} -> {worst[2]}")

    # Clock arrival at register clock pins, top against lanes
    lines.append("")
    lines.append("clock arrival at register clock pins in the flat run (ns, rising edge):")
    for mode in args.modes:
        for corner in args.corners:
            flat = results.get(("flat", mode, corner))
            if not flat:
                continue
            for clock in sorted({entry[0] for entry in flat["latency"]}):
                groups = [entry for entry in flat["latency"] if entry[0] == clock]
                earliest = min(entry[3] for entry in groups)
                latest = max(entry[4] for entry in groups)
                parts = ", ".join(f"{place} {count} pins {early:.3f} to {late:.3f} mean {mean:.3f}"
                                  for _, place, count, early, late, mean in sorted(groups, key=lambda entry: entry[1]))
                lines.append(f"  {mode} {corner} {clock}: spread {latest - earliest:.3f} ({parts})")
                top = [entry[5] for entry in groups if entry[1] == "top"]
                lanes = [entry[5] for entry in groups if entry[1] != "top"]
                if top and lanes:
                    lines.append(f"  {mode} {corner} {clock}: top mean minus lane mean "
                                 f"{top[0] - min(lanes):.3f} to {top[0] - max(lanes):.3f}")

    report = "\n".join(lines)
    (out / "report.txt").write_text(report + "\n")
    print("\n".join(line for line in lines if "differ" in line or not line.startswith("  ") or "mean minus" in line))
    print(f"flat timing: full report {out / 'report.txt'}")
    for failure in failures:
        print(f"flat timing: {failure}")
    expected = 2 * len(args.modes) * len(args.corners)
    minutes = (time.time() - started) / 60
    if failures or len(results) != expected:
        print(f"flat timing: FAIL, {len(failures)} faults, {len(results)} of {expected} sessions ({minutes:.1f} min)")
        return 1
    print(f"flat timing: PASS, {len(args.modes)} modes at {len(args.corners)} corners ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
