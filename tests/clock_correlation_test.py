#!/usr/bin/env python3
"""Clock correlation against known estimates"""

import argparse
import csv
import os
import random
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "clock_correlation.py")
HEADER = ["stage", "corner", "kind", "pin", "early_ps", "late_ps", "arrival_ps"]


def reference_rows(path):
    """Rows of an extracted arrival CSV, or 9,762 made-up registers and 14 macro pins."""
    if path:
        with open(path, newline="") as source:
            return list(csv.DictReader(source))
    generator = random.Random(1)
    rows = []
    for index in range(9762):
        arrival = generator.gauss(305.0, 12.0)
        rows.append({"stage": "10_final", "corner": "ss", "kind": "register", "pin": f"r[{index}]/CLK",
                     "early_ps": f"{arrival * 0.95:.3f}", "late_ps": f"{arrival * 1.05:.3f}",
                     "arrival_ps": f"{arrival:.3f}"})
    for kind, count in (("sram", 10), ("lane", 4)):
        for index in range(count):
            rows.append({"stage": "10_final", "corner": "ss", "kind": kind, "pin": f"{kind}{index}/clk",
                         "early_ps": "280.000", "late_ps": "310.000", "arrival_ps": "295.000"})
    return rows


def write(path, rows, stage, shift):
    with open(path, "w", newline="") as target:
        writer = csv.DictWriter(target, HEADER)
        writer.writeheader()
        for index, row in enumerate(rows):
            copy = dict(row, stage=stage)
            copy["arrival_ps"] = f"{float(row['arrival_ps']) + shift(index, row):.3f}"
            writer.writerow(copy)


def run(folder, estimate, reference, bar):
    table = os.path.join(folder, os.path.basename(estimate) + ".rst")
    result = subprocess.run([sys.executable, SCRIPT, "--bar", str(bar), "--out", table,
                             "--pair", estimate, reference], capture_output=True, text=True)
    return result.returncode, result.stdout, os.path.exists(table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bar", type=float, default=10.0)
    parser.add_argument("--reference", help="an extracted arrival CSV to build the estimates from")
    arguments = parser.parse_args()

    rows = reference_rows(arguments.reference)
    registers = [index for index, row in enumerate(rows) if row["kind"] == "register"]
    generator = random.Random(2)
    noise = [generator.uniform(-3.0, 3.0) for _ in rows]
    late = set(generator.sample(registers, round(0.02 * len(registers))))
    print(f"test: {len(registers)} registers, {len(late)} of them shifted by 50 ps in the bad estimate")

    # Each case: estimate, expected exit code
    cases = [
        ("good", lambda index, row: noise[index], 0),
        ("bad", lambda index, row: noise[index] + (50.0 if index in late else 0.0), 1),
        ("offset", lambda index, row: 2.0 * arguments.bar, 1),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        reference = os.path.join(folder, "10_final_ss.csv")
        write(reference, rows, rows[0]["stage"], lambda index, row: 0.0)
        for name, shift, expected in cases:
            estimate = os.path.join(folder, f"{name}_ss.csv")
            write(estimate, rows, name, shift)
            code, output, table = run(folder, estimate, reference, arguments.bar)
            summary = [line for line in output.splitlines() if "registers p99" in line]
            ok = code == expected and table
            print(f"test: {name} estimate exits {code}, expected {expected}: {'pass' if ok else 'FAIL'}"
                  f" ({summary[0].split(': ', 1)[1] if summary else 'no verdict line'})")
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
