#!/usr/bin/env python3
"""Worst setup and hold slack of the flat block in each mode and corner, by path class."""

import argparse
import csv
import json
import sys
from pathlib import Path

from check_inputs import parasitics_problems

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def read_scene(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, default=Path("build/checks/flat_timing"))
    parser.add_argument("--manifest", type=Path, default=Path("build/checks/inputs/manifest.json"))
    arguments = parser.parse_args()

    failures = []
    manifest = json.loads(arguments.manifest.read_text()) if arguments.manifest.is_file() else {}
    top = manifest.get("xbar_core", {})
    group = manifest.get("xbar_group", {})
    print(f"xbar_core {top.get('stage')} ({top.get('parasitics')}), "
          f"xbar_group {group.get('stage')} ({group.get('parasitics')}) in u_group0-3")
    if top.get("parasitics") == "estimate":
        print("the top is not routed: its wires are estimated from the placement")
    for problem in parasitics_problems(manifest):
        failures.append(problem)
        print(problem)
    if not top.get("clock_tree"):
        print("the top has no clock tree: its clock and port figures are not meaningful")

    # scenes
    rows = []
    print(f"\n{'scene':<10} {'setup ps':>9} {'failing':>8} {'hold ps':>9} {'failing':>8}")
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            path = arguments.dir / f"{scene}.csv"
            scene_rows = read_scene(path) if path.is_file() else []
            totals = {row["check"]: row for row in scene_rows if row["class"] == "all"}
            if set(totals) != {"setup", "hold"}:
                failures.append(f"{scene} did not run to the end")
                print(f"{scene:<10} {'not run':>9}")
                continue
            rows += scene_rows
            setup, hold = totals["setup"], totals["hold"]
            print(f"{scene:<10} {float(setup['slack_ps']):9.1f} {setup['failing_endpoints']:>8} "
                  f"{float(hold['slack_ps']):9.1f} {hold['failing_endpoints']:>8}")
            for check, row in totals.items():
                if float(row["slack_ps"]) < 0:
                    failures.append(f"{scene} {check} {float(row['slack_ps']):.1f} ps "
                                    f"at {row['failing_endpoints']} endpoints")

    # classes, worst over the scenes
    print(f"\n{'class':<30} {'setup ps':>9} {'scene':<9} {'hold ps':>9} {'scene':<9} worst hold path")
    classes = []
    for row in rows:
        if row["class"] != "all" and row["class"] not in classes:
            classes.append(row["class"])
    for name in classes:
        worst = {}
        for row in rows:
            if row["class"] != name or row["slack_ps"] == "":
                continue
            if row["check"] not in worst or float(row["slack_ps"]) < float(worst[row["check"]]["slack_ps"]):
                worst[row["check"]] = row
        if not worst:
            print(f"{name:<30} {'no paths':>9}")
            continue
        cells = []
        for check in ("setup", "hold"):
            row = worst.get(check)
            cells.append(f"{float(row['slack_ps']):9.1f} {row['mode'] + '_' + row['corner']:<9}" if row
                         else f"{'none':>9} {'':<9}")
        hold = worst.get("hold")
        path = f"{hold['startpoint']} -> {hold['endpoint']}" if hold else ""
        print(f"{name:<30} {cells[0]} {cells[1]} {path}")

    # port reference
    print(f"\n{'scene':<10} {'all registers ps':>17} {'spine only ps':>14} {'difference ps':>14}")
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            path = arguments.dir / f"{scene}_reference.csv"
            if not path.is_file():
                failures.append(f"{scene} wrote no port reference")
                continue
            row = read_scene(path)[0]
            print(f"{scene:<10} {float(row['all_registers_ps']):17.1f} {float(row['spine_registers_ps']):14.1f} "
                  f"{float(row['difference_ps']):14.1f}")

    print()
    for failure in failures:
        print("FAIL  " + failure)
    print("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
