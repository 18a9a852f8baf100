#!/usr/bin/env python3
"""Clock spread, tree cells and clock power of the top"""

import argparse
import csv
import json
import sys

GROUPS = [
    ("tree_buffer", "tree buffers"),
    ("tree_inverter", "tree inverters"),
    ("clock_gate", "clock gates"),
    ("sram_buffer", "SRAM clock buffers"),
    ("lane_buffer", "lane clock buffers"),
    ("other", "other cells on clock nets"),
    ("register", "registers (sinks)"),
    ("sram", "SRAMs (sinks)"),
    ("lane", "lanes (sinks)"),
    ("net", "clock nets"),
]


def layout(rows):
    """Return a simple reStructuredText table of rows, the first being the heading."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule]) + "\n"


def read_arrivals(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    if not rows:
        raise SystemExit(f"figures: {path} holds no pins")
    return rows[0]["stage"], rows[0]["corner"], rows


def spread_row(label, pins):
    """pins: [(name, arrival)]"""
    earliest = min(pins, key=lambda pin: pin[1])
    latest = max(pins, key=lambda pin: pin[1])
    mean = sum(arrival for _, arrival in pins) / len(pins)
    return (label, f"{len(pins):,}", f"{earliest[1]:.1f}", f"{latest[1]:.1f}", f"{latest[1] - earliest[1]:.1f}",
            f"{mean:.1f}", latest[0].rsplit("/", 1)[0], earliest[0].rsplit("/", 1)[0])


def arrival_section(path, insertion):
    stage, corner, rows = read_arrivals(path)
    by_kind = {}
    for row in rows:
        by_kind.setdefault(row["kind"], []).append((row["pin"], float(row["arrival_ps"])))
    for kind in ("register", "sram", "lane"):
        if kind not in by_kind:
            raise SystemExit(f"figures: {path} has no {kind} pins")

    # A lane pin stands for the lane's registers, which its own tree reaches on average after the
    # lane's mean insertion.
    lanes = [(pin, arrival + insertion) for pin, arrival in by_kind["lane"]]
    registers = by_kind["register"]
    mean = sum(arrival for _, arrival in registers) / len(registers)
    table = [("pins", "count", "earliest", "latest", "spread", "mean", "latest pin", "earliest pin"),
             spread_row("top registers", registers),
             spread_row("SRAM clock pins", by_kind["sram"]),
             spread_row("lane clock pins", by_kind["lane"]),
             spread_row("lane pins with insertion", lanes),
             spread_row("registers and SRAMs", registers + by_kind["sram"]),
             spread_row("all, lanes with insertion", registers + by_kind["sram"] + lanes)]
    offsets = [("pins", "from the registers' mean")]
    for label, pins in (("SRAM clock pins", by_kind["sram"]), ("lane pins with insertion", lanes)):
        low = min(arrival for _, arrival in pins) - mean
        high = max(arrival for _, arrival in pins) - mean
        offsets.append((label, f"{low:+.1f} to {high:+.1f}"))
    text = (f"Clock arrival at {corner.upper()} on {stage}, midway between early and late, in ps. Lane pins "
            f"count with the lane's\nmean register insertion of {insertion:.1f} ps added.\n\n"
            + layout(table) + "\n" + layout(offsets))
    return text


def cells_section(paths):
    counts = {}
    stages = []
    for path in paths:
        with open(path, newline="") as source:
            for row in csv.DictReader(source):
                if row["stage"] not in stages:
                    stages.append(row["stage"])
                key = (row["stage"], row["group"])
                counts[key] = counts.get(key, 0) + int(row["count"])
    table = [("clock network",) + tuple(stages)]
    for group, label in GROUPS:
        table.append((label,) + tuple(f"{counts.get((stage, group), 0):,}" for stage in stages))
    return "Cells on the clock network, walked from the clk port\n\n" + layout(table)


def signoff_section(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise SystemExit(f"figures: sign-off's report cannot be read: {error}")
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    table = [("sign-off figure", "value")]
    for key, label, scale in (("clock_latency_ns", "mean clock arrival at SS (ps)", 1000.0),
                              ("clock_skew_ns", "clock skew (ps)", 1000.0),
                              ("port_skew_ns", "port skew, worst item (ps)", 1000.0),
                              ("clock_slew_ps", "clock slew (ps)", 1.0),
                              ("clock_power_mw", "clock power (mW)", 1.0),
                              ("power_mw", "total power (mW)", 1.0)):
        value = figures.get(key)
        table.append((label, "not reported" if value is None else f"{value * scale:.2f}"))
    items = [("sign-off item", "text")]
    for check, prefixes in (("clocks", ("tree/func", "port_skew/")), ("power", ("total",))):
        for item in checks.get(check, {}).get("items", []):
            if item["name"].startswith(prefixes):
                items.append((f"{check} {item['name']}", item["text"]))
    return (f"Sign-off's report ({path}), verdict {report.get('verdict', 'unknown')}\n\n"
            + layout(table) + "\n" + layout(items))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrival", required=True, help="arrival CSV of the routed top")
    parser.add_argument("--lane-insertion", type=float, required=True,
                        help="the lane's mean clock insertion at the same corner, ps")
    parser.add_argument("--cells", nargs="+", required=True, help="clock cell CSVs of the stages")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.lane_insertion <= 0:
        raise SystemExit("figures: no lane insertion; the lane's slow-corner view report is missing")

    # Gather each part, then write them in one file.
    print(f"figures: arrival from {arguments.arrival}")
    parts = [arrival_section(arguments.arrival, arguments.lane_insertion)]
    print(f"figures: cells from {' '.join(arguments.cells)}")
    parts.append(cells_section(arguments.cells))
    print(f"figures: sign-off from {arguments.signoff}")
    parts.append(signoff_section(arguments.signoff))
    text = "\n".join(parts)
    with open(arguments.out, "w") as target:
        target.write(text)
    print(text, end="")
    print(f"figures: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
