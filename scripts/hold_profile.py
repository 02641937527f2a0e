#!/usr/bin/env python3
"""Hold slack of a routed partition by endpoint kind against the repair target, and the scan hops."""

import argparse
import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

TARGET_PS = 6.0
BINS = (0.0, 6.0, 8.0, 10.0, 15.0, 25.0, 50.0)
SCENES = ("func_FF", "shift_FF", "func_SS", "shift_SS")


def kind_of(endpoint):
    if "/" not in endpoint:
        return "output port"
    pin = endpoint.rsplit("/", 1)[1]
    if "u_macro" in endpoint:
        return "SRAM input"
    return {"SI": "scan input", "D": "flop data", "SE": "scan enable", "ENA": "clock gate enable"}.get(pin, pin)


def bin_of(slack):
    label = f"<{BINS[0]:g}"
    for low, high in zip(BINS, BINS[1:] + (None,)):
        if slack >= low:
            label = f"{low:g}-{high:g}" if high is not None else f">={low:g}"
    return label


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with hold_slack.csv and scan_hops.csv")
    arguments = parser.parse_args()

    failures = []
    slack_file, hop_file = arguments.folder / "hold_slack.csv", arguments.folder / "scan_hops.csv"
    for path in (slack_file, hop_file):
        if not path.is_file():
            failures.append(f"{path} is missing")
    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        print("HOLD PROFILE FAIL")
        return 1

    counts = defaultdict(Counter)
    worst = {}
    with open(slack_file) as stream:
        for row in csv.DictReader(stream):
            slack = float(row["slack_ps"])
            key = (row["scene"], kind_of(row["endpoint"]))
            counts[key][bin_of(slack)] += 1
            worst[row["scene"]] = min(worst.get(row["scene"], slack), slack)
    missing = [scene for scene in SCENES if scene not in worst]
    if missing:
        print(f"FAIL  no endpoints in {', '.join(missing)}")
        print("HOLD PROFILE FAIL")
        return 1

    labels = [f"<{BINS[0]:g}"] + [f"{low:g}-{high:g}" for low, high in zip(BINS, BINS[1:])] + [f">={BINS[-1]:g}"]
    for scene in SCENES:
        print(f"\n{scene}: worst {worst[scene]:.1f} ps against the {TARGET_PS:g} ps target")
        print(f"{'endpoint':<20}" + "".join(f"{label:>9}" for label in labels))
        for (name, kind), bins in sorted(counts.items()):
            if name == scene:
                print(f"{kind:<20}" + "".join(f"{bins[label]:9d}" for label in labels))

    hops = Counter()
    padded = Counter()
    same_leaf = 0
    total = 0
    with open(hop_file) as stream:
        for row in csv.DictReader(stream):
            total += 1
            lead = float(row["launch_arrival_ps"]) - float(row["capture_arrival_ps"])
            step = int(lead // 5) * 5
            hops[step] += 1
            padded[step] += int(row["cells_between"])
            same_leaf += row["capture_leaf"] == row["launch_leaf"]
    print(f"\nscan hops: {total}, {same_leaf} within one leaf buffer")
    print(f"{'launch - capture ps':<22}{'hops':>7}{'cells':>7}")
    for step in sorted(hops):
        print(f"{step:>5} to {step + 5:<5}{'':11}{hops[step]:7d}{padded[step]:7d}")
    print("HOLD PROFILE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
