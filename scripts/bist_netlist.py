#!/usr/bin/env python3
"""Memory BIST in simulation of the routed top with the routed lane in every lane instance"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

LANES = 4
SRAMS_PER_LANE = 7
BIST_CYCLES = 5120
BENCH_TOP = "glm_bist_netlist_tb"

# SRAM index within a lane, as BIST_FAIL numbers them, from the instance name in the lane netlist
SRAM_INDEX = (
    (re.compile(r"u_classifier\.u_line_buffer\.u_sram$"), lambda match: 0),
    (re.compile(r"u_moment\.u_bank\.g_bank\[(\d)\]\.u_sram\.u_sram$"), lambda match: 1 + int(match.group(1))),
    (re.compile(r"u_strip_buffer\.g_memory\[(\d)\]\.u_sram\.u_sram$"), lambda match: 3 + int(match.group(1))),
)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MEMORY = re.compile(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+")

BUS_LINE = re.compile(r"bist_netlist: bus BIST_CTRL ([0-9a-f]{8}) BIST_FAIL ([0-9a-f]{8}) STATUS ([0-9a-f]{8}) "
                      r"busy_seen (\d) cycles (\d+) reads (\d+)")
TAP_LINE = re.compile(r"bist_netlist: tap BIST ([0-9a-f]{8}) before (\S+) busy_seen (\d) cycles (\d+) polls (\d+)")
END_LINE = re.compile(r"bist_netlist: end, (\d+) errors")


class NetlistError(Exception):
    pass


def instances(path, masters):
    """(master, instance name) of every instance of the given masters"""
    text = Path(path).read_text()
    return [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text) if masters(master)]


def defines(path, module):
    return re.search(rf"^\s*module\s+{re.escape(module)}\b", Path(path).read_text(), re.M) is not None


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def structure(top_netlist, lane_netlist):
    """Lane instances by stripe index and the lane's SRAMs by BIST_FAIL index"""
    if not defines(top_netlist, "ninebark_glm"):
        raise NetlistError(f"{top_netlist} does not define ninebark_glm")
    if defines(top_netlist, "glm_lane"):
        raise NetlistError(f"{top_netlist} defines glm_lane itself, so the lane netlist would not be used")
    if not defines(lane_netlist, "glm_lane"):
        raise NetlistError(f"{lane_netlist} does not define glm_lane")

    lanes = {}
    for _, name in instances(top_netlist, lambda master: master == "glm_lane"):
        match = re.search(r"u_lane(\d+)$", name)
        if not match or int(match.group(1)) in lanes:
            raise NetlistError(f"lane instance {name} has no stripe index of its own")
        lanes[int(match.group(1))] = name
    if sorted(lanes) != list(range(LANES)):
        raise NetlistError(f"the top has lanes {sorted(lanes)}, not 0 to {LANES - 1}")
    top_memories = instances(top_netlist, lambda master: MEMORY.fullmatch(master) is not None)
    if top_memories:
        raise NetlistError(f"the top has SRAMs of its own ({top_memories[0][1]}), which this bench does not map")

    memories = {}
    for master, name in instances(lane_netlist, lambda master: MEMORY.fullmatch(master) is not None):
        index = next((rule(match) for pattern, rule in SRAM_INDEX for match in [pattern.search(name)] if match), None)
        if index is None or index in memories:
            raise NetlistError(f"SRAM {name} has no BIST_FAIL index of its own")
        ports, words, width = MEMORY.fullmatch(master).groups()
        # The two-port memory is read on port B, by the function and by the BIST alike.
        memories[index] = {"name": name, "size": f"{ports} {words}x{width}", "width": int(width),
                           "read_data": "B_DOUT" if ports == "2P" else "A_DOUT"}
    if sorted(memories) != list(range(SRAMS_PER_LANE)):
        raise NetlistError(f"the lane has SRAMs {sorted(memories)}, not 0 to {SRAMS_PER_LANE - 1}")
    return lanes, memories


def run(command, log, minutes):
    """The simulator with its output in the log, ended with its whole process group on time-out"""
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=minutes * 60), False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return process.returncode, True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory simulation models")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, packages first and the bench last")
    parser.add_argument("--extra", nargs="*", default=[], help="more bench files, compiled just before the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {files} is the file list and {top} the bench")
    parser.add_argument("--fault", help="LANE/INDEX of the SRAM whose read data bit is held at 0")
    parser.add_argument("--fault-bit", type=int, default=0)
    parser.add_argument("--minutes", type=float, default=120, help="wall-clock limit of the simulation")
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [*args.models, args.lane_netlist, args.top_netlist, *args.bench[:-1], *args.extra, args.bench[-1]]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"bist netlist: FAIL, missing {' '.join(missing)}")
        return 1
    try:
        lanes, memories = structure(args.top_netlist, args.lane_netlist)
    except NetlistError as error:
        print(f"bist netlist: FAIL, {error}")
        return 1
    print(f"bist netlist: lanes {', '.join(lanes[k] for k in sorted(lanes))}, each with "
          f"{len(memories)} SRAMs, {LANES * len(memories)} in all")

    # Fault of one read data bit
    forced = None
    if args.fault:
        match = re.fullmatch(r"(\d+)/(\d+)", args.fault)
        if not match or int(match.group(1)) not in lanes or int(match.group(2)) not in memories:
            print(f"bist netlist: FAIL, no SRAM {args.fault} (LANE/INDEX, lane 0 to {LANES - 1}, "
                  f"index 0 to {SRAMS_PER_LANE - 1})")
            return 1
        lane, index = int(match.group(1)), int(match.group(2))
        memory = memories[index]
        if not 0 <= args.fault_bit < memory["width"]:
            print(f"bist netlist: FAIL, bit {args.fault_bit} is outside the {memory['width']}-bit read data")
            return 1
        forced = lane * SRAMS_PER_LANE + index
        path = (f"dut.{escape(lanes[lane])}.{escape(memory['name'])}.{memory['read_data']}[{args.fault_bit}]")
        (out / "fault.sv").write_text(f"`define BIST_FAULT_READ_DATA {path}\n")
        files.insert(len(files) - 1, str(out / "fault.sv"))
        print(f"bist netlist: fault: {path} held at 0, BIST_FAIL bit {forced}")

    (out / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    log = out / "simulation.log"
    command = args.simulate.format(files=shlex.quote(str(out / "files.f")), top=BENCH_TOP)
    status, timed_out = run(command, log, args.minutes)
    text = log.read_text(errors="replace")
    minutes = (time.time() - started) / 60

    # Results of the two starts
    problems = []
    starts = {}
    bus, tap, end = BUS_LINE.search(text), TAP_LINE.search(text), END_LINE.search(text)
    if bus:
        control, fail_bits = int(bus.group(1), 16), int(bus.group(2), 16)
        starts["bus"] = {"control": control, "bits": fail_bits & (1 << 28) - 1, "busy": bus.group(4) == "1",
                         "cycles": int(bus.group(5))}
    if tap:
        status_word = int(tap.group(1), 16)
        starts["TAP"] = {"control": status_word & 0xF, "bits": status_word >> 4, "busy": tap.group(3) == "1",
                         "cycles": int(tap.group(4))}
    for source in ("bus", "TAP"):
        if source not in starts:
            problems.append(f"no readable result of the {source} start")
            continue
        result = starts[source]
        if result["control"] & 0x3 != 0x2:
            problems.append(f"{source} start: done not seen (BUSY {result['control'] & 1}, "
                            f"DONE {result['control'] >> 1 & 1})")
        if result["control"] & 0x8:
            problems.append(f"{source} start refused")
        if not result["busy"]:
            problems.append(f"{source} start: BUSY never seen")
        if result["cycles"] < BIST_CYCLES:
            problems.append(f"{source} start: done after {result['cycles']} cycles, under {BIST_CYCLES}")
        if bool(result["control"] & 0x4) != bool(result["bits"]):
            problems.append(f"{source} start: FAIL {result['control'] >> 2 & 1} with BIST_FAIL {result['bits']:07x}")
        print(f"bist netlist: {source} start: BIST_CTRL {result['control']:x}, BIST_FAIL {result['bits']:07x}, "
              f"done after {result['cycles']} cycles")

    # One line per SRAM
    wrong = 0
    for lane in sorted(lanes):
        for index in sorted(memories):
            bit = lane * SRAMS_PER_LANE + index
            verdicts = []
            for source in ("bus", "TAP"):
                if source in starts:
                    verdicts.append(f"{source} {'fail' if starts[source]['bits'] >> bit & 1 else 'pass'}")
                else:
                    verdicts.append(f"{source} unread")
            expected = ["bus fail", "TAP fail"] if bit == forced else ["bus pass", "TAP pass"]
            if verdicts != expected:
                wrong += 1
            note = ", forced" if bit == forced else ""
            print(f"bist netlist: lane {lane} SRAM {index} (bit {bit:2d}) {memories[index]['name']} "
                  f"{memories[index]['size']}: {', '.join(verdicts)}{note}")

    for line in text.splitlines():
        if line.startswith("ERROR"):
            print(f"bist netlist: {line}")
    if timed_out:
        problems.append(f"the simulation ran past {args.minutes:g} minutes")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    if not end:
        problems.append("the bench did not finish")
    elif int(end.group(1)):
        problems.append(f"the bench counted {end.group(1)} errors")
    if problems and not end and text.strip():
        print("\n".join(text.strip().splitlines()[-15:]))
    for problem in problems:
        print(f"bist netlist: {problem}")

    total = LANES * len(memories)
    if forced is None:
        subject = f"{total - wrong} of {total} SRAMs pass from the bus and from the TAP"
    else:
        subject = (f"the forced SRAM {args.fault} (bit {forced}) {'alone fails' if not wrong else 'does not fail alone'}"
                   f", {wrong} of {total} SRAMs other than expected")
    verdict = "PASS" if not problems and not wrong else "FAIL"
    print(f"bist netlist: {verdict}, {subject} ({minutes:.1f} min, log {log})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
