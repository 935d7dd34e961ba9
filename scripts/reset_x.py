#!/usr/bin/env python3
"""Four-state reset simulation of the top's RTL"""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PHASES = ("power-on", "traffic", "pixel reset", "bus reset", "TAP reset")
CONTROL = ("m_axis_res_tvalid", "m_axis_res_tlast", "m_axis_res_tuser", "ahb_hreadyout", "ahb_hresp", "irq", "tdo",
           "scan_out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory simulation models")
    parser.add_argument("--extra", nargs="*", default=[], help="more bench files, compiled after the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {files} is the file list and {top} the bench")
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    files = [*args.models, *design["files"], args.bench, *args.extra]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"reset x: FAIL, missing {' '.join(missing)}")
        return 1
    (out / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")

    log = out / "simulation.log"
    command = args.simulate.format(files=shlex.quote(str(out / "files.f")), top="reset_x_tb")
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)

    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"reset_x: (.+?): (\S+): (\d+) samples, (\d+) unknown", line.strip())
        if match:
            found[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
    problems = []
    for phase in PHASES:
        signals = {signal: counts for (seen, signal), counts in found.items() if seen == phase}
        absent = [signal for signal in CONTROL if signal not in signals]
        if absent:
            problems.append(f"{phase}: {' '.join(absent)} never sampled")
        bad = {signal: counts for signal, counts in signals.items() if counts[1]}
        state = ", ".join(f"{signal} {counts[1]} of {counts[0]}" for signal, counts in sorted(bad.items()))
        print(f"reset x: {phase}: {sum(counts[0] for counts in signals.values())} samples, "
              f"{'unknown: ' + state if bad else 'none unknown'}")
        if bad:
            problems.append(f"{phase}: unknown {state}")
    for line in result.stdout.splitlines():
        if "result beats" in line or re.search(r"\berror\b|Error", line):
            print(f"reset x: {line.strip().removeprefix('reset_x: ')}")
    if "reset_x bench done" not in result.stdout:
        problems.append("the bench did not finish")
        print("\n".join(result.stdout.splitlines()[-15:]))
    minutes = (time.time() - started) / 60
    if problems or result.returncode != 0:
        for problem in problems:
            print(f"reset x: {problem}")
        print(f"reset x: FAIL, simulator exit {result.returncode} ({minutes:.1f} min, log {log})")
        return 1
    print(f"reset x: PASS, power-on and three resets alone ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
