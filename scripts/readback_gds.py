#!/usr/bin/env python3
# GDS read-back in a dummy parent

import argparse
import collections
import sys
from pathlib import Path

import klayout.db as db


def read_lef(path, macro):
    """SIZE, ORIGIN and pin rectangles of one macro, in um."""
    size = origin = None
    pins = collections.defaultdict(list)
    inside = ended = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            ended = True
            break
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["ORIGIN"]:
            origin = (float(words[1]), float(words[2]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["RECT"]:
            pins[pin].append(db.DBox(*[float(word) for word in words[1:5]]))
    if size is None or not ended:
        sys.exit(f"readback: FAIL {path} has no complete macro {macro} with a SIZE")
    return size, origin or (0.0, 0.0), pins


def main():
    parser = argparse.ArgumentParser(description="Merge a block's GDS into a dummy parent and compare it with its abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--block", action="append", default=[], help="a hardened block expected in the tree, NAME:COUNT")
    parser.add_argument("--dbu", type=float, default=0.00025, help="the parent's database unit, um")
    parser.add_argument("--margin", type=float, default=20.0, help="parent die margin round the block, um")
    parser.add_argument("--out", required=True, help="merged parent GDS")
    args = parser.parse_args()

    size, origin, lef_pins = read_lef(args.lef, args.design)
    print(f"readback: abstract {args.design}, {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins")

    # Make the parent, read the block into it as the top's own stream does, and place one instance.
    parent = db.Layout()
    parent.dbu = args.dbu
    top = parent.create_cell(f"{args.design}_parent")
    die = db.DBox(0, 0, size[0] + 2 * args.margin, size[1] + 2 * args.margin)
    top.shapes(parent.layer(235, 0)).insert(die)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    block_layout = db.Layout()
    block_layout.read(args.gds)
    if abs(block_layout.dbu - args.dbu) > 1e-12:
        sys.exit(f"readback: FAIL {args.gds} has a database unit of {block_layout.dbu} um, the parent {args.dbu} um")
    parent.read(args.gds, options)
    block = parent.cell(args.design)
    if block is None:
        sys.exit(f"readback: FAIL {args.gds} has no cell {args.design}")
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(args.margin - origin[0], args.margin - origin[1])))
    parent.write(args.out)
    print(f"readback: wrote {args.out}")

    # Read the merged file afresh and look at what a parent would see.
    merged = db.Layout()
    merged.read(args.out)
    tops = [cell.name for cell in merged.top_cells()]
    block = merged.cell(args.design)
    print(f"readback: top cells {' '.join(tops)}, {merged.cells()} cells in all")
    failures = []
    if tops != [f"{args.design}_parent"]:
        failures.append(f"the merged file has top cells {tops}")
    if block is None:
        sys.exit("readback: FAIL the merged file lost the block")

    placed = [instance for instance in merged.top_cell().each_inst() if instance.cell.name == args.design]
    placed_box = placed[0].dbbox() if placed else db.DBox()
    print(f"readback: {len(placed)} instance of {args.design}, outline {placed_box}")

    # Compare the outline with the abstract, to within one database unit.
    box = block.dbbox()
    expected = db.DBox(origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
    tolerance = merged.dbu
    print(f"readback: GDS outline {box}, abstract {expected}")
    if any(abs(a - b) > tolerance for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                   (expected.left, expected.bottom, expected.right, expected.top))):
        failures.append(f"the GDS outline {box} differs from the abstract's {expected}")
    if len(placed) != 1:
        failures.append(f"{len(placed)} instances of {args.design} in the parent")

    # Count the tree below the block: direct instances by kind and the cells under them.
    direct = collections.Counter(instance.cell.name for instance in block.each_inst())
    standard = sum(count for name, count in direct.items() if "_ASAP7_" in name)
    vias = sum(count for name, count in direct.items() if name.startswith("VIA"))
    others = {name: count for name, count in direct.items() if "_ASAP7_" not in name and not name.startswith("VIA")}
    below = block.called_cells()
    empty = sorted(merged.cell(index).name for index in below if merged.cell(index).is_empty())
    print(f"readback: {len(below)} cells below {args.design}: {standard} standard cell instances, {vias} via instances")
    for name, count in sorted(others.items()):
        print(f"readback: {count} x {name}")
    print(f"readback: empty cells: {' '.join(empty) or 'none'}")
    for entry in args.block:
        name, count = entry.split(":")
        if others.get(name, 0) != int(count):
            failures.append(f"{others.get(name, 0)} instances of {name}, {count} expected")
        elif merged.cell(name).is_empty():
            failures.append(f"{name} is empty")

    # Every pin of the abstract must have a label of its name inside one of its shapes.
    labels = collections.defaultdict(list)
    for index in merged.layer_indexes():
        for shape in block.shapes(index).each(db.Shapes.STexts):
            labels[shape.text_string].append(shape.dtext.position())
    unlabelled = [pin for pin, rects in lef_pins.items()
                  if not any(rect.enlarged(tolerance, tolerance).contains(point) for point in labels.get(pin, []) for rect in rects)]
    print(f"readback: {len(lef_pins) - len(unlabelled)} of {len(lef_pins)} abstract pins have a label on their shape")
    if unlabelled:
        failures.append(f"{len(unlabelled)} pins have no label on their shape, first {unlabelled[0]}")

    for failure in failures:
        print(f"readback: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"readback: PASS GDS of {args.design}")


if __name__ == "__main__":
    main()
