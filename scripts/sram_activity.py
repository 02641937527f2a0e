#!/usr/bin/env python3
"""SRAM clock edges against accesses, from the SRAM activity lines of workload runs."""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("VOQ write", "VOQ read", "output buffer write", "output buffer read")
ACTIVITY = re.compile(r"SRAM activity (?P<side>[^:]+): (?P<edges>\d+\.\d{3}) edges, "
                      r"(?P<accesses>\d+\.\d{3}) accesses per cycle per macro")
SIDE_NAME = re.compile(r"SRAM activity (?P<side>[^:]+):")
# Both figures of a line are counts over the same macros and cycles, printed to three decimals.
# Rounding keeps their order, so edges that are no more than the accesses never print higher, and
# no excess is allowed. A margin of 0.001 would pass a VOQ gate held open, which adds about 0.001.
ALLOWED_EXCESS_MILLI = 0


def milli(text):
    whole, fraction = text.split(".")
    return int(whole) * 1000 + int(fraction)


def read_log(path):
    """Figures of each side in thousandths, and what is wrong with the log."""
    if not path.is_file():
        return {}, [f"{path}: log is missing"]
    figures = {}
    counts = {}
    problems = []
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("SRAM activity"):
            continue
        named = SIDE_NAME.match(line)
        if named:
            counts[named["side"]] = counts.get(named["side"], 0) + 1
        match = ACTIVITY.fullmatch(line)
        if not match:
            problems.append(f"{path}: cannot read '{line}'")
        elif match["side"] not in SIDES:
            problems.append(f"{path}: unknown side in '{line}'")
        else:
            figures.setdefault(match["side"], (milli(match["edges"]), milli(match["accesses"])))

    # A doubled line may come from two runs in one log, so neither copy is judged.
    for side in SIDES:
        if counts.get(side, 0) == 0:
            problems.append(f"{path}: no SRAM activity line for {side}")
        elif counts[side] > 1:
            problems.append(f"{path}: {counts[side]} SRAM activity lines for {side}")
            figures.pop(side, None)
    if not passed:
        problems.append(f"{path}: the run has no BENCH PASS line")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=Path, help="simulation logs of the workload run")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for path in arguments.logs:
        figures, problems = read_log(path)
        failures += problems
        for side in SIDES:
            if side not in figures:
                continue
            edges, accesses = figures[side]
            excess = edges - accesses
            result = "pass"
            if excess > ALLOWED_EXCESS_MILLI:
                result = "FAIL"
                failures.append(f"{side}: {edges / 1000:.3f} edges exceed {accesses / 1000:.3f} accesses "
                                f"per cycle per macro ({path})")
            rows.append((str(path), side, edges, accesses, excess, result))

    if rows:
        log_width = max(len("log"), *(len(row[0]) for row in rows))
        print(f"{'log':<{log_width}}  {'side':<19}  {'edges':>6}  {'accesses':>8}  {'excess':>6}  result")
        for log, side, edges, accesses, excess, result in rows:
            print(f"{log:<{log_width}}  {side:<19}  {edges / 1000:6.3f}  {accesses / 1000:8.3f}  "
                  f"{excess / 1000:6.3f}  {result}")
    for failure in failures:
        print("FAIL  " + failure)
    print("SRAM ACTIVITY " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
