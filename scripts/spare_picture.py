#!/usr/bin/env python3
"""Picture of the spare clusters on a placed DEF: the die, its macros, the registers and the spare
cells with a 30 um circle round each cluster."""
import argparse
import re
import subprocess
import sys
from collections import defaultdict

from spare_distance import REGISTER, SPARE, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, default=30.0, help="circle round each cluster, um")
    parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG file")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    components, _ = read_def(arguments.def_file)
    text = open(arguments.def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                      text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    scale = arguments.width / width

    def y(value):
        return (height - value) * scale

    shapes = [f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="white" '
              f'stroke="black"/>']
    clusters = defaultdict(list)
    for name, (master, x, low) in components.items():
        if master not in masters:
            continue
        size_x, size_y = masters[master]["size"]
        if masters[master]["block"]:
            shapes.append(f'<rect x="{x * scale:.1f}" y="{y(low + size_y):.1f}" width="{size_x * scale:.1f}" '
                          f'height="{size_y * scale:.1f}" fill="#b0b0b0" stroke="#606060"/>')
            continue
        spare = SPARE.match(name)
        if spare:
            clusters[spare.group(1)].append((x + size_x / 2, low + size_y / 2))
        elif REGISTER.match(master):
            shapes.append(f'<circle cx="{(x + size_x / 2) * scale:.1f}" cy="{y(low + size_y / 2):.1f}" r="0.8" '
                          f'fill="#4060c0"/>')
    if not clusters:
        sys.exit("no spare cell in the DEF")
    for points in clusters.values():
        centre_x = sum(point[0] for point in points) / len(points)
        centre_y = sum(point[1] for point in points) / len(points)
        shapes.append(f'<circle cx="{centre_x * scale:.1f}" cy="{y(centre_y):.1f}" '
                      f'r="{arguments.radius * scale:.1f}" fill="none" stroke="#d04040" stroke-opacity="0.5"/>')
        shapes.append(f'<rect x="{centre_x * scale - 4:.1f}" y="{y(centre_y) - 4:.1f}" width="8" height="8" '
                      f'fill="#d02020"/>')

    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" '
           f'height="{height * scale:.0f}">' + "".join(shapes) + "</svg>")
    svg_file = arguments.out[:-4] + ".svg"
    with open(svg_file, "w") as handle:
        handle.write(svg)
    subprocess.run(["convert", svg_file, "-colors", "64", "PNG8:" + arguments.out], check=True)
    print(f"{len(clusters)} clusters drawn in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
