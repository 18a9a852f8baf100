#!/usr/bin/env python3
# Functional patch mapped onto spare cells
"""Takes the edits of scripts/eco_patch.py, maps every cell that they add onto the functions of the
spare cells, and assigns each resulting gate to a free spare of the routed base, the nearest to the
cells it connects to. The result is an edit script that only cuts and joins wires: spare inputs
leave their tie nets for the patch's nets, old drivers leave the nets they no longer drive, and no
cell is added, removed, moved or resized."""
import argparse
import gzip
import itertools
import json
import re
import sys
from collections import defaultdict


# Liberty: each cell's inputs and the function of its one output

def read_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end != -1 else len(text)]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("timing")[0])
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            cells.setdefault(match.group(1), {"inputs": inputs, "outputs": outputs})
    return cells


def truth_table(function, inputs):
    """The output for each input combination, input 0 as the lowest bit."""
    expression = " ".join(function.split()).replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: bool(row >> index & 1) for index, name in enumerate(inputs)}
        if eval(re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                       lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"v['{m.group(1)}']",
                       expression), {}, {"v": values}):
            table |= 1 << row
    return table


# Two-level cover of a function (Quine-McCluskey with a greedy cover): a list of products, each a
# dict of input index to the value it needs

def cover(table, count):
    minterms = [row for row in range(1 << count) if table >> row & 1]
    if not minterms:
        return None
    if len(minterms) == 1 << count:
        return [{}]
    implicants = {(row, 0) for row in minterms}
    primes = set()
    while implicants:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(implicants), 2):
            if first[1] == second[1]:
                difference = first[0] ^ second[0]
                if difference and difference & (difference - 1) == 0:
                    merged.add((first[0] & ~difference, first[1] | difference))
                    used.add(first)
                    used.add(second)
        primes |= implicants - used
        implicants = merged
    chosen = []
    left = set(minterms)
    while left:
        best = max(primes, key=lambda prime: sum(1 for row in left if row & ~prime[1] == prime[0]))
        chosen.append(best)
        left = {row for row in left if row & ~best[1] != best[0]}
    products = []
    for value, mask in chosen:
        products.append({index: value >> index & 1 for index in range(count) if not mask >> index & 1})
    return products


# Spare functions, each as the truth table over its inputs in order

def spare_library(cells, masters):
    library = {}
    for label, master in masters.items():
        cell = cells[master]
        if len(cell["outputs"]) != 1:
            continue
        output, function = next(iter(cell["outputs"].items()))
        library[label] = {"master": master, "inputs": cell["inputs"], "output": output,
                          "table": truth_table(function, cell["inputs"])}
    return library


def permuted(table, count, order):
    """The table of f(x[order[0]], x[order[1]], ...) over count inputs."""
    result = 0
    for row in range(1 << count):
        source = 0
        for position, index in enumerate(order):
            if row >> index & 1:
                source |= 1 << position
        if table >> source & 1:
            result |= 1 << row
    return result


class Mapper:
    """Builds a cell's function from spare gates: a single spare where one fits, else a two-level
    cover of the function or its complement, in two-input gates, with AOI21 and OAI21 where an OR
    of a product and a literal, or the dual, is wanted inverted."""

    def __init__(self, library):
        self.library = library

    def map(self, table, nets, output, name):
        count = len(nets)
        mask = (1 << (1 << count)) - 1
        gates = []
        serial = itertools.count()

        def new_net():
            return f"{name}_m{next(serial)}"

        def gate(label, pins, out):
            spec = self.library[label]
            gates.append({"label": label, "master": spec["master"],
                          "pins": dict(zip(spec["inputs"], pins)) | {spec["output"]: out}})

        # one spare, or one spare and an inverter
        for label, spec in self.library.items():
            if len(spec["inputs"]) != count or label in ("flop",):
                continue
            for order in itertools.permutations(range(count)):
                candidate = permuted(spec["table"], count, order)
                if candidate == table:
                    gate(label, [nets[index] for index in order], output)
                    return gates
        for label, spec in self.library.items():
            if len(spec["inputs"]) != count or label in ("flop", "inv"):
                continue
            for order in itertools.permutations(range(count)):
                if permuted(spec["table"], count, order) == ~table & mask:
                    middle = new_net()
                    gate(label, [nets[index] for index in order], middle)
                    gate("inv", [middle], output)
                    return gates

        # two-level cover of the function or of its complement, whichever has fewer literals
        direct = cover(table, count)
        inverse = cover(~table & mask, count)
        size = lambda products: sum(len(product) for product in products) if products else 99
        if inverse is not None and (direct is None or size(inverse) < size(direct)):
            products, invert = inverse, True
        else:
            products, invert = direct, False

        # The cover as a tree of two-input ANDs under two-input ORs
        def binary(kind, children):
            if len(children) == 1:
                return children[0]
            half = len(children) // 2
            return (kind, binary(kind, children[:half]), binary(kind, children[half:]))

        terms = [binary("and", [("lit", index, value) for index, value in sorted(product.items())])
                 for product in products]
        root = binary("or", terms)

        # Cheapest build of each node in either polarity: NAND2 and NOR2 give the complement of an
        # AND or an OR directly, and De Morgan gives the true form from complemented inputs.
        memo = {}

        def cost(node, complement):
            key = (node, complement)
            if key in memo:
                return memo[key][0]
            kind = node[0]
            if kind == "lit":
                plain = node[2] == 1
                result = (0, "net") if plain != complement else (1, "inv")
            else:
                left, right = node[1], node[2]
                direct_gate = 1 + cost(left, False) + cost(right, False)
                dual_gate = 1 + cost(left, True) + cost(right, True)
                options = []
                if complement:
                    options.append((direct_gate, "direct"))
                    options.append((dual_gate + 1, "dual_inv"))
                else:
                    options.append((dual_gate, "dual"))
                    options.append((direct_gate + 1, "direct_inv"))
                if complement and kind == "or" and "aoi21" in self.library:
                    for pair, single in ((left, right), (right, left)):
                        if pair[0] == "and" and pair[1][0] == "lit" and pair[2][0] == "lit":
                            options.append((1 + cost(pair[1], False) + cost(pair[2], False) + cost(single, False),
                                            ("aoi21", pair, single)))
                result = min(options, key=lambda option: option[0])
            memo[key] = result
            return result[0]

        def build(node, complement, out=None):
            cost(node, complement)
            how = memo[(node, complement)][1]
            if node[0] == "lit":
                net = nets[node[1]]
                if how == "net":
                    if out is None:
                        return net
                    gate("buf", [net], out)
                    return out
                out = out or new_net()
                gate("inv", [net], out)
                return out
            inverting = "nand2" if node[0] == "and" else "nor2"
            dual = "nor2" if node[0] == "and" else "nand2"
            if isinstance(how, tuple):
                pair, single = how[1], how[2]
                out = out or new_net()
                gate("aoi21", [build(pair[1], False), build(pair[2], False), build(single, False)], out)
                return out
            if how == "direct":
                out = out or new_net()
                gate(inverting, [build(node[1], False), build(node[2], False)], out)
                return out
            if how == "dual":
                out = out or new_net()
                gate(dual, [build(node[1], True), build(node[2], True)], out)
                return out
            middle = new_net()
            if how == "direct_inv":
                gate(inverting, [build(node[1], False), build(node[2], False)], middle)
            else:
                gate(dual, [build(node[1], True), build(node[2], True)], middle)
            out = out or new_net()
            gate("inv", [middle], out)
            return out

        build(root, invert, output)
        return gates


# Edits of the patch generator

def read_edits(path):
    edits = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = re.findall(r"\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}|(\S+)", line)
            edits.append([braced if braced or not bare else bare for braced, bare in words])
    return edits


def pin_pairs(text):
    words = re.findall(r"\{([^{}]*)\}|(\S+)", text)
    items = [braced or bare for braced, bare in words]
    return dict(zip(items[0::2], items[1::2]))


# The routed base: where every component stands, and which nets join which pins

def read_def(path):
    locations = {}
    masters = {}
    nets = defaultdict(list)
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("NETS") and not stripped.startswith("NETS "):
                section = "nets"
                continue
            if re.match(r"^NETS\s+[0-9]+", stripped):
                section = "nets"
                continue
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)", stripped)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    locations[name] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                if current is not None:
                    # Pins stand before the first routing keyword; routed points are numbers.
                    head = re.split(r"\+ |\bNEW\b", stripped)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if instance == "PIN" or re.fullmatch(r"-?[0-9]+|\*", instance) or re.fullmatch(r"-?[0-9]+|\*", pin):
                            continue
                        nets[current].append((instance.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    current = None
    return locations, masters, nets


def check_mapping(gates, library, inputs, output, table, name):
    """Simulates the spare gates for every input combination against the cell's own table."""
    for row in range(1 << len(inputs)):
        # Rows in which two pins on one net differ cannot occur.
        values = {}
        if any(values.setdefault(net, row >> index & 1) != row >> index & 1 for index, net in enumerate(inputs)):
            continue
        pending = list(gates)
        while pending:
            ready = [gate for gate in pending if all(net in values for pin, net in gate["pins"].items()
                                                     if pin in library[gate["label"]]["inputs"])]
            if not ready:
                sys.exit(f"spares: the gates for {name} form a loop or miss an input")
            for gate in ready:
                spec = library[gate["label"]]
                index = sum(values[gate["pins"][pin]] << position for position, pin in enumerate(spec["inputs"]))
                values[gate["pins"][spec["output"]]] = spec["table"] >> index & 1
                pending.remove(gate)
        if values.get(output) != (table >> row & 1):
            sys.exit(f"spares: the gates for {name} differ from its cell at input {row:b}")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edit script of scripts/eco_patch.py")
    parser.add_argument("--def-file", dest="def_file", required=True, help="the routed base")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="spare types, label:master:count")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--routed-weight", dest="routed_weight", type=float, default=3.0,
                        help="weight of wire added to a routed net against wire of the patch's own nets")
    parser.add_argument("--tap-beyond", dest="tap_beyond", type=float, default=0.0,
                        help="distance, in um from a routed net's pins, beyond which a spare reads it through a buffer")
    parser.add_argument("--buffer-beyond", dest="buffer_beyond", type=float, default=40.0,
                        help="span of a net, in um round its pins, beyond which a spare buffer drives it")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_functions(arguments.lib)
    masters = {entry.split(":")[0]: entry.split(":")[1] for entry in arguments.mix}
    library = spare_library(cells, {label: master for label, master in masters.items() if label != "flop"})
    mapper = Mapper(library)
    locations, placed_masters, nets = read_def(arguments.def_file)
    edits = read_edits(arguments.edits)
    print(f"spares: {len(edits)} edits read, {len(locations)} components in the base")

    # Free spares of the base: every input still on its cluster's tie net
    pins_of = defaultdict(dict)
    for net, members in nets.items():
        for instance, pin in members:
            pins_of[instance][pin] = net
    free = defaultdict(list)
    for name, master in placed_masters.items():
        match = re.match(r"spare_([0-9]+)_([a-z0-9]+)_[0-9]+$", name)
        if not match:
            continue
        tie = f"spare_{match.group(1)}_low"
        label = match.group(2)
        inputs = cells[master]["inputs"] if master in cells else []
        pins = pins_of.get(name, {})
        if label == "flop":
            taken = pins.get("D") != tie
        else:
            taken = any(pins.get(pin) != tie for pin in inputs) or any(
                len(nets.get(pins.get(pin), [])) > 1 for pin in cells[master]["outputs"] if pins.get(pin))
        if not taken:
            free[label].append(name)
    print("spares: free in the base: " + ", ".join(f"{label} {len(names)}" for label, names in sorted(free.items())))

    # Map each added cell onto spare functions
    gates = []
    other = []
    refused = []
    for edit in edits:
        command = edit[0]
        if command == "eco_cell":
            name, master, x, y, pins = edit[1], edit[2], int(edit[3]), int(edit[4]), pin_pairs(edit[5])
            cell = cells.get(master)
            if cell is None or len(cell["outputs"]) != 1:
                refused.append(f"{name} ({master}) has no single output function")
                continue
            output, function = next(iter(cell["outputs"].items()))
            table = truth_table(function, cell["inputs"])
            inputs = [pins[pin] for pin in cell["inputs"]]
            mapped = mapper.map(table, inputs, pins[output], name)
            check_mapping(mapped, library, inputs, pins[output], table, name)
            for gate in mapped:
                gate["source"] = name
                gate["mark"] = (x, y)
            gates += mapped
            print(f"spares: {name} ({master}) as {' '.join(gate['label'] for gate in mapped)}")
        elif command in ("eco_register", "eco_split"):
            refused.append(f"{command} {edit[1]}: a change in metal alone takes no added register or wrap")
        else:
            other.append(edit)
    if refused:
        for line in refused:
            print(f"spares: refused: {line}")
        sys.exit("spares: the patch cannot be made on spare cells alone")

    # Mark each gate at the middle of the placed cells on its nets, then of the gates already marked
    placed_pins = defaultdict(list)
    for net, members in nets.items():
        for instance, pin in members:
            if instance in locations:
                placed_pins[net].append(locations[instance])
    for gate in gates:
        gate["at"] = None
    for round_number in range(4):
        by_net = defaultdict(list)
        for gate in gates:
            if gate["at"]:
                for net in gate["pins"].values():
                    by_net[net].append(gate["at"])
        for gate in gates:
            if gate["at"]:
                continue
            spots = []
            for net in gate["pins"].values():
                if len(placed_pins.get(net, [])) <= 40:
                    spots += placed_pins.get(net, [])
                spots += by_net.get(net, [])
            if spots or round_number == 3:
                spots = spots or [gate["mark"]]
                gate["at"] = (sum(x for x, y in spots) // len(spots), sum(y for x, y in spots) // len(spots))

    # Assign the nearest free spare of each gate's type, gates with the fewest spares near first
    assignment = []
    for gate in sorted(gates, key=lambda gate: min((distance(locations[name], gate["at"]) for name in free[gate["label"]]),
                                                   default=0), reverse=True):
        if not free[gate["label"]]:
            sys.exit(f"spares: no free {gate['label']} left for {gate['source']}")
        best = min(free[gate["label"]], key=lambda name: distance(locations[name], gate["at"]))
        free[gate["label"]].remove(best)
        gate["spare"] = best
        gate["distance_um"] = distance(locations[best], gate["at"]) / 1000.0
        assignment.append(gate)
    # Move gates between free spares of their type while that shortens the wires they drive and
    # read, each net taken as the box round its pins: the nearest spare to the middle of a gate's
    # cells spreads a chain of gates along its path, where one tight group drives one long wire.
    cut_pins = {(edit[1], edit[2]) for edit in other if edit[0] in ("eco_disconnect", "eco_reconnect")}

    def fixed_spots(net):
        spots = [locations[instance] for instance, pin in nets.get(net, [])
                 if instance in locations and (instance, pin) not in cut_pins]
        return spots if len(spots) <= 40 else []

    gates_on = defaultdict(list)
    for gate in assignment:
        for net in gate["pins"].values():
            gates_on[net].append(gate)
    fixed = {net: fixed_spots(net) for net in gates_on}

    def net_length(net, moved=None, spot=None):
        points = list(fixed[net])
        for other in gates_on[net]:
            points.append(spot if other is moved else locations[other["spare"]])
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    # Wire added to a routed net loads paths of the base that met timing without it, so it counts
    # ROUTED_WEIGHT times, unless taps are buffered below.
    def gate_length(gate, spot=None):
        return sum(net_length(net, gate, spot or locations[gate["spare"]]) * (arguments.routed_weight if fixed[net] else 1)
                   for net in set(gate["pins"].values()))

    before = sum(net_length(net) for net in gates_on)
    for sweep in range(6):
        moved_any = False
        for gate in assignment:
            current = gate_length(gate)
            best, best_length = None, current
            for name in free[gate["label"]]:
                length = gate_length(gate, locations[name])
                if length < best_length:
                    best, best_length = name, length
            if best is not None:
                free[gate["label"]].remove(best)
                free[gate["label"]].append(gate["spare"])
                gate["spare"] = best
                moved_any = True
        if not moved_any:
            break
    after = sum(net_length(net) for net in gates_on)

    # A long net that a spare gate drives gets the spare buffer nearest that gate, since a gate of
    # size one loses about 1.15 ps for every micron it drives.
    buffered = 0
    if "buf" in library:
        for gate in list(assignment):
            spec = library[gate["label"]]
            net = gate["pins"][spec["output"]]
            if net_length(net) <= arguments.buffer_beyond * 1000 or not free["buf"]:
                continue
            spot = locations[gate["spare"]]
            spare = min(free["buf"], key=lambda name: distance(locations[name], spot))
            free["buf"].remove(spare)
            near = f"{net}_near"
            gate["pins"][spec["output"]] = near
            buffer = {"label": "buf", "master": library["buf"]["master"], "source": gate["source"],
                      "pins": {library["buf"]["inputs"][0]: near, library["buf"]["output"]: net},
                      "spare": spare, "at": spot}
            assignment.append(buffer)
            gates_on[net] = [buffer if other is gate else other for other in gates_on[net]]
            gates_on[near] = [gate, buffer]
            fixed[near] = []
            buffered += 1
    print(f"spares: {buffered} nets longer than {arguments.buffer_beyond:g} um driven through a spare buffer")

    # A routed net that a spare reads far from the net's own pins gets a spare buffer beside those
    # pins, so that the base's paths on it see one input and a short wire.
    tapped = 0
    if "buf" in library and arguments.tap_beyond > 0:
        for net in list(gates_on):
            if not fixed[net] or not free["buf"]:
                continue
            xs = [x for x, y in fixed[net]]
            ys = [y for x, y in fixed[net]]
            readers = [gate for gate in gates_on[net] if gate["pins"].get(library[gate["label"]]["output"]) != net]
            far = [gate for gate in readers
                   if max(min(xs) - locations[gate["spare"]][0], locations[gate["spare"]][0] - max(xs), 0)
                   + max(min(ys) - locations[gate["spare"]][1], locations[gate["spare"]][1] - max(ys), 0)
                   > arguments.tap_beyond * 1000]
            if not far:
                continue
            centre = (sum(xs) // len(xs), sum(ys) // len(ys))
            spare = min(free["buf"], key=lambda name: distance(locations[name], centre))
            free["buf"].remove(spare)
            tap = f"{net}_tap"
            buffer = {"label": "buf", "master": library["buf"]["master"], "source": far[0]["source"],
                      "pins": {library["buf"]["inputs"][0]: net, library["buf"]["output"]: tap},
                      "spare": spare, "at": centre}
            for gate in far:
                gate["pins"] = {pin: (tap if value == net else value) for pin, value in gate["pins"].items()}
            assignment.append(buffer)
            tapped += 1
    print(f"spares: {tapped} routed nets read through a spare buffer beside their own pins")
    for gate in assignment:
        gate["distance_um"] = distance(locations[gate["spare"]], gate["at"]) / 1000.0
    print(f"spares: the patch's nets span {before / 1000.0:.0f} um round their pins with the nearest spares, "
          f"{after / 1000.0:.0f} um after {sweep + 1} sweeps")
    assignment.sort(key=lambda gate: gate["spare"])

    # Edit script: new nets, cuts and joins
    new_nets = {edit[1] for edit in other if edit[0] == "eco_net"}
    for gate in assignment:
        for net in gate["pins"].values():
            if re.match(re.escape(gate["source"]) + r"_m[0-9]+$", net) or net.endswith(("_near", "_tap")):
                new_nets.add(net)
    left_in_place = [edit[1] for edit in other if edit[0] == "eco_remove"]
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_spares.py from the patch generator's edits and the routed base\n")
        for net in sorted(new_nets):
            handle.write(f"eco_net {{{net}}}\n")
        for edit in other:
            if edit[0] == "eco_disconnect":
                handle.write(f"eco_disconnect {{{edit[1]}}} {edit[2]}\n")
            elif edit[0] == "eco_reconnect":
                handle.write(f"eco_reconnect {{{edit[1]}}} {edit[2]} {{{edit[3]}}}\n")
            elif edit[0] not in ("eco_net", "eco_remove"):
                sys.exit(f"spares: no metal form for {edit[0]}")
        for gate in assignment:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in gate["pins"].items())
            handle.write(f"eco_spare {{{gate['spare']}}} {{{pins}}}\n")
    report = {
        "gates": [{"spare": gate["spare"], "type": gate["label"], "for": gate["source"], "pins": gate["pins"],
                   "distance_um": gate["distance_um"]} for gate in assignment],
        "left_in_place": left_in_place,
        "spares_taken": {label: sum(1 for gate in assignment if gate["label"] == label) for label in sorted(library)},
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    worst = max((gate["distance_um"] for gate in assignment), default=0.0)
    print(f"spares: {len(assignment)} spare gates for {len({gate['source'] for gate in assignment})} patch cells, "
          f"the farthest {worst:.1f} um from its logic; {len(left_in_place)} cells left in place with no load")
    print(f"spares: wrote {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    main()
