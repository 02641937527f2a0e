#!/usr/bin/env python3
"""Placement density of a partition in square tiles, as a PNG and as the mean of each column band."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

from layout_files import KIT_LEFS, Layout, kit_lef_dir, kit_macros

LEFT_OUT = ("CORE SPACER",)


def png(path, pixels, width, height):
    """8-bit RGB PNG from rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def colour(density):
    """White at 0, through yellow, to red at 100% and above."""
    density = max(0.0, min(density, 1.0))
    if density < 0.5:
        return (255, 255, int(255 * (1 - 2 * density)))
    return (255, int(255 * (2 - 2 * density)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--tile", type=float, default=2.0, help="tile side in um")
    parser.add_argument("--bands", type=float, nargs="*", default=[],
                        help="x edges in um of column bands whose mean density is printed")
    parser.add_argument("--png", type=Path)
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    arguments = parser.parse_args()

    lefs = [kit_lef_dir() / name for name in KIT_LEFS]
    for path in [arguments.def_file] + lefs:
        if not path.is_file():
            print(f"FAIL  {path} is missing")
            return 1
    macros = kit_macros()
    layout = Layout(arguments.def_file)
    die, places = layout.die_box(), layout.components
    missing = sorted({master for master, *_ in places.values() if master not in macros})
    if missing or not places:
        print(f"FAIL  no LEF for {', '.join(missing[:5])}" if missing else "FAIL  no placed components")
        return 1

    tile = arguments.tile
    columns, rows = int(die[2] / tile) + 1, int(die[3] / tile) + 1
    cells = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    for name, (master, x, y, orient) in places.items():
        if x is None:
            continue
        width, height, kind = macros[master]
        if kind in LEFT_OUT:
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for row in range(int(y / tile), min(rows, int((y + height) / tile) + 1)):
            for column in range(int(x / tile), min(columns, int((x + width) / tile) + 1)):
                left, bottom = column * tile, row * tile
                overlap = max(0.0, min(x + width, left + tile) - max(x, left)) * \
                    max(0.0, min(y + height, bottom + tile) - max(y, bottom))
                if kind.startswith("BLOCK"):
                    blocked[row][column] = blocked[row][column] or overlap > 0.5 * tile * tile
                else:
                    cells[row][column] += overlap

    edges = arguments.bands
    for low, high in zip(edges, edges[1:]):
        area = sum(cells[row][column] for row in range(rows) for column in range(columns)
                   if low <= (column + 0.5) * tile < high and not blocked[row][column])
        free = sum(tile * tile for row in range(rows) for column in range(columns)
                   if low <= (column + 0.5) * tile < high and not blocked[row][column])
        print(f"x {low:7.2f} to {high:7.2f} um: cells {area:8.1f} um2 over {free:8.1f} um2 free, "
              f"density {100 * area / free if free else 0:5.1f} %")
    peak = max(cells[row][column] for row in range(rows) for column in range(columns)) / (tile * tile)
    print(f"largest tile density {100 * peak:.1f} % in {tile:g} um tiles")

    if arguments.png:
        scale = arguments.scale
        pixels = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                pixel = (90, 90, 110) if blocked[row][column] else colour(cells[row][column] / (tile * tile))
                line.extend([pixel] * scale)
            pixels.extend([line] * scale)
        png(arguments.png, pixels, columns * scale, rows * scale)
        print(f"wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
