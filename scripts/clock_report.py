#!/usr/bin/env python3
"""Clock insertion delay at every flop and SRAM clock pin of the flat block, per instance."""

import argparse
import csv
import json
import sys
from collections import defaultdict
from pathlib import Path

from check_inputs import parasitics_problems

CAP_PS = 595.0
AXI_CAP_PS = 714.0
AXI_CLOCKS = ("axi_clk",)
WINDOW_PS = (495.0, 595.0)
PARTITION_SKEW_PS = 80.0
BLOCK_SKEW_PS = 100.0
PAIR_SKEW_PS = 20.0
INSTANCES = ("u_group0", "u_group1", "u_group2", "u_group3", "spine")
SINK_KINDS = ("flop", "SRAM")


def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def spread(values):
    return max(values) - min(values) if values else 0.0


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)


def cap_of(sink):
    return AXI_CAP_PS if sink["clock"] in AXI_CLOCKS else CAP_PS


def report_mode(mode, sinks, pairs, check):
    for sink in sinks:
        if sink["arrival_ps"] == "":
            check.expect(False, f"{mode}: no clock arrives at {sink['pin']}")
    timed = [sink for sink in sinks if sink["arrival_ps"] != ""]
    for sink in timed:
        sink["arrival"] = float(sink["arrival_ps"])
    by_instance = defaultdict(list)
    for sink in timed:
        by_instance[sink["instance"]].append(sink)

    # worst pair of each instance, by the spine partner's arrival less the partition register's
    worst_pair = {}
    for pair in pairs:
        skew = float(pair["spine_ps"]) - float(pair["partition_ps"])
        instance = pair["instance"]
        if instance not in worst_pair or abs(skew) > abs(worst_pair[instance][0]):
            worst_pair[instance] = (skew, pair)

    print(f"\nmode {mode}, SS, arrival from the clk pin in ps")
    print(f"{'instance':<14} {'flops':>6} {'SRAM':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} "
          f"{'ports':>6} {'port min':>8} {'port max':>8} {'pair':>6}  worst pair")
    rows = []
    for instance in INSTANCES:
        members = [sink for sink in by_instance[instance] if sink["kind"] in SINK_KINDS]
        core = [sink for sink in members if sink["clock"] not in AXI_CLOCKS]
        register_file = [sink for sink in members if sink["clock"] in AXI_CLOCKS]
        rows.append((instance, instance, core))
        if register_file:
            rows.append((instance, instance + " AXI", register_file))
    for instance, label, members in rows:
        if not members:
            check.expect(False, f"{mode}: {label} has no clock sinks")
            continue
        times = [sink["arrival"] for sink in members]
        ports = [sink["arrival"] for sink in members if sink["port"]]
        flops = sum(1 for sink in members if sink["kind"] == "flop")
        pair_text, pair_skew = "", ""
        if instance in worst_pair and label == instance:
            skew, pair = worst_pair[instance]
            pair_skew = f"{skew:6.1f}"
            pair_text = f"{pair['interface']} {pair['port']}"
            check.expect(abs(skew) <= PAIR_SKEW_PS,
                         f"{mode}: {instance} pair {pair['port']} skew {skew:.1f} ps (at most {PAIR_SKEW_PS:.0f})")
        elif instance != "spine":
            check.expect(False, f"{mode}: {instance} has no interface pairs")
        port_min = f"{min(ports):8.1f}" if ports else f"{'':>8}"
        port_max = f"{max(ports):8.1f}" if ports else f"{'':>8}"
        print(f"{label:<14} {flops:>6} {len(members) - flops:>5} {min(times):7.1f} "
              f"{sum(times) / len(times):7.1f} {max(times):7.1f} {spread(times):6.1f} {len(ports):>6} "
              f"{port_min} {port_max} {pair_skew:>6}  {pair_text}")
        if instance != "spine":
            check.expect(spread(times) <= PARTITION_SKEW_PS,
                         f"{mode}: {instance} skew {spread(times):.1f} ps (at most {PARTITION_SKEW_PS:.0f})")

    # caps and the port-register window
    late = [sink for sink in timed if sink["arrival"] > cap_of(sink)]
    for sink in late[:5]:
        check.expect(False, f"{mode}: {sink['pin']} at {sink['arrival']:.1f} ps (cap {cap_of(sink):.0f})")
    check.expect(len(late) <= 5, f"{mode}: {len(late)} clock pins over their cap in all")
    outside = [sink for sink in timed if sink["port"] and sink["kind"] in SINK_KINDS
               and not WINDOW_PS[0] <= sink["arrival"] <= WINDOW_PS[1]]
    for label in sorted({sink["port"] for sink in outside}):
        group = [sink for sink in outside if sink["port"] == label]
        worst = max(group, key=lambda sink: max(WINDOW_PS[0] - sink["arrival"], sink["arrival"] - WINDOW_PS[1]))
        check.expect(False, f"{mode}: {len(group)} {label} port registers outside {WINDOW_PS[0]:.0f}-"
                            f"{WINDOW_PS[1]:.0f} ps, worst {worst['pin']} at {worst['arrival']:.1f} ps")

    # whole block, on the core clock
    # The AXI registers have their own cap, so they are left out of the block's skew.
    members = [sink["arrival"] for sink in timed if sink["kind"] in SINK_KINDS and sink["clock"] not in AXI_CLOCKS]
    print(f"block on the core clock: {len(members)} sinks, {min(members):.1f} to {max(members):.1f} ps, "
          f"skew {spread(members):.1f} ps")
    check.expect(spread(members) <= BLOCK_SKEW_PS,
                 f"{mode}: block skew {spread(members):.1f} ps (at most {BLOCK_SKEW_PS:.0f})")
    for sink in timed:
        if sink["kind"] == "clock source":
            print(f"clock source {sink['pin']} at {sink['arrival']:.1f} ps, outside the skew figures")
    return timed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, default=Path("build/checks/clock"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--manifest", type=Path, default=Path("build/checks/inputs/manifest.json"))
    parser.add_argument("--csv", type=Path, default=Path("build/checks/clock_sinks.csv"))
    arguments = parser.parse_args()

    check = Checker()
    manifest = json.loads(arguments.manifest.read_text()) if arguments.manifest.is_file() else {}
    top = manifest.get("xbar_core", {})
    group = manifest.get("xbar_group", {})
    print(f"xbar_core {top.get('stage')} ({top.get('parasitics')}), "
          f"xbar_group {group.get('stage')} ({group.get('parasitics')})")
    for problem in parasitics_problems(manifest):
        print(problem)
        check.expect(False, problem)
    if not top.get("clock_tree"):
        print("the top has no clock tree yet, so the spine's and the block's figures are not meaningful")
        check.expect(False, "the top has no clock tree")

    every_sink = []
    for mode in arguments.modes:
        sinks_file = arguments.dir / f"sinks_{mode}.csv"
        pairs_file = arguments.dir / f"pairs_{mode}.csv"
        if not sinks_file.is_file() or not pairs_file.is_file():
            check.expect(False, f"{mode}: no arrivals in {arguments.dir}")
            continue
        every_sink += report_mode(mode, read_rows(sinks_file), read_rows(pairs_file), check)

    fields = ["mode", "instance", "pin", "cell", "kind", "clock", "arrival_ps", "port"]
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(every_sink)
    print(f"{len(every_sink)} sinks written to {arguments.csv}")

    print()
    for failure in check.failures:
        print("FAIL  " + failure)
    print("CLOCK REPORT " + ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
