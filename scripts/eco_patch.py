#!/usr/bin/env python3
# Functional patch of a routed netlist
"""Finds the registers, clock-gate enables and macro pins whose next-state logic differs between
the routed netlist and a netlist synthesised from changed RTL, copies the new logic of each from
the new netlist into the routed one, reusing every routed net whose function the new logic needs,
and sweeps the gates that then drive nothing. Functions are compared by simulating both netlists
from the same random values at registers, ports and macro outputs, with vectors weighted towards
all zeros and all ones so that wide decodes switch. The edits are written as a Tcl script for the
layout database, and the patched netlist is simulated again and must agree with the new one at
every point."""
import argparse
import fnmatch
import gzip
import json
import re
import sys
from collections import defaultdict

import numpy

VECTORS = 8192
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99]
MINIMUM_ONES = 24


# Liberty: functions, sequential cells, pin directions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            if re.search(r"\bmemory\s*\(|is_macro_cell\s*:\s*true", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("timing")[0])
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
            cells[name] = cell
    return cells


def compile_function(text):
    expression = " ".join(text.split()).replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# Verilog netlists, flat

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, module_name):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\b", text)
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = [int(x) for x in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = []
    for left, right in re.findall(r"\bassign\s+(\S+(?:\s*\[[0-9]+\])?)\s*=\s*([^;]+);", body):
        assigns.append((unescape(left), unescape(right)))
    vectors = {}
    for kind, high, low, names in re.findall(r"\b(wire|input|output)\s*\[([0-9]+):([0-9]+)\]\s*([^;]+);", body):
        for name in names.split(","):
            vectors[unescape(name)] = (int(high), int(low))
    instances = {}
    pattern = re.compile(r"\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\)\s*;", re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_\[\]]+)\s*\(\s*([^()]*?)\s*\)", connections):
            if not net:
                continue
            bits = expand(net, vectors)
            if len(bits) == 1 and not net.startswith("{"):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        instances[unescape(name)] = {"master": master, "pins": pins}
    return ports, assigns, instances


def expand(text, vectors):
    """Bits of a connection, most significant first: a net, a vector, a constant or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_concatenation(text[1:-1]):
            bits.extend(expand(part, vectors))
        return bits
    constant = re.fullmatch(r"([0-9]+)'([bh])([0-9a-fA-FxzXZ_]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return ["<const1>" if value >> (width - 1 - index) & 1 else "<const0>" for index in range(width)]
    name = unescape(text)
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    current = ""
    escaped = False
    for character in text:
        if character == "\\" and not current.strip():
            escaped = True
        if character == "," and not escaped:
            parts.append(current)
            current = ""
            continue
        if escaped and character.isspace() and current.strip():
            escaped = False
        current += character
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


class Netlist:
    def __init__(self, path, module_name, cells):
        self.ports, assigns, self.instances = read_netlist(path, module_name)
        self.cells = cells
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            for pin, net in instance["pins"].items():
                net = self.resolve(net)
                instance["pins"][pin] = net
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("<port>", port)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net

    def kind(self, name):
        cell = self.cells.get(self.instances[name]["master"])
        if cell is None:
            return "macro"
        if cell["sequential"]:
            return "sequential"
        return "gate"


# Random values at the cut points, the same for the same name in both netlists

GROUPS = 64


def hash_text(text):
    value = 1469598103934665603
    for byte in text.encode():
        value = ((value ^ byte) * 1099511628211) % (2**64)
    return value


def cut_value(name):
    """Random bits of a cut point. In each group of vectors every bit of a word (its name without
    indices) takes the same weight, so that wide compares of one word come true in some groups."""
    word = re.sub(r"\[[0-9]+\]", "", name)
    shares = numpy.empty(VECTORS)
    size = VECTORS // GROUPS
    for group in range(GROUPS):
        shares[group * size:(group + 1) * size] = BIASES[hash_text(f"{word}#{group}") % len(BIASES)]
    generator = numpy.random.default_rng(hash_text(name))
    bits = generator.random(VECTORS) < shares
    # The last vectors take the values that the solver found to tell a changed point's old and new
    # logic apart, where they name this cut point.
    for index, assignment in enumerate(GUIDED):
        if name in assignment:
            bits[VECTORS - len(GUIDED) + index] = assignment[name]
    return int.from_bytes(numpy.packbits(bits).tobytes(), "big")


GUIDED = []


MASK = (1 << VECTORS) - 1


def register_name(name):
    return name


def simulate(netlist, held, compiled):
    """Values of every net: cut points from their names, gates in order of their inputs."""
    values = {"<const0>": 0, "<const1>": MASK}
    for net, (instance, pin) in netlist.driver.items():
        if instance == "<port>":
            values[net] = held.get(net, cut_value("port:" + net))
    for name, instance in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "gate":
            continue
        cell = netlist.cells.get(instance["master"])
        for pin, net in instance["pins"].items():
            if cell is not None and pin in cell["outputs"]:
                function = cell["outputs"][pin]
                state = cut_value("reg:" + name)
                if function in ("IQN",):
                    values[net] = ~state & MASK
                elif function in ("IQ",):
                    values[net] = state
                else:
                    values[net] = cut_value(f"pin:{name}/{pin}")
            elif cell is None and netlist.driver.get(net) == (name, pin):
                values[net] = cut_value(f"pin:{name}/{pin}")
    # macros: outputs are every pin that no other cell drives and that drives loads
    for name, instance in netlist.instances.items():
        if netlist.cells.get(instance["master"]) is None:
            for pin, net in instance["pins"].items():
                if net not in netlist.driver:
                    netlist.driver[net] = (name, pin)
                    values[net] = cut_value(f"pin:{name}/{pin}")
    order = topological_gates(netlist)
    for name in order:
        instance = netlist.instances[name]
        cell = netlist.cells[instance["master"]]
        inputs = {pin: values.get(instance["pins"].get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            net = instance["pins"].get(pin)
            if net is None:
                continue
            if function in ("0", "1"):
                values[net] = MASK if function == "1" else 0
            else:
                values[net] = eval(compiled[instance["master"], pin], {}, {"v": inputs}) & MASK
    return values


def topological_gates(netlist):
    gates = [name for name in netlist.instances if netlist.kind(name) == "gate"]
    depends = {}
    for name in gates:
        instance = netlist.instances[name]
        cell = netlist.cells[instance["master"]]
        sources = set()
        for pin in cell["inputs"]:
            net = instance["pins"].get(pin)
            if net in netlist.driver:
                source = netlist.driver[net][0]
                if source != "<port>" and source in netlist.instances and netlist.kind(source) == "gate":
                    sources.add(source)
        depends[name] = sources
    order = []
    state = {}
    for root in gates:
        if root in state:
            continue
        stack = [(root, iter(depends[root]))]
        state[root] = 1
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(depends[child])))
                    advanced = True
                    break
                if state[child] == 1:
                    raise SystemExit(f"eco: combinational loop through {child}")
            if not advanced:
                state[node] = 2
                order.append(node)
                stack.pop()
    return order


def compile_all(cells):
    compiled = {}
    for master, cell in cells.items():
        if cell["sequential"]:
            continue
        for pin, function in cell["outputs"].items():
            if function and function not in ("0", "1"):
                compiled[master, pin] = compile_function(function)
    return compiled


# Points whose next-state logic is compared

def points(netlist):
    found = {}
    for name, instance in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "gate":
            continue
        cell = netlist.cells.get(instance["master"])
        for pin, net in instance["pins"].items():
            if cell is not None and (pin in cell["outputs"] or pin in ("CLK", "SE", "SI")):
                continue
            if cell is None and netlist.driver.get(net) == (name, pin):
                continue
            if pin.startswith("scan_") or pin in ("clk", "CE", "VDD", "VSS"):
                continue
            found[f"{name}/{pin}"] = net
    for port, kind in netlist.ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            found[f"<port>/{port}"] = port
    return found


def read_locations(path):
    """Placed origin of every component of a DEF, in database units."""
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                match = re.search(r"-\s+(\S+)\s+\S+.*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def forward_gates(netlist, nets):
    """Nets reached from the given nets through gates alone."""
    reached = set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance not in netlist.instances or netlist.kind(instance) != "gate":
                continue
            cell = netlist.cells[netlist.instances[instance]["master"]]
            for out_pin in cell["outputs"]:
                out_net = netlist.instances[instance]["pins"].get(out_pin)
                if out_net and out_net not in reached:
                    reached.add(out_net)
                    queue.append(out_net)
    return reached


def reached_points(netlist, net, point_of_pin, cache):
    """Points that a net reaches through gates."""
    if net in cache:
        return cache[net]
    found = set()
    for other in forward_gates(netlist, [net]):
        for instance, pin in netlist.loads.get(other, []):
            key = point_of_pin.get((instance, pin))
            if key:
                found.add(key)
        if other in netlist.ports and netlist.ports[other] == "output":
            found.add(f"<port>/{other}")
    cache[net] = found
    return found


def is_buffer(netlist, name):
    if name not in netlist.instances or netlist.kind(name) != "gate":
        return False
    cell = netlist.cells[netlist.instances[name]["master"]]
    return len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == ["A"]


def gate_function(netlist, name):
    cell = netlist.cells[netlist.instances[name]["master"]]
    return tuple(sorted(cell["outputs"].items())), tuple(cell["inputs"])


SYMMETRY = {}


def commutes(compiled, cells, master, first, second):
    """Whether a gate's outputs stay the same when two of its inputs are swapped."""
    if first == second:
        return True
    key = (master, first, second)
    if key not in SYMMETRY:
        generator = numpy.random.default_rng(7)
        inputs = {pin: int.from_bytes(generator.bytes(32), "big") for pin in cells[master]["inputs"]}
        swapped = dict(inputs)
        swapped[first], swapped[second] = inputs[second], inputs[first]
        SYMMETRY[key] = all(eval(compiled[master, pin], {}, {"v": inputs}) == eval(compiled[master, pin], {}, {"v": swapped})
                            for pin in cells[master]["outputs"] if (master, pin) in compiled)
    return SYMMETRY[key]


def smt_expression(text, pins):
    """Liberty function in SMT-LIB, its pins replaced by the given terms."""
    import ast
    tree = ast.parse(" ".join(text.split()).replace("!", " ~ ").replace("*", " & ").replace("+", " | ").strip(),
                     mode="eval")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {walk(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        raise SystemExit(f"eco: cannot read the function {text}")
    return walk(tree)


class Prover:
    """Proves nets of both netlists equal, or equal to a formula of others, by a solver run on
    their cones down to registers, ports and macro pins."""

    def __init__(self, routed, new, seconds):
        self.netlists = {"r": routed, "n": new}
        self.seconds = seconds
        self.wraps = {}
        self.known = {}
        self.proved = 0
        self.refuted = 0

    def cone(self, side, net, lines, cuts, seen):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in seen:
                continue
            seen.add((side, current))
            name = f"{side}_{len(seen)}"
            seen_name = self.term(side, current, seen)
            if side == "r" and current in self.wraps:
                lines.append(f"(assert (= {seen_name} {self.wraps[current].replace('OLD', self.term(side, current + '#old', seen))}))")
                stack.append(current + "#old")
                continue
            if current.endswith("#old"):
                driver = netlist.driver.get(current[:-4])
            else:
                driver = netlist.driver.get(current)
            if current in ("<const0>", "<const1>"):
                lines.append(f"(assert (= {seen_name} {'true' if current == '<const1>' else 'false'}))")
                continue
            if driver is None:
                # a macro's output, which the rebuilt netlist lists among the loads
                name = current[:-4] if current.endswith("#old") else current
                pins = [load for load in netlist.loads.get(name, []) if netlist.cells.get(netlist.instances[load[0]]["master"]) is None]
                if not pins:
                    raise SystemExit(f"eco: {current} has no driver")
                driver = pins[0]
            instance, pin = driver
            if instance == "<port>":
                cuts.add(f"port:{current}")
                lines.append(f"(assert (= {seen_name} |port:{current}|))")
                continue
            cell = netlist.cells.get(netlist.instances[instance]["master"])
            if cell is None or cell["sequential"]:
                function = cell["outputs"].get(pin) if cell else None
                if function == "IQN":
                    cuts.add(f"reg:{instance}")
                    lines.append(f"(assert (= {seen_name} (not |reg:{instance}|)))")
                elif function == "IQ":
                    cuts.add(f"reg:{instance}")
                    lines.append(f"(assert (= {seen_name} |reg:{instance}|))")
                else:
                    cuts.add(f"pin:{instance}/{pin}")
                    lines.append(f"(assert (= {seen_name} |pin:{instance}/{pin}|))")
                continue
            pins = netlist.instances[instance]["pins"]
            pin = pin if not current.endswith("#old") else pin
            terms = {}
            for input_pin in cell["inputs"]:
                source = pins[input_pin]
                if source == "scan_en":
                    terms[input_pin] = "false"
                    continue
                terms[input_pin] = self.term(side, source, seen)
                stack.append(source)
            lines.append(f"(assert (= {seen_name} {smt_expression(cell['outputs'][pin], terms)}))")

    def term(self, side, net, seen):
        return "|" + side + ":" + net + "|"

    def same(self, routed_net, new_net):
        """Whether a routed net and a new one carry the same function, proved and remembered."""
        key = (routed_net, new_net)
        if key not in self.known:
            self.known[key] = self.equal(new_net, f"|r:{routed_net}|")
        return self.known[key]

    def differences(self, new_net, routed_net, count, seed):
        """Values of the cut points under which the new net and the routed net differ: up to count
        assignments, each found with a random half of the cut points asked to take random values,
        and with fewer of them where that leaves no difference."""
        import random
        import subprocess
        lines = []
        cuts = set()
        seen = set()
        self.cone("n", new_net, lines, cuts, seen)
        self.cone("r", routed_net, lines, cuts, seen)
        declared = sorted({f"{side}:{net}" for side, net in seen} | cuts)
        base = "".join(f"(declare-const |{name}| Bool)\n" for name in declared)
        base += "\n".join(lines)
        base += f"\n(assert (not (= |n:{new_net}| |r:{routed_net}|)))\n"
        names = sorted(cuts)
        chooser = random.Random(seed)
        found = []
        share = 0.5
        attempts = 0
        while len(found) < count and attempts < 4 * count:
            attempts += 1
            wishes = [name for name in names if chooser.random() < share]
            assumptions = " ".join(f"|{name}|" if chooser.random() < 0.5 else f"(not |{name}|)" for name in wishes)
            text = base + f"(check-sat-assuming ({assumptions}))\n" if wishes else base + "(check-sat)\n"
            text += "(get-value (" + " ".join(f"|{name}|" for name in names) + "))\n"
            result = subprocess.run(["z3", f"-T:{self.seconds}", "-in"], input=text, capture_output=True, text=True)
            lines_out = result.stdout.strip().splitlines()
            if not lines_out or lines_out[0] != "sat":
                share /= 2
                if share < 0.01:
                    break
                continue
            values = {}
            for name, value in re.findall(r"\(\|([^|]+)\| (true|false)\)", result.stdout):
                values[name] = value == "true"
            found.append(values)
        return found

    def equal(self, new_net, formula):
        """Whether the new net equals a formula over routed nets and cut points: formula is an
        SMT term in which |r:NET| names a routed net and |reg:NAME| a register's state."""
        import re as regex
        import subprocess
        lines = []
        cuts = set()
        seen = set()
        self.cone("n", new_net, lines, cuts, seen)
        for net in set(regex.findall(r"\|r:([^|]+)\|", formula)):
            self.cone("r", net, lines, cuts, seen)
        for net in set(regex.findall(r"\|n:([^|]+)\|", formula)):
            self.cone("n", net, lines, cuts, seen)
        for name in set(regex.findall(r"\|(reg:[^|]+)\|", formula)):
            cuts.add(name)
        declared = sorted({f"{side}:{net}" for side, net in seen} | cuts)
        text = "".join(f"(declare-const |{name}| Bool)\n" for name in declared)
        text += "\n".join(lines)
        text += f"\n(assert (not (= |n:{new_net}| {formula})))\n(check-sat)\n"
        result = subprocess.run(["z3", f"-T:{self.seconds}", "-in"], input=text, capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[:1]
        if answer == ["unsat"]:
            self.proved += 1
            return True
        self.refuted += 1
        return False


def logic_levels(netlist):
    """Gates from the nearest cut point to each net, counted on the longest path."""
    levels = {}
    for name in topological_gates(netlist):
        instance = netlist.instances[name]
        cell = netlist.cells[instance["master"]]
        level = 1 + max([levels.get(instance["pins"].get(pin), 0) for pin in cell["inputs"]] or [0])
        for pin in cell["outputs"]:
            if pin in instance["pins"]:
                levels[instance["pins"][pin]] = level
    return levels


def rebuild(netlist):
    netlist.driver = {port: ("<port>", port) for port, kind in netlist.ports.items() if kind == "input"}
    netlist.loads = defaultdict(list)
    for name, instance in netlist.instances.items():
        cell = netlist.cells.get(instance["master"])
        for pin, net in instance["pins"].items():
            if cell and pin in cell["outputs"]:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


def distance(first, second):
    if first is None or second is None:
        return 0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Patch:
    """Edits that bring the routed netlist to the new one."""

    def __init__(self, routed, new, routed_values, new_values, tainted, locations, prefix, prover):
        self.prover = prover
        self.routed = routed
        self.new = new
        self.routed_values = routed_values
        self.new_values = new_values
        self.tainted = tainted
        self.locations = locations
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.memo = {}
        self.excluded = set()
        self.index = defaultdict(list)
        self.inverter = None
        for net, value in routed_values.items():
            ones = bin(value).count("1")
            driver = routed.driver.get(net)
            if MINIMUM_ONES <= ones <= VECTORS - MINIMUM_ONES and driver and driver[0] != "<port>":
                self.index[value].append(net)

    def net_name(self):
        name = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def location(self, net):
        driver = self.routed.driver.get(net)
        if driver and driver[0] in self.locations:
            return self.locations[driver[0]]
        return None

    def matches(self, routed_net, new_net):
        if new_net in self.tainted:
            return False
        if self.routed_values.get(routed_net) != self.new_values.get(new_net):
            return False
        return self.prover.same(routed_net, new_net)

    def realize(self, new_net, near):
        """The routed net, or a new one, that carries a net of the new netlist."""
        if new_net in self.memo:
            return self.memo[new_net]
        if new_net.startswith("<const"):
            return new_net
        driver = self.new.driver.get(new_net)
        if driver is None:
            raise SystemExit(f"eco: {new_net} has no driver in the new netlist")
        instance, pin = driver
        if instance == "<port>" or self.new.kind(instance) == "gate":
            if new_net not in self.tainted:
                candidates = [net for net in self.index.get(self.new_values.get(new_net), []) if net not in self.excluded]
                for candidate in sorted(candidates, key=lambda net: distance(self.location(net), near))[:3]:
                    if self.prover.same(candidate, new_net):
                        self.memo[new_net] = candidate
                        return candidate
                # A routed net that carries the complement serves through one inverter, which
                # matters where the new netlist is built from inverting gates alone.
                if self.inverter:
                    value = self.new_values.get(new_net)
                    inverse = [net for net in self.index.get(~value & MASK, []) if net not in self.excluded] \
                        if value is not None else []
                    for candidate in sorted(inverse, key=lambda net: distance(self.location(net), near))[:3]:
                        if self.prover.equal(new_net, f"(not |r:{candidate}|)"):
                            net = self.net_name()
                            self.cells.append({"name": f"{self.prefix}_{len(self.cells)}", "master": self.inverter,
                                               "pins": {"A": candidate, "Y": net}, "near": near})
                            self.memo[new_net] = net
                            return net
        if instance == "<port>":
            return new_net
        if self.new.kind(instance) != "gate":
            routed_net = self.routed.instances[instance]["pins"].get(pin)
            if routed_net is None:
                raise SystemExit(f"eco: {instance}/{pin} is unconnected in the routed netlist")
            self.memo[new_net] = routed_net
            return routed_net
        self.copy_gate(instance, near)
        return self.memo[new_net]

    def copy_gate(self, instance, near, forced=None):
        """Copies a gate of the new netlist; forced names the routed net that an output drives."""
        source = self.new.instances[instance]
        cell = self.new.cells[source["master"]]
        record = {"name": f"{self.prefix}_{len(self.cells)}", "master": source["master"], "pins": {}, "near": near}
        self.cells.append(record)
        for out_pin in cell["outputs"]:
            out_net = source["pins"].get(out_pin)
            if out_net is None:
                continue
            if forced and out_net == forced[0]:
                net = forced[1]
            else:
                net = self.net_name()
            record["pins"][out_pin] = net
            self.memo[out_net] = net
        for in_pin in cell["inputs"]:
            record["pins"][in_pin] = self.realize(source["pins"][in_pin], near)
        return record


def signatures(netlist):
    """A structural signature of every point: its cone's cells and their pins, down to registers,
    ports and macro pins by name. Two netlists synthesised alike give equal signatures wherever
    their logic is built alike."""
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current in ("<const0>", "<const1>") or driver is None:
                memo[current] = hash_text("leaf:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>" or netlist.kind(instance) != "gate":
                memo[current] = hash_text(f"cut:{instance}/{pin}")
                stack.pop()
                continue
            cell = netlist.cells[netlist.instances[instance]["master"]]
            sources = [netlist.instances[instance]["pins"].get(input_pin, "<const0>") for input_pin in cell["inputs"]]
            waiting = [source for source in sources if source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = netlist.instances[instance]["master"] + "/" + pin + ":" + ",".join(
                f"{input_pin}={memo[source]}" for input_pin, source in zip(cell["inputs"], sources))
            memo[current] = hash_text(text)
            stack.pop()
        return memo[net]

    return {point: signature(net) for point, net in points(netlist).items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--def-file", dest="def_file", required=True)
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--reset", default="reset_n", help="register that holds the synchronous reset")
    parser.add_argument("--avoid-leaves", dest="avoid_leaves", nargs="*", default=[],
                        help="clock leaves that the added registers must not join")
    parser.add_argument("--proof-seconds", dest="proof_seconds", type=int, default=60)
    parser.add_argument("--nor-gate", dest="nor_gate", default="NOR2x1_ASAP7_75t_R")
    parser.add_argument("--or-gate", dest="or_gate", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--and-gate", dest="and_gate", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--select-gate", dest="select_gate", default="OAI22x1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--guided", type=int, default=0,
                        help="vectors, out of the simulated ones, that the solver chooses to tell each changed point's "
                             "old and new logic apart")
    parser.add_argument("--structure", nargs=2, metavar=("BASE", "PATCHED"),
                        help="the base's and the patched RTL's synthesis alike: every point whose cone they build "
                             "differently is proved, since random values may miss a wide decode")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    compiled = compile_all(cells)
    routed = Netlist(arguments.routed, arguments.top, cells)
    new = Netlist(arguments.new, arguments.top, cells)
    print(f"eco: routed netlist {len(routed.instances)} instances, new {len(new.instances)}")
    locations = read_locations(arguments.def_file)

    # Simulate both from the same values, scan held off
    held = {"scan_en": 0}
    routed_values = simulate(routed, held, compiled)
    new_values = simulate(new, held, compiled)
    print(f"eco: both netlists simulated over {VECTORS} vectors")

    # Registers that only the new netlist has, and the logic that they reach
    routed_points = points(routed)
    new_points = points(new)
    added = sorted({point.split("/")[0] for point in new_points
                    if point.split("/")[0] != "<port>" and point.split("/")[0] not in routed.instances})
    added_outputs = []
    for name in added:
        cell = cells[new.instances[name]["master"]]
        added_outputs += [new.instances[name]["pins"][pin] for pin in cell["outputs"] if pin in new.instances[name]["pins"]]
    tainted = forward_gates(new, added_outputs)

    # Points whose logic differs, by value or by reaching an added register
    changed = {}
    for point, net in sorted(new_points.items()):
        instance = point.split("/")[0]
        if instance in added:
            continue
        if point not in routed_points:
            raise SystemExit(f"eco: point {point} is missing from the routed netlist")
        if net in tainted or new_values.get(net) != routed_values.get(routed_points[point]):
            changed[point] = net
    print(f"eco: {len(changed)} points changed by value, {len(added)} registers added: {' '.join(added)}")

    # Points that the two syntheses build differently are proved, and each that the proof does not
    # show equal joins the changed points.
    if arguments.structure:
        base_synthesis = Netlist(arguments.structure[0], arguments.top, cells)
        patched_synthesis = Netlist(arguments.structure[1], arguments.top, cells)
        base_signatures = signatures(base_synthesis)
        patched_signatures = signatures(patched_synthesis)
        suspects = sorted(point for point, value in patched_signatures.items()
                          if base_signatures.get(point) != value and point in new_points and point in routed_points
                          and point not in changed and point.split("/")[0] not in added)
        prover = Prover(routed, new, arguments.proof_seconds)
        found = []
        for point in suspects:
            if not prover.equal(new_points[point], f"|r:{routed_points[point]}|"):
                changed[point] = new_points[point]
                found.append(point)
        print(f"eco: {len(suspects)} points built differently by the two syntheses, {len(found)} of them changed "
              f"by proof: {' '.join(found)}")
    print(f"eco: {len(changed)} points changed, {len(added)} registers added: {' '.join(added)}")

    # A change that lives in a wide decode leaves its nets at zero in every random vector, so none
    # of them can be told apart or paired. Simulate again with vectors in which the solver makes
    # each changed point's old and new logic differ.
    if arguments.guided and changed:
        prover = Prover(routed, new, arguments.proof_seconds)
        share = max(1, arguments.guided // len(changed))
        for number, point in enumerate(sorted(changed)):
            if point.split("/")[0] in added:
                continue
            GUIDED.extend(prover.differences(changed[point], routed_points[point], share, number))
        routed_values = simulate(routed, held, compiled)
        new_values = simulate(new, held, compiled)
        for point, net in sorted(new_points.items()):
            instance = point.split("/")[0]
            if instance not in added and point not in changed and point in routed_points \
                    and new_values.get(net) != routed_values.get(routed_points[point]):
                changed[point] = net
        print(f"eco: simulated again with {len(GUIDED)} vectors that tell the changed logic apart, "
              f"{len(changed)} points changed")

    # Pair the routed and new logic of each changed point from the point back, and re-drive the
    # deepest routed nets that only changed points read
    point_of_pin = {}
    for point in routed_points:
        instance, pin = point.split("/", 1)
        if instance != "<port>":
            point_of_pin[instance, pin] = point
    reach_cache = {}

    def can_redrive(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "<port>" or routed.kind(driver[0]) != "gate":
            return False
        if net in routed.ports:
            return False
        return reached_points(routed, net, point_of_pin, reach_cache) <= set(changed)

    assigned = {}

    # Literals of the added registers: each one's state, and the state while reset is off
    reset_register = next(name for name in new.instances if name.split("$")[0] == arguments.reset)
    reset = cut_value("reg:" + reset_register)
    prover = Prover(routed, new, arguments.proof_seconds)
    literals = {}
    for name in added:
        state = cut_value("reg:" + name)
        literals[name] = {"state": state, "guard": state & reset}

    def wrap_form(routed_net, new_net, hold):
        """A gate or two on the routed net that give the new function: the old one cleared, or
        held, while an added register is set and reset is off."""
        if not can_redrive(routed_net):
            return None
        old_value = routed_values.get(routed_net)
        new_value = new_values.get(new_net)
        if old_value is None or new_value is None or (old_value == new_value and new_net not in tainted):
            return None
        # Fit by simulation first, then prove the fit on the cones
        for name, literal in literals.items():
            state = f"|reg:{name}|"
            running = f"|reg:{reset_register}|"
            old = f"|r:{routed_net}|"
            if hold is not None:
                held_value = cut_value("reg:" + hold)
                guard = literal["guard"]
                if new_value == (guard & held_value) | (~guard & old_value & MASK):
                    if prover.equal(new_net, f"(ite (and {state} {running}) |reg:{hold}| {old})"):
                        return ("hold", name)
            if new_value == old_value & ~literal["state"] & MASK:
                if prover.equal(new_net, f"(and {old} (not {state}))"):
                    return ("clear", name)
            if new_value == old_value & ~literal["guard"] & MASK:
                if prover.equal(new_net, f"(and {old} (not (and {state} {running})))"):
                    return ("clear_running", name)
        return None

    def descend(routed_net, new_net, depth, hold=None):
        while True:
            driver = routed.driver.get(routed_net)
            if driver and is_buffer(routed, driver[0]):
                upstream = routed.instances[driver[0]]["pins"]["A"]
                if can_redrive(upstream):
                    routed_net = upstream
                    continue
            break
        while True:
            driver = new.driver.get(new_net)
            if driver and driver[0] != "<port>" and is_buffer(new, driver[0]):
                new_net = new.instances[driver[0]]["pins"]["A"]
                continue
            break
        routed_driver = routed.driver.get(routed_net)
        new_driver = new.driver.get(new_net)
        if depth > 0 and routed_driver and new_driver and routed_driver[0] != "<port>" and new_driver[0] != "<port>" \
                and routed.kind(routed_driver[0]) == "gate" and new.kind(new_driver[0]) == "gate" \
                and gate_function(routed, routed_driver[0]) == gate_function(new, new_driver[0]) \
                and routed_driver[1] == new_driver[1]:
            routed_pins = routed.instances[routed_driver[0]]["pins"]
            new_pins = new.instances[new_driver[0]]["pins"]
            master = new.instances[new_driver[0]]["master"]
            targets = pair_inputs(master, routed_pins, new_pins, gate_function(new, new_driver[0])[1])
            feasible = targets is not None and all(can_redrive(pair[0]) for pair in targets)
            if feasible:
                found = []
                for pair in targets:
                    found += descend(pair[0], pair[1], depth - 1)
                return found

        # Where the gates differ, wrap the routed net if a gate or two give the new function
        form = wrap_form(routed_net, new_net, hold)
        return [(routed_net, new_net, form)]

    def pair_inputs(master, routed_pins, new_pins, pins):
        """Pairs the inputs of two like gates, equal nets first, swapping only pins that commute."""
        free = list(pins)
        leftover = []
        for pin in pins:
            partner = next((other for other in free if patch.matches(routed_pins[other], new_pins[pin])
                            and commutes(compiled, cells, master, pin, other)), None)
            if partner is None:
                leftover.append(pin)
            else:
                free.remove(partner)
        if len(leftover) != len(free):
            return None
        pairs = []
        for pin in leftover:
            partner = next((other for other in free if commutes(compiled, cells, master, pin, other)), None)
            if partner is None:
                return None
            free.remove(partner)
            pairs.append((routed_pins[partner], new_pins[pin]))
        return pairs

    def compatible(existing, value):
        if existing is None or existing == value:
            return True
        if existing[1] != value[1] or existing[2] != value[2]:
            return False
        return new_values.get(existing[0]) == new_values.get(value[0]) and \
            prover.equal(existing[0], f"|n:{value[0]}|")

    patch = Patch(routed, new, routed_values, new_values, tainted, locations, arguments.prefix, prover)
    patch.inverter = arguments.inverter
    direct = set()
    reasons = defaultdict(int)
    for point, new_net in sorted(changed.items()):
        routed_net = routed_points[point]
        instance, pin = point.split("/", 1)
        register = instance if pin == "D" else None
        if can_redrive(routed_net):
            pairs = descend(routed_net, new_net, 16, register)
            wanted = [(pair[0], (pair[1], pair[2], register if pair[2] and pair[2][0] == "hold" else None))
                      for pair in pairs]
            if all(compatible(assigned.get(net), value) for net, value in wanted):
                for net, value in wanted:
                    assigned.setdefault(net, value)
                continue
            reasons["conflict"] += 1

        else:
            reasons["shared point net"] += 1
        direct.add(point)
    # Drop each wrap that the wraps further back already make good, nearest the points first
    def wrap_formula(value):
        (kind, name), register = value[1], value[2]
        state = f"|reg:{name}|"
        running = f"|reg:{reset_register}|"
        if kind == "clear":
            return f"(and OLD (not {state}))"
        if kind == "clear_running":
            return f"(and OLD (not (and {state} {running})))"
        return f"(ite (and {state} {running}) |reg:{register}| OLD)"

    levels = logic_levels(routed)
    prover.wraps = {net: wrap_formula(value) for net, value in assigned.items() if value[1]}
    dropped = 0
    for net in sorted(prover.wraps, key=lambda net: -levels.get(net, 0)):
        formula = prover.wraps.pop(net)
        if prover.equal(assigned[net][0], f"|r:{net}|"):
            del assigned[net]
            dropped += 1
        else:
            prover.wraps[net] = formula
    print(f"eco: {dropped} wraps dropped, as the wraps behind them give the new function already")
    wraps = sum(1 for value in assigned.values() if value[1])
    print(f"eco: {prover.proved} proofs passed, {prover.refuted} refused")
    print(f"eco: {len(assigned) - wraps} routed nets re-driven, {wraps} wrapped, {len(direct)} points to reconnect "
          f"({', '.join(f'{count} {reason}' for reason, count in sorted(reasons.items()))})")

    # Build the edits, and reconnect each point that the re-drives leave wrong, until all agree
    original = {name: {"master": instance["master"], "pins": dict(instance["pins"])}
                for name, instance in routed.instances.items()}
    for attempt in range(6):
        routed.instances = {name: {"master": instance["master"], "pins": dict(instance["pins"])}
                            for name, instance in original.items()}
        rebuild(routed)
        result = build_edits(arguments, routed, new, routed_values, new_values, tainted, locations, changed,
                             assigned, direct, added, routed_points, new_points, held, compiled, prover)
        if not result["differ"]:
            break
        print(f"eco: round {attempt + 1}: {len(result['differ'])} points differ, reconnected next round")
        direct |= set(result["differ"])
    else:
        raise SystemExit("eco: the patched netlist does not agree with the new one")
    write_results(arguments, result, changed, added, assigned, direct)


def build_edits(arguments, routed, new, routed_values, new_values, tainted, locations, changed, assigned, direct,
                added, routed_points, new_points, held, compiled, prover):
    patch = Patch(routed, new, routed_values, new_values, tainted, locations, arguments.prefix, prover)
    patch.inverter = arguments.inverter
    reconnects = [(point, changed[point]) for point in sorted(direct)]

    # No reuse of nets whose function the edits change
    patch.excluded = forward_gates(routed, list(assigned))

    # Added registers, each a scan flop under its own name
    added_records = []
    for name in added:
        source = new.instances[name]
        net = patch.net_name()
        patch.memo[source["pins"]["QN"]] = net
        added_records.append({"name": name, "master": arguments.scan_flop, "pins": {"QN": net}, "d": source["pins"]["D"]})

    # Wrap nets whose new function is the old one cleared or held while an added register is set:
    # the old driver keeps its logic on a net of its own, and a gate or two drive the routed net.
    splits = []
    shared = {}

    def cell(master, pins, near):
        record = {"name": f"{arguments.prefix}_{len(patch.cells)}", "master": master, "pins": pins, "near": near}
        patch.cells.append(record)
        return record

    reset_register = next(name for name in new.instances if name.split("$")[0] == arguments.reset)

    def literal_net(kind, name, near):
        if (kind, name) in shared:
            return shared[kind, name]
        state_bar = patch.memo[new.instances[name]["pins"]["QN"]]
        if kind == "state_bar":
            net = state_bar
        elif kind == "state":
            net = patch.net_name()
            cell(arguments.inverter, {"A": state_bar, "Y": net}, near)
        else:
            # the reset register's inverted output, from the nearest net that carries it
            reset_bar = new.instances[reset_register]["pins"]["QN"]
            candidates = [net for net in patch.index.get(new_values[reset_bar], [])
                          if net not in patch.excluded and prover.same(net, reset_bar)]
            stopped = min(candidates, key=lambda net: distance(patch.location(net), near)) if candidates \
                else routed.instances[reset_register]["pins"]["QN"]
            net = patch.net_name()
            cell(arguments.nor_gate if kind == "guard" else arguments.or_gate,
                 {"A": state_bar, "B": stopped, "Y": net}, near)
        shared[kind, name] = net
        return net

    for routed_net, (new_net, form, register) in sorted(assigned.items()):
        if form is None:
            continue
        near = patch.location(routed_net)
        old_driver = routed.driver[routed_net]
        old_net = patch.net_name()
        splits.append((old_driver, old_net))
        kind, name = form
        if kind == "clear":
            cell(arguments.and_gate, {"A": old_net, "B": literal_net("state_bar", name, near), "Y": routed_net}, near)
        elif kind == "clear_running":
            cell(arguments.and_gate, {"A": old_net, "B": literal_net("guard_bar", name, near), "Y": routed_net}, near)
        else:
            inverted = patch.net_name()
            cell(arguments.inverter, {"A": old_net, "Y": inverted}, near)
            held_net = routed.instances[register]["pins"]["QN"]
            cell(arguments.select_gate, {"A1": literal_net("guard_bar", name, near), "A2": held_net,
                                         "B1": literal_net("guard", name, near), "B2": inverted, "Y": routed_net}, near)

    # Re-drive each routed net from a copy of its new logic
    redrives = []
    for routed_net, (new_net, form, register) in sorted(assigned.items()):
        if form is not None:
            continue
        near = patch.location(routed_net)
        old_driver = routed.driver[routed_net]
        driver = new.driver.get(new_net)
        if new_net not in patch.memo and driver and driver[0] != "<port>" and new.kind(driver[0]) == "gate" \
                and (new_net in tainted or not patch.index.get(new_values.get(new_net))):
            patch.copy_gate(driver[0], near, forced=(new_net, routed_net))
        else:
            source = patch.realize(new_net, near)
            patch.cells.append({"name": f"{arguments.prefix}_{len(patch.cells)}", "master": arguments.buffer,
                                "pins": {"A": source, "Y": routed_net}, "near": near})
        redrives.append((routed_net, old_driver))

    # Reconnect the points that no re-drive serves
    point_edits = []
    for point, new_net in reconnects:
        instance, pin = point.split("/", 1)
        near = locations.get(instance)
        point_edits.append((instance, pin, patch.realize(new_net, near)))
    for record in added_records:
        near = None
        record["pins"]["D"] = patch.realize(record["d"], near)

    # Clock each added register from the leaf of the nearest register of its unit that the new
    # netlist clocks from the same net, and put it in front of that register in its scan chain
    for record in added_records:
        unit = record["name"].split(".")[0] + "."
        clock = new.instances[record["name"]]["pins"]["CLK"]
        mine = {record["pins"]["D"], record["pins"]["QN"]}
        spots = [cell["near"] for cell in patch.cells if cell["near"] and mine & set(cell["pins"].values())]
        spots = spots or [cell["near"] for cell in patch.cells if cell["near"]]
        centre = (sum(x for x, y in spots) // len(spots), sum(y for x, y in spots) // len(spots))
        choices = [name for name, instance in routed.instances.items()
                   if name.startswith(unit) and name in new.instances and routed.kind(name) == "sequential"
                   and "SI" in instance["pins"] and new.instances[name]["pins"].get("CLK") == clock
                   and not any(fnmatch.fnmatchcase(instance["pins"].get("CLK", ""), leaf) for leaf in arguments.avoid_leaves)]
        if not choices:
            raise SystemExit(f"eco: no register of {unit} shares the clock of {record['name']}")
        record["neighbour"] = min(choices, key=lambda name: distance(locations.get(name), centre))
        record["near"] = locations.get(record["neighbour"])

    # Apply the edits to the routed netlist, and sweep the gates that drive nothing. Gates that
    # drove nothing before, such as spare cells, stay.
    def drives_nothing(name):
        cell = routed.cells[routed.instances[name]["master"]]
        outputs = [routed.instances[name]["pins"].get(pin) for pin in cell["outputs"]]
        return all(net is None or (not routed.loads.get(net) and routed.ports.get(net) != "output") for net in outputs)

    idle = {name for name in routed.instances if routed.kind(name) == "gate" and drives_nothing(name)}
    for routed_net, (instance, pin) in redrives:
        del routed.instances[instance]["pins"][pin]
    for (instance, pin), old_net in splits:
        routed.instances[instance]["pins"][pin] = old_net
    for instance, pin, net in point_edits:
        routed.instances[instance]["pins"][pin] = net
    for record in patch.cells + added_records:
        routed.instances[record["name"]] = {"master": record["master"], "pins": dict(record["pins"])}
    rebuild(routed)
    removed = []
    while True:
        dead = [name for name in routed.instances
                if name not in idle and routed.kind(name) == "gate" and drives_nothing(name)]
        if not dead:
            break
        for name in dead:
            del routed.instances[name]
        removed += dead
        rebuild(routed)
    # Copies that nothing reads in the end are left out
    unused = {name for name in removed if name.startswith(arguments.prefix)}
    patch.cells = [record for record in patch.cells if record["name"] not in unused]
    removed = [name for name in removed if name not in unused]
    print(f"eco: {len(patch.cells)} cells added, {len(added_records)} registers added, {len(removed)} cells removed")

    # Simulate the patched netlist again: every point must agree with the new netlist
    patched_values = simulate(routed, held, compiled)
    patched_points = points(routed)
    differ = [point for point, net in new_points.items()
              if point in patched_points and new_values.get(net) != patched_values.get(patched_points[point])]
    missing = [point for point in new_points if point not in patched_points]
    print(f"eco: patched netlist against the new one: {len(new_points) - len(differ) - len(missing)} points agree, "
          f"{len(differ)} differ, {len(missing)} missing")
    if missing:
        raise SystemExit(f"eco: {len(missing)} points are missing from the patched netlist, such as {missing[0]}")

    # Prove every changed point of the patched netlist against the new one
    if not differ:
        prover.wraps = {}
        prover.known = {}
        for point in sorted(changed):
            if not prover.equal(new_points[point], f"|r:{patched_points[point]}|"):
                differ.append(point)
        print(f"eco: {len(changed) - len(differ)} changed points proved, {len(differ)} not")
    return {"patch": patch, "redrives": redrives, "splits": splits, "point_edits": point_edits, "added_records": added_records,
            "removed": removed, "differ": differ}


def write_results(arguments, result, changed, added, assigned, direct):
    patch = result["patch"]
    redrives = result["redrives"]
    point_edits = result["point_edits"]
    added_records = result["added_records"]
    removed = result["removed"]

    # Edit script for the layout database
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the routed and the new netlist\n")
        for net in patch.nets:
            handle.write(f"eco_net {{{net}}}\n")
        for routed_net, (instance, pin) in redrives:
            handle.write(f"eco_disconnect {{{instance}}} {pin}\n")
        for (instance, pin), old_net in result["splits"]:
            handle.write(f"eco_split {{{instance}}} {pin} {{{old_net}}}\n")
        for record in patch.cells:
            near = record["near"] or (0, 0)
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in record["pins"].items())
            handle.write(f"eco_cell {{{record['name']}}} {record['master']} {near[0]} {near[1]} {{{pins}}}\n")
        for record in added_records:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in record["pins"].items())
            handle.write(f"eco_register {{{record['name']}}} {record['master']} {{{pins}}} {{{record['neighbour']}}}\n")
        for instance, pin, net in point_edits:
            handle.write(f"eco_reconnect {{{instance}}} {pin} {{{net}}}\n")
        for name in removed:
            handle.write(f"eco_remove {{{name}}}\n")
    report = {
        "changed_points": sorted(changed),
        "added_registers": added,
        "redriven_nets": sorted(net for net, value in assigned.items() if value[1] is None),
        "wrapped_nets": {net: " ".join(value[1]) for net, value in sorted(assigned.items()) if value[1]},
        "reconnected_points": sorted(direct),
        "cells_added": [record["name"] for record in patch.cells],
        "cells_removed": removed,
        "masters_added": sorted({record["master"] for record in patch.cells}),
        "neighbours": {record["name"]: record["neighbour"] for record in added_records},
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco: wrote {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    main()
