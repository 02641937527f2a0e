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
PIN_ACTIVITY = re.compile(r"SRAM pin activity (?P<macro>\S+) (?P<pin>wclk|rclk): "
                          r"(?P<edges>\d+) edges, (?P<accesses>\d+) accesses in (?P<cycles>\d+) cycles, "
                          r"then (?P<after_edges>\d+) edges, (?P<after_accesses>\d+) accesses in (?P<after_cycles>\d+) cycles")
PIN_NAME = re.compile(r"SRAM pin activity (?P<macro>\S+) (?P<pin>\S+):")
# Both figures of a line are counts over the same macros and cycles, printed to three decimals.
# Rounding keeps their order, so edges that are no more than the accesses never print higher, and
# no excess is allowed. A margin of 0.001 would pass a VOQ gate held open, which adds about 0.001.
ALLOWED_EXCESS_MILLI = 0

# Spans of a pin line: the measuring window, and the rest of the run after it
SPANS = ("in the window", "after the window")


def expected_pins():
    """Side of each clock pin of the core, by macro path and pin."""
    pins = {}
    for group in range(4):
        for port in range(4):
            macro = f"u_group{group}.u_ingress{port}.u_voq_sram"
            pins[(macro, "wclk")] = "VOQ write"
            pins[(macro, "rclk")] = "VOQ read"
        for slice_index in range(16):
            macro = f"u_group{group}.gen_slice[{slice_index}].u_slice.u_buffer_sram"
            pins[(macro, "wclk")] = "output buffer write"
            pins[(macro, "rclk")] = "output buffer read"
    return pins


PINS = expected_pins()


def milli(text):
    whole, fraction = text.split(".")
    return int(whole) * 1000 + int(fraction)


def read_log(path):
    """Figures of each side in thousandths, counts of each pin, and what is wrong with the log."""
    if not path.is_file():
        return {}, {}, [f"{path}: log is missing"]
    figures = {}
    counts = {}
    pins = {}
    pin_counts = {}
    problems = []
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if line.startswith("SRAM pin activity"):
            read_pin_line(path, line, pins, pin_counts, problems)
            continue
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
    for pin in PINS:
        if pin_counts.get(pin, 0) == 0:
            problems.append(f"{path}: no SRAM pin activity line for {pin[0]} {pin[1]}")
        elif pin_counts[pin] > 1:
            problems.append(f"{path}: {pin_counts[pin]} SRAM pin activity lines for {pin[0]} {pin[1]}")
            pins.pop(pin, None)
    if not passed:
        problems.append(f"{path}: the run has no BENCH PASS line")
    return figures, pins, problems


def read_pin_line(path, line, pins, counts, problems):
    """Edges, accesses and cycles of one clock pin, for each span."""
    named = PIN_NAME.match(line)
    if named:
        pin = (named["macro"], named["pin"])
        counts[pin] = counts.get(pin, 0) + 1
    match = PIN_ACTIVITY.fullmatch(line)
    if not match:
        problems.append(f"{path}: cannot read '{line}'")
        return
    pin = (match["macro"], match["pin"])
    if pin not in PINS:
        problems.append(f"{path}: unknown SRAM pin in '{line}'")
        return
    spans = ((int(match["edges"]), int(match["accesses"]), int(match["cycles"])),
             (int(match["after_edges"]), int(match["after_accesses"]), int(match["after_cycles"])))
    pins.setdefault(pin, spans)


def check_pins(path, figures, pins):
    """Each pin against its own accesses, and each side's pins against its summary line."""
    failures = []
    if not pins:
        return failures, {}
    for index, span in enumerate(SPANS):
        lengths = sorted({spans[index][2] for spans in pins.values()})
        if len(lengths) > 1:
            failures.append(f"{path}: the pin lines do not agree on the cycles {span} "
                            f"({', '.join(str(cycles) for cycles in lengths)})")
        elif lengths == [0]:
            failures.append(f"{path}: the pin lines count no cycle {span}")
    if failures:
        return failures, {}

    for (macro, pin), spans in sorted(pins.items()):
        for span, (edges, accesses, _) in zip(SPANS, spans):
            if edges > accesses:
                failures.append(f"{macro} {pin}: {edges} edges exceed {accesses} accesses {span} ({path})")
            elif edges < accesses:
                failures.append(f"{macro} {pin}: {edges} edges, fewer than its {accesses} accesses {span} ({path})")

    # The summary line of a side must follow from its own pins, or the two counts disagree on
    # the window or on the macros.
    totals = {}
    for pin, side in PINS.items():
        if pin not in pins:
            continue
        (edges, accesses, _), (after_edges, after_accesses, _) = pins[pin]
        count, edge_sum, access_sum, after_edge_sum, after_access_sum = totals.get(side, (0, 0, 0, 0, 0))
        totals[side] = (count + 1, edge_sum + edges, access_sum + accesses, after_edge_sum + after_edges,
                        after_access_sum + after_accesses)
    window = next(iter(pins.values()))[0][2]
    for side, (count, edge_sum, access_sum, _, _) in totals.items():
        if side not in figures or count != list(PINS.values()).count(side):
            continue
        per_macro = (milli(f"{edge_sum / (count * window):.3f}"), milli(f"{access_sum / (count * window):.3f}"))
        if per_macro != figures[side]:
            failures.append(f"{side}: the pin lines give {per_macro[0] / 1000:.3f} edges and {per_macro[1] / 1000:.3f} "
                            f"accesses per cycle per macro, against {figures[side][0] / 1000:.3f} and "
                            f"{figures[side][1] / 1000:.3f} on the summary line ({path})")
    return failures, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=Path, help="simulation logs of the workload run")
    arguments = parser.parse_args()

    failures = []
    rows = []
    pin_rows = []
    for path in arguments.logs:
        figures, pins, problems = read_log(path)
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

        pin_failures, totals = check_pins(path, figures, pins)
        failures += pin_failures
        for side in SIDES:
            if side not in totals:
                continue
            unequal = sum(1 for pin, spans in pins.items()
                          if PINS[pin] == side and any(edges != accesses for edges, accesses, _ in spans))
            pin_rows.append((str(path), side, *totals[side], unequal, "FAIL" if unequal else "pass"))

    if rows:
        log_width = max(len("log"), *(len(row[0]) for row in rows))
        print(f"{'log':<{log_width}}  {'side':<19}  {'edges':>6}  {'accesses':>8}  {'excess':>6}  result")
        for log, side, edges, accesses, excess, result in rows:
            print(f"{log:<{log_width}}  {side:<19}  {edges / 1000:6.3f}  {accesses / 1000:8.3f}  "
                  f"{excess / 1000:6.3f}  {result}")
    if pin_rows:
        log_width = max(len("log"), *(len(row[0]) for row in pin_rows))
        print(f"{'log':<{log_width}}  {'side':<19}  {'pins':>4}  {'edges':>7}  {'accesses':>8}  "
              f"{'then edges':>10}  {'accesses':>8}  {'unequal':>7}  result")
        for log, side, count, edges, accesses, after_edges, after_accesses, unequal, result in pin_rows:
            print(f"{log:<{log_width}}  {side:<19}  {count:4d}  {edges:7d}  {accesses:8d}  "
                  f"{after_edges:10d}  {after_accesses:8d}  {unequal:7d}  {result}")
    for failure in failures:
        print("FAIL  " + failure)
    print("SRAM ACTIVITY " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
