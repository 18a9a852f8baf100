#!/usr/bin/env python3
"""Threshold flavour share of placed standard cells"""

import argparse
import glob
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEFT_OUT = {"SPACER", "WELLTAP", "ANTENNACELL"}


def read_classes(patterns):
    classes = {}
    for path in sorted(set(path for pattern in patterns for path in glob.glob(pattern))):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = [word for word in words[1:] if word != ";"]
                master = None
    return classes


def read_components(path):
    design = None
    components = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components.append(words[2])
    return design, components


def count_level(path, classes):
    design, masters = read_components(path)
    counts = {"cells": 0, "left_out": 0, "RVT": 0, "LVT": 0, "SLVT": 0, "other": 0, "blocks": {}, "macros": 0}
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
            continue
        if kind[0] != "CORE":
            counts["macros"] += 1
            continue
        if len(kind) > 1 and kind[1] in LEFT_OUT:
            counts["left_out"] += 1
            continue
        counts["cells"] += 1
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        counts[FLAVOURS.get(flavour.group(1), "other") if flavour else "other"] += 1
        if not flavour:
            unknown.add(master)
    return design, counts, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF files (glob)")
    parser.add_argument("--layout", action="append", required=True, help="DEF of a level, hardened blocks first")
    parser.add_argument("--max-share", type=float, default=25.0, help="most SLVT cells, percent")
    arguments = parser.parse_args()

    # Read the masters' classes and each level's components
    classes = read_classes(arguments.lef)
    levels = {}
    for path in arguments.layout:
        print(f"slvt: reading {path}")
        design, counts, unknown = count_level(path, classes)
        if unknown:
            print(f"slvt: {design}: no flavour in {', '.join(sorted(unknown))}")
        levels[design] = (path, counts)

    # Add up the hardened blocks for the flat figures
    def flat(design):
        counts = dict(levels[design][1])
        for block, number in counts["blocks"].items():
            if block not in levels:
                sys.exit(f"slvt: FAIL {design} holds {number} of {block}, whose layout was not given")
            inner = flat(block)
            for key in ("cells", "left_out", "RVT", "LVT", "SLVT", "other"):
                counts[key] += number * inner[key]
        return counts

    rows = [(design, levels[design][1]) for design in levels]
    top = list(levels)[-1]
    if levels[top][1]["blocks"]:
        blocks = " + ".join(f"{number} x {block}" for block, number in levels[top][1]["blocks"].items())
        rows.append((f"flat ({top} + {blocks})", flat(top)))

    # Report each level
    failures = 0
    print(f"{'level':<32}  {'cells':>7}  {'RVT':>7}  {'LVT':>7}  {'SLVT':>6}  {'SLVT %':>6}  {'fill, tap':>9}  result")
    for name, counts in rows:
        share = 100.0 * counts["SLVT"] / max(1, counts["cells"])
        result = "pass" if share <= arguments.max_share else "fail"
        failures += result == "fail"
        print(f"{name:<32}  {counts['cells']:>7}  {counts['RVT']:>7}  {counts['LVT']:>7}  {counts['SLVT']:>6}  "
              f"{share:>6.2f}  {counts['left_out']:>9}  {result}")
    for name, (path, _) in levels.items():
        print(f"slvt: {name} from {path}")
    if failures:
        print(f"slvt: FAIL {failures} of {len(rows)} counts over {arguments.max_share:g}% SLVT")
        sys.exit(1)
    print(f"slvt: PASS every level at or under {arguments.max_share:g}% SLVT")


if __name__ == "__main__":
    main()
