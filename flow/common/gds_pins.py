#!/usr/bin/env python3
"""Copy pin shapes onto drawn metal in the top cell of a GDS."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--pin-datatype", type=int, required=True)
parser.add_argument("--drawn-datatype", type=int, required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

# Copy each pin layer's shapes onto the drawn layer of the same number. The stream carries a pin
# as a pin shape only, so without the copy a wire of the parent that ends on it stops short.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != arguments.pin_datatype:
        continue
    drawn = layout.layer(info.layer, arguments.drawn_datatype)
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"gds: layer {info.layer}: {shapes.size()} pin shapes copied to datatype {arguments.drawn_datatype}")

layout.write(arguments.gds)
print(f"gds: {copied} pin shapes copied in {arguments.gds}")
