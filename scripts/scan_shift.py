#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of every chain of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

KIT_SUFFIXES = ("R", "L", "SL")
SIGNATURE_BITS = 128
MARGIN_CYCLES = 16


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}

    def port_bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at][1] if self.at < len(self.stream) else None

    def take(self, expected=None):
        if self.at >= len(self.stream):
            raise CheckError("netlist ends early")
        value = self.stream[self.at][1]
        if expected is not None and value != expected:
            raise CheckError("netlist: expected %r, found %r near token %d" % (expected, value, self.at))
        self.at += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.net(module))
                if self.take() == "}":
                    return bits
        value = self.take()
        if re.match(r"\d", value):
            return ["const:" + value]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        if value in module.widths:
            return module.port_bits(value)
        return [value]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.skip_statement()
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                width = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width is not None:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.net(module)
                self.take("=")
                source = self.net(module)
                self.take(";")
                for out_bit, in_bit in zip(target, source):
                    module.instances.append(Instance("assign", "assign %s" % out_bit, {"A": in_bit, "Y": out_bit}))
            else:
                name = self.take()
                if self.peek() == "#":
                    raise CheckError("netlist: parameters on %s are not read" % name)
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.net(module) if self.peek() != ")" else []
                    self.take(")")
                    pins[pin] = bits[0] if len(bits) == 1 else bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(word, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SHIFT_PORTS = {"scan_en": 1, "test_mode": 1}
GATE = re.compile(r"(N?AND|N?OR|XN?OR)\d")


def cell_kind(cell):
    if cell == "assign" or re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"SDF", cell):
        return "flop"
    if re.match(r"TIEHI", cell):
        return "high"
    if re.match(r"TIELO", cell):
        return "low"
    if GATE.match(cell):
        return "gate"
    return None


def pin_direction(modules, cell, pin):
    if cell in modules:
        base = pin.split("[")[0]
        return modules[cell].ports.get(base)
    if cell == "assign":
        return "output" if pin == "Y" else "input"
    return "output" if pin in OUTPUT_PINS else "input"


def index_loads(modules):
    for module in modules.values():
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if isinstance(bits, list):
                    if instance.cell not in modules:
                        continue
                    base_bits = modules[instance.cell].port_bits(pin)
                    pairs = zip(base_bits, bits)
                else:
                    pairs = [(pin, bits)]
                for sub_pin, net in pairs:
                    direction = pin_direction(modules, instance.cell, sub_pin)
                    if direction == "input":
                        module.loads.setdefault(net, []).append((instance, sub_pin))
                    elif direction == "output":
                        module.drivers[net] = (instance, sub_pin)


def shift_value(module, net):
    # Value of a net in shift mode, where it follows scan_en, test_mode or a
    # tie through buffers and inverters, else None. The walk is iterative,
    # since repair left chains of more than 64 buffers on scan_en.
    inverted = 0
    seen = set()
    while True:
        if net in SHIFT_PORTS and module.ports.get(net) == "input":
            return SHIFT_PORTS[net] ^ inverted
        if net in ("const:1'b1", "const:1'h1"):
            return 1 ^ inverted
        if net in ("const:1'b0", "const:1'h0"):
            return 0 ^ inverted
        driver = module.drivers.get(net)
        if driver is None or net in seen:
            return None
        seen.add(net)
        instance, _ = driver
        kind = cell_kind(instance.cell)
        if kind == "high":
            return 1 ^ inverted
        if kind == "low":
            return 0 ^ inverted
        if kind not in ("buffer", "inverter"):
            return None
        inverted ^= kind == "inverter"
        net = instance.pins.get("A")


def gate_passes(module, instance, pin):
    # Inversion from pin to Y when every other input holds its
    # non-controlling value in shift mode, else None.
    function = GATE.match(instance.cell).group(1)
    others = [shift_value(module, net) for other, net in instance.pins.items()
              if other not in (pin, "Y") and isinstance(net, str)]
    if None in others:
        return None
    if function in ("AND", "NAND"):
        return (function == "NAND") if all(value == 1 for value in others) else None
    if function in ("OR", "NOR"):
        return (function == "NOR") if all(value == 0 for value in others) else None
    return (function == "XNOR") ^ (sum(others) % 2 == 1)


def instance_net(modules, instance, pin):
    bits = instance.pins.get(pin)
    if bits is None:
        base, _, _ = pin.partition("[")
        bits = instance.pins.get(base)
        if isinstance(bits, list):
            names = modules[instance.cell].port_bits(base)
            if pin in names:
                return bits[names.index(pin)]
        return None
    return bits


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.segments = {}
        self.flops_seen = {}

    def next_hops(self, module, net):
        # Buffers, inverters and gates held open by scan_en or test_mode are
        # walked through. Anything else is functional logic and ends the walk.
        hits = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversion = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                hits.append(("port", current, inversion))
            for instance, pin in module.loads.get(current, []):
                kind = cell_kind(instance.cell)
                step = None
                if kind in ("buffer", "inverter"):
                    step = kind == "inverter"
                elif kind == "gate":
                    step = gate_passes(module, instance, pin)
                output = instance.pins.get("Y")
                if step is not None and isinstance(output, str):
                    todo.append((output, inversion ^ step))
                elif kind == "flop" and pin == "SI":
                    hits.append(("flop", instance, inversion))
                elif instance.cell in self.modules and pin.startswith("scan_in["):
                    hits.append(("block", (instance, pin), inversion))
        return hits

    def segment(self, module_name, port):
        key = (module_name, port)
        if key not in self.segments:
            self.segments[key] = self.walk(self.modules[module_name], port)
        return self.segments[key]

    def walk(self, module, port):
        # Result: flops, inversions and the scan_out bit reached, or a fault.
        net = port
        flops = 0
        inversions = 0
        path = []
        visited = set()
        while True:
            hits = self.next_hops(module, net)
            if not hits:
                where = path[-1] if path else port
                return {"fault": "cut after %s (%d flops)" % (where, flops), "flops": flops, "path": path}
            if len(hits) > 1:
                names = ", ".join(describe(hit) for hit in hits[:3])
                return {"fault": "forks after %s into %s" % (path[-1] if path else port, names),
                        "flops": flops, "path": path}
            kind, target, inversion = hits[0]
            inversions ^= inversion
            if kind == "port":
                return {"flops": flops, "inversions": inversions, "exit": target, "path": path}
            if kind == "flop":
                if target.name in visited:
                    return {"fault": "loops at %s" % target.name, "flops": flops, "path": path}
                visited.add(target.name)
                self.flops_seen.setdefault(module.name, set()).add(target.name)
                flops += 1
                path.append(target.name)
                if "QN" in target.pins:
                    net = target.pins["QN"]
                    inversions ^= 1
                else:
                    net = target.pins.get("Q")
                if not isinstance(net, str):
                    return {"fault": "%s has no output net" % target.name, "flops": flops, "path": path}
                continue
            instance, pin = target
            inner = self.segment(instance.cell, pin)
            path.append("%s/%s" % (instance.name, pin))
            if "fault" in inner:
                return {"fault": "%s: %s" % (instance.name, inner["fault"]), "flops": flops + inner["flops"],
                        "path": path}
            flops += inner["flops"]
            inversions ^= inner["inversions"]
            path.append("%s/%s" % (instance.name, inner["exit"]))
            net = instance_net(self.modules, instance, inner["exit"])
            if net is None:
                return {"fault": "%s/%s is not connected" % (instance.name, inner["exit"]), "flops": flops,
                        "path": path}


def describe(hit):
    kind, target, _ = hit
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return "%s/%s" % (target[0].name, target[1])


def scan_flops(modules, name):
    return {instance.name for instance in modules[name].instances if cell_kind(instance.cell) == "flop"}


# ----------------------------------------------------------------------------
# Expected chains
# ----------------------------------------------------------------------------

def read_chain_report(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["chain", "flops"]:
            raise CheckError("%s: no chain table" % path)
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError("%s: unread line %r" % (path, line.rstrip()))
            lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise CheckError("%s: no chains" % path)
    return lengths


def package_value(path, name):
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    if not match:
        raise CheckError("%s: no %s" % (path, name))
    return int(match.group(1))


def expected_lengths(args, chains):
    top_lengths = read_chain_report(args.chains_report)
    if not args.block_report:
        return {chain: (top_lengths.get(chain), "%s chain %d" % (args.top, chain)) for chain in range(chains)}

    block_lengths = read_chain_report(args.block_report)
    top_chains = package_value(args.package, "TOP_SCAN_CHAINS")
    block_chains = package_value(args.package, "PART_SCAN_CHAINS")
    expected = {}
    for chain in range(chains):
        if chain < top_chains:
            expected[chain] = (top_lengths.get(chain), "%s chain %d" % (args.top, chain))
        else:
            block, index = divmod(chain - top_chains, block_chains)
            expected[chain] = (block_lengths.get(index), "%s%d chain %d" % (args.block_prefix, block, index))
    return expected


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

MODULE_TEXT = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.MULTILINE | re.DOTALL)


def write_cell_models(kit_dir, own_models, out_path):
    own = set()
    for path in own_models:
        with open(path) as handle:
            own.update(re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE))

    kit_files = sorted(name for name in os.listdir(kit_dir) if re.match(r"(asap7sc7p5t_.*|empty)\.v$", name))
    if not kit_files:
        raise CheckError("no cell models in %s" % kit_dir)
    defined = set()
    with open(out_path, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the kit's cell models\n")
        for suffix in KIT_SUFFIXES:
            for name in kit_files:
                with open(os.path.join(kit_dir, name)) as handle:
                    text = handle.read()
                text = text.replace("_ASAP7_75t_R", "_ASAP7_75t_%s" % suffix)
                text = MODULE_TEXT.sub(lambda m: "" if m.group(1) in own else m.group(0), text)
                defined.update(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
                out.write("\n// %s, threshold %s\n" % (name, suffix))
                out.write(text)
    return defined | own


def write_harness_inputs(args, module, chains, cycles, work):
    inputs = [port for port, direction in module.ports.items() if direction == "input"]
    outputs = [port for port, direction in module.ports.items() if direction == "output"]
    driven = {"clk_core": "clk_core", "scan_en": "scan_en", "test_mode": "test_mode", "scan_in": "scan_in"}

    with open(os.path.join(work, "scan_sizes.svh"), "w") as out:
        out.write("// Generated by scripts/scan_shift.py\n")
        out.write("localparam int CHAINS = %d;\n" % chains)
        out.write("localparam int CYCLES = %d;\n" % cycles)
        out.write("localparam int SEED   = %d;\n" % args.seed)

    with open(os.path.join(work, "scan_dut.svh"), "w") as out:
        out.write("// Generated by scripts/scan_shift.py\n")
        connections = []
        for port in inputs:
            if port in driven:
                connections.append("    .%s(%s)" % (port, driven[port]))
            else:
                width = len(module.port_bits(port))
                # Functional inputs are held low, which is their idle level.
                connections.append("    .%s(%d'b0)" % (port, width))
        for port in outputs:
            connections.append("    .%s(%s)" % (port, "scan_out" if port == "scan_out" else ""))
        out.write("%s dut (\n%s\n);\n" % (module.name, ",\n".join(connections)))


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

RESULT = re.compile(r"^SCAN chain (\d+) first (-?\d+) polarity (\w+) mismatches (\d+)$")


def simulate(args, models, work):
    files = [os.path.abspath(args.harness)] + [os.path.abspath(path) for path in args.model] + \
            [os.path.abspath(models)] + [os.path.abspath(path) for path in args.netlist]
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as out:
        out.write("+incdir+%s\n" % os.path.abspath(work))
        for path in files:
            out.write(path + "\n")
    # The simulator command is a template that names the file list and the top.
    command = [word.replace("{files}", file_list).replace("{top}", "scan_tb")
               for word in shlex.split(args.simulator)]
    if not any(file_list in word for word in command):
        raise CheckError("the simulator command has no {files}")
    with open(os.path.join(work, "sim.cmd"), "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
    start = time.time()
    with open(os.path.join(work, "sim.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("simulation ran past %d s" % args.timeout)
        except OSError as error:
            raise CheckError("simulator did not start: %s" % error)
    seconds = time.time() - start

    observed = {}
    finished = False
    with open(os.path.join(work, "sim.log")) as log:
        for line in log:
            line = line.strip()
            match = RESULT.match(line)
            if match:
                observed[int(match.group(1))] = (int(match.group(2)), match.group(3), int(match.group(4)))
            elif line == "SCAN DONE":
                finished = True
    if status != 0 or not finished:
        raise CheckError("simulation stopped (exit %d) without its results, see %s" %
                         (status, os.path.join(work, "sim.log")))
    return observed, seconds


SUMMARY = re.compile(r"^scan_shift (\d+) of (\d+) chains shifted (PASS|FAIL)$")


def summary(args):
    # One figure line over the level reports, each of which must end in its own.
    lines = []
    passed = 0
    total = 0
    parts = []
    failed = False
    for path in args.level_reports:
        name = os.path.basename(os.path.dirname(os.path.abspath(path)))
        try:
            with open(path) as handle:
                text = handle.read().splitlines()
        except OSError as error:
            text = []
            lines.append("FAIL %s: %s" % (name, error))
        match = SUMMARY.match(text[-1]) if text else None
        if not match:
            lines.append("FAIL %s: no verdict in %s" % (name, path))
            failed = True
            continue
        lines.append("== %s" % name)
        lines.extend(text[:-1])
        lines.append("")
        passed += int(match.group(1))
        total += int(match.group(2))
        parts.append("%s %s of %s" % (name, match.group(1), match.group(2)))
        failed |= match.group(3) != "PASS"
    lines.append("scan_shift %d of %d chains shifted (%s) %s" %
                 (passed, total, ", ".join(parts), "FAIL" if failed or not parts else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failed or not parts else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run_parser = commands.add_parser("run")
    run_parser.add_argument("--netlist", nargs="+", required=True)
    run_parser.add_argument("--top", required=True)
    run_parser.add_argument("--chains-report", required=True)
    run_parser.add_argument("--block-report")
    run_parser.add_argument("--block-prefix", default="u_part")
    run_parser.add_argument("--package", default="rtl/ndt_pkg.sv")
    run_parser.add_argument("--harness", default="tests/scan/scan_tb.sv")
    run_parser.add_argument("--model", nargs="*", default=[])
    run_parser.add_argument("--kit-models", required=True)
    run_parser.add_argument("--simulator", required=True)
    run_parser.add_argument("--work", required=True)
    run_parser.add_argument("--report", required=True)
    run_parser.add_argument("--label", default="")
    run_parser.add_argument("--seed", type=int, default=1)
    run_parser.add_argument("--timeout", type=int, default=3600)

    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("--out", required=True)
    summary_parser.add_argument("level_reports", nargs="+")

    args = parser.parse_args()
    if args.command == "summary":
        return summary(args)
    return run(args)


def run(args):
    os.makedirs(args.work, exist_ok=True)
    lines = []
    verdict = 0
    try:
        start = time.time()
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError("no module %s in the netlists" % args.top)
        index_loads(modules)
        top = modules[args.top]
        if top.ports.get("scan_in") != "input" or top.ports.get("scan_out") != "output":
            raise CheckError("%s has no scan_in and scan_out ports" % args.top)
        chains = len(top.port_bits("scan_in"))
        if len(top.port_bits("scan_out")) != chains:
            raise CheckError("scan_in and scan_out differ in width")

        tracer = Tracer(modules)
        traced = {chain: tracer.walk(top, "scan_in[%d]" % chain) for chain in range(chains)}
        expected = expected_lengths(args, chains)
        parse_seconds = time.time() - start

        lengths = [length for length, _ in expected.values() if length is not None]
        lengths += [trace["flops"] for trace in traced.values()]
        cycles = max(lengths) + SIGNATURE_BITS + MARGIN_CYCLES

        used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
        used.discard("assign")
        models_path = os.path.join(args.work, "cells.v")
        defined = write_cell_models(args.kit_models, args.model, models_path)
        missing = sorted(used - defined)
        if missing:
            raise CheckError("no model for %s" % ", ".join(missing[:5]))
        write_harness_inputs(args, top, chains, cycles, args.work)

        observed, sim_seconds = simulate(args, models_path, args.work)

        # Judge
        for path in args.netlist:
            stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
            lines.append("%-30s %s (written %s UTC)" % ("netlist", path, stamp))
        if args.label:
            lines.append("%-30s %s" % ("source", args.label))
        lines.append("%-30s %s" % ("chain report", " ".join(filter(None, [args.chains_report, args.block_report]))))
        lines.append("")
        lines.append("%-6s %-20s %8s %8s %8s  %-9s %-9s %s" %
                     ("chain", "name", "report", "netlist", "shifted", "expected", "seen", "result"))
        passed = 0
        faults = []
        for chain in range(chains):
            length, name = expected[chain]
            trace = traced[chain]
            first, polarity, mismatches = observed.get(chain, (-1, "none", 0))
            want = "none"
            problems = []
            if length is None:
                problems.append("not in the chain report")
            if "fault" in trace:
                problems.append("netlist: " + trace["fault"])
            else:
                want = "inverted" if trace["inversions"] else "true"
                if trace["flops"] != length:
                    problems.append("netlist holds %d flops" % trace["flops"])
                if trace["exit"] != "scan_out[%d]" % chain:
                    problems.append("netlist ends at %s" % trace["exit"])
            if chain not in observed:
                problems.append("no result from the simulation")
            elif first < 0:
                problems.append("no known bit came out in %d cycles" % cycles)
            else:
                if first != length:
                    problems.append("pattern came out after %d cycles" % first)
                if polarity != want:
                    problems.append("polarity %s" % polarity)
                if mismatches:
                    problems.append("%d bits differ from the pattern" % mismatches)
            result = "ok" if not problems else "FAIL"
            lines.append("%-6d %-20s %8s %8s %8d  %-9s %-9s %s" %
                         (chain, name.replace(" ", "_"), length, trace["flops"], first, want, polarity, result))
            if problems:
                faults.append("FAIL chain %d (%s): %s" % (chain, name, "; ".join(problems)))
            else:
                passed += 1

        for module_name in sorted(tracer.flops_seen):
            off_chain = scan_flops(modules, module_name) - tracer.flops_seen[module_name]
            if off_chain:
                faults.append("FAIL %s: %d scan flops on no chain, such as %s" %
                              (module_name, len(off_chain), sorted(off_chain)[0]))

        total = sum(length for length, _ in expected.values() if length is not None)
        lines.append("")
        lines.append("%-30s %12d" % ("chains", chains))
        lines.append("%-30s %12d" % ("flops on the chains", total))
        lines.append("%-30s %12d" % ("shift cycles", cycles))
        lines.append("%-30s %12.0f" % ("netlist read seconds", parse_seconds))
        lines.append("%-30s %12.0f" % ("simulation seconds", sim_seconds))
        lines.append("")
        if faults:
            lines.extend(faults + [""])
            verdict = 1
        lines.append("scan_shift %d of %d chains shifted %s" % (passed, chains, "PASS" if not faults else "FAIL"))
    except (CheckError, OSError) as error:
        lines.append("FAIL setup: %s" % error)
        lines.append("scan_shift 0 of 0 chains shifted FAIL")
        verdict = 1

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
