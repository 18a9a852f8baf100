#!/usr/bin/env python3
"""Clock arrival of an estimate against extraction, per register"""

import argparse
import csv
import math
import sys

WORST_LISTED = 3


def read_arrivals(path):
    """Return the stage, the corner and {pin: (kind, arrival)} of an arrival CSV."""
    pins = {}
    stage = corner = None
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            stage, corner = row["stage"], row["corner"]
            pins[row["pin"]] = (row["kind"], float(row["arrival_ps"]))
    if not pins:
        raise SystemExit(f"correlation: {path} holds no pins")
    return stage, corner, pins


def percentile(values, share):
    """Linear interpolation between the closest ranks, as NumPy's default."""
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def compare(estimate_path, reference_path):
    """Return one result for each kind of pin found in both files."""
    stage, corner, estimate = read_arrivals(estimate_path)
    reference_stage, reference_corner, reference = read_arrivals(reference_path)
    if corner != reference_corner:
        raise SystemExit(f"correlation: {estimate_path} is at {corner}, {reference_path} at {reference_corner}")

    missing = sorted(pin for pin, (kind, _) in reference.items() if kind == "register" and pin not in estimate)
    if missing:
        print(f"correlation: {len(missing)} registers of {reference_path} are not in {estimate_path}, "
              f"such as {missing[0]}")

    # Differences are estimate less extraction, so a positive one is a clock that the estimate
    # puts later than the routed top has it.
    results = []
    for kind in ("register", "sram", "lane", "gate"):
        differences = {pin: arrival - reference[pin][1] for pin, (found, arrival) in estimate.items()
                       if found == kind and pin in reference}
        if not differences:
            continue
        values = list(differences.values())
        mean = sum(values) / len(values)
        absolute = [abs(value) for value in values]
        centred = [abs(value - mean) for value in values]
        ranked = sorted(differences, key=lambda pin: -abs(differences[pin]))
        results.append({
            "stage": stage, "reference": reference_stage, "corner": corner, "kind": kind,
            "count": len(values), "mean": mean, "p99": percentile(absolute, 99),
            "centred_p99": percentile(centred, 99),
            "low": min(values), "high": max(values),
            "worst": [(pin, differences[pin]) for pin in ranked[:WORST_LISTED]],
        })
    return results


def layout(rows):
    """Return a simple reStructuredText table of rows, the first being the heading."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule]) + "\n"


def write_table(results, bar, path):
    figures = [("estimate", "pins", "corner", "count", "mean", "p99", "p99 less mean", "range")]
    worst = [("estimate", "corner", "register", "difference")]
    for result in results:
        figures.append((result["stage"], result["kind"], result["corner"].upper(), f"{result['count']:,}",
                        f"{result['mean']:+.1f}", f"{result['p99']:.1f}", f"{result['centred_p99']:.1f}",
                        f"{result['low']:+.1f} to {result['high']:+.1f}"))
        if result["kind"] == "register":
            for pin, value in result["worst"]:
                worst.append((result["stage"], result["corner"].upper(), pin.rsplit("/", 1)[0], f"{value:+.1f}"))
    reference = results[0]["reference"] if results else "extraction"
    text = (f"Clock arrival of each estimate less {reference}, per pin, in ps. The 99th percentiles are of the\n"
            f"absolute difference, and the bar of {bar:g} ps applies to the registers' p99.\n\n"
            + layout(figures) + "\nRegisters with the largest differences\n\n" + layout(worst))
    with open(path, "w") as target:
        target.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("ESTIMATE", "EXTRACTED"),
                        help="arrival CSV of an estimate and of the extracted top at the same corner")
    parser.add_argument("--bar", type=float, required=True, help="most the registers' 99th percentile may reach, ps")
    parser.add_argument("--out", required=True, help="table to write")
    arguments = parser.parse_args()

    # Compare every pair, write the table, then judge the registers.
    results = []
    failed = 0
    for estimate, reference in arguments.pair:
        print(f"correlation: {estimate} against {reference}")
        found = compare(estimate, reference)
        if not any(result["kind"] == "register" for result in found):
            print(f"FAIL: {estimate} and {reference} share no register")
            failed += 1
        results += found
    print(write_table(results, arguments.bar, arguments.out), end="")
    print(f"correlation: wrote {arguments.out}")

    for result in results:
        if result["kind"] != "register":
            continue
        verdict = "over" if result["p99"] > arguments.bar else "within"
        failed += verdict == "over"
        print(f"correlation: {result['stage']} {result['corner']} registers p99 {result['p99']:.1f} ps, "
              f"{verdict} the bar of {arguments.bar:g} ps")
    if failed:
        print(f"FAIL: {failed} of the comparisons exceed the bar")
        return 1
    print("correlation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
