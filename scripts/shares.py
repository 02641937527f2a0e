#!/usr/bin/env python3
"""Hold-cell share of cell area and LVT and SLVT shares of cells, per level and for the whole block."""

import argparse
import re
import sys
from pathlib import Path

from layout_files import Layout, kit_macros

HOLD_AREA_LIMIT = 10.0
SLVT_LIMIT = 35.0
PARTITION_COPIES = 4
# The delay cells that only hold repair may use, and the name it gives its buffers
HOLD_MASTERS = re.compile(r"^HB[1-4]xp67_ASAP7_75t_")
HOLD_NAME = re.compile(r"^hold\d+$")
# Port buffers keep the names that buffering the ports gives them, whatever size they take later
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")
LVT_MASTER = re.compile(r"_ASAP7_75t_L$")
LEFT_OUT = ("BLOCK", "CORE SPACER", "CORE WELLTAP")


def count(layout, macros):
    """Cells without macros, taps, fillers and decaps, their area, and the hold, LVT and SLVT cells."""
    figures = {"cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "lvt_cells": 0, "slvt_cells": 0,
               "delay_port_buffers": 0}
    unknown = set()
    for name, (master, *_) in layout.components.items():
        if master not in macros:
            unknown.add(master)
            continue
        width, height, kind = macros[master]
        if kind in LEFT_OUT:
            continue
        area = width * height
        figures["cells"] += 1
        figures["area"] += area
        # Delay cells that the RTL instantiates carry its hierarchy in their names, and those on
        # a clock net balance the tree. Neither kind is a hold cell.
        # A port buffer that became a delay cell, by hold repair or by the top's sizing for power,
        # is counted apart from the hold cells.
        plain = name.replace("\\", "")
        rtl = "." in plain
        if HOLD_MASTERS.match(master) and PORT_BUFFER_NAME.match(plain):
            figures["delay_port_buffers"] += 1
        elif (HOLD_NAME.match(plain) or HOLD_MASTERS.match(master) and not rtl) \
                and plain not in layout.clock_components:
            figures["hold_cells"] += 1
            figures["hold_area"] += area
        if SLVT_MASTER.search(master):
            figures["slvt_cells"] += 1
        if LVT_MASTER.search(master):
            figures["lvt_cells"] += 1
    return figures, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, default=Path("build/checks/inputs/xbar_group.def"))
    parser.add_argument("--top", type=Path, default=Path("build/checks/inputs/xbar_core.def"))
    parser.add_argument("--partition-lef", type=Path, default=Path("build/checks/inputs/xbar_group.lef"))
    arguments = parser.parse_args()

    failures = []
    for path in (arguments.partition, arguments.top, arguments.partition_lef):
        if not path.is_file():
            failures.append(f"{path} is missing")
    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        print("SHARES FAIL")
        return 1

    macros = kit_macros([arguments.partition_lef])
    levels = []
    for label, path, copies in (("xbar_group", arguments.partition, 1), ("xbar_core", arguments.top, 1)):
        figures, unknown = count(Layout(path, with_nets=True), macros)
        if unknown:
            failures.append(f"{label}: no LEF for {', '.join(sorted(unknown)[:5])}")
        levels.append((label, figures, copies))
    block = {key: levels[0][1][key] * PARTITION_COPIES + levels[1][1][key] for key in levels[0][1]}
    levels.append((f"block ({PARTITION_COPIES} partitions and top)", block, 1))

    print(f"{'level':<32} {'cells':>8} {'area um2':>10} {'hold':>6} {'hold um2':>9} {'hold %':>7} "
          f"{'LVT':>6} {'LVT %':>7} {'SLVT':>6} {'SLVT %':>7} {'delay port buffers':>18}")
    for label, figures, _ in levels:
        hold_share = 100 * figures["hold_area"] / figures["area"] if figures["area"] else 0.0
        slvt_share = 100 * figures["slvt_cells"] / figures["cells"] if figures["cells"] else 0.0
        lvt_share = 100 * figures["lvt_cells"] / figures["cells"] if figures["cells"] else 0.0
        print(f"{label:<32} {figures['cells']:>8} {figures['area']:>10.1f} {figures['hold_cells']:>6} "
              f"{figures['hold_area']:>9.1f} {hold_share:>7.2f} {figures['lvt_cells']:>6} {lvt_share:>7.2f} "
              f"{figures['slvt_cells']:>6} {slvt_share:>7.2f} {figures['delay_port_buffers']:>18}")
        if not figures["cells"]:
            failures.append(f"{label}: no cells")
        if hold_share >= HOLD_AREA_LIMIT:
            failures.append(f"{label}: hold cells take {hold_share:.2f} % of the cell area "
                            f"(under {HOLD_AREA_LIMIT:.0f} %)")
        if slvt_share > SLVT_LIMIT:
            failures.append(f"{label}: SLVT cells are {slvt_share:.2f} % of the cells (at most {SLVT_LIMIT:.0f} %)")

    print()
    for failure in failures:
        print("FAIL  " + failure)
    print("SHARES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
