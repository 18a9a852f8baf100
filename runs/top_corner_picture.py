#!/usr/bin/env python3
"""Top corner picture: draws the shapes that runs/top_corner.tcl writes into a PNG."""

import argparse
import struct
import zlib

COLOURS = {
    "lane": (205, 205, 215),
    "sram": (150, 150, 165),
    "blockage": (250, 225, 225),
    "cell": (120, 120, 120),
    "u_seed_cache": (30, 90, 230),
    "u_dispatch": (230, 30, 30),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", help="shapes.txt of runs/top_corner.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--area", nargs=4, type=float, default=[180.0, 0.0, 378.9, 192.2],
                        metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = bytearray([255] * (width * height * 3))

    def box(corners):
        left, bottom, right, top = corners
        return (max(0, int((left - x0) * args.scale)), max(0, int((y1 - top) * args.scale)),
                min(width, int((right - x0) * args.scale) + 1), min(height, int((y1 - bottom) * args.scale) + 1))

    def fill(corners, colour, alpha=1.0):
        left, upper, right, lower = box(corners)
        for row in range(upper, lower):
            for column in range(left, right):
                at = (row * width + column) * 3
                for channel in range(3):
                    pixels[at + channel] = int(pixels[at + channel] * (1 - alpha) + colour[channel] * alpha)

    def outline(corners, colour):
        left, upper, right, lower = box(corners)
        for column in range(left, right):
            for row in (upper, lower - 1):
                if 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)
        for row in range(upper, lower):
            for column in (left, right - 1):
                if 0 <= column < width:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # Read the shapes by kind
    shapes = {}
    with open(args.shapes) as stream:
        for line in stream:
            kind, *values = line.split()
            shapes.setdefault(kind, []).append([float(value) for value in values])

    # Draw blockages and blocks, then cells, then the crowded places over them
    for corners in shapes.get("blockage", []):
        fill(corners, COLOURS["blockage"])
    for kind in ("lane", "sram"):
        for corners in shapes.get(kind, []):
            fill(corners, COLOURS[kind])
            outline(corners, (60, 60, 60))
    for kind in ("cell", "u_seed_cache", "u_dispatch"):
        for corners in shapes.get(kind, []):
            fill(corners, COLOURS[kind])
    for *corners, violations in shapes.get("crowded", []):
        strength = min(1.0, violations / 400.0)
        fill(corners, (150, 0, 170), 0.2 + 0.5 * strength)
    for corners in shapes.get("cut", []):
        left, upper, right, lower = box(corners)
        for row in range(upper, lower, 2):
            for column in range(max(0, left - 1), min(width, left + 1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"

    write_png(args.png, width, height, pixels)
    print(f"picture: wrote {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
