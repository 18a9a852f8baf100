#!/usr/bin/env python3
"""Scan chain trace and shift check"""

import argparse
import glob
import json
import os
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if set(digits.lower()) & set("xz"):
        return ["'x"] * int(width or 1)
    number = int(digits, base)
    width = int(width) if width else max(1, number.bit_length())
    return [f"'{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_netlist(path):
    tokens = tokenize(open(path).read())
    modules = {}
    position = 0
    module = None

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise SyntaxError(f"{path}: {token!r} expected near {' '.join(tokens[position - 5:position + 5])}")
        position += 1

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        if tokens[position] != "[":
            return module.bits(token)
        position += 1
        msb = int(tokens[position])
        position += 1
        if tokens[position] == ":":
            lsb = int(tokens[position + 1])
            position += 3
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        position += 1
        return [f"{token}[{msb}]"]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if bounds:
                        module.ranges[name] = bounds
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            target = expression()
            expect("=")
            source = expression()
            expect(";")
            module.assigns.append((target, source))
        else:
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = [] if tokens[position] == ")" else expression()
                expect(")")
            position += 1
            expect(";")
            module.instances.append((cell, name, pins))
    return modules


def connections(block, pins):
    """Give each pin bit its net: bus ports of a hardened block by bit, cell pins whole."""
    if block is None:
        return {pin: nets[0] for pin, nets in pins.items() if nets}
    return {bit: net for pin, nets in pins.items() for bit, net in zip(block.bits(pin), nets)}


class Tracer:
    def __init__(self, module, blocks, max_flops):
        self.module = module
        self.blocks = blocks
        self.max_flops = max_flops
        self.loads = {}
        self.flops = {}
        self.other_registers = []
        self.enables = []
        for target, source in module.assigns:
            for out_bit, in_bit in zip(target, source):
                self.loads.setdefault(in_bit, []).append(("=", out_bit, "A"))
        self.instance_pins = {}
        for cell, name, pins in module.instances:
            block = blocks.get(cell)
            pin_nets = connections(block["module"] if block else None, pins)
            self.instance_pins[name] = pin_nets
            for pin, net in pin_nets.items():
                self.loads.setdefault(net, []).append((cell, name, pin))
            if "SI" in pins:
                self.flops[name] = pin_nets
            elif REGISTER.match(cell):
                self.other_registers.append(name)
            if "SE" in pins:
                self.enables.append(name)

    def sinks(self, net, outputs):
        """Follow buffers and inverters from a net to the scan inputs and ports that it reaches."""
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            net, parity, inverters = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, parity, inverters))
            for cell, name, pin in self.loads.get(net, []):
                if cell == "=":
                    frontier.append((name, parity, inverters))
                elif name in self.flops and pin == "SI":
                    found.append(("flop", name, parity, inverters))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, cell, pin), parity, inverters))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.instance_pins[name].get("Y")
                    if output:
                        inverting = bool(INVERTER.match(cell))
                        frontier.append((output, parity ^ inverting, inverters + inverting))
        return found

    def trace(self, index, outputs):
        chain = {"index": index, "flops": 0, "inversions": 0, "parity": 0, "order": [], "errors": []}
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            found = self.sinks(net, outputs)
            if not found:
                last = chain["order"][-1] if chain["order"] else f"scan_in[{index}]"
                chain["errors"].append(f"broken after {last}")
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                chain["errors"].append(f"forks to {names}")
                break
            kind, sink, parity, inverters = found[0]
            chain["parity"] ^= parity
            chain["inversions"] += inverters
            if kind == "port":
                chain["end"] = sink
                if sink != f"scan_out[{index}]":
                    chain["errors"].append(f"ends at {sink}")
                break
            if kind == "flop":
                if sink in visited:
                    chain["errors"].append(f"loops back to {sink}")
                    break
                visited.add(sink)
                pin_nets = self.flops[sink]
                chain["order"].append(sink)
                chain["flops"] += 1
                if "QN" in pin_nets:
                    chain["parity"] ^= 1
                    chain["inversions"] += 1
                    net = pin_nets["QN"]
                else:
                    net = pin_nets.get("Q")
            else:
                name, cell, pin = sink
                block = self.blocks[cell]
                inner = block["chains"][int(pin[len("scan_in["):-1])]
                if inner["errors"]:
                    chain["errors"].append(f"{name}: {inner['errors'][0]}")
                chain["order"].append(f"{name}/{pin}")
                chain["flops"] += inner["flops"]
                chain["inversions"] += inner["inversions"]
                chain["parity"] ^= inner["parity"]
                net = self.instance_pins[name].get(pin.replace("scan_in", "scan_out"))
            if net is None:
                chain["errors"].append(f"broken at {chain['order'][-1]}")
                break
        if chain["flops"] > self.max_flops:
            chain["errors"].append(f"{chain['flops']} flops, over {self.max_flops}")
        return chain, visited

    def enable_faults(self):
        reached = {}
        frontier = [("scan_en", 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in self.loads.get(net, []):
                if cell == "=":
                    frontier.append((name, parity))
                elif pin == "SE" or (cell in self.blocks and pin == "scan_en"):
                    reached[name] = parity
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.instance_pins[name].get("Y")
                    if output:
                        frontier.append((output, parity ^ bool(INVERTER.match(cell))))
        faults = [name for name in self.enables if reached.get(name) != 0]
        faults += [name for cell, name, _ in self.module.instances if cell in self.blocks and reached.get(name) != 0]
        return faults


def trace_module(modules, name, max_flops, traced):
    if name in traced:
        return traced[name]
    module = modules[name]
    blocks = {}
    for cell, _, _ in module.instances:
        if cell in modules and cell not in blocks:
            blocks[cell] = trace_module(modules, cell, max_flops, traced)
    tracer = Tracer(module, blocks, max_flops)
    outputs = set(module.bits("scan_out"))
    chains = []
    on_chains = set()
    width = len(module.bits("scan_in"))
    for index in range(width):
        chain, visited = tracer.trace(index, outputs)
        twice = on_chains & visited
        if twice:
            chain["errors"].append(f"shares {len(twice)} flops with an earlier chain")
        on_chains |= visited
        chains.append(chain)
    missed = sorted(set(tracer.flops) - on_chains)
    result = {
        "module": module,
        "name": name,
        "chains": chains,
        "flops": len(tracer.flops) + sum(
            blocks[cell]["flops"] for cell, _, _ in module.instances if cell in blocks),
        "own_flops": len(tracer.flops),
        "missed": missed,
        "other_registers": tracer.other_registers,
        "enable_faults": tracer.enable_faults(),
        "blocks": {cell: sum(1 for c, _, _ in module.instances if c == cell) for cell in blocks},
    }
    traced[name] = result
    return result


def summary(result):
    return {
        "name": result["name"],
        "flops": result["flops"],
        "own_flops": result["own_flops"],
        "missed": result["missed"],
        "other_registers": result["other_registers"],
        "enable_faults": result["enable_faults"],
        "blocks": result["blocks"],
        "chains": result["chains"],
    }


def print_trace(levels):
    for result in levels:
        print(f"scan: {result['name']}: {result['own_flops']} scan flops of its own, {len(result['chains'])} chains")
        for cell, count in result["blocks"].items():
            print(f"scan: {result['name']}: {count} instances of {cell}")
        if result["missed"]:
            print(f"scan: {result['name']}: {len(result['missed'])} scan flops on no chain, "
                  f"such as {', '.join(result['missed'][:3])}")
        if result["other_registers"]:
            print(f"scan: {result['name']}: {len(result['other_registers'])} registers without scan, "
                  f"such as {', '.join(result['other_registers'][:3])}")
        if result["enable_faults"]:
            print(f"scan: {result['name']}: {len(result['enable_faults'])} scan enables not driven by scan_en, "
                  f"such as {', '.join(result['enable_faults'][:3])}")


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)

    # Read the netlists and the cell models
    modules = {}
    copies = []
    for path in arguments.netlist:
        print(f"scan: reading {path}")
        modules.update(parse_netlist(path))
        copy = os.path.join(arguments.out, os.path.basename(path))
        with open(path) as source, open(copy, "w") as target:
            target.write(FLAVOUR.sub("_ASAP7_75t_R", source.read()))
        copies.append(copy)
    models = sorted(set(path for pattern in arguments.models for path in glob.glob(pattern)))
    defined = set()
    for path in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M))
    used = {FLAVOUR.sub("_ASAP7_75t_R", cell) for module in modules.values() for cell, _, _ in module.instances}
    missing = sorted(used - defined - set(modules))
    if missing:
        sys.exit(f"scan: FAIL no model of {', '.join(missing)}")

    # Trace every chain from its scan input
    traced = {}
    top = trace_module(modules, arguments.top, arguments.max_flops, traced)
    levels = [traced[name] for name in traced]
    print_trace(levels)
    chains = top["chains"]

    # Write a random sequence for each chain, longer than twice the longest chain
    longest = max([chain["flops"] for chain in chains] + [arguments.max_flops])
    cycles = 2 * longest + 32
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(stimulus[index][cycle]) for index in reversed(range(len(chains)))) + "\n")

    # Write the file list and the trace
    with open(os.path.join(arguments.out, "files.f"), "w") as output:
        for path in [arguments.bench] + copies + models:
            output.write(os.path.abspath(path) + "\n")
    record = {
        "top": arguments.top,
        "netlists": arguments.netlist,
        "max_flops": arguments.max_flops,
        "expected_chains": arguments.chains,
        "cycles": cycles,
        "levels": [summary(level) for level in levels],
    }
    with open(os.path.join(arguments.out, "trace.json"), "w") as output:
        json.dump(record, output, indent=1)
    with open(os.path.join(arguments.out, "cycles"), "w") as output:
        output.write(f"{cycles}\n")
    print(f"scan: {len(chains)} chains traced, {cycles} shift cycles written to {arguments.out}")


def compare(arguments):
    record = json.load(open(os.path.join(arguments.out, "trace.json")))
    top = record["levels"][-1]
    chains = top["chains"]
    width = len(chains)
    stimulus = [line.strip() for line in open(os.path.join(arguments.out, "stimulus.txt"))]
    response = [line.strip() for line in open(os.path.join(arguments.out, "response.txt"))]
    if len(response) != record["cycles"]:
        sys.exit(f"scan: FAIL {len(response)} response cycles, {record['cycles']} expected")

    # Columns by chain, lowest index first
    inputs = [[int(line[width - 1 - index]) for line in stimulus] for index in range(width)]
    outputs = [[line[width - 1 - index].lower() for line in response] for index in range(width)]

    def matches(output, source, delay, parity):
        return all(output[cycle] == str(source[cycle - delay + 1] ^ parity)
                   for cycle in range(delay - 1, len(output)))

    failures = 0
    rows = []
    for chain in chains:
        index = chain["index"]
        output = outputs[index]
        known = [cycle for cycle, value in enumerate(output) if value in "01"]
        measured = known[0] + 1 if known else None
        problems = list(chain["errors"])
        if measured is None:
            problems.append("scan_out stays unknown")
        elif not chain["errors"] and measured != chain["flops"]:
            problems.append(f"first known bit after {measured} cycles")
        if measured and any(output[cycle] not in "01" for cycle in range(measured - 1, len(output))):
            problems.append("unknown bits after the first known one")
        elif measured and not matches(output, inputs[index], measured, chain["parity"]):
            source = next((f"scan_in[{other}]{' inverted' if parity else ''}"
                           for other in range(width) for parity in (0, 1)
                           if matches(output, inputs[other], measured, parity)), None)
            problems.append(f"gives back {source} after {measured} cycles" if source else "gives back no input")
        result = "fail" if problems else "pass"
        failures += bool(problems)
        rows.append((index, chain["flops"], chain["inversions"],
                     "inverted" if chain["parity"] else "true", measured, result, "; ".join(problems)))

    # Report each chain
    print(f"scan: {record['top']} from {', '.join(record['netlists'])}")
    print(f"{'chain':>5}  {'flops':>5}  {'inversions':>10}  {'output':>8}  {'shifted':>7}  result")
    for index, flops, inversions, polarity, measured, result, problems in rows:
        print(f"{index:>5}  {flops:>5}  {inversions:>10}  {polarity:>8}  {measured if measured else '-':>7}  "
              f"{result}{'  ' + problems if problems else ''}")

    # Judge the whole level
    lengths = [chain["flops"] for chain in chains]
    print(f"scan: {len(chains)} chains, {sum(lengths)} flops on them, lengths {min(lengths)} to {max(lengths)}")
    if record["expected_chains"] and len(chains) != record["expected_chains"]:
        print(f"scan: FAIL {record['top']} has {len(chains)} chains, not {record['expected_chains']}")
        failures += 1
    for level in record["levels"]:
        for key, text in (("missed", "scan flops on no chain"), ("other_registers", "registers without scan"),
                          ("enable_faults", "scan enables not on scan_en")):
            if level[key]:
                print(f"scan: FAIL {level['name']}: {len(level[key])} {text}")
                failures += 1
    if failures:
        print(f"scan: FAIL {record['top']}: {failures} faults")
        sys.exit(1)
    print(f"scan: PASS {record['top']}: every chain gives back its own input")


def mutate(arguments):
    record = json.load(open(arguments.trace))
    orders = {chain["index"]: chain["order"] for chain in record["levels"][-1]["chains"]}
    text = open(arguments.netlist).read()

    def flop(place):
        chain, position = (int(part) for part in place.split(":"))
        return orders[chain][position]

    def scan_input(name):
        start = re.search(re.escape(name) + r"\s*\(", text).end()
        pin = text.index(".SI(", start)
        end = text.index(")", pin)
        return pin + len(".SI("), end

    edits = []
    if arguments.swap:
        first, second = (flop(place) for place in arguments.swap)
        (first_start, first_end), (second_start, second_end) = scan_input(first), scan_input(second)
        edits = [(first_start, first_end, text[second_start:second_end]),
                 (second_start, second_end, text[first_start:first_end])]
        print(f"scan: SI of {first} and {second} swapped")
    if arguments.cut:
        name = flop(arguments.cut)
        start, end = scan_input(name)
        edits.append((start, end, ""))
        print(f"scan: SI of {name} left open")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"scan: written {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="trace the chains and write the simulation inputs")
    command.add_argument("--netlist", action="append", required=True, help="netlist, the top's first")
    command.add_argument("--top", required=True)
    command.add_argument("--models", action="append", default=[], help="cell and macro models (glob)")
    command.add_argument("--bench", required=True)
    command.add_argument("--chains", type=int, default=0)
    command.add_argument("--max-flops", type=int, default=300)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="check the simulated response against the trace")
    command.add_argument("--out", required=True)

    command = commands.add_parser("mutate", help="write a netlist copy with broken chain links")
    command.add_argument("--netlist", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION")
    command.add_argument("--cut", metavar="CHAIN:POSITION")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"prepare": prepare, "compare": compare, "mutate": mutate}[arguments.command](arguments)


if __name__ == "__main__":
    main()
