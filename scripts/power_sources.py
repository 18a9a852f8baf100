#!/usr/bin/env python3
"""Copy the bump feed points that the power grid stage wrote into a sign-off configuration."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sources", help="the power grid stage's power_sources.toml")
parser.add_argument("config", help="the sign-off configuration to update")
parser.add_argument("--check", action="store_true", help="only compare, and fail if they differ")
arguments = parser.parse_args()

text = open(arguments.sources).read()
blocks = []
for net, points in re.findall(r"^sources\.(\w+) = \[(.*)\]\s*$", text, re.M):
    points = re.findall(r'\["\w+", [-0-9.]+, [-0-9.]+\]', points)
    lines = [", ".join(points[i:i + 9]) for i in range(0, len(points), 9)]
    blocks.append(f"sources.{net} = [\n    " + ",\n    ".join(lines) + "\n]\n")
    print(f"sources: {net} {len(points)} points")

# Replace the configuration's feed points, which stand last in its [power] table.
config = open(arguments.config).read()
start = config.index("\nsources.") + 1
updated = config[:start] + "".join(blocks)
if arguments.check:
    if updated != config:
        print(f"sources: FAIL {arguments.config} holds other feed points than {arguments.sources}; run make top-power-sources")
        raise SystemExit(1)
    print(f"sources: {arguments.config} holds the feed points of {arguments.sources}")
else:
    open(arguments.config, "w").write(updated)
    print(f"sources: wrote {arguments.config}")
