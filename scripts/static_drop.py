#!/usr/bin/env python3
"""Static drop of the lane and the top at a multiple of the IR runs' power, and from tap to lane cell"""

import argparse
import math
import re
import sys
from pathlib import Path

from current_density import ParseError, read_components, read_rows

LOG_FIGURES = {"supply": "Supply voltage", "power": "Total power", "drop": "Worstcase IR drop"}


def read_log(path):
    """Supply voltage, total power and worst drop as the solver printed them"""
    text = path.read_text()
    figures = {}
    for name, label in LOG_FIGURES.items():
        found = re.search(rf"^{label}\s*:\s*(\S+)\s*[VW]\s*$", text, re.M)
        if not found:
            raise ParseError(f"{path}: no '{label}' line")
        try:
            figures[name] = float(found.group(1))
        except ValueError:
            raise ParseError(f"{path}: {label} '{found.group(1)}' is not a number")
    return figures


def read_drops(path, supply):
    """Instance -> (drop in volts, x, y) over every terminal of the rail"""
    drops = {}
    columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    for line_number, row in read_rows(path, columns):
        try:
            volts, x, y = float(row[5]), float(row[3]), float(row[4])
        except ValueError:
            volts = math.nan
        if not math.isfinite(volts):
            raise ParseError(f"{path}:{line_number}: not a number in {row}")
        name = row[0].replace("\\", "")
        drop = abs(supply - volts)
        if drop > drops.get(name, (-1,))[0]:
            drops[name] = (drop, x, y)
    if not drops:
        raise ParseError(f"{path}: no instance terminal")
    return drops


def read_run(run, nets):
    """Per rail the drops, the worst instance and the run's power, and the nominal supply"""
    logs = {net: read_log(run / f"{net}.log") for net in nets}
    nominal = max(log["supply"] for log in logs.values())
    if nominal <= 0:
        raise ParseError(f"{run}: no rail above 0 V")
    rails = {}
    for net in nets:
        drops = read_drops(run / f"{net}.voltage.csv", logs[net]["supply"])
        worst = max(drops, key=lambda name: drops[name][0])

        # The log gives three digits. A larger difference means the two files come from different runs.
        if abs(drops[worst][0] - logs[net]["drop"]) > 0.01 * logs[net]["drop"] + 1e-6:
            raise ParseError(f"{run}: worst {net} drop {drops[worst][0] * 1000:.3f} mV in the voltage file "
                             f"but {logs[net]['drop'] * 1000:.3f} mV in the log")
        rails[net] = (drops, worst, logs[net]["power"])
    return rails, nominal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="glm_lane", help="the lane's module, which is also its master at the top")
    parser.add_argument("--lane-run", required=True, help="the lane's IR run folder")
    parser.add_argument("--top", default="ninebark_glm")
    parser.add_argument("--top-run", required=True, help="the top's IR run folder")
    parser.add_argument("--top-def", required=True, help="the top's routed layout, for its lane instances")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor from the runs' power to the checked one")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop in percent of the supply")
    args = parser.parse_args()

    runs = {args.lane: Path(args.lane_run), args.top: Path(args.top_run)}
    inputs = [run / f"{net}.{kind}" for run in runs.values() for net in args.nets for kind in ("log", "voltage.csv")]
    missing = [path for path in inputs + [Path(args.top_def)] if not path.is_file()]
    if missing:
        for path in missing:
            print(f"static drop: missing {path}")
        print("static drop: FAIL, inputs missing")
        return 1

    over = []

    def verdict(percent, where):
        if percent * args.scale > args.limit:
            over.append(where)
            return "over"
        return "within"

    try:
        levels = {level: read_run(run, args.nets) for level, run in runs.items()}
        for level, (rails, nominal) in levels.items():
            for net in args.nets:
                drops, worst, watts = rails[net]
                volts, x, y = drops[worst]
                percent = volts / nominal * 100
                print(f"static drop: {level} {net} {percent:.3f}% ({volts * 1000:.3f} mV) at {watts * 1000:.3g} mW, "
                      f"{percent * args.scale:.3f}% at {args.scale} times ({verdict(percent, f'{level} {net}')} "
                      f"{args.limit:g}%), worst at {worst} ({x:.2f}, {y:.2f})")

        # The top's grid draws each lane's current at one terminal. Where the worst lane's terminal is also the
        # top's worst node, none of that lane's supply pins drops more. Otherwise the top's worst drop stands in.
        # The lane's run holds its pins at the supply, so its own drop adds below them.
        lanes = [name for name, placed in read_components(Path(args.top_def).read_text(), 1.0).items()
                 if placed[0] == args.lane]
        if not lanes:
            raise ParseError(f"{args.top_def}: no instance of {args.lane}")
        top_rails, nominal = levels[args.top]
        lane_rails, _ = levels[args.lane]
        for net in args.nets:
            top_drops, top_worst, _ = top_rails[net]
            absent = [name for name in lanes if name not in top_drops]
            if absent:
                raise ParseError(f"the top's {net} run has no terminal of {', '.join(sorted(absent))}")
            worst_lane = max(lanes, key=lambda name: top_drops[name][0])
            where = f"at {worst_lane}"
            if top_drops[worst_lane][0] < top_drops[top_worst][0]:
                where = f"at {top_worst}, the top's worst, for {worst_lane}"
            lane_drops, lane_worst, _ = lane_rails[net]
            top_part = top_drops[top_worst][0] / nominal * 100
            lane_part = lane_drops[lane_worst][0] / nominal * 100
            percent = top_part + lane_part
            print(f"static drop: tap to lane cell {net} {percent:.3f}% = {top_part:.3f}% {where} "
                  f"+ {lane_part:.3f}% inside {args.lane}, {percent * args.scale:.3f}% at {args.scale} times "
                  f"({verdict(percent, f'tap to lane cell {net}')} {args.limit:g}%)")
    except ParseError as error:
        print(f"static drop: FAIL, {error}")
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"static drop: FAIL, input not readable ({type(error).__name__}: {error})")
        return 1

    if over:
        print(f"static drop: FAIL, over {args.limit:g}% at {args.scale} times: {', '.join(over)}")
        return 1
    print(f"static drop: PASS, {' '.join(args.nets)} of both levels and from tap to lane cell within {args.limit:g}% "
          f"at {args.scale} times the runs' power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
