#!/usr/bin/env python3
"""Distance from every register to the nearest spare flop of its clock, and from every logic
cell to the nearest spare cluster, on a placed DEF."""
import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
# Cells that carry no function a change could reuse: layout's own buffers and delay cells,
# ties, taps and fill
NOT_LOGIC = re.compile(r"^(BUF|HB|TIE|TAPCELL|FILLER|DECAP)")
# Clock paths are followed back through these cells, from the named input
CLOCK_THROUGH = ((re.compile(r"^(BUF|HB|INV|CKINV)"), "A"), (re.compile(r"^ICG"), "CLK"))


def read_lef(paths):
    """Size, pin directions and class of every MACRO."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            directions = {pin: direction for pin, direction in
                          re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S)}
            masters[name] = {"size": tuple(map(float, size.groups())), "directions": directions,
                             "block": bool(re.search(r"CLASS BLOCK", body))}
    return masters


def read_def(path):
    """Placed components (name, master, x, y) and the pins of every net."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = lambda name: re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S).group(1)
    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit)
    nets = {}
    for entry in section("NETS").split(";\n"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = [(instance.replace("\\", ""), pin)
                                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return components, nets


def clock_root(register, pins_net, nets, components, masters):
    """Port or cell output at the root of a register's clock, through buffers and clock gates."""
    instance, pin = register, "CLK"
    for _ in range(100):
        net = pins_net.get((instance, pin))
        if net is None:
            return None
        driver = None
        for other, other_pin in nets[net]:
            if other == "PIN":
                driver = ("PIN", other_pin)
            elif masters[components[other][0]]["directions"].get(other_pin) == "OUTPUT":
                driver = (other, other_pin)
        if driver is None or driver[0] == "PIN":
            return driver and "port " + driver[1]
        master = components[driver[0]][0]
        through = [input_pin for pattern, input_pin in CLOCK_THROUGH if pattern.match(master)]
        if not through:
            return "%s/%s" % driver
        instance, pin = driver[0], through[0]
    return None


def nearest(point, places):
    best = (math.inf, None)
    for name, place in places:
        distance = math.hypot(point[0] - place[0], point[1] - place[1])
        if distance < best[0]:
            best = (distance, name)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--limit", type=float, default=30.0, help="largest distance, um")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    components, nets = read_def(arguments.def_file)
    missing = sorted({master for master, _, _ in components.values() if master not in masters})
    if missing:
        print("FAIL  no LEF for %s" % ", ".join(missing[:5]))
        return 1
    centre = {}
    for name, (master, x, y) in components.items():
        width, height = masters[master]["size"]
        centre[name] = (x + width / 2, y + height / 2)
    pins_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pins_net[pin] = net

    # Spare cells by cluster
    clusters = defaultdict(list)
    spare_flops = []
    spare_area = 0.0
    for name, (master, _, _) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(centre[name])
            width, height = masters[master]["size"]
            spare_area += width * height
            if match.group(2) == "flop":
                spare_flops.append(name)
    cluster_places = [("cluster %d" % index, (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)))
                      for index, cells in sorted(clusters.items())]
    print("spare cells %d in %d clusters, %.1f um2, %d flops"
          % (sum(map(len, clusters.values())), len(clusters), spare_area, len(spare_flops)))

    # Registers to spare flops of their clock
    failures = []
    flops_by_clock = defaultdict(list)
    for name in spare_flops:
        flops_by_clock[clock_root(name, pins_net, nets, components, masters)].append((name, centre[name]))
    registers = defaultdict(list)
    for name, (master, _, _) in components.items():
        if REGISTER.match(master) and not SPARE.match(name):
            registers[clock_root(name, pins_net, nets, components, masters)].append(name)
    if not registers or not cluster_places:
        failures.append("no registers or no spare clusters in %s" % arguments.def_file)
    for clock, names in sorted(registers.items(), key=lambda item: str(item[0])):
        worst = (0.0, None, None)
        for name in names:
            distance, flop = nearest(centre[name], flops_by_clock.get(clock, []))
            if distance >= worst[0]:
                worst = (distance, name, flop)
        print("clock %-44s %6d registers %4d spare flops  worst %6.1f um  %s to %s"
              % (clock, len(names), len(flops_by_clock.get(clock, [])), worst[0], worst[1], worst[2]))
        if clock is None:
            failures.append("%d registers with no clock found" % len(names))
        elif worst[0] > arguments.limit:
            failures.append("register %s is %.1f um from a spare flop of %s" % (worst[1], worst[0], clock))
    for clock in flops_by_clock:
        if clock not in registers:
            failures.append("spare flops on %s, which clocks no register" % clock)

    # Logic cells to clusters
    logic = [name for name, (master, _, _) in components.items()
             if not SPARE.match(name) and not REGISTER.match(master) and not NOT_LOGIC.match(master)
             and not masters[master]["block"]]
    worst = (0.0, None, None)
    for name in logic:
        distance, cluster = nearest(centre[name], cluster_places)
        if distance >= worst[0]:
            worst = (distance, name, cluster)
    print("logic cells %d  worst %.1f um  %s to %s" % (len(logic), worst[0], worst[1], worst[2]))
    if not logic:
        failures.append("no logic cells in %s" % arguments.def_file)
    elif worst[0] > arguments.limit:
        failures.append("logic cell %s is %.1f um from a spare cluster" % (worst[1], worst[0]))

    for failure in failures:
        print("FAIL  " + failure)
    print("spare distance within %.1f um: %s" % (arguments.limit, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
