#!/usr/bin/env python3
"""Summary of the flat clock report, per instance and sink group at SS and for the port registers
at every corner."""

import argparse
import csv
import json
import sys
from collections import defaultdict
from pathlib import Path

from clock_report import AXI_CLOCKS, BOUNDARY_PS, PORT_BAR_SHARE, boundary_offsets, core_period_ps, \
    port_distances, port_group_order, spare_distances
from rst_tables import heading, paragraph, table

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LIMITS_CORNER = "SS"
PARTITIONS = ("u_group0", "u_group1", "u_group2", "u_group3")
CAP_PS = 595.0
AXI_CAP_PS = 714.0
WINDOW_PS = (495.0, 595.0)
PARTITION_SKEW_PS = 80.0
BLOCK_SKEW_PS = 100.0
PAIR_SKEW_PS = 20.0
SRAM_OFFSET_PS = -40.0
PAIR_INTERFACES = ("rd_data", "buf_wr", "ing_accept", "rd_en", "port_enable")
CORE_SINKS = ("flops", "spare flops", "SRAM clock pins")


def read_csv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def fresh(path, layouts):
    return path.is_file() and all(path.stat().st_mtime >= layout.stat().st_mtime for layout in layouts)


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def spread(values):
    return max(values) - min(values) if values else 0.0


def mean(values):
    return sum(values) / len(values)


def sink_groups(sinks, pairs):
    """{(instance, group): [arrival]} of one mode, in report order."""
    partition_side = {(pair["instance"], pair["partition_pin"]) for pair in pairs}
    spine_side = {pair["spine_pin"] for pair in pairs}
    groups = defaultdict(list)
    for sink in sinks:
        if sink["arrival_ps"] == "":
            continue
        arrival = float(sink["arrival_ps"])
        instance = sink["instance"]
        if sink["kind"] == "clock source":
            groups[instance, "AXI divider"].append(arrival)
            continue
        if sink["kind"] == "spare flop":
            groups[instance, "AXI spare flops" if sink["clock"] == "axi_clk" else "spare flops"].append(arrival)
            continue
        if sink["clock"] == "axi_clk":
            groups[instance, "AXI registers"].append(arrival)
            continue
        if sink["kind"] == "SRAM":
            groups[instance, "SRAM clock pins"].append(arrival)
            continue
        groups[instance, "flops"].append(arrival)
        if sink["port"] == "ingress":
            groups[instance, "ingress port registers"].append(arrival)
        if sink["port"] == "egress":
            groups[instance, "egress port registers"].append(arrival)
        if (instance, sink["pin"]) in partition_side or (instance == "spine" and sink["pin"] in spine_side):
            groups[instance, "interface registers"].append(arrival)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group-layout", required=True, help="commit of the partition's layout")
    parser.add_argument("--core-layout", required=True, help="commit of the top's layout")
    parser.add_argument("--sinks", type=Path, default=Path("build/checks/clock_sinks.csv"))
    parser.add_argument("--pairs", type=Path, default=Path("build/checks/clock"))
    parser.add_argument("--manifest", type=Path, default=Path("build/checks/inputs/manifest.json"))
    parser.add_argument("--design", type=Path, default=Path("designs/xbar_core.json"))
    parser.add_argument("--layouts", type=Path, nargs="+",
                        default=[Path("build/xbar_group/final/xbar_group.def"),
                                 Path("build/xbar_core/final/xbar_core.def")])
    parser.add_argument("--out", type=Path, default=Path("doc/clock_report.rst"))
    arguments = parser.parse_args()
    command = f"python3 scripts/clock_summary.py --group-layout {arguments.group_layout} " \
              f"--core-layout {arguments.core_layout}"

    # inputs
    inputs = [arguments.sinks] + [arguments.pairs / f"pairs_{mode}_{corner}.csv" for mode in MODES for corner in CORNERS]
    for path in inputs:
        if not path.is_file():
            print(f"FAIL  no {path}; make clock-report writes it")
            return 1
        if not fresh(path, arguments.layouts):
            print(f"FAIL  {path} is older than the layouts; make clock-report writes it again")
            return 1
    every_sink = read_csv(arguments.sinks)
    scenes = {(sink.get("mode"), sink.get("corner")) for sink in every_sink}
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in scenes:
                print(f"FAIL  {arguments.sinks} holds no sinks of {mode} at {corner}; make clock-report writes them")
                return 1
    period = core_period_ps(arguments.design)
    bar = PORT_BAR_SHARE * period
    manifest = json.loads(arguments.manifest.read_text()) if arguments.manifest.is_file() else {}
    sources = {"flow extraction": "the flow's own extraction", "sign-off extraction": "sign-off's extraction",
               "extract": "an extraction of the copied database", "estimate": "wires estimated from placement"}
    group_parasitics = sources.get(manifest.get("xbar_group", {}).get("parasitics"), "unrecorded parasitics")
    core_parasitics = sources.get(manifest.get("xbar_core", {}).get("parasitics"), "unrecorded parasitics")

    every_pair = {(mode, corner): read_csv(arguments.pairs / f"pairs_{mode}_{corner}.csv")
                  for mode in MODES for corner in CORNERS}
    groups, pairs, missing = {}, {}, {}
    for mode in MODES:
        pairs[mode] = every_pair[mode, LIMITS_CORNER]
        sinks = [sink for sink in every_sink if sink["mode"] == mode and sink["corner"] == LIMITS_CORNER]
        missing[mode] = [sink["pin"] for sink in sinks if sink["arrival_ps"] == ""]
        groups[mode] = sink_groups(sinks, pairs[mode])

    # insertion per instance and group
    limits = {
        "flops": f"at most {CAP_PS:.0f}",
        "SRAM clock pins": f"at most {CAP_PS:.0f}",
        "ingress port registers": f"{WINDOW_PS[0]:.0f} to {WINDOW_PS[1]:.0f}",
        "egress port registers": f"{WINDOW_PS[0]:.0f} to {WINDOW_PS[1]:.0f}",
        "interface registers": "pairs, see below",
        "AXI registers": f"{WINDOW_PS[0]:.0f} to {WINDOW_PS[1]:.0f}",
        "AXI divider": "clock source",
        "spare flops": f"at most {CAP_PS:.0f}, near the port registers",
        "AXI spare flops": "near the AXI port registers",
    }
    order = ["flops", "ingress port registers", "egress port registers", "interface registers",
             "SRAM clock pins", "spare flops", "AXI registers", "AXI spare flops", "AXI divider"]
    insertion_rows = []
    for instance in (*PARTITIONS, "spine"):
        for group in order:
            if (instance, group) not in groups["func"]:
                continue
            values = [groups[mode].get((instance, group), []) for mode in MODES]
            insertion_rows.append([instance, group, len(values[0]), span(values[0]), span(values[1]),
                                   limits[group]])

    # checks
    results = []

    def judge(rule, limit, figures, passed):
        results.append([rule, limit, *figures, "met" if passed else "missed"])

    cap_figures, axi_figures, window_figures = [], [], []
    cap_met = axi_met = window_met = True
    for mode in MODES:
        core = [value for (instance, group), values in groups[mode].items()
                if group in CORE_SINKS for value in values]
        axi = [value for (instance, group), values in groups[mode].items()
               if group in ("AXI registers", "AXI spare flops") for value in values]
        ports = [value for (instance, group), values in groups[mode].items()
                 if group in ("ingress port registers", "egress port registers", "AXI registers")
                 for value in values]
        cap_figures.append(f"{max(core):.1f}")
        axi_figures.append(f"{max(axi):.1f}")
        window_figures.append(span(ports))
        cap_met &= max(core) <= CAP_PS
        axi_met &= max(axi) <= AXI_CAP_PS
        window_met &= WINDOW_PS[0] <= min(ports) and max(ports) <= WINDOW_PS[1]
    judge("insertion on ``clk``", f"at most {CAP_PS:.0f}", cap_figures, cap_met)
    judge("insertion on ``axi_clk``", f"at most {AXI_CAP_PS:.0f}", axi_figures, axi_met)
    judge("port registers", f"{WINDOW_PS[0]:.0f} to {WINDOW_PS[1]:.0f}", window_figures, window_met)

    skew_rows = []
    for instance in PARTITIONS:
        figures = [spread([value for group in CORE_SINKS for value in groups[mode].get((instance, group), [])])
                   for mode in MODES]
        skew_rows.append([instance, *[f"{figure:.1f}" for figure in figures], f"{PARTITION_SKEW_PS:.0f}",
                          "met" if max(figures) <= PARTITION_SKEW_PS else "missed"])
    worst_partition = [max(float(row[1 + index]) for row in skew_rows) for index in range(len(MODES))]
    judge("skew within a partition", f"at most {PARTITION_SKEW_PS:.0f}",
          [f"{figure:.1f}" for figure in worst_partition], max(worst_partition) <= PARTITION_SKEW_PS)
    block = [spread([value for (instance, group), values in groups[mode].items()
                     if group in CORE_SINKS for value in values]) for mode in MODES]
    skew_rows.append(["whole block on ``clk``", *[f"{figure:.1f}" for figure in block], f"{BLOCK_SKEW_PS:.0f}",
                      "met" if max(block) <= BLOCK_SKEW_PS else "missed"])
    judge("skew across the block", f"at most {BLOCK_SKEW_PS:.0f}", [f"{figure:.1f}" for figure in block],
          max(block) <= BLOCK_SKEW_PS)

    pair_rows = []
    worst_pair = {scene: (0.0, None) for scene in every_pair}
    pair_misses = set()
    for instance in PARTITIONS:
        for interface in PAIR_INTERFACES:
            cells = []
            count = 0
            passed = True
            for corner in CORNERS:
                for mode in MODES:
                    members = [pair for pair in every_pair[mode, corner]
                               if pair["instance"] == instance and pair["interface"] == interface]
                    skews = [float(pair["spine_ps"]) - float(pair["partition_ps"]) for pair in members]
                    count = len(members)
                    cells.append(span(skews))
                    for skew, pair in zip(skews, members):
                        if abs(skew) > abs(worst_pair[mode, corner][0]):
                            worst_pair[mode, corner] = (skew, pair)
                    if not skews or max(abs(skew) for skew in skews) > PAIR_SKEW_PS:
                        passed = False
                        pair_misses.add(corner)
            pair_rows.append([instance, interface, count, *cells, "met" if passed else "missed"])
    judge("interface pairs", f"within {PAIR_SKEW_PS:.0f}",
          [f"{worst_pair[mode, LIMITS_CORNER][0]:.1f}" for mode in MODES], LIMITS_CORNER not in pair_misses)

    # boundary registers from their instance's flop mean
    boundary_rows = []
    boundary_misses = set()
    for corner in CORNERS:
        for mode in MODES:
            sinks = [dict(sink, arrival=float(sink["arrival_ps"])) for sink in every_sink
                     if sink["mode"] == mode and sink["corner"] == corner and sink["arrival_ps"] != ""]
            for instance, (flop_mean, offsets, unknown) in boundary_offsets(sinks, every_pair[mode, corner]).items():
                if not offsets or unknown:
                    boundary_misses.add(corner)
                    boundary_rows.append([corner, mode, instance, len(offsets), "", "", "", "none", "missed"])
                    continue
                distances = [offset for offset, sink in offsets]
                worst, sink = max(offsets, key=lambda entry: abs(entry[0]))
                passed = abs(worst) <= BOUNDARY_PS
                if not passed:
                    boundary_misses.add(corner)
                boundary_rows.append([corner, mode, instance, len(offsets), f"{flop_mean:.1f}", f"{min(distances):+.1f}",
                                      f"{max(distances):+.1f}", f"``{sink['pin']}``", "met" if passed else "missed"])

    offset_rows = []
    offsets = {mode: [] for mode in MODES}
    for instance in PARTITIONS:
        cells = []
        for mode in MODES:
            offset = mean(groups[mode][instance, "SRAM clock pins"]) - mean(groups[mode][instance, "flops"])
            offsets[mode].append(offset)
            cells.append(f"{offset:.1f}")
        offset_rows.append([instance, span(groups["func"][instance, "SRAM clock pins"]),
                            f"{mean(groups['func'][instance, 'flops']):.1f}", *cells])
    results.append(["SRAM clock pins against the flops", f"about {SRAM_OFFSET_PS:.0f}",
                    *[span(offsets[mode]) for mode in MODES], "no limit"])

    # port registers from their mean
    port_rows = []
    port_misses = set()
    for corner in CORNERS:
        for mode in MODES:
            sinks = [dict(sink, arrival=float(sink["arrival_ps"])) for sink in every_sink
                     if sink["mode"] == mode and sink["corner"] == corner and sink["arrival_ps"] != ""]
            found = port_distances(sinks)
            if "clk" not in found:
                port_misses.add(corner)
                port_rows.append([corner, mode, "none on ``clk``", 0, "", "", "", f"{bar:.2f}", "missed"])
            for clock in sorted(found, key=lambda name: name in AXI_CLOCKS):
                mean_arrival, groups = found[clock]
                for label in sorted(groups, key=port_group_order):
                    distances = [distance for distance, sink in groups[label]]
                    passed = max(abs(distance) for distance in distances) <= bar
                    if not passed:
                        port_misses.add(corner)
                    port_rows.append([corner, mode, label, len(distances), f"{mean_arrival:.1f}",
                                      f"{min(distances):+.1f}", f"{max(distances):+.1f}", f"{bar:.2f}",
                                      "met" if passed else "missed"])
            for clock, members in sorted(spare_distances(sinks, found).items(),
                                         key=lambda item: item[0] in AXI_CLOCKS):
                label = "AXI spare flops" if clock in AXI_CLOCKS else "spare flops"
                distances = [distance for distance, sink in members]
                if clock not in found:
                    port_misses.add(corner)
                    port_rows.append([corner, mode, label, len(distances), "", "", "", f"{bar:.2f}", "missed"])
                    continue
                passed = max(abs(distance) for distance in distances) <= bar
                if not passed:
                    port_misses.add(corner)
                port_rows.append([corner, mode, label, len(distances), f"{found[clock][0]:.1f}",
                                  f"{min(distances):+.1f}", f"{max(distances):+.1f}", f"{bar:.2f}",
                                  "met" if passed else "missed"])

    # document
    text = heading("Kassel-XBAR clock report", "=", over=True)
    text += paragraph(f"Generated by ``scripts/clock_summary.py`` with ``{command}``, from the per-sink "
                      "arrivals that ``make clock-report`` writes. Change the script and run it again "
                      "rather than editing this page.")
    text += paragraph(
        f"The block is timed flat at SS and at FF, with the partition's netlist in each of ``u_group0`` to "
        f"``u_group3``. The partition's layout is that of {arguments.group_layout} and the top's that of "
        f"{arguments.core_layout}, with {group_parasitics} of the partition and {core_parasitics} "
        f"of the top. The insertion delay of a sink is its clock arrival midway between early and late, "
        f"counted from the block's ``clk`` pin, as sign-off measures the latency of a register. Every "
        f"flop and both clock pins of every SRAM count as sinks, in both modes. All figures are in ps. "
        f"The full list of sinks and of interface pairs is part of the hand-off.")

    text += heading("Insertion delay", "=")
    text += table("Insertion delay at SS, min to max (ps)",
                  ["Instance", "Sink group", "Sinks", "func", "shift", "Limit"], insertion_rows)
    text += paragraph(
        "The flops of a group include its port and interface registers. The divider of the AXI clock "
        "is a clock source, whose output is the root of the AXI tree, so it is left out of every skew "
        "and window. The AXI registers have a cap of their own and are left out of the block's skew. "
        "The spare flops of the spare cell clusters are sinks like the flops and count in the skew.")
    unclocked = missing["func"] + missing["shift"]
    if unclocked:
        text += paragraph(f"No clock arrives at {len(unclocked)} sinks, for example ``{unclocked[0]}``.")

    text += heading("Port registers", "=")
    text += paragraph(
        f"Sign-off requires every port register to arrive within {100 * PORT_BAR_SHARE:.0f}% of the core "
        f"clock period of the port registers' mean arrival, at every corner. The bar follows the period of "
        f"``clk`` in ``designs/xbar_core.json``, so at {period:.0f} ps it is {bar:.2f} ps, and it moves "
        f"with any change of the period. The ingress and egress port registers on ``clk`` share one mean. "
        f"The AXI registers are clocked by ``axi_clk`` from the divider's own tree, so they are measured "
        f"from their own mean, against the same bar. The spare flops are held to the bar around the mean "
        f"of their own clock's port registers, because a metal change may put one on a port path. The "
        f"insertion and skew figures on this page are at SS, where their limits are set.")
    text += table("Port registers, arrival less the mean of their clock's port registers (ps)",
                  ["Corner", "Mode", "Registers", "Sinks", "Mean", "Min", "Max", "Bar", "Result"], port_rows)

    text += heading("Skew", "=")
    text += table("Skew over flops and SRAM clock pins at SS (ps)",
                  ["Scope", "func", "shift", "Limit", "Result"], skew_rows)

    text += heading("Interface pairs", "-")
    text += paragraph(
        "A pair is a partition register on one bit of a spine interface and the spine register on the "
        "other side of it. Its skew is the spine register's arrival less the partition register's. The "
        "*Kassel-XBAR design review*, finding R6, keeps every pair within 20 ps, because about 300 ps "
        "of each side's clock path is not shared and the hold budgets of the interface allow no more.")
    text += table("Pair skew, min to max (ps, spine less partition)",
                  ["Instance", "Interface", "Pairs", *[f"{mode} {corner}" for corner in CORNERS for mode in MODES],
                   "Result"], pair_rows)
    worst = [(mode, *worst_pair[mode, LIMITS_CORNER]) for mode in MODES
             if abs(worst_pair[mode, LIMITS_CORNER][0]) > PAIR_SKEW_PS]
    if worst:
        mode, skew, pair = worst[0]
        scope = "both modes" if len(worst) == len(MODES) and all(
            entry[2]["spine_pin"] == pair["spine_pin"] and entry[1] == skew for entry in worst) else f"``{mode}``"
        text += paragraph(
            f"The worst pair at SS in {scope} is ``{pair['partition_pin']}`` at {float(pair['partition_ps']):.1f} ps "
            f"and ``{pair['spine_pin']}`` at {float(pair['spine_ps']):.1f} ps, {skew:.1f} ps apart.")

    text += heading("Boundary registers", "-")
    text += paragraph(
        f"The boundary registers of a partition copy are its registers of the interface pairs. Each must "
        f"arrive within {BOUNDARY_PS:.0f} ps of the mean of its copy's flops, spare flops included and SRAM "
        f"clock pins left out, at SS and at FF. The partition's port budgets count from that mean, and a "
        f"boundary register away from it takes the difference out of its path's budget.")
    text += table("Boundary registers, arrival less their copy's flop mean (ps)",
                  ["Corner", "Mode", "Instance", "Registers", "Flop mean", "Min", "Max", "Worst register",
                   "Result"], boundary_rows)

    text += heading("SRAM clock pins", "-")
    text += paragraph(
        "The SRAM clock pins are taken from the tree about 40 ps ahead of the flops of their partition, "
        "so that the flops that write them meet the SRAM's hold at FF (the *Kassel-XBAR design review*, "
        "finding R5). The offset is the SRAMs' mean arrival less the mean of the partition's flops.")
    text += table("SRAM clock pins at SS (ps)",
                  ["Instance", "SRAM pins, func", "Flop mean, func", "Offset, func", "Offset, shift"],
                  offset_rows)

    text += heading("Results", "=")
    text += table("Clock targets at SS (ps)", ["Figure", "Limit", "func", "shift", "Result"], results)
    misses = [row[0] for row in results if row[-1] == "missed"]
    misses += [f"interface pairs at {corner}" for corner in CORNERS
               if corner in pair_misses and corner != LIMITS_CORNER]
    misses += [f"boundary registers at {corner}" for corner in CORNERS if corner in boundary_misses]
    misses += [f"port registers from their mean at {corner}" for corner in CORNERS if corner in port_misses]
    if misses:
        text += paragraph("The clock tree misses these targets: " + ", ".join(misses) + ".")
    else:
        text += paragraph("The clock tree meets every target in both modes and at both corners.")
    text += paragraph("The SRAM clock pins load the tree with the pin capacitance of the SRAMs' "
                      "typical-only view, so their arrivals and the SRAM offset are estimates.")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text.rstrip() + "\n")
    print(f"wrote {arguments.out}")
    for miss in misses:
        print(f"MISS  {miss}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
