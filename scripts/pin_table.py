#!/usr/bin/env python3
# Pin order of a routed layout

import argparse
import csv
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402

BIT = re.compile(r"^(.*)\[([0-9]+)\]$")


def read_pins(path):
    """Signal pins of a DEF as {name: (direction, layer, x, y)} in um, and the die area."""
    pins = {}
    die = None
    units = 1000.0
    record = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "-" and die is not None:
                record = {"name": words[1].replace("\\", ""), "rects": []}
                if "DIRECTION" in words:
                    record["direction"] = words[words.index("DIRECTION") + 1].lower()
                record["use"] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            elif record and words[:2] == ["+", "LAYER"]:
                numbers = [float(word) for word in words[3:] if re.fullmatch(r"-?[0-9.]+", word)]
                record["rects"].append((words[2], numbers[:4]))
            elif record and words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                if record["use"] == "SIGNAL":
                    x, y = float(words[3]), float(words[4])
                    if words[6] != "N":
                        sys.exit(f"pin_table: {record['name']} is turned ({words[6]}), which this table does not handle")
                    layer, (x0, y0, x1, y1) = record["rects"][0]
                    pins[record["name"]] = (record.get("direction", ""), layer,
                                            (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
                record = None
            elif words[:2] == ["END", "PINS"]:
                break
    if die is None or not pins:
        sys.exit(f"pin_table: no die area or no signal pins in {path}")
    return pins, die


def side_of(x, y, die):
    gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(gaps, key=gaps.get)


def top_grouping():
    """{pin: (byte lane, beat)} in the controller's grouping, and the south order it gives."""
    grouping = {}
    order = []
    for group, _, pins in pin_order.south_groups():
        for pin in pins:
            bus, bit = BIT.match(pin).groups() if BIT.match(pin) else (pin, "0")
            if group.startswith("byte lane"):
                grouping[pin] = (group.split()[-1], str(int(bit) // 8 // pin_order.BYTE_LANES))
            elif group == "tag":
                grouping[pin] = ("sideband", str(int(bit) // 8))
            else:
                grouping[pin] = ("control", "")
            order.append(pin)
    return grouping, order


def lane_order(pins, order_file):
    """The lane's south order from the groups of its pin order script, lowest bit first."""
    text = Path(order_file).read_text()
    groups = re.search(r"set lane_pin_groups \{([^}]*)\}", text)
    if not groups:
        sys.exit(f"pin_table: no lane_pin_groups in {order_file}")
    order = []
    for group in groups.group(1).split():
        members = [(int(BIT.match(pin).group(2)) if BIT.match(pin) else 0, pin) for pin in pins
                   if (BIT.match(pin).group(1) if BIT.match(pin) else pin) == group]
        order += [pin for _, pin in sorted(members)]
    return order


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a routed layout as CSV, from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=("top", "lane"), required=True)
    parser.add_argument("--side", default="south")
    parser.add_argument("--lane-order", default="flow/lane/pin_order.tcl", help="the lane's pin order script")
    parser.add_argument("--out", action="append", required=True, help="CSV file; may be given more than once")
    args = parser.parse_args()

    pins, die = read_pins(args.def_file)
    edge = [(name, pin) for name, pin in pins.items() if side_of(pin[2], pin[3], die) == args.side]
    along = 2 if args.side in ("south", "north") else 3
    edge.sort(key=lambda item: item[1][along])
    print(f"pin table: {len(pins)} signal pins in {args.def_file}, {len(edge)} on the {args.side} edge")

    if args.level == "top":
        grouping, expected = top_grouping()
        header = ["pin", "side", "position_um", "layer", "direction", "byte_lane", "beat"]
        extra = {}
        for name, _ in edge:
            if name not in grouping:
                sys.exit(f"pin_table: {name} lies on the {args.side} edge but has no byte lane")
            extra[name] = list(grouping[name])
    else:
        expected = lane_order([name for name, _ in edge], args.lane_order)
        header = ["pin", "side", "position_um", "layer", "direction", "port", "bit"]
        extra = {name: list(BIT.match(name).groups()) if BIT.match(name) else [name, ""] for name, _ in edge}

    # Refuse a routed order that differs from the intended one, naming the first pin out of place.
    routed = [name for name, _ in edge]
    if routed != expected:
        missing = sorted(set(expected) - set(routed))
        if missing:
            sys.exit(f"pin_table: {len(missing)} pins of the order are not on the {args.side} edge, first {missing[0]}")
        first = next(index for index, (a, b) in enumerate(zip(routed, expected)) if a != b)
        sys.exit(f"pin_table: routed pin {first} is {routed[first]}, the order has {expected[first]}")
    print(f"pin table: the routed {args.side} edge follows the intended order, {len(routed)} pins")

    body = io.StringIO()
    writer = csv.writer(body, lineterminator="\n")
    writer.writerow(header)
    for name, (direction, layer, x, y) in edge:
        writer.writerow([name, args.side, f"{(x, y)[along - 2]:.3f}", layer, direction] + extra[name])
    comment = (f"# Generated by scripts/pin_table.py from {Path(args.def_file).name} of the routed {args.level}"
               " by make handoff. Do not edit.\n")
    for out in args.out:
        Path(out).write_text(comment + body.getvalue())
        print(f"pin table: wrote {out}")


if __name__ == "__main__":
    main()
