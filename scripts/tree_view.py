#!/usr/bin/env python3
# Lane view for the top's clock tree

import re
import sys
from pathlib import Path

# The tree builder balances a block's clock pin by the latest insertion of its view. The lane's
# registers arrive on average midway between its earliest and latest insertion, so the copy gives
# both paths the midpoint, table by table, and the top's tree meets the lane's registers at the mean.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

block = re.compile(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]*)\"\);\s*\}\s*"
                   r"cell_fall\(\w+\) \{\s*values\(\"([^\"]*)\"\);")
found = {match.group(1): match for match in block.finditer(text)}
if set(found) != {"min", "max"}:
    sys.exit(f"tree_view: {source} lacks a min or max clock tree path")

middle = {}
for index in (2, 3):
    earliest = [float(value) for value in found["min"].group(index).split(",")]
    latest = [float(value) for value in found["max"].group(index).split(",")]
    if len(earliest) != len(latest):
        sys.exit(f"tree_view: the tables of {source} differ in size")
    middle[index] = ",".join(f"{(low + high) / 2:.2f}" for low, high in zip(earliest, latest))

# Write from the end of each match, so that its offsets stay valid.
for path in ("max", "min"):
    match = found[path]
    for index in (3, 2):
        text = text[:match.start(index)] + middle[index] + text[match.end(index):]
        match = block.search(text, match.start())

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"tree_view: wrote {target}")
