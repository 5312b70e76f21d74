#!/usr/bin/env python3
"""Scan shift check: trace every chain of a stitched netlist, then shift random data through it."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | \d+
  | \(\*.*?\*\)
  | [()\[\]{},;.:=\#]
  """, re.VERBOSE | re.DOTALL)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

CLOCK_PORTS = ("clk", "pclk")
HELD_PORTS = ("rst_n", "presetn", "scan_en", "test_mode")


class NetlistError(Exception):
    pass


# Netlist reading

def tokens_of(text):
    text = COMMENT.sub(" ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unreadable text near {skipped.strip()[:40]!r}")
        position = match.end()
        if not match.group().startswith("(*"):
            result.append(match.group())
    if text[position:].strip():
        raise NetlistError(f"unreadable text near {text[position:].strip()[:40]!r}")
    return result


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(d * width if d in "xz?" else format(int(d, 16), f"0{width}b") for d in digits)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{b}" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("file ends inside a statement")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.index + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"assign of unequal widths in {module.name}")
                    module.assigns += zip(left, right)
                    if self.take() == ";":
                        break
            elif re.fullmatch(r"\\?\S+", token) and token not in ("initial", "always", "specify"):
                if self.peek() == "#":
                    raise NetlistError(f"instance of {token} with parameters in {module.name}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    if self.take() != ".":
                        raise NetlistError(f"positional connection on {name} in {module.name}")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))
            else:
                raise NetlistError(f"unexpected {token!r} in module {module.name}")

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"unexpected {token!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found


# Cell library: pin directions and the kind of each cell

class Cell:
    def __init__(self, name, inputs, outputs, kind, inverting=False):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.kind = kind
        self.inverting = inverting


def read_cells(paths):
    cells = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.DOTALL):
            name, body = match.group(1), match.group(3)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.DOTALL)
            pins = {"input": [], "output": [], "inout": []}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?([^;]*);", body):
                pins[declaration.group(1)] += [p.strip() for p in declaration.group(2).split(",") if p.strip()]
            inputs, outputs = set(pins["input"]), set(pins["output"])
            follower = re.fullmatch(r"\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;\s*",
                                    re.sub(r"\b(input|output|inout)\b[^;]*;", "", body))
            if {"SCD", "SCE", "CLK"} <= inputs and "Q" in outputs:
                kind = "scan_flop"
            elif "CLK" in inputs and "GCLK" in outputs:
                kind = "clock_gate"
            elif re.search(r"\bihp_(dff|latch)", body):
                kind = "plain_flop"
            elif follower and len(inputs) == 1 and outputs == {follower.group(2)} and follower.group(3) in inputs:
                kind = "follower"
            else:
                kind = "logic"
            cells[name] = Cell(name, inputs, outputs, kind, bool(follower and follower.group(1) == "not"))
    if not cells:
        raise NetlistError("no cell models read")
    return cells


# Connectivity of one module

class Graph:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        self.flops = {}
        self.blocks = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = self.find(bit)
                if module.direction.get(port) == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        self.pins = defaultdict(dict)
        for master, name, pins in module.instances:
            if master in blocks:
                block = blocks[master]
                self.blocks[name] = master
                for pin, bits in pins.items():
                    pin_bits = block.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        self.connect(name, pin_bit, bit, block.direction.get(pin) == "output")
                continue
            cell = cells.get(master)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.connect(name, pin_bit, bit, cell is not None and pin in cell.outputs)
            if cell is not None and cell.kind in ("scan_flop", "plain_flop"):
                self.flops[name] = (cell, self.pins[name])
        self.cells = {name: cells.get(master) for master, name, _ in module.instances}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def connect(self, instance, pin, bit, output):
        net = self.find(bit)
        self.pins[instance][pin] = net
        if output:
            if net in self.driver:
                raise NetlistError(f"net {net} in {self.module.name} has two drivers")
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def pin_net(self, instance, pin):
        return self.pins[instance].get(pin)

    def reached(self, net):
        """Scan sinks behind a net, through buffers and inverters, with the inversion on the way."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = self.cells.get(instance)
                if instance == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inverted))
                elif instance in self.blocks:
                    if pin.startswith("scan_in"):
                        found.append((instance, pin, inverted))
                elif cell is None:
                    continue
                elif cell.kind == "scan_flop" and pin == "SCD":
                    found.append((instance, pin, inverted))
                elif cell.kind == "follower":
                    output = next(iter(cell.outputs))
                    pending.append((self.pin_net(instance, output), inverted != cell.inverting))
        return found

    def clock_root(self, net):
        """The module port that a clock net comes from, through buffers and clock gates."""
        for _ in range(100):
            source = self.driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "port":
                return pin
            cell = self.cells.get(instance)
            if cell is not None and cell.kind == "follower":
                net = self.pin_net(instance, next(iter(cell.inputs)))
            elif cell is not None and cell.kind == "clock_gate":
                net = self.pin_net(instance, "CLK")
            else:
                return f"{instance}.{pin}"
        return None


# Chains of one module, built on those of its blocks

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.own = []
        self.clocks = set()
        self.path = []
        self.blocks = []
        self.planned = 0
        self.errors = []


def scan_width(module, name):
    if name not in module.direction:
        return 0
    return len(module.bits(name))


def trace_module(name, modules, cells, traced):
    module = modules[name]
    blocks = {n: m for n, m in modules.items() if n != name}
    graph = Graph(module, cells, blocks)
    block_chains = {}
    for instance, master in graph.blocks.items():
        if master not in traced:
            traced[master] = trace_module(master, modules, cells, traced)
        block_chains[instance] = traced[master]["chains"]

    chains = []
    used_flops = set()
    used_blocks = set()
    for index in range(scan_width(module, "scan_in")):
        chain = Chain(index)
        net = graph.find(f"scan_in[{index}]")
        inverted = False
        while True:
            sinks = graph.reached(net)
            if not sinks:
                chain.errors.append(f"dead end after {chain.length} flops")
                break
            if len(sinks) > 1:
                names = ", ".join(f"{i}.{p}" for i, p, _ in sinks[:3])
                chain.errors.append(f"forks after {chain.length} flops into {names}")
                break
            instance, pin, flipped = sinks[0]
            inverted ^= flipped
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    chain.errors.append(f"ends on {pin}")
                break
            if instance in graph.blocks:
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                if (instance, bit) in used_blocks:
                    chain.errors.append(f"enters {instance}.{pin} twice")
                    break
                used_blocks.add((instance, bit))
                inner = block_chains[instance][bit]
                if inner.errors:
                    chain.errors.append(f"{instance} chain {bit} is broken")
                chain.length += inner.length
                chain.path.append(f"{instance}[{bit}]")
                chain.blocks.append((graph.blocks[instance], bit))
                for clock in inner.clocks:
                    root = graph.clock_root(graph.pin_net(instance, clock))
                    chain.clocks.add(root or f"{instance}.{clock} (no source)")
                net = graph.pin_net(instance, f"scan_out[{bit}]")
                continue
            if instance in used_flops:
                chain.errors.append(f"meets {instance} again after {chain.length} flops")
                break
            used_flops.add(instance)
            chain.own.append(instance)
            chain.length += 1
            _, flop_pins = graph.flops[instance]
            chain.clocks.add(graph.clock_root(flop_pins.get("CLK")) or f"{instance}.CLK (no source)")
            net = flop_pins.get("Q")
        if inverted:
            chain.errors.append("inverts the data")
        if len(chain.clocks) > 1:
            chain.errors.append("mixes clocks " + ", ".join(sorted(chain.clocks)))
        elif chain.clocks and not chain.clocks <= set(module.direction):
            chain.errors.append(f"clocked from {next(iter(chain.clocks))}, not a port")
        chains.append(chain)

    plain = sorted(n for n, (cell, _) in graph.flops.items() if cell.kind == "plain_flop")
    scan = [n for n, (cell, _) in graph.flops.items() if cell.kind == "scan_flop"]
    missing = [n for n in scan if n not in used_flops]
    unused = [(i, b) for i, m in graph.blocks.items() for b in range(scan_width(modules[m], "scan_in"))
              if (i, b) not in used_blocks]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if missing:
        problems.append(f"{len(missing)} of {len(scan)} scan flops on no chain, such as {missing[0]}")
    if unused:
        problems.append(f"{len(unused)} block chains left out, such as {unused[0][0]} chain {unused[0][1]}")
    if not chains:
        problems.append("no scan_in port")
    total = len(scan) + sum(traced[m]["total"] for m in graph.blocks.values())
    return {"chains": chains, "flops": len(scan), "total": total, "problems": problems}


# The flow's chain report

def read_report(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    for line in lines:
        if not line.strip() or line.startswith("chain\t"):
            continue
        fields = line.split("\t")
        spaced = re.fullmatch(r"chain\s+(\d+)\s+\S+\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)\s*", line)
        if len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
            chains[int(fields[0])] = (int(fields[1]), fields[2], fields[3])
        elif spaced:
            chains[int(spaced.group(1))] = (int(spaced.group(2)), spaced.group(3), spaced.group(4))
        else:
            raise NetlistError(f"{path}: unreadable line {line!r}")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def plain_name(name):
    return name.replace("\\", "").strip()


def compare_report(module, result, report):
    errors = []
    for chain in result["chains"]:
        if not chain.own:
            continue
        if chain.index not in report:
            errors.append(f"{module} chain {chain.index}: not in the chain report")
            continue
        flops, first, last = report[chain.index]
        seen = (len(chain.own), plain_name(chain.own[0]), plain_name(chain.own[-1]))
        if seen != (flops, plain_name(first), plain_name(last)):
            errors.append(f"{module} chain {chain.index}: netlist {seen[0]} flops from {seen[1]} to "
                          f"{seen[2]}, report {flops} from {plain_name(first)} to {plain_name(last)}")
    for index in report:
        if index >= len(result["chains"]) or not result["chains"][index].own:
            errors.append(f"{module} chain {index}: in the report, but its flops are not on it")
    return errors


# Generated simulation sources

def write_sources(out, top, chains, module, run_length, data_bits, period_ns):
    lengths = [c.planned for c in chains]
    clocks = []
    for chain in chains:
        clock = next(iter(chain.clocks)) if len(chain.clocks) == 1 else None
        clocks.append(CLOCK_PORTS.index(clock) if clock in CLOCK_PORTS else 0)
    width = len(chains)
    data_ports = [p for p in module.ports if module.direction.get(p) == "input"
                  and p not in CLOCK_PORTS + HELD_PORTS + ("scan_in",)]
    data_width = sum(len(module.bits(p)) for p in data_ports)

    package = [
        "// Written by tests/scan/run.py from the netlist under test",
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int DATA_BITS = {data_bits};",
        f"  localparam int MAX_LENGTH = {max([run_length] + lengths)};",
        f"  localparam int DATA_INPUTS = {max(1, data_width)};",
        f"  localparam realtime PERIOD_NS = {period_ns:.1f};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam int CHAIN_CLOCK [CHAINS] = '{{{', '.join(map(str, clocks))}}};",
        "endpackage",
        "",
    ]
    (out / "scan_chains_pkg.sv").write_text("\n".join(package))

    connections = []
    offset = 0
    for port in module.ports:
        direction = module.direction.get(port)
        if port in CLOCK_PORTS + HELD_PORTS or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            size = len(module.bits(port))
            connections.append(f"    .{port} (data_in[{offset + size - 1}:{offset}])")
            offset += size
        else:
            connections.append(f"    .{port} ()")
    wrapper = [
        "// Written by tests/scan/run.py from the netlist under test",
        "module scan_dut",
        "  import scan_chains_pkg::*;",
        "(",
        "  input  logic                   clk,",
        "  input  logic                   pclk,",
        "  input  logic                   rst_n,",
        "  input  logic                   presetn,",
        "  input  logic                   scan_en,",
        "  input  logic                   test_mode,",
        "  input  logic [CHAINS-1:0]      scan_in,",
        "  output wire  [CHAINS-1:0]      scan_out,",
        "  input  logic [DATA_INPUTS-1:0] data_in",
        ");",
        "",
        f"  {top} u_block (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    (out / "scan_dut.sv").write_text("\n".join(wrapper))
    return [out / "scan_chains_pkg.sv", out / "scan_dut.sv"]


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell models, for pin directions")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--simulator", required=True, help="simulator command with its models and options")
    parser.add_argument("--testbench", default=str(ROOT / "tests/scan/scan_shift_tb.sv"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--data-bits", type=int, default=256)
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    errors = []
    start = time.time()

    # Structure
    try:
        cells = read_cells(args.cells)
        modules = {}
        for path in args.netlist:
            modules.update(Parser(tokens_of(Path(path).read_text())).modules())
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        traced = {}
        result = trace_module(args.top, modules, cells, traced)
        traced[args.top] = result
        reports = {}
        for entry in args.report:
            module_name, _, path = entry.partition("=")
            if module_name not in traced:
                raise NetlistError(f"chain report for {module_name}, which the design does not hold")
            reports[module_name] = read_report(path)
            errors += compare_report(module_name, traced[module_name], reports[module_name])
            print(f"chain report of {module_name}: {path}")
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # Expected lengths: each module's own flops as its chain report gives them, else as traced
    planned = {}
    for name, item in traced.items():
        report = reports.get(name, {})
        for chain in item["chains"]:
            own = report[chain.index][0] if chain.index in report else len(chain.own)
            chain.planned = own + sum(planned[block] for block in chain.blocks)
            planned[(name, chain.index)] = chain.planned

    chains = result["chains"]
    print(f"design {args.top}: {len(chains)} chains, traced in {time.time() - start:.1f} s")
    print(f"{'chain':>5}  {'clock':<6} {'traced':>6} {'expected':>8}  path")
    for chain in chains:
        clock = ",".join(sorted(chain.clocks)) or "-"
        path = " ".join(chain.path + ([f"{len(chain.own)} own flops"] if chain.own else []))
        print(f"{chain.index:>5}  {clock:<6} {chain.length:>6} {chain.planned:>8}  {path}")
        errors += [f"chain {chain.index}: {e}" for e in chain.errors]
    for name, item in traced.items():
        errors += [f"{name}: {p}" for p in item["problems"]]
    count = result["total"]
    on_chains = sum(c.length for c in chains)
    print(f"scan flops in the design {count}, on the chains {on_chains}")
    if count != on_chains:
        errors.append(f"{count} scan flops in the design, {on_chains} on the chains")
    run_length = -(-count // max(1, len(chains)))

    # Simulation
    out = out.resolve()
    sources = [str(Path(p).resolve()) for p in args.netlist]
    sources += [str(p) for p in write_sources(out, args.top, chains, modules[args.top], run_length,
                                                  args.data_bits, args.period_ns)]
    sources.append(str(Path(args.testbench).resolve()))
    command = shlex.split(args.simulator) + sources + [f"+seed={args.seed}"]
    (out / "command.txt").write_text(" ".join(shlex.quote(c) for c in command) + "\n")
    print(f"seed {args.seed}, {args.data_bits} data bits a chain")
    begin = time.time()
    with open(out / "simulation.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {args.timeout} s"
        except OSError as error:
            status = str(error)
    seconds = time.time() - begin
    lines = (out / "simulation.log").read_text(errors="replace").splitlines()
    results = [l for l in lines if l.startswith("chain ")]
    for line in results:
        print(line)
    last = next((l for l in reversed(lines) if l.startswith("SCAN SHIFT")), "no verdict")
    print(f"simulation {seconds:.1f} s, exit status {status}: {last}")
    if status != 0 or last != "SCAN SHIFT PASS" or len(results) != len(chains):
        errors.append(f"simulation failed, see {out / 'simulation.log'}")

    for error in errors:
        print(f"error: {error}")
    print("SCAN SHIFT PASS" if not errors else f"SCAN SHIFT FAIL ({len(errors)} errors)")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
