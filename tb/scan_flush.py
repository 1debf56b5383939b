#!/usr/bin/env python3
# ===========================================================================
# scan_flush.py : scan chain flush test of a gate-level netlist
# ===========================================================================

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

SEED = 1
SPARE_PATTERN = "spare_g[0-9]*"
PERIOD_NS = 40
BUILD_SECONDS = 1800
RUN_SECONDS = 600
SYNC_PATTERN = re.compile(r"reset_sync|u_core_reset|u_lite_reset")
PATTERNS = ("zeros", "ones", "alternating", "walking_one", "random")

CELL_KINDS = (
    (re.compile(r"sg13g2_sdf\w+$"), "scan"),
    (re.compile(r"sg13g2_df\w+$"), "flop"),
    (re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$"), "buffer"),
    (re.compile(r"sg13g2_inv_\d+$"), "inverter"),
    (re.compile(r"sg13g2_dl[hl]\w+$"), "latch"),
)

# Yosys leaves the clock gates out of its Liberty import, because their
# latch is described by a statetable.
CLOCK_GATE_MODELS = """\
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK, GATE;
  reg    enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [(value >> bit) & 1 for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        value = int(digits)
        bits = [(value >> bit) & 1 for bit in range(int(size or 32) - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * base)
        else:
            bits.extend(int(b) for b in format(int(digit, 16), f"0{base}b"))
    width = int(size) if size else len(bits)
    bits = (["x" if bits and bits[0] == "x" else 0] * width + bits)[-width:]
    return bits


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, 0, 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise Failure(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise Failure(f"{self.path}: expected '{expected}' at offset {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        return int(self.take()[1])

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            if self.take()[1] == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, _, _ = self.take()
                if value in DIRECTIONS:
                    self.declaration(module, value, ansi=True)
                    continue
                if kind == "name" and value not in ("wire", "logic", "reg"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value, _, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                left = self.expression(module)[0]
                self.take("=")
                right = self.expression(module)[0]
                self.take(";")
                module.assigns.append((left, right))
            elif value in ("parameter", "localparam", "specify", "initial", "always", "defparam"):
                raise Failure(f"{self.path}: module {module.name} is not a structural netlist ({value})")
            elif kind == "name":
                self.instance(module)
            else:
                raise Failure(f"{self.path}: unexpected '{value}' in module {module.name}")

    def declaration(self, module, direction, ansi=False):
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        span = self.range()
        while True:
            name = self.take()[1]
            if direction:
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if span:
                module.ranges[name] = span
            if self.peek()[1] == ",":
                if ansi and self.peek(1)[1] in DIRECTIONS:
                    self.take(",")
                    return
                self.take(",")
                continue
            if not ansi:
                self.take(";")
            return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        instance = Instance(cell, self.take()[1])
        self.take("(")
        order = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                if self.peek()[1] == ")":
                    self.take(")")
                    continue
                bits, span = self.expression(module)
                self.take(")")
            else:
                pin = order
                bits, span = self.expression(module)
            order += 1
            instance.pins[pin] = bits
            instance.spans[pin] = span
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        start = self.peek()[2]
        bits = self.term(module)
        return bits, (start, self.tokens[self.position - 1][3])

    def term(self, module):
        kind, value, _, _ = self.take()
        if value == "{":
            bits = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.term(module)
                while self.peek()[1] == ",":
                    self.take()
                    inner += self.term(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits += self.term(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.term(module)
            self.take("}")
            return bits
        if kind == "number":
            return [("const", bit) for bit in constant_bits(value)]
        if kind != "name":
            raise Failure(f"{self.path}: unexpected '{value}' in a connection")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [(value, index) for index in range(high, low + step, step)]
        self.take("]")
        return [(value, high)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(tokenize(text), path).modules():
            modules[module.name] = module
    return modules


def read_directions(path):
    # Pin directions of the cell models, which need not be structural
    directions = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                cell = words[1].split("(")[0]
                directions[cell] = {}
            elif words[0] in DIRECTIONS and cell:
                for pin in words[1:]:
                    if not pin.startswith("["):
                        directions[cell][pin] = words[0]
    return directions


# ---------------------------------------------------------------------------
# Flat connectivity
# ---------------------------------------------------------------------------
class Leaf:
    def __init__(self, path, instance, module):
        self.path = path
        self.instance = instance
        self.module = module
        self.pins = {}

    @property
    def cell(self):
        return self.instance.cell

    @property
    def name(self):
        return "/".join(self.path)


class Design:
    def __init__(self, modules, top, cell_directions):
        if top not in modules:
            raise Failure(f"module {top} is not in the netlist")
        self.modules = modules
        self.top = modules[top]
        self.cell_directions = cell_directions
        self.parent = {}
        self.leaves = []
        self.unknown = set()
        self.elaborate(self.top, ())
        self.drivers = {}
        for leaf in self.leaves:
            pins = cell_directions.get(leaf.cell, {})
            leaf.pins = {pin: self.find(key) for pin, key in leaf.pins.items()}
            for pin, net in leaf.pins.items():
                if pins.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((leaf, pin))
        for port in self.top.ports:
            if self.top.directions.get(port) == "input":
                for bit in self.top.bits(port):
                    self.drivers.setdefault(self.find(((),) + bit), []).append(("port", bit))

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second

    def key(self, path, bit):
        if bit[0] == "const":
            return ("const", "const", bit[1])
        return (path,) + bit

    def elaborate(self, module, path):
        for left, right in module.assigns:
            for a, b in zip(reversed(left), reversed(right)):
                self.union(self.key(path, a), self.key(path, b))
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is None:
                leaf = Leaf(path + (instance.name,), instance, module)
                for pin, bits in instance.pins.items():
                    if len(bits) == 1:
                        leaf.pins[pin] = self.key(path, bits[0])
                if instance.cell not in self.cell_directions:
                    self.unknown.add(instance.cell)
                self.leaves.append(leaf)
                continue
            inner = path + (instance.name,)
            for pin, bits in instance.pins.items():
                port = child.ports[pin] if isinstance(pin, int) else pin
                for a, b in zip(reversed(child.bits(port)), reversed(bits)):
                    self.union(self.key(inner, a), self.key(path, b))
            self.elaborate(child, inner)

    def port_net(self, name, index):
        return self.find(((), name, index if name in self.top.ranges else None))


def kind_of(cell):
    for pattern, kind in CELL_KINDS:
        if pattern.match(cell):
            return kind
    return None


def port_bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def net_name(key):
    return "/".join(key[0] + (port_bit_name(key[1:]),))


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = 0
        self.error = None


def trace_chain(design, index):
    chain = Chain(index)
    start = design.port_net("scan_in", index)
    net = design.port_net("scan_out", index)
    seen = set()
    while net != start:
        drivers = design.drivers.get(net, [])
        if net[0] == "const":
            chain.error = f"reaches a constant {net[2]}"
            break
        if not drivers:
            chain.error = f"reaches the undriven net {net_name(net)}"
            break
        if len(drivers) > 1:
            chain.error = f"reaches a net with {len(drivers)} drivers"
            break
        leaf, pin = drivers[0]
        if leaf == "port":
            chain.error = f"reaches input port {port_bit_name(pin)}"
            break
        kind = kind_of(leaf.cell)
        if kind in ("buffer", "inverter"):
            chain.inverted ^= kind == "inverter"
            net = leaf.pins.get("A")
        elif kind == "latch":
            net = leaf.pins.get("D")
        elif kind == "scan" and pin in ("Q", "Q_N"):
            if leaf in seen:
                chain.error = f"loops back to {leaf.name}"
                break
            seen.add(leaf)
            chain.flops.append(leaf)
            chain.inverted ^= pin == "Q_N"
            net = leaf.pins.get("SCD")
        else:
            chain.error = f"reaches {leaf.cell} {leaf.name} pin {pin}"
            break
        if net is None:
            chain.error = f"reaches {leaf.cell} {leaf.name} with its input open"
            break
    chain.flops.reverse()
    return chain


# ---------------------------------------------------------------------------
# Models and testbench
# ---------------------------------------------------------------------------
def write_models(work, liberty, yosys):
    path = os.path.join(work, "cells.v")
    log = os.path.join(work, "cells.log")
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {path}.new"
    with open(log, "w") as handle:
        result = subprocess.run([yosys, "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"yosys could not read {liberty} (see {log})")
    with open(path + ".new") as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(f"// cells.v : cell models written by tb/scan_flush.py from {os.path.basename(liberty)}\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write(text)
        handle.write(CLOCK_GATE_MODELS)
    os.remove(path + ".new")
    return path


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def port_value(name):
    if re.search(r"(^|_)clk$", name):
        return "clk"
    if name == "scan_en" or re.search(r"(^|_)rst_n$", name):
        return "1'b1"
    return "'0"


def write_testbench(work, design, chains, cycles, syncs):
    count = len(chains)
    lines = [
        "// scan_flush_tb.sv : shift-mode bench written by tb/scan_flush.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAINS = {count};",
        "",
        "  logic              clk = 1'b0;",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  int                trace;",
        "",
        f"  {design.top.name} dut (",
    ]
    connections = []
    for port in design.top.ports:
        direction = design.top.directions.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ({port_value(port)})")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    trace = $fopen("trace.txt", "w");',
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS // 4};",
    ]
    probes = ["scan_out"] + [
        "dut." + ".".join(escape(part) for part in leaf.path) + ".Q" for leaf in syncs]
    lines.append(f'      $fwrite(trace, "{"%b " + "%b" * len(syncs)}\\n", {", ".join(probes)});')
    lines += [
        f"      #{PERIOD_NS // 4} clk = 1'b1;",
        f"      #{PERIOD_NS // 2} clk = 1'b0;",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(work, "scan_flush_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


# ---------------------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------------------
def pattern_streams(chains, length):
    # Each chain gets its own random bits and its own walking-one position,
    # so that two chains swapped or joined give different outputs
    streams = []
    for chain in chains:
        rng = random.Random(SEED * 1000 + chain.index)
        walking = [0] * length
        walking[chain.index % length] = 1
        segments = {
            "zeros": [0] * length,
            "ones": [1] * length,
            "alternating": [(bit + 1) % 2 for bit in range(length)],
            "walking_one": walking,
            "random": [rng.getrandbits(1) for _ in range(length)],
        }
        bits = []
        for name in PATTERNS:
            bits += segments[name]
        bits += [0] * (length + 2)
        streams.append(bits)
    return streams


# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def note(self, text):
        print(f"      {text}", flush=True)

    def close(self, label=""):
        print(f"{label}{self.passed} passed, {self.failed} failed", flush=True)


def find_tool(name):
    path = shutil.which(name)
    if path is None:
        raise Failure(f"{name} not found")
    return path


def analyse(design, report, work):
    if design.unknown:
        report.note("cells without a model: " + " ".join(sorted(design.unknown)))

    chains = trace_all(design)
    for chain in chains:
        text = f"chain {chain.index} traced from scan_out[{chain.index}]"
        if chain.error:
            report.check(False, f"{text}: {chain.error} after {len(chain.flops)} flip-flops")
        else:
            inverted = ", inverting" if chain.inverted else ""
            report.check(len(chain.flops) > 0,
                         f"{text} to scan_in[{chain.index}], {len(chain.flops)} flip-flops{inverted}")

    scan_flops = [leaf for leaf in design.leaves if kind_of(leaf.cell) == "scan"]
    placed = {}
    for chain in chains:
        for leaf in chain.flops:
            placed.setdefault(id(leaf), []).append(chain.index)

    # Spare registers for metal-only changes stand off the chains
    spares = [leaf for leaf in scan_flops if fnmatch.fnmatchcase(leaf.path[-1], SPARE_PATTERN)]
    stitched = [leaf for leaf in spares if id(leaf) in placed]
    text = f"{len(spares)} spare flip-flops ({SPARE_PATTERN}) off the chains"
    if stitched:
        text = f"{len(stitched)} of {len(spares)} spare flip-flops on a chain (first {stitched[0].name})"
    report.check(not stitched, text)
    if spares:
        path = os.path.join(work, "spares_off_chains.txt")
        with open(path, "w") as handle:
            for leaf in sorted(spares, key=lambda leaf: leaf.name):
                handle.write(f"{leaf.name} {leaf.cell}\n")
        report.note(f"spare flip-flops listed in {path}")
    spare_ids = {id(leaf) for leaf in spares}
    scan_flops = [leaf for leaf in scan_flops if id(leaf) not in spare_ids]
    missing = [leaf for leaf in scan_flops if id(leaf) not in placed]
    shared = [leaf for leaf in scan_flops if len(placed.get(id(leaf), [])) > 1]
    text = f"{len(scan_flops)} scan flip-flops, each on exactly one chain"
    if missing or shared:
        text += f": {len(missing)} on no chain, {len(shared)} on two"
        examples = [leaf.name for leaf in (missing + shared)[:3]]
        text += " (" + ", ".join(examples) + (", ..." if len(missing) + len(shared) > 3 else "") + ")"
    report.check(len(scan_flops) > 0 and not missing and not shared, text)

    plain = [leaf for leaf in design.leaves if kind_of(leaf.cell) == "flop"]
    text = "no flip-flop without scan"
    if plain:
        text = f"{len(plain)} flip-flops without scan (first {plain[0].cell} {plain[0].name})"
    report.check(not plain, text)
    return chains


def simulate(work, design, chains, syncs, jobs, verilator, models, netlists, report):
    # Short chains still get 32 bits of each pattern, so that the measured
    # length of the random pattern is unambiguous
    length = max([len(chain.flops) for chain in chains] + [32])
    streams = pattern_streams(chains, length)
    cycles = len(streams[0])
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[c][cycle]) for c in range(len(chains) - 1, -1, -1)) + "\n")
    bench = write_testbench(work, design, chains, cycles, syncs)

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = [verilator, "--binary", "--timing", "-j", str(jobs), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--top-module", "scan_flush_tb",
               "-Mdir", objects] + models + [os.path.abspath(path) for path in netlists] + [bench]
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=BUILD_SECONDS)
    built = time.time() - start
    if result.returncode != 0:
        raise Failure(f"Verilator build failed after {built:.0f} s (see {work}/build.log)")

    start = time.time()
    trace_path = os.path.join(work, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    with open(os.path.join(work, "sim.log"), "w") as handle:
        result = subprocess.run([os.path.join(objects, "Vscan_flush_tb")], cwd=work,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    ran = time.time() - start
    if result.returncode != 0 or not os.path.exists(trace_path):
        raise Failure(f"simulation stopped (see {work}/sim.log)")
    with open(trace_path) as handle:
        rows = [line.split() for line in handle]
    if len(rows) != cycles:
        raise Failure(f"simulation wrote {len(rows)} of {cycles} cycles")
    report.note(f"Verilator build {built:.0f} s, {cycles} shift cycles in {ran:.1f} s")

    count = len(chains)
    for chain in chains:
        column = count - 1 - chain.index
        out = [int(row[0][column]) ^ chain.inverted for row in rows]
        bits = streams[chain.index]
        delay = len(chain.flops)
        random_start = PATTERNS.index("random") * length
        random_bits = "".join(map(str, bits[random_start:random_start + length]))
        found = "".join(map(str, out)).find(random_bits, random_start)
        measured = "none" if found < 0 else str(found - random_start)
        for number, name in enumerate(PATTERNS):
            first = number * length
            wrong = [t for t in range(first, first + length) if out[t + delay] != bits[t]]
            text = f"chain {chain.index} {name:<12} {length} bits through {delay} flip-flops"
            if name == "random":
                text += f", measured length {measured}"
            if wrong:
                text += f": {len(wrong)} wrong, first at bit {wrong[0] - first}"
            report.check(not wrong, text)

    if not syncs:
        report.note("no reset synchronizer flip-flops in the netlist")
    for number, leaf in enumerate(syncs):
        values = sorted({row[1][number] for row in rows[length:]})
        report.check(values == ["0", "1"],
                     f"reset synchronizer {leaf.name} shifted {' and '.join(values)}")


def break_netlist(design, chains, mode, work):
    usable = [chain for chain in chains if not chain.error and len(chain.flops) >= 2]
    if not usable:
        raise Failure("the netlist has no intact chain to break")
    first = usable[0]
    position = len(first.flops) // 2
    edits = []
    if mode == "cut":
        # A reset synchronizer's first stage is cut where there is one, so
        # that its check fails along with the chain's
        for chain in usable:
            stages = [n for n, leaf in enumerate(chain.flops) if SYNC_PATTERN.search(leaf.name)]
            if stages:
                first, position = chain, stages[0]
                break
        victim = first.flops[position]
        edits.append((victim, "1'b0"))
        text = (f"scan input of {victim.name} (chain {first.index}, flip-flop "
                f"{position + 1} of {len(first.flops)}) tied to 0")
    else:
        # The partner comes from another chain in the same module, so that
        # both scan inputs stay nets of that module
        pairs = [(a, b) for a in usable for b in usable if a is not b]
        pairs += [(a, a) for a in usable]
        for first, other_chain in pairs:
            victim = first.flops[len(first.flops) // 2]
            partners = [leaf for leaf in other_chain.flops
                        if leaf.module is victim.module and leaf is not victim]
            if partners:
                other = partners[len(partners) // 2]
                break
        else:
            raise Failure("no two flip-flops of one module on the chains")
        with open(victim.module.path) as handle:
            source = handle.read()
        first_span = victim.instance.spans["SCD"]
        other_span = other.instance.spans["SCD"]
        # The space ends an escaped name that is moved next to a parenthesis
        edits.append((victim, source[other_span[0]:other_span[1]] + " "))
        edits.append((other, source[first_span[0]:first_span[1]] + " "))
        text = (f"scan inputs of {victim.name} (chain {first.index}) and "
                f"{other.name} (chain {other_chain.index}) swapped")

    path = victim.module.path
    with open(path) as handle:
        source = handle.read()
    for leaf, replacement in sorted(edits, key=lambda e: -e[0].instance.spans["SCD"][0]):
        start, end = leaf.instance.spans["SCD"]
        source = source[:start] + replacement + source[end:]
    copy = os.path.join(work, "broken_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(source)
    return path, copy, text


def load(args, netlists):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    liberty = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", args.liberty)
    if not os.path.exists(liberty):
        raise Failure(f"{liberty} not found")
    yosys = find_tool(args.yosys)
    for path in netlists + args.models:
        if not os.path.exists(path):
            raise Failure(f"{path} not found")

    os.makedirs(args.work, exist_ok=True)
    cells = write_models(args.work, liberty, yosys)
    directions = read_directions(cells)
    for path in args.models:
        directions.update(read_directions(path))
    design = Design(read_modules(netlists), args.top, directions)
    for name in ("scan_in", "scan_out"):
        if name not in design.top.ports:
            raise Failure(f"{design.top.name} has no {name} port")
    if len(design.top.bits("scan_in")) != len(design.top.bits("scan_out")):
        raise Failure("scan_in and scan_out differ in width")
    models = [cells] + [os.path.abspath(path) for path in args.models]
    return design, models


def trace_all(design):
    return [trace_chain(design, bit[1] if bit[1] is not None else 0)
            for bit in reversed(design.top.bits("scan_in"))]


def run(args, report, netlists):
    verilator = find_tool(args.verilator)
    design, models = load(args, netlists)
    print(f"scan flush of {args.top} in {' '.join(netlists)}", flush=True)
    chains = analyse(design, report, args.work)
    syncs = [leaf for leaf in design.leaves
             if kind_of(leaf.cell) in ("scan", "flop") and SYNC_PATTERN.search(leaf.name)]
    if not any(chain.flops for chain in chains):
        raise Failure("no scan chain to shift")
    simulate(args.work, design, chains, syncs, args.jobs, verilator, models, netlists, report)


def main():
    parser = argparse.ArgumentParser(description="Scan chain flush test of a gate-level netlist")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--break", dest="broken", choices=("cut", "swap"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--liberty", default="sg13g2_stdcell_typ_1p20V_25C.lib")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    report = Report()
    if args.broken is None:
        try:
            run(args, report, args.netlist)
        except (Failure, OSError, subprocess.TimeoutExpired) as error:
            report.check(False, str(error))
        report.close()
        return 0 if report.failed == 0 and report.passed > 0 else 1

    # The intact netlist is traced first to pick the flip-flop, and the
    # broken copy is then flushed and must fail
    try:
        design, _ = load(args, args.netlist)
        original, copy, text = break_netlist(design, trace_all(design), args.broken, args.work)
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  no broken copy: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"broken copy {copy}: {text}", flush=True)
    netlists = [copy if path == original else path for path in args.netlist]
    try:
        run(args, report, netlists)
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        report.check(False, str(error))
    report.close("broken copy: ")
    verdict = Report()
    verdict.check(report.failed > 0, "the broken copy fails the flush")
    verdict.close()
    return 0 if verdict.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
