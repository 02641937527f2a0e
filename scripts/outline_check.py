#!/usr/bin/env python3
"""Partition outline and utilization, and the channels between the placed partitions."""

import argparse
import sys
from itertools import combinations
from pathlib import Path

from layout_files import Layout, kit_macros

ASPECT = (1.15, 1.25)
UTILIZATION = (45.0, 49.0)
CHANNEL_LIMIT = 10.0
# Eight 0.27 um rows and 45 M4 tracks of 0.048 um
PARTITION_GRID = 2.16
GRID_TOLERANCE = 0.001
LEFT_OUT = ("CORE SPACER",)
TURNED = ("W", "E", "FW", "FE")


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_partition(layout, macros, failures):
    box = layout.die_box()
    if box is None:
        failures.append("the partition's outline is not a rectangle")
        return
    width, height = box[2] - box[0], box[3] - box[1]
    aspect = height / width
    print(f"partition outline {width:.3f} x {height:.3f} um, {aspect:.3f} tall to 1 wide")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f"aspect {aspect:.3f} (from {ASPECT[0]} to {ASPECT[1]})")

    # Sign-off counts the core as the extent of the rows, and cells, taps and macros in it.
    rows = layout.row_box()
    core = (rows[2] - rows[0]) * (rows[3] - rows[1])
    used = 0.0
    for master, *_ in layout.components.values():
        width_um, height_um, kind = macros[master]
        if kind not in LEFT_OUT:
            used += width_um * height_um
    utilization = 100 * used / core
    print(f"partition rows {rows[2] - rows[0]:.3f} x {rows[3] - rows[1]:.3f} um, {core:.1f} um2, "
          f"cells, taps and macros {used:.1f} um2, utilization {utilization:.1f} %")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        failures.append(f"utilization {utilization:.1f} % (from {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f} %)")


def rows_across(layout, region):
    left, bottom, right, top = region
    return [row for row in layout.rows
            if overlap(row[0], row[2], left, right) > 0 and overlap(row[1], row[3], bottom, top) > 0]


def check_channels(layout, macros, partition, failures):
    boxes = {}
    for name, (master, x, y, orient) in sorted(layout.components.items()):
        if master != partition:
            continue
        width, height, _ = macros[master]
        if orient in TURNED:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    if len(boxes) < 2:
        failures.append(f"the top places {len(boxes)} copies of {partition}")
        return
    die = layout.die_box()
    for name, box in boxes.items():
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"{name} is not inside the die")

    print(f"\n{'partitions':<22} {'gap um':>8}  between them")
    for (name_a, a), (name_b, b) in combinations(boxes.items(), 2):
        across_x = overlap(a[0], a[2], b[0], b[2])
        across_y = overlap(a[1], a[3], b[1], b[3])
        if across_x > 0 and across_y > 0:
            failures.append(f"{name_a} and {name_b} overlap")
            continue
        ordered = [(name_a, a), (name_b, b)]
        if across_y > 0:
            (name_low, low), (name_high, high) = sorted(ordered, key=lambda item: item[1][0])
            region = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
            gap = high[0] - low[2]
        elif across_x > 0:
            (name_low, low), (name_high, high) = sorted(ordered, key=lambda item: item[1][1])
            region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            gap = high[1] - low[3]
        else:
            continue
        rows = rows_across(layout, region)
        pair = f"{name_a} {name_b}"
        if not rows:
            print(f"{pair:<22} {gap:8.3f}  plain channel")
            if gap > CHANNEL_LIMIT:
                failures.append(f"channel of {gap:.3f} um between {name_a} and {name_b} "
                                f"(at most {CHANNEL_LIMIT:.0f})")
            continue
        # Where rows stand between them, the channels are the strips from each partition to the rows.
        if across_y > 0:
            strips = (min(row[0] for row in rows) - region[0], region[2] - max(row[2] for row in rows))
        else:
            strips = (min(row[1] for row in rows) - region[1], region[3] - max(row[3] for row in rows))
        print(f"{pair:<22} {gap:8.3f}  rows of the top, with channels of {strips[0]:.3f} and {strips[1]:.3f} um")
        for name, strip in zip((name_low, name_high), strips):
            if strip > CHANNEL_LIMIT:
                failures.append(f"channel of {strip:.3f} um between {name} and the top's rows "
                                f"(at most {CHANNEL_LIMIT:.0f})")

    # The two copies of a column share one abstract without a flip in y, so their rows and M4
    # tracks only line up where the origins stand a whole number of grid steps apart.
    columns = [((name_a, a), (name_b, b)) for (name_a, a), (name_b, b) in combinations(boxes.items(), 2)
               if abs(a[0] - b[0]) <= GRID_TOLERANCE and abs(a[2] - b[2]) <= GRID_TOLERANCE]
    if columns:
        print(f"\n{'columns':<22} {'offset um':>9}  grid steps of {PARTITION_GRID} um")
    for (name_a, a), (name_b, b) in columns:
        offset = abs(b[1] - a[1])
        steps = offset / PARTITION_GRID
        pair = f"{name_a} {name_b}"
        print(f"{pair:<22} {offset:9.3f}  {steps:.3f}")
        if abs(offset - round(steps) * PARTITION_GRID) > GRID_TOLERANCE:
            failures.append(f"origins of {name_a} and {name_b} are {offset:.3f} um apart in y, "
                            f"not a multiple of {PARTITION_GRID} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, default=Path("build/checks/inputs/xbar_group.def"))
    parser.add_argument("--top", type=Path, default=Path("build/checks/inputs/xbar_core.def"))
    parser.add_argument("--partition-lef", type=Path, default=Path("build/checks/inputs/xbar_group.lef"))
    parser.add_argument("--partition-name", default="xbar_group")
    arguments = parser.parse_args()

    failures = []
    for path in (arguments.partition, arguments.top, arguments.partition_lef):
        if not path.is_file():
            failures.append(f"{path} is missing")
    if not failures:
        macros = kit_macros([arguments.partition_lef])
        check_partition(Layout(arguments.partition), macros, failures)
        check_channels(Layout(arguments.top), macros, arguments.partition_name, failures)

    print()
    for failure in failures:
        print("FAIL  " + failure)
    print("OUTLINE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
