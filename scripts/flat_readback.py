#!/usr/bin/env python3
# Flat table against the budget read-back

import argparse
import csv
import re
import sys
from pathlib import Path

READBACK = re.compile(r"^readback: (u_lane\d+) (.+) \((input|output)\) at (\w+) in (\w+), setup WNS (-?[0-9.]+) ps .*"
                      r"hold WNS (-?[0-9.]+) ps", re.MULTILINE)


def flat_groups(listing):
    groups = {}
    lines = (line for line in listing.open() if not line.startswith("#"))
    for row in csv.DictReader(lines):
        if not row["margin_ps"] or not row["early_margin_ps"]:
            continue
        key = (row["mode"], row["corner"], row["instance"], row["direction"], row["group"])
        margin, early = float(row["margin_ps"]), float(row["early_margin_ps"])
        if key in groups:
            margin, early = min(margin, groups[key][0]), min(early, groups[key][1])
        groups[key] = (margin, early)
    return groups


def readback_groups(folder):
    groups = {}
    for log in sorted(folder.glob("budgets_*.log")):
        for lane, patterns, direction, corner, mode, setup, hold in READBACK.findall(log.read_text()):
            groups[(mode, corner, lane, direction, patterns)] = (float(setup), float(hold))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Print the flat table's margins beside the budget read-back's slacks, "
                                     "group by group, and fail where they differ by more than the tolerance.")
    parser.add_argument("--listing", type=Path, default=Path("runs/lane_port_slack.csv"))
    parser.add_argument("--readback", type=Path, default=Path("build/handoff_check/readback"))
    parser.add_argument("--groups", default="scan", help="groups whose name starts with this, or '' for every group")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    flat = flat_groups(args.listing)
    readback = readback_groups(args.readback)
    if not flat or not readback:
        sys.exit(f"flat-readback: FAIL no figures in {args.listing} or {args.readback}")

    # Pair each flat group with the read-back group of the same direction whose patterns it contains.
    # In shift the lane names one group for scan_in* and scan_out*, the budget files one for each.
    rows = []
    misses = []
    for (mode, corner, lane, direction, group), (margin, early) in sorted(flat.items()):
        if not group.startswith(args.groups):
            continue
        names = group.rsplit(" (", 1)[0].split(", ")
        found = [key for key in readback if key[:4] == (mode, corner, lane, direction)
                 and key[4] in names + [", ".join(names)]]
        if len(found) != 1:
            misses.append(f"{mode} {corner} {lane} {group}: {len(found)} read-back groups")
            continue
        setup, hold = readback[found[0]]
        rows.append((mode, corner, lane, group, margin, setup, setup - margin, early, hold, hold - early))

    print(f"{'mode':5}  {'corner':6}  {'instance':8}  {'group':28}  {'margin':>7}  {'setup':>7}  {'diff':>6}  "
          f"{'early':>7}  {'hold':>7}  {'diff':>6}")
    for mode, corner, lane, group, margin, setup, setup_diff, early, hold, hold_diff in rows:
        print(f"{mode:5}  {corner:6}  {lane:8}  {group:28}  {margin:7.1f}  {setup:7.1f}  {setup_diff:6.1f}  "
              f"{early:7.1f}  {hold:7.1f}  {hold_diff:6.1f}")

    # Judge each side where the table judges it, setup at SS and hold at FF
    for mode, corner, lane, group, margin, setup, setup_diff, early, hold, hold_diff in rows:
        difference = setup_diff if corner == "ss" else hold_diff
        if abs(difference) > args.tolerance:
            misses.append(f"{mode} {corner} {lane} {group}: the read-back differs by {difference:.1f} ps")
    for miss in misses:
        print(f"flat-readback: FAIL {miss}")
    if misses or not rows:
        sys.exit(1)
    worst = max(abs(row[6] if row[1] == "ss" else row[9]) for row in rows)
    print(f"flat-readback: PASS {len(rows)} rows agree within {args.tolerance:.1f} ps, at most {worst:.1f} ps")


if __name__ == "__main__":
    main()
