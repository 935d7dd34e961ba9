#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's stitched netlist"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# Cells that pass the scan data on unchanged or inverted, so tracing goes through them
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate\w+|dlyb\w*)_?\w*$")
INVERTING = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp_\w+$")
RESET_PORT = re.compile(r"(^|_)(h?rst|h?reset|trst)\w*n$")
EXTRA_CYCLES = 64
PERIOD_NS = 50


class NetlistError(Exception):
    pass


def read_modules(path):
    """Module name -> {'ports': {name: (direction, msb, lsb)}, 'order': [...], 'instances': [...], 'assigns': [...]}"""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "instances": [], "assigns": []}
        statements = [statement.strip() for statement in split_statements(body)]
        for statement in statements:
            declaration = re.match(r"(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$",
                                   statement, re.S)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for port in names.split(","):
                    port = port.strip()
                    if port:
                        module["ports"][port] = (direction, None if msb is None else int(msb),
                                                 None if lsb is None else int(lsb))
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                module["assigns"].append((assign.group(1).strip(), assign.group(2).strip()))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("wire", "reg", "supply0", "supply1", "tri", "specify"):
                pins = {}
                for pin in re.finditer(r"\.(\\\S+\s|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    pins[pin.group(1).strip()] = split_nets(pin.group(2))
                module["instances"].append((instance.group(1), normal(instance.group(2)), pins))
        modules[name] = module
    return modules


def split_statements(body):
    """Statements end with ';' outside escaped names"""
    statement, escaped = [], False
    for character in body:
        if escaped and character.isspace():
            escaped = False
        elif character == "\\":
            escaped = True
        if character == ";" and not escaped:
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)


def split_nets(expression):
    """A pin's connection as a list of bit nets, most significant first"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return [item.strip() for item in re.findall(r"\\\S+\s|[^,\s]+", inner) if item.strip() and item.strip() != ","]
    return [expression]


def normal(net):
    return net[1:].strip() if net.startswith("\\") else net.strip()


def cell_outputs(model_files):
    """Output pins of each library cell, from its simulation model's port declarations"""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", match.group(3)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs.setdefault(match.group(1), names)
    return outputs


class Level:
    """Connectivity of one module: for each net, its driver and its loads, with bit-expanded pins"""

    def __init__(self, modules, top, outputs, lane_chains=None):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.module = modules[top]
        self.top = top
        self.lane_chains = lane_chains or {}
        self.driver = {}
        self.loads = {}
        self.instances = {}
        self.alias = {}
        for left, right in self.module["assigns"]:
            lefts, rights = split_nets(left), split_nets(right)
            if len(lefts) != len(rights):
                raise NetlistError(f"cannot read the assignment to {left}")
            for target, source in zip(lefts, rights):
                self.alias[normal(target)] = normal(source)
        for port, (direction, msb, lsb) in self.module["ports"].items():
            for bit in bits(port, msb, lsb):
                if direction == "input":
                    self.driver[self.net(bit)] = ("port", bit, None)
                elif direction == "output":
                    self.loads.setdefault(self.net(bit), []).append(("port", bit, None))
        for master, name, pins in self.module["instances"]:
            self.instances[name] = (master, {})
            if master in modules:
                widths = {port: (msb, lsb, direction) for port, (direction, msb, lsb) in modules[master]["ports"].items()}
            else:
                widths = {}
            for pin, nets in pins.items():
                if pin in widths:
                    msb, lsb, direction = widths[pin]
                    names = list(bits(pin, msb, lsb))
                    is_output = direction == "output"
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                    is_output = pin in outputs.get(master, set())
                if len(names) != len(nets):
                    raise NetlistError(f"pin {name}/{pin} has {len(nets)} nets for {len(names)} bits")
                for bit, net in zip(names, nets):
                    if net.startswith("1'b") or net.startswith("1'h") or not net:
                        net = "constant"
                    net = self.net(normal(net))
                    self.instances[name][1][bit] = net
                    if is_output:
                        self.driver[net] = ("pin", name, bit)
                    else:
                        self.loads.setdefault(net, []).append(("pin", name, bit))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def master(self, name):
        return self.instances[name][0]

    def trace_back(self, net, stop):
        """Walk back from a net through buffers and inverters until stop(kind, name, pin) accepts a driver.
        Gives (driver, inversions, cells passed)."""
        inversions, passed = 0, []
        for _ in range(256):
            if net not in self.driver:
                return ("undriven", net, None), inversions, passed
            kind, name, pin = self.driver[net]
            if kind == "port" or stop(kind, name, pin):
                return (kind, name, pin), inversions, passed
            master = self.master(name)
            if TRANSPARENT.match(master) or INVERTING.match(master):
                passed.append(name)
                inversions += 1 if INVERTING.match(master) else 0
                net = self.instances[name][1].get("A")
                continue
            return (kind, name, pin), inversions, passed
        raise NetlistError(f"no end found behind net {net}")

    def root_port(self, net):
        return self.clock_of(None, net)[0]

    def clock_of(self, flop, net=None):
        """Clock port of a flop and whether its edge is the falling one, through the tree and its clock gates"""
        net, inversions = net if flop is None else self.instances[flop][1].get("CLK"), 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return None, False
            kind, name, pin = driver
            if kind == "port":
                return name, inversions % 2 == 1
            master = self.master(name)
            if INVERTING.match(master):
                inversions += 1
                net = self.instances[name][1]["A"]
            elif TRANSPARENT.match(master):
                net = self.instances[name][1]["A"]
            elif CLOCK_GATE.match(master):
                net = self.instances[name][1]["CLK"]
            else:
                return f"{master} {name}", False
        return None, False

    def chains(self):
        """Every chain from a scan input port: its elements in order, flop count, inversions and flops"""
        successor, problems = {}, []

        def stop(kind, name, pin):
            master = self.master(name)
            return bool(SCAN_FLOP.match(master)) or (master in self.lane_chains and pin.startswith("scan_out"))

        def link(sink, net):
            source, inversions, _ = self.trace_back(net, stop)
            kind, name, pin = source
            if kind == "pin" and SCAN_FLOP.match(self.master(name)):
                key = ("flop", name)
            elif kind == "pin" and self.master(name) in self.lane_chains:
                key = ("lane", name, pin)
            elif kind == "port" and name.startswith("scan_in"):
                key = ("port", name)
            else:
                problems.append(f"{describe(sink)} is fed from {kind} {name} {pin or ''}".rstrip())
                return
            if key in successor:
                problems.append(f"{describe(key)} feeds both {describe(successor[key][0])} and {describe(sink)}")
            successor[key] = (sink, inversions)

        flops = [name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)]
        for flop in flops:
            link(("flop", flop), self.instances[flop][1].get("SCD"))
        for name, (master, pins) in self.instances.items():
            if master in self.lane_chains:
                for pin, net in pins.items():
                    if pin.startswith("scan_in"):
                        link(("lane", name, pin), net)
        scan_outputs = [bit for port, (direction, msb, lsb) in self.module["ports"].items()
                        if port == "scan_out" for bit in bits(port, msb, lsb)]
        for port in scan_outputs:
            link(("port", port), self.net(port))

        chains, reset_sources = [], {}
        on_chain = set()
        scan_inputs = [bit for port, (direction, msb, lsb) in self.module["ports"].items()
                       if port == "scan_in" for bit in bits(port, msb, lsb)]
        for scan_in in sorted(scan_inputs, key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
            key, members, inversions, elements = ("port", scan_in), [], 0, []
            while key in successor:
                sink, inverted = successor[key]
                inversions += inverted
                if sink in on_chain or len(elements) > 100000:
                    problems.append(f"{scan_in} loops back at {describe(sink)}")
                    break
                on_chain.add(sink)
                if sink[0] == "port":
                    chains.append({"scan_in": scan_in, "scan_out": sink[1], "elements": elements,
                                   "flops": sum(length_of(element, self.lane_chains, self) for element in elements),
                                   "inversions": inversions + sum(inversions_of(e, self.lane_chains, self) for e in elements)})
                    break
                if sink[0] == "flop":
                    elements.append(sink)
                    key = sink
                else:
                    lane_chain = self.lane_chains[self.master(sink[1])].get(sink[2])
                    if lane_chain is None:
                        problems.append(f"{describe(sink)} is not the input of a chain of {self.master(sink[1])}")
                        break
                    elements.append(sink)
                    key = ("lane", sink[1], lane_chain["scan_out"])
            else:
                problems.append(f"{scan_in} ends at {describe(key)} without reaching a scan output")
        # A reset that a scan register drives changes while the chains shift and clears the flops behind it
        for name, (master, pins) in self.instances.items():
            reset_pins = ["RESET_B"] if SCAN_FLOP.match(master) else \
                [pin for pin in pins if master in self.lane_chains and RESET_PORT.search(pin)]
            for pin in reset_pins:
                source, _, _ = self.trace_back(pins[pin], lambda *_: False)
                if source[0] == "pin" and SCAN_FLOP.match(self.master(source[1])):
                    reset_sources.setdefault(source[1], []).append(f"{name}/{pin}")
        for source, targets in sorted(reset_sources.items()):
            problems.append(f"scan register {source} drives the asynchronous reset of {len(targets)} pins, "
                            f"for example {targets[0]}, and is not held while shifting")
        stranded = [flop for flop in flops if ("flop", flop) not in on_chain]
        if stranded:
            problems.append(f"{len(stranded)} scan flops are on no chain, for example {stranded[0]}")
        return chains, problems


def bits(port, msb, lsb):
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def describe(key):
    if key[0] == "flop":
        return f"flop {key[1]}"
    if key[0] == "lane":
        return f"{key[1]}/{key[2]}"
    return f"port {key[1]}"


def length_of(element, lane_chains, level):
    if element[0] == "flop":
        return 1
    return lane_chains[level.master(element[1])][element[2]]["flops"]


def inversions_of(element, lane_chains, level):
    if element[0] == "flop":
        return 0
    return lane_chains[level.master(element[1])][element[2]]["inversions"]


def edges_of(chain, level, lane_levels):
    """The clock edge of each flop along a chain, for the depth count"""
    for element in chain["elements"]:
        if element[0] == "flop":
            yield level.clock_of(element[1])
        else:
            lane = lane_levels[level.master(element[1])]
            inner = lane.lane_chain_record[element[2]]
            for clock, falling in inner["edges"]:
                yield clock, falling


def shift_depth(edges):
    """Rising edges from a bit at the scan input to the same bit at a scan output sampled before each rising edge.
    Time counts in quarters of the period: the bench drives the input a quarter period before a rising edge at 0."""
    time = -1
    for _, falling in edges:
        edge = 2 if falling else 0
        time = ((time - edge) // 4 + 1) * 4 + edge
    return max(0, (time // 4) + 1)


def analyse(netlist, top, outputs, lane=None):
    modules = read_modules(netlist)
    lane_chains, lane_levels = {}, {}
    if lane is not None:
        lane_modules = read_modules(lane)
        lane_name = next(name for name in lane_modules if any(master == name for module in modules.values()
                                                              for master, _, _ in module["instances"]))
        inner = Level(lane_modules, lane_name, outputs)
        chains, problems = inner.chains()
        if problems:
            raise NetlistError(f"{lane_name}: " + "; ".join(problems[:5]))
        inner.lane_chain_record = {}
        lane_chains[lane_name] = {}
        for chain in chains:
            edges = list(edges_of(chain, inner, {}))
            record = dict(chain, edges=edges)
            lane_chains[lane_name][chain["scan_in"]] = record
            inner.lane_chain_record[chain["scan_in"]] = record
        lane_levels[lane_name] = inner
        modules = {name: module for name, module in modules.items() if name != lane_name}
        modules[lane_name] = lane_modules[lane_name]
    level = Level(modules, top, outputs, lane_chains)
    chains, problems = level.chains()
    for chain in chains:
        chain["edges"] = list(edges_of(chain, level, lane_levels))
        chain["depth"] = shift_depth(chain["edges"])
        chain["clocks"] = sorted({clock or "none" for clock, _ in chain["edges"]})
    return level, chains, problems


def bench(level, chains, problems, out):
    """The testbench: every input port gets a value, the clocks run at the shift period, and each chain is checked"""
    ports = level.module["ports"]
    clocks = set()
    resets = {(port, 0) for port in ports if ports[port][0] == "input" and RESET_PORT.search(port)}
    for name, (master, pins) in level.instances.items():
        if SCAN_FLOP.match(master):
            clocks.add(level.clock_of(name)[0])
            if "RESET_B" in pins:
                source, inversions, _ = level.trace_back(pins["RESET_B"], lambda *_: False)
                if source[0] == "port":
                    resets.add((source[1], inversions % 2))
        elif master in level.lane_chains:
            for pin in {clock for chain in level.lane_chains[master].values() for clock, _ in chain["edges"]}:
                clocks.add(level.root_port(pins.get(pin)))
    clocks = sorted(clock for clock in clocks if clock in ports)
    total = max(chain["depth"] for chain in chains) + EXTRA_CYCLES
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for port, (direction, msb, lsb) in ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{escape(port)};")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {total};")
    lines.append("  int errors [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int first_error [CHAINS];")
    lines.append("  logic [31:0] state [CHAINS];")
    lines.append("  logic stream [CHAINS][CYCLES];")
    lines.append("")
    lines.append(f"  {level.top} dut (" + ", ".join(f".{escape(port)}({escape(port)})" for port in ports
                                                    if ports[port][0] != "inout") + ");")
    lines.append("")
    lines.append("  // Shift clocks, all in phase at the tester's period")
    for clock in clocks:
        lines.append(f"  initial begin {escape(clock)} = 1'b0; forever #{PERIOD_NS / 2} {escape(clock)} = ~{escape(clock)}; end")
    lines.append("")
    lines.append("  initial begin")
    for port, (direction, msb, lsb) in ports.items():
        if direction != "input" or port in clocks:
            continue
        lines.append(f"    {escape(port)} = '0;")
    for port, inverted in sorted(resets):
        lines.append(f"    {escape(port)} = 1'b{1 - inverted};")
    lines.append("    scan_en = 1'b1;")
    if "test_mode" in ports:
        lines.append("    test_mode = 1'b1;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      errors[chain] = 0; checked[chain] = 0; first_error[chain] = -1; state[chain] = 32'h1 + 32'h9e3779b9 * chain;")
    lines.append("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};")
    lines.append("        stream[chain][cycle] = state[chain][0];")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      #{PERIOD_NS / 4};")
    for index, chain in enumerate(chains):
        lines.append(f"      {escape_bit(chain['scan_in'])} = stream[{index}][cycle];")
    lines.append(f"      #{PERIOD_NS / 4 - 0.1};")
    for index, chain in enumerate(chains):
        depth, invert = chain["depth"], chain["inversions"] % 2
        lines.append(f"      if (cycle >= {depth}) begin")
        lines.append(f"        checked[{index}]++;")
        lines.append(f"        if ({escape_bit(chain['scan_out'])} !== (stream[{index}][cycle - {depth}] ^ 1'b{invert})) begin")
        lines.append(f"          if (first_error[{index}] < 0) first_error[{index}] = cycle;")
        lines.append(f"          errors[{index}]++;")
        lines.append("        end")
        lines.append("      end")
    lines.append(f"      #{PERIOD_NS / 2 + 0.1};")
    lines.append("    end")
    lines.append("")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"chain {chain['scan_in']} -> {chain['scan_out']}: %0d flops, depth {chain['depth']}, "
                     f"%0d bits checked, %0d wrong, first wrong at cycle %0d\", {chain['flops']}, checked[{index}], "
                     f"errors[{index}], first_error[{index}]);")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("      if (errors[chain] != 0 || checked[chain] < " + str(EXTRA_CYCLES) + ") $error(\"chain %0d fails\", chain);")
    lines.append("    $display(\"scan shift bench done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    return clocks, sorted(resets)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def escape_bit(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return f"{match.group(1)}[{match.group(2)}]" if match else escape(bit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane-netlist", help="netlist of the hardened lane, for the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {files} is the file list, {top} the bench, {log} the log")
    parser.add_argument("--expect-chains", type=int, help="number of chains the level must have")
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.lane_netlist, *args.models]:
        if path and not Path(path).is_file():
            print(f"scan shift: FAIL, missing file {path}")
            return 1
    outputs = cell_outputs(args.models)
    try:
        level, chains, problems = analyse(args.netlist, args.top, outputs, args.lane_netlist)
    except NetlistError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    for chain in chains:
        print(f"scan shift: {chain['scan_in']} -> {chain['scan_out']}: {chain['flops']} flops, depth {chain['depth']}, "
              f"clocks {' '.join(chain['clocks'])}{', inverted' if chain['inversions'] % 2 else ''}")
    for problem in problems:
        print(f"scan shift: {problem}")
    if not chains:
        print("scan shift: FAIL, no chain found")
        return 1
    if args.expect_chains is not None and len(chains) != args.expect_chains:
        print(f"scan shift: FAIL, {len(chains)} chains traced where {args.expect_chains} are expected")
        return 1

    clocks, resets = bench(level, chains, problems, out)
    print(f"scan shift: clocks {' '.join(clocks)}; resets held off: {' '.join(port for port, _ in resets) or 'none'}")
    files = [Path(args.netlist).resolve()]
    if args.lane_netlist:
        files.append(Path(args.lane_netlist).resolve())
    files += [Path(model).resolve() for model in args.models] + [(out / "scan_shift_tb.sv").resolve()]
    (out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    log = out / "simulation.log"
    command = args.simulate.format(files=shlex.quote(str(out / "files.f")), top="scan_shift_tb", log=shlex.quote(str(log)))
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    reports = [line for line in result.stdout.splitlines() if line.startswith("chain ")]
    for line in reports:
        print(f"scan shift: {line}")
    wrong = [line for line in reports if not re.search(r" 0 wrong", line)]
    done = "scan shift bench done" in result.stdout
    minutes = (time.time() - started) / 60
    if result.returncode != 0 or not done or len(reports) != len(chains) or wrong or problems:
        if not done:
            print("\n".join(result.stdout.splitlines()[-20:]))
        print(f"scan shift: FAIL, {len(wrong)} of {len(chains)} chains wrong, {len(problems)} structural faults, "
              f"simulator exit {result.returncode} ({minutes:.1f} min, log {log})")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains of {args.top} ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
