#!/usr/bin/env python3
"""Static IR drop of each level against its share, and of both levels together per rail."""

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = ("xbar_group", "xbar_core")
RAILS = ("VDD", "VSS")
TOTAL_LIMIT = 3.0


def from_report(path):
    """{rail: percent} from the items drop/RAIL of sign-off's ir check."""
    report = json.loads(path.read_text())
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        figure = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
    return drops


def layout_of(report_path, inputs):
    """Whether a sign-off report was run on the DEF of the same level in the inputs, or None."""
    level = report_path.parent.name
    copied = inputs / f"{level}.def"
    recorded = [digest for name, digest in json.loads(report_path.read_text()).get("inputs", {}).items()
                if name.endswith(f"/{level}.def")]
    if not copied.is_file() or not recorded:
        return None
    return hashlib.sha256(copied.read_bytes()).hexdigest() in recorded


def from_voltages(folder, rail):
    """Percent from the pin voltages of one rail, or None. The supply is read from the VDD
    analysis, since the VSS one gives 0 V."""
    voltages, log = folder / f"{rail}.voltage.csv", folder / "VDD.log"
    if not voltages.is_file() or not log.is_file():
        return None
    supply = re.search(r"Supply voltage\s*:\s*([-\d.e+]+)", log.read_text())
    if not supply or float(supply.group(1)) <= 0:
        return None
    supply = float(supply.group(1))
    with open(voltages, newline="") as stream:
        values = [float(row["Voltage"]) for row in csv.DictReader(stream)]
    if not values:
        return None
    worst = supply - min(values) if rail == "VDD" else max(values)
    return 100 * worst / supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, default=Path("build/checks/inputs/signoff"))
    parser.add_argument("--layouts", type=Path, default=Path("build/checks/inputs"))
    parser.add_argument("--limits", type=Path, default=Path("signoff"))
    arguments = parser.parse_args()

    failures = []
    drops = {}
    limits = {}
    for level in LEVELS:
        limits_file = arguments.limits / f"{level}.limits.toml"
        limits[level] = tomllib.loads(limits_file.read_text())["limits"]["ir_drop_pct"]
        report = arguments.dir / level / "report.json"
        found = from_report(report) if report.is_file() else {}
        if report.is_file() and layout_of(report, arguments.layouts) is False:
            print(f"note: the sign-off run of {level} was made on another DEF than the newest layout")
        for rail in RAILS:
            if rail not in found:
                value = from_voltages(arguments.dir / level / "ir", rail)
                if value is not None:
                    found[rail] = value
        missing = [rail for rail in RAILS if rail not in found]
        if missing:
            failures.append(f"no IR result of {level} for {', '.join(missing)}")
        drops[level] = found

    print(f"{'rail':<6} " + " ".join(f"{level + ' %':>14} {'limit':>6}" for level in LEVELS)
          + f" {'sum %':>7} {'limit':>6}")
    for rail in RAILS:
        cells = []
        total = 0.0
        complete = True
        for level in LEVELS:
            value = drops[level].get(rail)
            if value is None:
                cells.append(f"{'missing':>14} {limits[level]:>6.1f}")
                complete = False
                continue
            total += value
            cells.append(f"{value:>14.3f} {limits[level]:>6.1f}")
            if value > limits[level]:
                failures.append(f"{level} {rail} {value:.3f} % (at most {limits[level]:.1f} %)")
        sum_text = f"{total:>7.3f}" if complete else f"{'':>7}"
        print(f"{rail:<6} " + " ".join(cells) + f" {sum_text} {TOTAL_LIMIT:>6.1f}")
        if complete and total > TOTAL_LIMIT:
            failures.append(f"{rail} {total:.3f} % over both levels (at most {TOTAL_LIMIT:.1f} %)")

    print()
    for failure in failures:
        print("FAIL  " + failure)
    print("IR SPLIT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
