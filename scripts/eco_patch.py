#!/usr/bin/env python3
"""Gate-level patch of a functional ECO, from the resynthesized changed top against the base.

Registers, macros and ports are matched by name. Logic is matched by cone: every net of both
synthesized netlists is simulated on the same random patterns, an endpoint whose patterns differ
has changed, and a net of the changed netlist whose patterns a routed base net has is reused. A
changed endpoint keeps its old cone where one gate joins it to the new term: a net of the new cone,
or, for a new arm that several endpoints share (a new address of a read multiplexer), the new
state ANDed with one select that is built once for all of them. Otherwise the changed netlist's
cone is copied down to reused nets. Base cells go only where the patch leaves them without loads.
The patch names the routed base's own cells and nets, so the layout stage applies it as written.
Matches rest on the patterns; the equivalence proof of the patched layout checks every one.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

CONSTANT = re.compile(r"^\d+'[bh]([01])$")
TIE_CELLS = {"0": ("sg13g2_tielo", "L_LO"), "1": ("sg13g2_tiehi", "L_HI")}
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
BUFFER_CELLS = re.compile(r"^sg13g2_(buf|dlygate|clkbuf|antennanp)")


# Liberty: pin directions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin_depth = None
        pins = []
        text = open(path, errors="replace").read()
        for token in re.finditer(r"(cell|pin|bus|pg_pin|ff|latch|statetable|clock_gating_integrated_cell)\s*\(\s*\"?([^)\"]*)\"?\s*\)|"
                                 r"direction\s*:\s*\"?(\w+)|\bfunction\s*:\s*\"([^\"]*)\"|([{}])", text):
            group, name, direction, function, brace = token.groups()
            if function is not None:
                if cell is not None and pins and pin_depth is not None and depth >= pin_depth:
                    cell.setdefault("functions", {})[pins[0]] = function
                continue
            if brace == "{":
                depth += 1
                continue
            if brace == "}":
                depth -= 1
                if pin_depth is not None and depth < pin_depth:
                    pin_depth = None
                continue
            if group == "cell" and depth == 1:
                cell = cells.setdefault(name, {"pins": {}, "state": False, "buses": set()})
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                if group == "bus":
                    cell["buses"].add(name)
                    pins = [name]
                    pin_depth = depth + 1
                elif pin_depth is not None and depth >= pin_depth and pins:
                    pass
                else:
                    pins = [name]
                    pin_depth = depth + 1
            elif group == "pg_pin":
                pins = []
            elif group in ("ff", "latch", "statetable"):
                cell["state"] = True
            elif group is None and direction and pins and pin_depth is not None:
                for pin in pins:
                    cell["pins"].setdefault(pin, direction)
            elif group == "clock_gating_integrated_cell":
                cell["state"] = True
    return cells


class Directions(dict):
    # A bus pin's bits take the bus's direction
    def get(self, pin, default=None):
        if pin in self:
            return self[pin]
        return super().get(pin.split("[")[0], default)


# Verilog netlist: ports, instances and their pin connections, one bit each
def plain_name(token):
    return token[1:].strip() if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.escaped = set()
        self.ranges = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in self.statements(text):
            self.statement(statement)
        self.drivers = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            directions = self.pin_directions(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("port", port))

    def pin_directions(self, cell):
        if cell not in self.library:
            raise SystemExit(f"no Liberty view of {cell}")
        return Directions(self.library[cell]["pins"])

    def bus_pins(self, cell):
        return self.library.get(cell, {}).get("buses", set())

    def expression_bits(self, value):
        # Bits of a connection, most significant first
        value = value.strip()
        if value.startswith("{"):
            bits = []
            for part in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1]):
                bits.extend(self.expression_bits(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", value)
        if constant:
            width, radix, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            number = int(digits, 2 if radix == "b" else 16)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = plain_name(value)
        if value.startswith("\\"):
            self.escaped.add(name)
            return [name]
        span = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if span:
            base, high, low = span.group(1), int(span.group(2)), int(span.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def statements(text):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;", text):
            if token.group(0) == ";":
                yield "".join(statement)
                statement = []
            else:
                statement.append(token.group(0))

    def statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword == "wire":
            span = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", words[1], re.S)
            if span:
                for name in span.group(3).split(","):
                    self.ranges[plain_name(name.strip())] = (int(span.group(1)), int(span.group(2)))
            return
        if keyword in ("input", "output"):
            rest = words[1]
            span = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = [n.strip() for n in (span.group(3) if span else rest).split(",") if n.strip()]
            for name in names:
                name = plain_name(name)
                if span:
                    high, low = int(span.group(1)), int(span.group(2))
                    self.ranges[name] = (high, low)
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if keyword == "input" else self.outputs).extend(bits)
            return
        if keyword in ("module", "endmodule", "wire", "inout", "assign"):
            if keyword == "assign":
                raise SystemExit("netlist has an assign statement, which this script does not follow")
            return
        header = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not header:
            if "endmodule" in statement:
                return
            raise SystemExit(f"unparsed statement: {statement[:120]}")
        cell, name, body = header.groups()
        if name.startswith("\\"):
            self.escaped.add(plain_name(name))
        name = plain_name(name)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", body):
            pin, value = connection.groups()
            if value is None:
                pins[pin] = None
                continue
            bits = self.expression_bits(value)
            if len(bits) == 1 and not value.startswith("{") and pin not in self.bus_pins(cell):
                pins[pin] = bits[0]
                continue
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        self.instances[name] = (cell, pins)

    def is_logic(self, name):
        cell = self.instances[name][0]
        entry = self.library.get(cell)
        return entry is not None and not entry["state"] and cell.startswith("sg13g2_")


# Logic simulation: every net of a netlist as a vector of random patterns, one bit a pattern
class Simulation:
    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.programs = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.patterns)
        return self.leaves[key]

    def program(self, function):
        if function not in self.programs:
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            if re.search(r"[^\w\s~&|^()]", expression):
                raise SystemExit(f"unread cell function {function}")
            self.programs[function] = compile(expression, function, "eval")
        return self.programs[function]

    def run(self, netlist):
        values = {}
        for port in netlist.inputs:
            values[port] = self.leaf(("port", port))
        waiting = {}
        loads = defaultdict(set)
        for name, (cell, pins) in netlist.instances.items():
            directions = netlist.pin_directions(cell)
            if not netlist.is_logic(name):
                for pin, net in pins.items():
                    if net is not None and directions.get(pin) == "output":
                        values[net] = self.leaf(("register", name.split("$")[0], pin))
                continue
            inputs = {net for pin, net in pins.items() if directions.get(pin) == "input" and net is not None}
            waiting[name] = len(inputs)
            for net in inputs:
                loads[net].add(name)
        for net in loads:
            if CONSTANT.match(net):
                values[net] = self.mask if CONSTANT.match(net).group(1) == "1" else 0
            elif net not in netlist.drivers:
                values[net] = 0
        for net in list(values):
            for name in loads.get(net, ()):
                waiting[name] -= 1
        ready = [name for name, count in waiting.items() if count == 0]
        while ready:
            name = ready.pop()
            cell, pins = netlist.instances[name]
            directions = netlist.pin_directions(cell)
            scope = {pin: values[net] if net is not None else 0 for pin, net in pins.items()
                     if directions.get(pin) == "input"}
            for pin, function in netlist.library[cell].get("functions", {}).items():
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = eval(self.program(function), {}, scope) & self.mask
                for other in loads.get(net, ()):
                    waiting[other] -= 1
                    if waiting[other] == 0:
                        ready.append(other)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"{len(stuck)} cells not simulated (a loop or an unread net), such as {stuck[0]}")
        return values


def endpoints(netlist):
    # Inputs of registers and macros, and output ports, keyed by register name without its suffix
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.is_logic(name):
            continue
        directions = netlist.pin_directions(cell)
        for pin, net in pins.items():
            if directions.get(pin) == "input":
                points[(name.split("$")[0], pin)] = (name, net)
    for port in netlist.outputs:
        points[("port", port)] = ("port", port)
    return points


def cone(netlist, nets):
    # Logic cells behind the nets, down to registers and ports
    cells = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or not netlist.is_logic(driver[0]):
            continue
        inst = driver[0]
        cells.add(inst)
        cell, pins = netlist.instances[inst]
        directions = netlist.pin_directions(cell)
        pending.extend(net for pin, net in pins.items() if directions.get(pin) == "input")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_", help="prefix of new logic cells and nets")
    parser.add_argument("--patch", required=True, help="patch for the layout stage")
    parser.add_argument("--summary", required=True, help="cells added and removed, nets whose pins change")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Netlist(args.base, library)
    changed = Netlist(args.changed, library)
    routed = Netlist(args.routed, library)
    simulation = Simulation(args.patterns, args.seed)
    base_values = simulation.run(base)
    changed_values = simulation.run(changed)
    # Nets are reused from the routed base by their own patterns: repair after synthesis may have
    # rewired cells, so that a routed net no longer computes what the synthesized net of the same
    # driver did (an inverter pair swapped behind new buffers, say)
    routed_values = simulation.run(routed)

    # A net is matched by its function only where its patterns are neither nearly constant nor rare,
    # so that they tell it from every other net. The equivalence proof of the patched layout checks
    # every match.
    def telling(value):
        ones = bin(value).count("1")
        return min(ones, args.patterns - ones) >= args.patterns // 64

    def routed_net(base_net):
        inst, pin = base.drivers.get(base_net, (None, None))
        if inst is None:
            return None
        if inst == "port":
            return base_net
        if inst in routed.instances:
            return routed.instances[inst][1].get(pin)
        return base_net if base_net in routed.drivers else None

    base_by_value = {}
    for net, value in sorted(base_values.items()):
        if CONSTANT.match(net) or not telling(value) or value in base_by_value:
            continue
        if routed_net(net) is not None:
            base_by_value[value] = net
    # A routed net that keeps its synthesized name and function comes first
    routed_by_value = {}
    for net, value in sorted(base_values.items()):
        if CONSTANT.match(net) or not telling(value) or value in routed_by_value:
            continue
        if net in routed.drivers and routed_values.get(net) == value:
            routed_by_value[value] = net
    for net, value in sorted(routed_values.items()):
        if CONSTANT.match(net) or not telling(value) or value in routed_by_value:
            continue
        if net in routed.drivers:
            routed_by_value[value] = net

    # Changed endpoints: those whose function differs; every input of a new register is new
    base_points = endpoints(base)
    changed_points = endpoints(changed)
    changed_endpoints = []
    kept_points = []
    new_registers = set()
    for point, (inst, net) in sorted(changed_points.items()):
        if point not in base_points:
            if point[0] != "port":
                new_registers.add(inst)
            continue
        base_inst, base_net = base_points[point]
        if inst != "port" and changed.instances[inst][0] != base.instances[base_inst][0]:
            raise SystemExit(f"{inst} changed its cell, which the patch does not handle")
        changed_value = changed_values.get(net, 0) if net is not None else None
        base_value = base_values.get(base_net, 0) if base_net is not None else None
        if changed_value != base_value:
            changed_endpoints.append((base_inst, point[1], net))
        else:
            kept_points.append(base_net)
    removed_registers = sorted(inst for point, (inst, _) in base_points.items()
                               if point[0] != "port" and point not in changed_points)
    new_registers = sorted(new_registers)
    base_registers = {name.split("$")[0]: name for name in base.instances if not base.is_logic(name)}

    # New logic: the changed netlist's cells behind changed endpoints, down to nets that match a routed one
    new_cells = {}
    new_nets = {}
    existing = {}
    reused_base = set()

    def need(net):
        if net in new_nets or net in existing:
            return
        if CONSTANT.match(net):
            existing[net] = None
            return
        driver = changed.drivers.get(net)
        if driver is None:
            raise SystemExit(f"{net} has no driver in the changed netlist")
        inst, pin = driver
        if inst == "port":
            existing[net] = net
            return
        if not changed.is_logic(inst):
            if inst in new_registers:
                new_nets[net] = inst
                return
            base_inst = base_registers.get(inst.split("$")[0])
            mapped = routed.instances[base_inst][1].get(pin) if base_inst in routed.instances else None
            if mapped is None:
                raise SystemExit(f"register output {net} of {inst} has no net in the routed base")
            existing[net] = mapped
            return
        value = changed_values[net]
        if telling(value) and value in routed_by_value:
            if value in base_by_value:
                reused_base.add(base_by_value[value])
            existing[net] = routed_by_value[value]
            return
        new_nets[net] = inst
        if inst in new_cells:
            return
        new_cells[inst] = changed.instances[inst]
        directions = changed.pin_directions(changed.instances[inst][0])
        for other_pin, other_net in changed.instances[inst][1].items():
            if directions.get(other_pin) == "input" and other_net is not None:
                need(other_net)

    # Rectification: where the new function is the old one with one term ANDed or ORed in, the old
    # cone stays and one gate joins it to the cheapest net of the new cone that serves as the term.
    def cost(net, memo={}):
        if net in memo:
            return memo[net]
        memo[net] = 0
        driver = changed.drivers.get(net)
        if CONSTANT.match(net) or driver is None or driver[0] == "port" or not changed.is_logic(driver[0]):
            return 0
        if telling(changed_values[net]) and changed_values[net] in routed_by_value:
            return 0
        cell, pins = changed.instances[driver[0]]
        directions = changed.pin_directions(cell)
        memo[net] = 1 + sum(cost(other) for pin, other in pins.items()
                            if directions.get(pin) == "input" and other is not None)
        return memo[net]

    def cone_nets(net):
        nets = [net]
        seen = {net}
        for current in nets:
            driver = changed.drivers.get(current)
            if driver is None or driver[0] == "port" or not changed.is_logic(driver[0]):
                continue
            cell, pins = changed.instances[driver[0]]
            directions = changed.pin_directions(cell)
            for pin, other in pins.items():
                if directions.get(pin) == "input" and other is not None and other not in seen \
                        and not CONSTANT.match(other):
                    seen.add(other)
                    nets.append(other)
        return nets

    fixes = {}
    mask = simulation.mask
    for index, (inst, pin, net) in enumerate(changed_endpoints):
        if inst == "port" or net is None:
            continue
        base_net = base.instances[inst][1].get(pin)
        if base_net is None or routed.instances[inst][1].get(pin) is None:
            continue
        old = base_values[base_net]
        new = changed_values[net]
        forms = []
        if new & ~old & mask == 0:
            forms += [("sg13g2_and2_1", "A", "B", "X", False), ("sg13g2_nor2b_1", "B_N", "A", "Y", True)]
        if old & ~new & mask == 0:
            forms += [("sg13g2_or2_1", "A", "B", "X", False), ("sg13g2_nand2b_1", "A_N", "B", "Y", True)]
        best = None
        for term in cone_nets(net):
            value = changed_values[term]
            for master, old_pin, term_pin, out_pin, inverted in forms:
                used = ~value & mask if inverted else value
                joined = old & used if master in ("sg13g2_and2_1", "sg13g2_nor2b_1") else old | used
                if joined == new and (best is None or cost(term) < best[0]):
                    best = (cost(term), term, master, old_pin, term_pin, out_pin)
        if best is None and old & ~new & mask == 0:
            # Two terms of the new cone ANDed and ORed in by one a21o
            # A term may also be taken inverted, for one more cell
            extra = new & ~old & mask
            covering = []
            for term in cone_nets(net):
                for inverted in (False, True):
                    value = ~changed_values[term] & mask if inverted else changed_values[term]
                    term_cost = cost(term) + inverted
                    if value & extra == extra and term_cost < cost(net):
                        covering.append((term_cost, term, inverted, value))
            covering.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
            for first_cost, first, first_inverted, first_value in covering:
                for second_cost, second, second_inverted, second_value in covering:
                    if best is not None and first_cost + second_cost >= best[0]:
                        break
                    if first_value & second_value & ~new & mask == 0:
                        best = (first_cost + second_cost, ((first, first_inverted), (second, second_inverted)),
                                "sg13g2_a21o_1", "B1", ("A1", "A2"), "X")
                        break
        if best is not None and best[0] + 1 < cost(net):
            fixes[index] = best[1:]
            kept_points.append(base_net)

    # Shared select: where the change gives several endpoints a new arm of a choice that the base
    # leaves at 0 (a new address of a read multiplexer, say), each endpoint keeps its old cone and
    # takes old | (first & select), or old & !select where the change clears it. first is a net of
    # the endpoint's new cone that nothing new has to build (a new register's output, a matched
    # base net), and the select is one AND of such nets, built once for all endpoints. The select's
    # literals are chosen greedily, each the one that rules out most of the patterns where the term
    # would set a bit that the new function leaves at 0; every endpoint is then checked on all
    # patterns, and one that does not fit keeps what the steps above gave it.
    new_register_nets = {net for inst in new_registers for pin, net in changed.instances[inst][1].items()
                         if changed.pin_directions(changed.instances[inst][0]).get(pin) == "output"}

    def free_nets(nets):
        return [term for term in nets if not CONSTANT.match(term) and cost(term) == 0
                and term in changed_values]

    def popcount(value):
        return bin(value).count("1")

    def choose_select(cover, forbidden, candidates):
        # AND of literals (net, inverted) that is 1 on every pattern of cover and 0 on forbidden
        literals = []
        select = mask
        usable = [(value, term, inverted) for value, term, inverted in candidates if value & cover == cover]
        while select & forbidden:
            best_literal = None
            best_kills = 0
            for value, term, inverted in usable:
                kills = popcount(select & forbidden & ~value & mask)
                if kills > best_kills or (kills == best_kills and kills and (term, inverted) < best_literal[1:]):
                    best_literal = (value, term, inverted)
                    best_kills = kills
            if best_literal is None or len(literals) == 12:
                return None
            literals.append(best_literal[1:])
            select &= best_literal[0]
        return literals, select

    def literal_candidates(nets):
        candidates = []
        for term in sorted(set(free_nets(nets))):
            value = changed_values[term]
            candidates.append((value, term, False))
            candidates.append((~value & mask, term, True))
        return candidates

    selects = []
    for kind in ("or", "and"):
        points = []
        for index, (inst, pin, net) in enumerate(changed_endpoints):
            if inst == "port" or net is None:
                continue
            base_net = base.instances[inst][1].get(pin)
            if base_net is None or routed.instances[inst][1].get(pin) is None:
                continue
            old = base_values[base_net]
            new = changed_values[net]
            if kind == "or" and old & ~new & mask == 0 and new != old:
                extra = new & ~old & mask
                firsts = [term for term in free_nets(cone_nets(net))
                          if changed_values[term] & extra == extra]
                if not firsts:
                    continue
                first = min(firsts, key=lambda term: (term not in new_register_nets,
                                                      popcount(changed_values[term] & ~new & mask), term))
                points.append((index, old, new, extra, first))
            elif kind == "and" and new & ~old & mask == 0 and new != old:
                points.append((index, old, new, old & ~new & mask, None))
        if not points:
            continue
        # A literal of a shared select lies in the new cone of every endpoint that shares it, as
        # an address bit does; a register that only one endpoint reads cannot be one, however well
        # its patterns fit the few where the change shows.
        cover = 0
        forbidden = 0
        nets = None
        for index, old, new, extra, first in points:
            cover |= extra
            if kind == "or":
                forbidden |= changed_values[first] & ~new & mask
            else:
                forbidden |= new
            cone_set = set(cone_nets(changed_endpoints[index][2]))
            nets = cone_set if nets is None else nets & cone_set
        chosen = choose_select(cover, forbidden, literal_candidates(nets))
        if chosen is None:
            continue
        literals, select = chosen
        fitted = []
        for index, old, new, extra, first in points:
            joined = old | (changed_values[first] & select) if kind == "or" else old & ~select & mask
            if joined == new:
                fitted.append((index, first))
        rebuilt = sum(cost(changed_endpoints[index][2]) for index, _ in fitted)
        if not fitted or len(literals) + len(fitted) >= rebuilt:
            continue
        name = f"select_{len(selects)}"
        selects.append((name, literals))
        for index, first in fitted:
            if kind == "or":
                fixes[index] = (((first, False), (name, False)), "sg13g2_a21o_1", "B1", ("A2", "A1"), "X")
            else:
                fixes[index] = (name, "sg13g2_nor2b_1", "B_N", "A", "Y")
            base_net = base.instances[changed_endpoints[index][0]][1].get(changed_endpoints[index][1])
            if base_net not in kept_points:
                kept_points.append(base_net)
    select_names = {name for name, _ in selects}

    for index, (_, _, net) in enumerate(changed_endpoints):
        if index in fixes:
            terms = fixes[index][0]
            for term in (terms if isinstance(terms, tuple) else (terms,)):
                term = term[0] if isinstance(term, tuple) else term
                if term not in select_names:
                    need(term)
        elif net is not None:
            need(net)
    for _, literals in selects:
        for term, _ in literals:
            need(term)
    for inst in new_registers:
        cell, pins = changed.instances[inst]
        directions = changed.pin_directions(cell)
        for pin, net in pins.items():
            if net is None:
                continue
            if directions.get(pin) == "input":
                need(net)
            else:
                new_nets[net] = inst

    # Dead logic: base cells that neither a kept endpoint nor the patch reads, with the routed cells
    # that fed only them
    live = cone(base, kept_points + sorted(reused_base))
    removed = set(removed_registers)
    for inst in base.instances:
        if base.is_logic(inst) and inst not in live:
            removed.add(inst)
    removed = {inst for inst in removed if inst in routed.instances}
    released = {(inst, pin) for inst, pin, _ in changed_endpoints}
    read_by_patch = {net for net in existing.values() if net is not None}
    read_by_patch |= {routed.instances[changed_endpoints[index][0]][1][changed_endpoints[index][1]] for index in fixes}
    growing = True
    while growing:
        growing = False
        for inst, (cell, pins) in routed.instances.items():
            if inst in removed or not routed.is_logic(inst):
                continue
            directions = routed.pin_directions(cell)
            outputs = [net for pin, net in pins.items() if directions.get(pin) == "output" and net is not None]
            if not outputs:
                continue
            # Only cells that the patch leaves without loads go, not those the base already left so
            if all(all(load[0] in removed or load in released for load in routed.loads[net])
                   and net not in routed.outputs and net not in read_by_patch for net in outputs) \
                    and any(routed.loads[net] for net in outputs):
                removed.add(inst)
                growing = True

    # Names in the routed base's form: escaped names keep their brackets behind a backslash
    def database_name(name, escaped):
        return name.replace("[", "\\[").replace("]", "\\]") if escaped else name

    taken_nets = set(routed.drivers) | set(routed.loads)
    net_names = {}
    for net in sorted(new_nets):
        name = net if net not in taken_nets and not net.startswith("_") else args.prefix + net.strip("_")
        net_names[net] = database_name(name, net in changed.escaped or name != net)

    def cell_name(inst):
        if inst in new_registers:
            return database_name(inst, inst in changed.escaped)
        return args.prefix + inst.strip("_").replace("[", "_").replace("]", "_")

    lines = []
    summary_added = []
    summary_nets = set()
    for inst in sorted(removed):
        lines.append(f"remove {database_name(inst, inst in routed.escaped)} {routed.instances[inst][0]}")
        cell, pins = routed.instances[inst]
        for net in pins.values():
            if net is not None and not CONSTANT.match(net):
                summary_nets.add(database_name(net, net in routed.escaped))
    for net in sorted(new_nets):
        lines.append(f"net {net_names[net]}")
        summary_nets.add(net_names[net])
    tie_count = 0
    for inst in sorted(new_cells) + new_registers:
        cell, pins = changed.instances[inst]
        kind = "register" if inst in new_registers else "logic"
        master = SCAN_TWIN.get(cell, cell) if kind == "register" else cell
        if kind == "register" and master == cell:
            raise SystemExit(f"{inst}: {cell} has no scan twin")
        name = cell_name(inst)
        lines.append(f"add {name} {master} {kind}")
        summary_added.append((name, master))
        directions = changed.pin_directions(cell)
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if net in new_nets:
                target = net_names[net]
            elif CONSTANT.match(net):
                value = CONSTANT.match(net).group(1)
                tie_cell, tie_pin = TIE_CELLS[value]
                tie_name = f"{args.prefix}tie_{tie_count}"
                tie_net = f"{args.prefix}tie_{tie_count}_net"
                tie_count += 1
                lines.append(f"net {tie_net}")
                lines.append(f"add {tie_name} {tie_cell} logic")
                lines.append(f"connect {tie_name} {tie_pin} {tie_net}")
                summary_added.append((tie_name, tie_cell))
                summary_nets.add(tie_net)
                target = tie_net
            else:
                target = database_name(existing[net], existing[net] in routed.escaped)
                summary_nets.add(target)
            kind_of_pin = "clock" if pin == "CLK" and kind == "register" else directions.get(pin, "input")
            lines.append(f"connect {name} {pin} {target} {kind_of_pin}")
    def resolve(term):
        if term in new_nets:
            return net_names[term]
        return database_name(existing[term], existing[term] in routed.escaped)

    # Shared selects: inverted literals NORed in fours, then everything ANDed in fours
    select_targets = {}
    for name, literals in selects:
        cell_count = 0

        def gate(master, inputs, output_pin):
            nonlocal cell_count
            gate_name = f"{args.prefix}{name}_{cell_count}"
            cell_count += 1
            lines.append(f"net {gate_name}_net")
            lines.append(f"add {gate_name} {master} logic")
            for gate_pin, target in zip("ABCD", inputs):
                lines.append(f"connect {gate_name} {gate_pin} {target} input")
                summary_nets.add(target)
            lines.append(f"connect {gate_name} {output_pin} {gate_name}_net output")
            summary_added.append((gate_name, master))
            summary_nets.add(f"{gate_name}_net")
            return f"{gate_name}_net"

        positives = [resolve(term) for term, inverted in literals if not inverted]
        negatives = [resolve(term) for term, inverted in literals if inverted]
        for start in range(0, len(negatives), 4):
            group = negatives[start:start + 4]
            if len(group) == 1:
                positives.append(gate("sg13g2_inv_1", group, "Y"))
            else:
                positives.append(gate(f"sg13g2_nor{len(group)}_1", group, "Y"))
        while len(positives) > 1:
            merged = []
            for start in range(0, len(positives), 4):
                group = positives[start:start + 4]
                merged.append(group[0] if len(group) == 1 else gate(f"sg13g2_and{len(group)}_1", group, "X"))
            positives = merged
        select_targets[name] = positives[0]

    for index, (inst, pin, net) in enumerate(changed_endpoints):
        routed_inst = database_name(inst, inst in routed.escaped)
        if index in fixes:
            term, master, old_pin, term_pin, out_pin = fixes[index]
            name = f"{args.prefix}fix_{index}"
            fix_net = f"{name}_net"
            old = routed.instances[inst][1][pin]
            lines.append(f"net {fix_net}")
            lines.append(f"add {name} {master} logic")
            lines.append(f"connect {name} {old_pin} {database_name(old, old in routed.escaped)} input")
            terms = term if isinstance(term, tuple) else (term,)
            term_pins = term_pin if isinstance(term_pin, tuple) else (term_pin,)
            for one_term, one_pin in zip(terms, term_pins):
                one_term, inverted = one_term if isinstance(one_term, tuple) else (one_term, False)
                term_target = select_targets[one_term] if one_term in select_targets else resolve(one_term)
                summary_nets.add(term_target)
                if inverted:
                    inverter = f"{name}_{one_pin.lower()}_inverter"
                    lines.append(f"net {inverter}_net")
                    lines.append(f"add {inverter} sg13g2_inv_1 logic")
                    lines.append(f"connect {inverter} A {term_target} input")
                    lines.append(f"connect {inverter} Y {inverter}_net output")
                    summary_added.append((inverter, "sg13g2_inv_1"))
                    term_target = f"{inverter}_net"
                    summary_nets.add(term_target)
                lines.append(f"connect {name} {one_pin} {term_target} input")
            lines.append(f"connect {name} {out_pin} {fix_net} output")
            lines.append(f"reconnect {routed_inst} {pin} {fix_net}")
            summary_added.append((name, master))
            summary_nets.update({fix_net, database_name(old, old in routed.escaped)})
            continue
        if net in new_nets:
            target = net_names[net]
        elif net is None:
            target = "-"
        else:
            target = database_name(existing[net], existing[net] in routed.escaped)
        old = routed.instances[inst][1].get(pin) if inst != "port" else None
        if old is not None:
            summary_nets.add(database_name(old, old in routed.escaped))
        summary_nets.add(target)
        lines.append(f"reconnect {routed_inst} {pin} {target}")
    summary_nets.discard("-")

    with open(args.patch, "w") as patch:
        patch.write("# generated by scripts/eco_patch.py from the synthesized base and changed tops\n")
        patch.write("\n".join(lines) + "\n")

    with open(args.summary, "w") as summary:
        summary.write("# generated by scripts/eco_patch.py\n")
        summary.write(f"changed endpoints: {len(changed_endpoints)}, {len(fixes)} of them kept with one gate added\n")
        for index, (inst, pin, _) in enumerate(changed_endpoints):
            form = ""
            if index in fixes:
                terms = fixes[index][0] if isinstance(fixes[index][0], tuple) else (fixes[index][0],)
                names = [("not " + term[0] if term[1] else term[0]) if isinstance(term, tuple) else term
                         for term in terms]
                form = f" ({fixes[index][1]} with {' and '.join(names)})"
            summary.write(f"  {inst}/{pin}{form}\n")
        for name, literals in selects:
            summary.write(f"{name}: AND of " + ", ".join(("not " if inverted else "") + term
                                                         for term, inverted in literals) + "\n")
        summary.write(f"new registers: {len(new_registers)}\n")
        summary.write(f"cells to add: {len(summary_added)}\n")
        for name, master in summary_added:
            summary.write(f"  {name} {master}\n")
        summary.write(f"cells to remove: {len(removed)}\n")
        for inst in sorted(removed):
            summary.write(f"  {inst} {routed.instances[inst][0]}\n")
        summary.write(f"nets whose pins change: {len(summary_nets)}\n")
        for net in sorted(summary_nets):
            summary.write(f"  {net}\n")
        leaves = (len(new_registers) + 7) // 8
        summary.write(f"The layout stage adds {leaves} clock leaf buffers, one for each group of up to 8 new registers "
                      "on the tree's last level; reset and scan enable pins join branches of the existing trees, "
                      "and each new register joins a scan chain.\n")
    print(f"changed endpoints {len(changed_endpoints)}, new registers {len(new_registers)}, "
          f"cells to add {len(summary_added)}, cells to remove {len(removed)}, "
          f"nets whose pins change {len(summary_nets)}")


if __name__ == "__main__":
    main()
