#!/usr/bin/env python3
"""Standard-cell area of a placed or routed level by class, with hold cells by the endpoint they pad."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import KIT_LEFS, kit_lef_dir
from shares import HOLD_MASTERS, HOLD_NAME, PORT_BUFFER_NAME

LEFT_OUT = ("CORE SPACER",)
TAP_MASTER = re.compile(r"^TAPCELL_ASAP7_75t_")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE_MASTER = re.compile(r"^ICG")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|buffer|gain|clone|load_slew|place)\d+$")
# Gates of the netlist, and those that timing repair rebuilt from them
SYNTH_NAME = re.compile(r"^(_\d+_|remap\d+)$")
TREE_NAME = re.compile(r"^(scan_enable|test_mode_tree)_\d+$")
SPARE_NAME = re.compile(r"^spare_")
# Single-input cells that a hold path passes through on its way to the endpoint
PASSING = re.compile(r"^(BUF|HB\d|INV)")

CLASSES = ("registers", "clock gates", "synthesized logic", "clock tree buffers", "hold cells",
           "repair buffers", "port buffers", "scan enable and test mode trees", "spares", "ties",
           "taps and row ends")


def read_lef(paths):
    """{macro: (width, height, class, {pin: direction})}"""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?)", body, re.M)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN (\S+).*?DIRECTION (\w+)", body, re.M | re.S)}
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                      kind.group(1) if kind else "CORE", pins)
    return macros


def read_def(path):
    """Components {name: master}, nets [(name, use, [(instance, pin)])] and the core's row extent."""
    components, nets, rows = {}, [], []
    unit = 1000.0
    section, entry = None, ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                elif line.startswith("ROW "):
                    rows.append(line.split())
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            fields = entry.split()
            if section == "components" and len(fields) >= 3 and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets" and len(fields) >= 2 and fields[0] == "-":
                head = entry.split("+", 1)[0]
                pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                use = re.search(r"\+ USE (\w+)", entry)
                nets.append((fields[1], use.group(1) if use else "SIGNAL", pins))
            entry = ""
    if not components:
        raise ValueError(f"{path} has no COMPONENTS section")
    if not nets:
        raise ValueError(f"{path} has no NETS section")
    return components, nets, rows, unit


def unit_of(name):
    """First level of the hierarchy, without generate indexes or copy numbers, or 'top level'."""
    if "." not in name:
        return "top level"
    return re.sub(r"(\[\d+\]|\d+)$", "", name.split(".")[0])


class Netlist:
    def __init__(self, components, nets, macros):
        self.components = components
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_drivers = set()
        for name, use, pins in nets:
            source, sinks = None, []
            for instance, pin in pins:
                if instance == "PIN":
                    sinks.append(("PIN", pin))
                    continue
                direction = macros[components[instance]][3].get(pin, "INPUT")
                if direction == "OUTPUT":
                    source = instance
                else:
                    sinks.append((instance, pin))
            if source is None:
                continue
            self.loads[source].extend(sinks)
            if use == "CLOCK":
                self.clock_drivers.add(source)

    def endpoints(self, instance, seen=None):
        """Pins that a cell's output reaches through buffers, inverters and delay cells."""
        seen = seen if seen is not None else set()
        found = []
        for load, pin in self.loads.get(instance, []):
            if load != "PIN" and PASSING.match(self.components[load]) and "." not in load \
                    and load not in seen:
                seen.add(load)
                found.extend(self.endpoints(load, seen))
            else:
                found.append((load, pin))
        return found


def endpoint_kind(netlist, load, pin):
    if load == "PIN":
        return "output port", "func"
    master = netlist.components[load]
    if FLOP_MASTER.match(master):
        return ("scan input", "shift") if pin == "SI" else ("flop data", "func")
    if netlist.macros[master][2].startswith("BLOCK"):
        return "SRAM or block input", "func"
    if GATE_MASTER.match(master):
        return "clock gate enable", "func"
    return "logic", "func"


def classify(components, netlist, macros):
    """{class: [cells, area]}, synthesized logic and registers by unit, and hold cells by endpoint."""
    classes = {name: [0, 0.0] for name in CLASSES}
    logic_units = defaultdict(lambda: [0, 0.0])
    register_units = defaultdict(lambda: [0, 0.0])
    hold_kinds = defaultdict(lambda: [0, 0.0])
    unclassified = []

    # Units that each synthesized gate feeds, from its loads backwards
    unit_memo = {}

    def fed_units(instance, stack=()):
        if instance in unit_memo:
            return unit_memo[instance]
        units = set()
        for load, _ in netlist.loads.get(instance, []):
            if load == "PIN":
                units.add("ports")
            elif "." not in load and not FLOP_MASTER.match(components[load]) and load not in stack:
                units |= fed_units(load, stack + (instance,))
            elif load != instance:
                units.add(unit_of(load))
        unit_memo[instance] = frozenset(units)
        return unit_memo[instance]

    sys.setrecursionlimit(100000)
    for name, master in sorted(components.items()):
        width, height, kind, _ = macros[master]
        if kind in LEFT_OUT or kind.startswith("BLOCK"):
            continue
        area = width * height
        if TAP_MASTER.match(master):
            group = "taps and row ends"
        elif SPARE_NAME.match(name):
            group = "spares"
        elif TIE_MASTER.match(master):
            group = "ties"
        elif PORT_BUFFER_NAME.match(name):
            group = "port buffers"
        elif TREE_NAME.match(name):
            group = "scan enable and test mode trees"
        elif name in netlist.clock_drivers and "." not in name:
            group = "clock tree buffers"
        elif HOLD_NAME.match(name) or HOLD_MASTERS.match(master) and "." not in name:
            group = "hold cells"
            kinds = sorted({endpoint_kind(netlist, load, pin) for load, pin in netlist.endpoints(name)})
            label = ", ".join(f"{kind} ({mode})" for kind, mode in kinds) or "no load"
            hold_kinds[label][0] += 1
            hold_kinds[label][1] += area
        elif REPAIR_NAME.match(name):
            group = "repair buffers"
        elif FLOP_MASTER.match(master):
            group = "registers"
            register_units[unit_of(name)][0] += 1
            register_units[unit_of(name)][1] += area
        elif GATE_MASTER.match(master) and "." in name:
            group = "clock gates"
        elif SYNTH_NAME.match(name) or "." in name:
            group = "synthesized logic"
            units = fed_units(name) if SYNTH_NAME.match(name) else {unit_of(name)}
            label = next(iter(units)) if len(units) == 1 else "shared by units" if units else "no load"
            logic_units[label][0] += 1
            logic_units[label][1] += area
        else:
            unclassified.append(f"{name} ({master})")
            continue
        classes[group][0] += 1
        classes[group][1] += area
    return classes, logic_units, register_units, hold_kinds, unclassified


def core_area(rows, unit, macros):
    boxes = []
    for fields in rows:
        x, y = float(fields[3]) / unit, float(fields[4]) / unit
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x, step_y = float(fields[11]) / unit, float(fields[12]) / unit
        height = macros.get(fields[2], (0, 0.27))[1]
        boxes.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y + height))
    if not boxes:
        return 0.0
    return (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))


def site_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--only-lefs", action="store_true", help="read the --lef files alone, not the kit's")
    parser.add_argument("--label", default=None)
    parser.add_argument("--csv", type=Path)
    arguments = parser.parse_args()

    failures = []
    kit_lefs = [] if arguments.only_lefs else [kit_lef_dir() / name for name in KIT_LEFS]
    lefs = kit_lefs + arguments.lef
    for path in [arguments.def_file] + lefs:
        if not path.is_file():
            failures.append(f"{path} is missing")
    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        print("AREA BREAKDOWN FAIL")
        return 1

    macros = read_lef(lefs)
    try:
        components, nets, rows, unit = read_def(arguments.def_file)
    except ValueError as error:
        print(f"FAIL  {error}")
        print("AREA BREAKDOWN FAIL")
        return 1
    missing = sorted({master for master in components.values() if master not in macros})
    if missing:
        print(f"FAIL  no LEF for {', '.join(missing[:5])}")
        print("AREA BREAKDOWN FAIL")
        return 1

    netlist = Netlist(components, nets, macros)
    classes, logic_units, register_units, hold_kinds, unclassified = classify(components, netlist, macros)
    cells = sum(area for _, area in classes.values())
    block_area = sum(macros[master][0] * macros[master][1] for master in components.values()
                     if macros[master][2].startswith("BLOCK"))
    sites = site_sizes(lefs)
    core = core_area(rows, unit, {site: (0, height) for site, (_, height) in sites.items()})
    label = arguments.label or arguments.def_file.stem
    rows_out = []

    print(f"{label}: standard cells and taps {cells:.1f} um2, macros {block_area:.1f} um2", end="")
    if core:
        print(f", core {core:.1f} um2, utilization {100 * (cells + block_area) / core:.2f} %")
    else:
        print()
    print(f"\n{'class':<44} {'cells':>7} {'um2':>9} {'share':>7}")
    for group in CLASSES:
        count, area = classes[group]
        print(f"{group:<44} {count:7d} {area:9.2f} {100 * area / cells:6.2f}%")
        rows_out.append((label, "class", group, count, f"{area:.3f}", f"{100 * area / cells:.2f}"))
        details = {"registers": register_units, "synthesized logic": logic_units,
                   "hold cells": hold_kinds}.get(group, {})
        for name in sorted(details, key=lambda key: -details[key][1]):
            count, area = details[name]
            print(f"  {name:<42} {count:7d} {area:9.2f} {100 * area / cells:6.2f}%")
            rows_out.append((label, group, name, count, f"{area:.3f}", f"{100 * area / cells:.2f}"))
    print(f"{'all':<44} {sum(count for count, _ in classes.values()):7d} {cells:9.2f}")
    rows_out.append((label, "class", "all", sum(count for count, _ in classes.values()), f"{cells:.3f}", "100.00"))

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(("level", "group", "name", "cells", "um2", "share_pct"))
            writer.writerows(rows_out)

    if unclassified:
        print(f"\nFAIL  {len(unclassified)} cells fit no class, such as {', '.join(unclassified[:5])}")
        print("AREA BREAKDOWN FAIL")
        return 1
    print("AREA BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
