#!/usr/bin/env python3
"""Clock insertion delay at every flop and SRAM clock pin of the flat block, per instance, the
spine interface's registers and the port registers' distance from their mean at each corner."""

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
BOUNDARY_PS = 10.0
PARTITIONS = ("u_group0", "u_group1", "u_group2", "u_group3")
INSTANCES = (*PARTITIONS, "spine")
SINK_KINDS = ("flop", "spare flop", "SRAM")
FLOP_KINDS = ("flop", "spare flop")
LIMITS_CORNER = "SS"
PORT_BAR_SHARE = 0.05
PORT_GROUPS = ("ingress", "egress", "AXI")
SINK_FIELDS = ("mode", "corner", "instance", "pin", "cell", "kind", "clock", "arrival_ps", "port")
PAIR_FIELDS = ("instance", "interface", "port", "partition_pin", "partition_ps", "spine_pin", "spine_ps")


def read_rows(path, fields, check):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        rows = list(reader)
        header = reader.fieldnames or []
    missing = [field for field in fields if field not in header]
    if missing:
        check.expect(False, f"{path} has no column {', '.join(missing)}")
        return []
    whole = []
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            check.expect(False, f"{path} line {number} does not have the {len(header)} fields of the header")
        else:
            whole.append(row)
    return whole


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


def core_period_ps(design_file):
    design = json.loads(design_file.read_text())
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        raise ValueError(f"{design_file} gives no single period for clk")
    return 1000.0 * periods[0]


def timed_sinks(scene, sinks, check):
    timed = []
    for sink in sinks:
        if sink["arrival_ps"] == "":
            check.expect(False, f"{scene}: no clock arrives at {sink['pin']}")
            continue
        try:
            sink["arrival"] = float(sink["arrival_ps"])
        except ValueError:
            check.expect(False, f"{scene}: arrival {sink['arrival_ps']!r} of {sink['pin']} is not a number")
            continue
        timed.append(sink)
    return timed


def timed_pairs(scene, pairs, check):
    timed = []
    for pair in pairs:
        try:
            pair["skew"] = float(pair["spine_ps"]) - float(pair["partition_ps"])
        except ValueError:
            check.expect(False, f"{scene}: no clock arrival at one end of the pair "
                                f"{pair['partition_pin']}, {pair['spine_pin']}")
            continue
        timed.append(pair)
    return timed


def boundary_offsets(sinks, pairs):
    """{partition: (flop mean, [(arrival less the mean, sink)], [pins not among the sinks])} of the
    partition registers of the interface pairs."""
    by_pin = {sink["pin"]: sink for sink in sinks}
    found = {}
    for instance in PARTITIONS:
        flops = [sink["arrival"] for sink in sinks if sink["instance"] == instance and sink["kind"] in FLOP_KINDS]
        mean = sum(flops) / len(flops) if flops else None
        pins = sorted({pair["partition_pin"] for pair in pairs if pair["instance"] == instance})
        unknown = [pin for pin in pins if pin not in by_pin]
        offsets = []
        if mean is not None:
            offsets = [(by_pin[pin]["arrival"] - mean, by_pin[pin]) for pin in pins
                       if pin in by_pin and by_pin[pin]["kind"] in FLOP_KINDS]
        found[instance] = (mean, offsets, unknown)
    return found


def port_distances(sinks):
    """{clock set: (mean, {port group: [(arrival less mean, sink)]})} of the port registers."""
    # The bar is on the port registers of clk, ingress and egress together. The AXI registers
    # run on axi_clk, which has its own tree and its own cap, so they are measured from their
    # own mean, against the same bar.
    sets = defaultdict(list)
    for sink in sinks:
        if sink["port"] and sink["kind"] in SINK_KINDS:
            sets["axi_clk" if sink["clock"] in AXI_CLOCKS else "clk"].append(sink)
    found = {}
    for clock, members in sets.items():
        mean = sum(sink["arrival"] for sink in members) / len(members)
        groups = defaultdict(list)
        for sink in members:
            groups[sink["port"]].append((sink["arrival"] - mean, sink))
        found[clock] = (mean, dict(groups))
    return found


def spare_distances(sinks, found):
    """{clock set: [(arrival less the mean of that clock's port registers, sink)]} of the spare flops.
    A spare flop that a change uses may land on a port path, so it is held to the same bar."""
    spares = defaultdict(list)
    for sink in sinks:
        if sink["kind"] == "spare flop":
            clock = "axi_clk" if sink["clock"] in AXI_CLOCKS else "clk"
            mean = found[clock][0] if clock in found else None
            spares[clock].append((None if mean is None else sink["arrival"] - mean, sink))
    return dict(spares)


def port_group_order(label):
    return PORT_GROUPS.index(label) if label in PORT_GROUPS else len(PORT_GROUPS)


def judge_port_distances(scene, sinks, period, check):
    bar = PORT_BAR_SHARE * period
    found = port_distances(sinks)
    print(f"\n{scene}, port registers from the mean of their clock's port registers, "
          f"bar {bar:.2f} ps ({100 * PORT_BAR_SHARE:.0f}% of {period:.0f} ps)")
    print(f"{'group':<9} {'clock':<8} {'count':>6} {'mean':>7} {'min':>7} {'max':>7}  worst register")
    check.expect("clk" in found, f"{scene}: no port registers on clk")
    for clock in sorted(found, key=lambda name: name in AXI_CLOCKS):
        mean, groups = found[clock]
        for label in sorted(groups, key=port_group_order):
            judge_offsets(check, f"{label:<9} {clock:<8} {len(groups[label]):>6} {mean:7.1f}", groups[label], bar,
                          lambda sink, worst: f"{scene}: {label} port register {sink['pin']} at "
                                              f"{sink['arrival']:.1f} ps, {worst:+.1f} ps from the mean of "
                                              f"{mean:.1f} (at most {bar:.2f})")
    for clock, members in sorted(spare_distances(sinks, found).items(), key=lambda item: item[0] in AXI_CLOCKS):
        if clock not in found:
            check.expect(False, f"{scene}: {len(members)} spare flops on {clock}, which has no port registers")
            continue
        mean = found[clock][0]
        judge_offsets(check, f"{'spare':<9} {clock:<8} {len(members):>6} {mean:7.1f}", members, bar,
                      lambda sink, worst: f"{scene}: spare flop {sink['pin']} at {sink['arrival']:.1f} ps, "
                                          f"{worst:+.1f} ps from the mean of {mean:.1f} (at most {bar:.2f})")
    return found


def judge_offsets(check, head, members, bar, message):
    """Prints a row of offsets (head, range, worst sink) and holds the worst within the bar."""
    offsets = [offset for offset, sink in members]
    worst, sink = max(members, key=lambda entry: abs(entry[0]))
    print(f"{head} {min(offsets):+7.1f} {max(offsets):+7.1f}  {sink['pin']} {worst:+.1f}")
    check.expect(abs(worst) <= bar, message(sink, worst))


def judge_interfaces(scene, sinks, pairs, check):
    print(f"\n{scene}, interface pairs, spine register less partition register, at most {PAIR_SKEW_PS:.0f} ps")
    print(f"{'instance':<9} {'pairs':>6} {'min':>7} {'max':>7}  worst pair")
    for instance in PARTITIONS:
        members = [pair for pair in pairs if pair["instance"] == instance]
        if not members:
            check.expect(False, f"{scene}: {instance} has no interface pairs")
            continue
        skews = [pair["skew"] for pair in members]
        worst = max(members, key=lambda pair: abs(pair["skew"]))
        print(f"{instance:<9} {len(members):>6} {min(skews):+7.1f} {max(skews):+7.1f}  "
              f"{worst['interface']} {worst['port']} {worst['skew']:+.1f}")
        check.expect(abs(worst["skew"]) <= PAIR_SKEW_PS,
                     f"{scene}: {instance} pair {worst['port']} skew {worst['skew']:+.1f} ps, "
                     f"{worst['spine_pin']} against {worst['partition_pin']} (at most {PAIR_SKEW_PS:.0f})")

    # The boundary registers are the partition registers of the pairs. The partition's port
    # budgets count from the mean of its own flops, so each one is held near that mean.
    print(f"\n{scene}, boundary registers from their instance's flop mean, at most {BOUNDARY_PS:.0f} ps")
    print(f"{'instance':<9} {'count':>6} {'mean':>7} {'min':>7} {'max':>7}  worst register")
    for instance, (mean, offsets, unknown) in boundary_offsets(sinks, pairs).items():
        if unknown:
            check.expect(False, f"{scene}: {len(unknown)} boundary registers of {instance} have no clock "
                                f"arrival among the sinks, such as {unknown[0]}")
        if not offsets:
            check.expect(False, f"{scene}: {instance} has no boundary registers")
            continue
        judge_offsets(check, f"{instance:<9} {len(offsets):>6} {mean:7.1f}", offsets, BOUNDARY_PS,
                      lambda sink, worst: f"{scene}: {instance} boundary register {sink['pin']} at "
                                          f"{sink['arrival']:.1f} ps, {worst:+.1f} ps from the instance's "
                                          f"flop mean of {mean:.1f} (at most {BOUNDARY_PS:.0f})")


def report_mode(mode, timed, check):
    by_instance = defaultdict(list)
    for sink in timed:
        by_instance[sink["instance"]].append(sink)

    print(f"\nmode {mode}, SS, arrival from the clk pin in ps")
    print(f"{'instance':<15} {'flops':>6} {'SRAM':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} "
          f"{'ports':>6} {'port min':>8} {'port max':>8}")
    # The spare flops count among the sinks of their instance and get a row of their own as well.
    rows = []
    for instance in INSTANCES:
        members = [sink for sink in by_instance[instance] if sink["kind"] in SINK_KINDS]
        core = [sink for sink in members if sink["clock"] not in AXI_CLOCKS]
        register_file = [sink for sink in members if sink["clock"] in AXI_CLOCKS]
        rows.append((instance, instance, core))
        if register_file:
            rows.append((instance, instance + " AXI", register_file))
        for label, group in ((instance + " spare", core), (instance + " AXI spare", register_file)):
            spares = [sink for sink in group if sink["kind"] == "spare flop"]
            if spares:
                rows.append((instance, label, spares))
    for instance, label, members in rows:
        if not members:
            check.expect(False, f"{mode}: {label} has no clock sinks")
            continue
        times = [sink["arrival"] for sink in members]
        ports = [sink["arrival"] for sink in members if sink["port"]]
        flops = sum(1 for sink in members if sink["kind"] in FLOP_KINDS)
        port_min = f"{min(ports):8.1f}" if ports else f"{'':>8}"
        port_max = f"{max(ports):8.1f}" if ports else f"{'':>8}"
        print(f"{label:<15} {flops:>6} {len(members) - flops:>5} {min(times):7.1f} "
              f"{sum(times) / len(times):7.1f} {max(times):7.1f} {spread(times):6.1f} {len(ports):>6} "
              f"{port_min} {port_max}")
        if label == instance and instance != "spine":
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, default=Path("build/checks/clock"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--design", type=Path, default=Path("designs/xbar_core.json"))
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

    period = None
    try:
        period = core_period_ps(arguments.design)
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.expect(False, f"no core clock period: {error}")

    # The cap, window and skew limits are judged at SS. The pairs, the boundary registers and
    # the port registers' distance from their mean are judged at every corner.
    every_sink = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            scene = f"{mode} {corner}"
            sinks_file = arguments.dir / f"sinks_{mode}_{corner}.csv"
            pairs_file = arguments.dir / f"pairs_{mode}_{corner}.csv"
            if not sinks_file.is_file():
                check.expect(False, f"{scene}: no arrivals in {sinks_file}")
                continue
            timed = timed_sinks(scene, read_rows(sinks_file, SINK_FIELDS, check), check)
            if corner == LIMITS_CORNER:
                report_mode(mode, timed, check)
            if pairs_file.is_file():
                pairs = timed_pairs(scene, read_rows(pairs_file, PAIR_FIELDS, check), check)
                judge_interfaces(scene, timed, pairs, check)
            else:
                check.expect(False, f"{scene}: no interface pairs in {pairs_file}")
            if period is not None:
                judge_port_distances(scene, timed, period, check)
            every_sink += timed

    fields = ["mode", "corner", "instance", "pin", "cell", "kind", "clock", "arrival_ps", "port"]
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
