#!/usr/bin/env python3
"""The design's bench on the kit's SRAM models and on the project's, compared run by run"""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

DIGEST = re.compile(r"sram digest: (\S+) (\d+) edges ([0-9a-f]{16})$")


def build(name, models, design, args, out):
    """Build the bench with one set of SRAM models, unless the same build is up to date."""
    bench = design["bench"]
    files = [*args.cells, *models, *design["files"], *bench["files"], args.monitor]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        return None, f"{name}: missing {' '.join(missing)}"
    folders = sorted({str(Path(path).parent) for path in files} | set(bench.get("inc", [])) | set(design["inc"]))
    folder = out / name
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.threads), "--Mdir", str(folder / "obj"), "--top-module", bench["top"], "-o", "bench",
               *[f"-I{path}" for path in folders], *files]
    binary = folder / "obj" / "bench"
    record = folder / "build.cmd"
    # A build is kept while its command and the content of every file it read are the same
    contents = hashlib.sha256()
    for path in files + sorted(str(p) for folder_name in folders for p in Path(folder_name).glob("*.sv*")):
        contents.update(path.encode() + Path(path).read_bytes())
    stamp = shlex.join(command) + "\n" + contents.hexdigest() + "\n"
    if binary.is_file() and record.is_file() and record.read_text() == stamp:
        return binary, None
    folder.mkdir(parents=True, exist_ok=True)
    binary.unlink(missing_ok=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "build.log").write_text(result.stdout)
    if result.returncode != 0 or not binary.is_file():
        return None, f"{name}: build failed, see {folder / 'build.log'}"
    record.write_text(stamp)
    return binary, None


def own_warnings(name, models, out):
    """Warnings that the simulator gave on the SRAM models themselves"""
    log = (out / name / "build.log").read_text() if (out / name / "build.log").is_file() else ""
    paths = [str(Path(path).resolve()) for path in models] + [str(path) for path in models]
    return [line for line in log.splitlines() if line.startswith("%Warning") and any(p in line for p in paths)]


def run(binary, plusargs, log):
    command = [str(binary), "+verilator+seed+1", *plusargs]
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(shlex.join(command) + "\n" + result.stdout)
    # The simulator's closing report holds wall and processor times, which differ from run to run.
    lines = [line for line in result.stdout.splitlines()
             if not re.match(r"- (S i m u l a t i o n|Verilator:)", line)]
    return result.returncode, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the bench")
    parser.add_argument("--kit-models", nargs="+", required=True, help="the kit's SRAM models")
    parser.add_argument("--models", nargs="+", required=True, help="the project's SRAM models")
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's cell models, in both builds")
    parser.add_argument("--monitor", required=True, help="digest monitor bound into the SRAM models")
    parser.add_argument("--out", required=True, help="folder for the run logs")
    parser.add_argument("--builds", help="folder for the two builds, kept while up to date (default OUT)")
    parser.add_argument("--threads", type=int, default=3, help="build jobs, and runs at a time")
    parser.add_argument("--runs", default="", help="only bench runs whose plusargs hold this text")
    parser.add_argument("--name", default="project", help="build folder of the project's models")
    parser.add_argument("--project-plusargs", default="", help="more plusargs for the project's models only")
    args = parser.parse_args()

    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in design["bench"]["plusargs"] if args.runs in entry]
    if not runs:
        print(f"sram models: FAIL, no bench run of {args.design} holds '{args.runs}'")
        return 1

    binaries = {}
    for name, models in (("kit", args.kit_models), (args.name, args.models)):
        built = time.time()
        binaries[name], problem = build(name, models, design, args, Path(args.builds or out))
        if problem:
            print(f"sram models: FAIL, {problem}")
            return 1
        print(f"sram models: {name} models built ({(time.time() - built) / 60:.1f} min)")
    warnings = own_warnings(args.name, args.models, Path(args.builds or out))
    for line in warnings:
        print(f"sram models: {line}")

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for number, entry in enumerate(runs):
            # The kit's models take no faults, so both builds run with none selected
            plusargs = [word for word in shlex.split(entry) if not word.startswith("+sram_fault=")]
            label = f"{number}." + re.sub(r"[^A-Za-z0-9=.]+", "_", " ".join(plusargs).lstrip("+")).replace("_+", "_")
            plusargs.append(f"+period_ns={period:g}")
            kit = pool.submit(run, binaries["kit"], plusargs, out / f"kit.{label}.log")
            project = pool.submit(run, binaries[args.name], plusargs + shlex.split(args.project_plusargs),
                                  out / f"project.{label}.log")
            jobs.append((" ".join(plusargs[:-1]), label, kit, project))

        problems = []
        digests = 0
        for entry, label, kit, project in jobs:
            kit_code, kit_lines, kit_seconds = kit.result()
            project_code, project_lines, project_seconds = project.result()
            kit_digests = {m.group(1): m.groups()[1:] for m in map(DIGEST.match, kit_lines) if m}
            project_digests = {m.group(1): m.groups()[1:] for m in map(DIGEST.match, project_lines) if m}
            differ = [path for path in sorted(kit_digests.keys() | project_digests.keys())
                      if kit_digests.get(path) != project_digests.get(path)]
            silent = [path for path, (edges, _) in kit_digests.items() if edges == "0"]
            # Final blocks print their digests in an order of the simulator's choosing.
            kit_lines = [line for line in kit_lines if not DIGEST.match(line)]
            project_lines = [line for line in project_lines if not DIGEST.match(line)]
            first = next((i for i, pair in enumerate(zip(kit_lines, project_lines)) if pair[0] != pair[1]),
                         min(len(kit_lines), len(project_lines)))
            same_output = kit_lines == project_lines
            print(f"sram models: {entry}: {len(kit_lines)} lines and {len(kit_digests)} SRAM digests, exit "
                  f"{kit_code}/{project_code}, {kit_seconds:.0f}/{project_seconds:.0f} s: "
                  f"{'identical' if same_output and not differ and kit_code == project_code else 'DIFFERENT'}")
            if not kit_digests:
                problems.append(f"{entry}: no SRAM digest printed")
            if silent:
                print(f"sram models: {entry}: no clock edge at {' '.join(silent)}")
            if differ:
                problems.append(f"{entry}: {len(differ)} digests differ: {' '.join(differ[:3])}"
                                f"{' ...' if len(differ) > 3 else ''}")
            if not same_output:
                kit_line = kit_lines[first] if first < len(kit_lines) else "(end)"
                project_line = project_lines[first] if first < len(project_lines) else "(end)"
                problems.append(f"{entry}: output differs at line {first + 1}: kit '{kit_line}', "
                                f"project '{project_line}' (logs {out}/kit.{label}.log, {out}/project.{label}.log)")
            if kit_code != project_code:
                problems.append(f"{entry}: exit {kit_code} on the kit's models, {project_code} on the project's")
            digests += len(kit_digests)

    minutes = (time.time() - started) / 60
    if warnings:
        problems.append(f"{len(warnings)} simulator warnings on the project's models")
    if problems:
        for problem in problems:
            print(f"sram models: {problem}")
        print(f"sram models: FAIL, {len(problems)} differences ({minutes:.1f} min)")
        return 1
    print(f"sram models: PASS, {len(runs)} runs of {design['bench']['top']} with identical output and "
          f"{digests} identical SRAM digests ({minutes:.1f} min, {args.threads} threads)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
