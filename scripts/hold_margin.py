#!/usr/bin/env python3
"""Hold repair margin against sign-off"""

import argparse
import csv
import fnmatch
import math
import re
import sys

# Lane pins that carry a budget in the layout (flow/top/lane_budgets.sdc), and sign-off times
# against the lane's view instead
BUDGET_INPUTS = ["u_lane*/job_*", "u_lane*/hash_*", "u_lane*/cfg_*", "u_lane*/rst_n"]
BUDGET_OUTPUTS = ["u_lane*/pad_*", "u_lane*/part_*"]

CLASSES = [
    ("data", "register D"),
    ("scan", "register SI"),
    ("sram", "SRAM pin"),
    ("lane", "lane pin, no budget"),
    ("port", "output port"),
    ("gate", "clock-gate enable"),
    ("other", "other"),
]
LANE_CLASSES = [
    ("lane_input", "lane input pin"),
    ("lane_capture", "lane output capture"),
]
PERCENTILES = [1, 5, 50, 95, 99]
BANDS = [8, 12, 16, 20, 30, 50, 100]
SPREAD_HEADER = ["endpoints", "count", "mean"] + [f"p{share}" for share in PERCENTILES] + ["min"]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_endpoints(path):
    corners = {}
    with open(path, newline="") as lines:
        for row in csv.DictReader(lines, delimiter="\t"):
            row["slack"] = float(row["slack_ps"])
            corners.setdefault(row["corner"], {})[row["endpoint"]] = row
    counts = ", ".join(f"{corner} {len(ends):,}" for corner, ends in corners.items())
    print(f"hold margin: {path}, endpoints at {counts}")
    return corners


# Read the hold slack of every endpoint from sign-off's own table of a corner, in ps.
def read_signoff(entry):
    corner, path = entry.split("=", 1)
    ends = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"]:
                if len(fields) < 7:
                    sys.exit(f"hold margin: FAIL unparsed slack line in {path}: {line.strip()}")
                ends[fields[5]] = {"slack": 1000 * float(fields[4]), "startpoint": fields[6]}
    if not ends:
        sys.exit(f"hold margin: FAIL no hold slack in {path}")
    print(f"hold margin: {path}, endpoints at {corner} {len(ends):,}")
    return {corner: ends}


# Return the worst slack of a sign-off hold report, which is written in ns, in ps.
def report_worst(path):
    with open(path) as report:
        for line in report:
            found = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if found:
                return 1000 * float(found.group(1))
    sys.exit(f"hold margin: FAIL no slack in {path}")


def percentile(values, share):
    ordered = sorted(values)
    place = (len(ordered) - 1) * share / 100
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


# Pair each sign-off endpoint with the layout's, and sort it into its class.
def pair(signoff, layout):
    pairs = []
    missing = [name for name in signoff if name not in layout]
    for name, end in signoff.items():
        if name not in layout:
            continue
        other = layout[name]
        starts = [end["startpoint"], other["startpoint"]]
        if matches(name, BUDGET_INPUTS):
            kind = "lane_input"
        elif any(matches(start, BUDGET_OUTPUTS) for start in starts):
            kind = "lane_capture"
        else:
            kind = other["class"]
        pairs.append({
            "name": name,
            "class": kind,
            "repaired": other["repaired"] == "1",
            "layout": other["slack"],
            "signoff": end["slack"],
            "difference": end["slack"] - other["slack"],
        })
    extra = [name for name in layout if name not in signoff]
    return pairs, missing, extra


def fixed(value):
    return f"{value:+.1f}"


def count(number):
    return f"{number:,}"


def spread(pairs):
    values = [entry["difference"] for entry in pairs]
    if not values:
        return ["0"] + [""] * (len(PERCENTILES) + 2)
    return [count(len(values)), fixed(sum(values) / len(values))] + \
        [fixed(percentile(values, share)) for share in PERCENTILES] + [fixed(min(values))]


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def heading(text):
    return [text, "-" * len(text), ""]


def class_lines(pairs):
    rows = []
    for key, label in CLASSES + LANE_CLASSES:
        chosen = [entry for entry in pairs if entry["class"] == key]
        if not chosen:
            continue
        rows.append([label] + spread(chosen))
        rows.append([f"{label}, repaired"] + spread([entry for entry in chosen if entry["repaired"]]))
    return simple_table(SPREAD_HEADER, rows)


def main_part(pairs):
    return [entry for entry in pairs if entry["class"] not in dict(LANE_CLASSES)]


def summary_lines(paired, near):
    rows = []
    for (stage, corner), pairs in paired.items():
        main = main_part(pairs)
        lane = [entry for entry in pairs if entry["class"] in dict(LANE_CLASSES)]
        groups = [
            ("all", main),
            ("repaired", [entry for entry in main if entry["repaired"]]),
            (f"layout under {near:g} ps", [entry for entry in main if entry["layout"] < near]),
            ("lane ports", lane),
            ("lane ports, repaired", [entry for entry in lane if entry["repaired"]]),
        ]
        for label, chosen in groups:
            rows.append([stage, corner, label] + spread(chosen))
    header = ["stage", "corner"] + SPREAD_HEADER
    return simple_table(header, rows)


def band_lines(paired, corner):
    stages = [stage for stage, other in paired if other == corner]
    header = ["layout slack (ps)"]
    for stage in stages:
        header += [f"{stage} count", f"{stage} p1", f"{stage} min"]
    edges = [-math.inf] + BANDS + [math.inf]
    rows = []
    for low, high in zip(edges, edges[1:]):
        label = f"under {high:g}" if low == -math.inf else (f"{low:g} and over" if high == math.inf else f"{low:g} to {high:g}")
        row = [label]
        for stage in stages:
            chosen = [entry["difference"] for entry in main_part(paired[(stage, corner)]) if low <= entry["layout"] < high]
            row += [count(len(chosen)), fixed(percentile(chosen, 1)), fixed(min(chosen))] if chosen else ["0", "", ""]
        rows.append(row)
    return simple_table(header, rows)


# Return the margin that an endpoint left at exactly that layout slack needs to pass sign-off.
def needed(differences, share=None):
    worst = min(differences) if share is None else percentile(differences, share)
    return f"{max(0.0, -worst):.1f}"


def margin_lines(paired, near):
    rows = []
    for (stage, corner), pairs in paired.items():
        main = main_part(pairs)
        for label, chosen in [
            ("all", main),
            (f"layout under {near:g} ps", [entry for entry in main if entry["layout"] < near]),
            (f"repaired, under {near:g} ps", [entry for entry in main if entry["repaired"] and entry["layout"] < near]),
            ("repaired", [entry for entry in main if entry["repaired"]]),
        ]:
            if not chosen:
                continue
            differences = [entry["difference"] for entry in chosen]
            failing = sum(entry["signoff"] < 0 for entry in chosen)
            margins = ["", ""] if label == "all" else [needed(differences), needed(differences, 1)]
            rows.append([stage, corner, label, count(len(chosen)), fixed(min(entry["layout"] for entry in chosen)),
                fixed(min(entry["signoff"] for entry in chosen)), count(failing), fixed(min(differences))] + margins)
    header = ["stage", "corner", "endpoints", "count", "lowest layout", "lowest sign-off", "failing",
        "worst difference", "margin, every", "margin, 99 %"]
    return simple_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", required=True, metavar="CORNER=FILE",
        help="sign-off's own table of a corner (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--report", action="append", default=[], metavar="CORNER=FILE",
        help="sign-off hold report that the corner's worst slack must equal")
    parser.add_argument("--layout", action="append", required=True, metavar="STAGE=FILE",
        help="endpoint table of a layout stage")
    parser.add_argument("--near", type=float, default=20.0, help="layout slack that counts as near the margin, ps")
    parser.add_argument("--out", required=True, help="tables in reStructuredText")
    args = parser.parse_args()

    signoff = {}
    for entry in args.signoff:
        signoff.update(read_signoff(entry))

    # Check the sign-off tables against sign-off's own reports.
    failed = False
    for entry in args.report:
        corner, path = entry.split("=", 1)
        ours = min(end["slack"] for end in signoff[corner].values())
        theirs = report_worst(path)
        verdict = "agrees" if abs(ours - theirs) <= 0.1 else "FAIL differs"
        failed |= verdict != "agrees"
        print(f"check: {corner} worst hold {ours:.3f} ps, {path} {theirs:.1f} ps, {verdict}")

    paired = {}
    for entry in args.layout:
        stage, path = entry.split("=", 1)
        for corner, ends in read_endpoints(path).items():
            if corner not in signoff:
                continue
            pairs, missing, extra = pair(signoff[corner], ends)
            print(f"hold margin: {stage} {corner}, {len(pairs):,} endpoints paired, {len(missing):,} of sign-off's "
                f"missing, {len(extra):,} of the layout's alone")
            if missing:
                print(f"check: FAIL {stage} {corner} lacks sign-off endpoints such as {missing[:3]}")
                failed = True
            paired[(stage, corner)] = pairs

    lines = heading("Sign-off less layout hold slack, ps")
    lines += summary_lines(paired, args.near)
    for (stage, corner), pairs in paired.items():
        lines += heading(f"By endpoint class, {stage} at {corner.upper()}")
        lines += class_lines(pairs)
    for corner in sorted({corner for _, corner in paired}):
        lines += heading(f"By layout slack at {corner.upper()}")
        lines += band_lines(paired, corner)
    lines += heading("Margin")
    lines += margin_lines(paired, args.near)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"hold margin: wrote {args.out}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
