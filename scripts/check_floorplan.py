#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tkinter

ASPECT = 1.2
ASPECT_TOLERANCE = 0.05
UTILIZATION = (44.0, 50.0)
MIN_TAPPED_ROW = 14.0
CLOCK_TOLERANCE = 1.0
BUFFER_COLUMNS = 4
BUFFER_BITS = 64
MIDDLE_PINS = ("rd_en[", "buf_wr[", "ing_accept[", "port_enable[", "scan_in[", "scan_out[",
               "scan_en", "test_mode", "core_rst_n", "clk")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE = re.compile(r"^spare_(\d+)_")
FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval("source {%s}" % path)
    return interpreter


def number(settings, name):
    return float(settings.getvar(name))


def read_lef_sizes(paths):
    """Size of every MACRO, and for blocks the side of their signal pins in R0."""
    sizes, pin_side = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            sizes[name] = (width, height)
            if "CLASS BLOCK" not in body:
                continue
            centres = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" in pin.group(2) or "USE" not in pin.group(2):
                    for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+)", pin.group(2)):
                        centres.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            pin_side[name] = "left" if sum(centres) / len(centres) < width / 2 else "right"
    return sizes, pin_side


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = lambda name: re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S).group(1)
    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / unit, int(y) / unit, orient)
    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) .*?\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                          r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, layer = match.group(1), match.group(2)
            pins[name] = (layer, int(match.group(7)) / unit, int(match.group(8)) / unit)
    nets = {}
    for entry in section("NETS").split(";\n"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    routed = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", section("NETS") + section("SPECIALNETS")))
    return die, components, pins, nets, routed


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def macro_box(component, sizes):
    master, x, y, _ = component
    width, height = sizes[master]
    return x, y, x + width, y + height


def pins_face(component, pin_side):
    master, _, _, orient = component
    side = pin_side[master]
    if FLIPS_X[orient]:
        side = "left" if side == "right" else "right"
    return side


def indexed(components, master, pattern):
    found, unnamed = {}, []
    for name, component in components.items():
        if component[0] == master:
            match = re.search(pattern, name)
            if match:
                found[int(match.group(1))] = component
            else:
                unnamed.append(name)
    return found, unnamed


def edge_of(pin, die):
    _, x, y = pin
    for side, at_edge in (("left", x <= die[0] + 0.2), ("right", x >= die[2] - 0.2),
                          ("bottom", y <= die[1] + 0.2), ("top", y >= die[3] - 0.2)):
        if at_edge:
            return side
    return "inside"


def trace_chain(start_net, end_port, nets, components, connections):
    """Scan flops from the net of scan_in to the port scan_out, through buffers and inverters."""
    chain, net, seen = [], start_net, set()
    while True:
        frontier, targets = [net], []
        while frontier:
            current = frontier.pop()
            if current in seen:
                return chain, "loops at net %s" % current
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN" and pin == end_port:
                    targets.append(("end", None))
                elif instance != "PIN" and pin == "SI":
                    targets.append(("flop", instance))
                elif instance != "PIN" and pin == "A" and PASS_THROUGH.match(components[instance][0]):
                    frontier.append(connections[(instance, "Y")])
        if len(targets) != 1:
            return chain, "net %s reaches %d scan inputs" % (net, len(targets))
        kind, instance = targets[0]
        if kind == "end":
            return chain, None
        chain.append(instance)
        net = connections.get((instance, "QN"))
        if net is None:
            return chain, "flop %s drives nothing" % instance


def connections_of(nets):
    """{(instance, pin): net}, with PIN as the instance of a port."""
    connections = {}
    for net, ends in nets.items():
        for instance, pin in ends:
            connections[(instance, pin)] = net
    return connections


def scan_chains(chain_count, nets, components, connections):
    """[(flops, problem)] of each chain from scan_in[N] to scan_out[N]."""
    return [trace_chain(connections.get(("PIN", "scan_in[%d]" % chain)), "scan_out[%d]" % chain,
                        nets, components, connections) for chain in range(chain_count)]


def spare_chain_ends(chains):
    """Last flop of every chain that ends on a spare flop."""
    return [flops[-1] for flops, _ in chains if flops and SPARE.match(flops[-1])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    voq_master = settings.getvar("voq_master")
    buffer_master = settings.getvar("buffer_master")
    lefs = [os.path.join(arguments.lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in "R L SL".split()]
    lefs += [os.path.join(arguments.lef_dir, master + ".lef") for master in (voq_master, buffer_master)]
    sizes, pin_side = read_lef_sizes(lefs)
    die, components, pins, nets, routed = read_def(arguments.def_file)
    check = Checker()

    outer = settings.getvar("outer_side")
    spine = "right" if outer == "left" else "left"
    width, height = die[2] - die[0], die[3] - die[1]
    middle = (die[1] + die[3]) / 2

    # Outline and utilization
    check.expect(abs(width - number(settings, "die_width")) < 0.01 and abs(height - number(settings, "die_height")) < 0.01,
                 "die %.3f x %.3f um matches the settings" % (width, height))
    check.expect(abs(height / width - ASPECT) <= ASPECT_TOLERANCE, "aspect %.3f (height over width)" % (height / width))
    margin = number(settings, "core_margin")
    core_area = (width - 2 * margin) * (height - 2 * margin)
    used = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in components.values())
    utilization = 100 * used / core_area
    check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1], "utilization %.1f %% of the core" % utilization)

    # Macros
    voqs, unnamed = indexed(components, voq_master, settings.getvar("voq_index_pattern"))
    check.expect(sorted(voqs) == list(range(4)) and not unnamed, "VOQ SRAMs 0-3 found by name")
    buffers, unnamed = indexed(components, buffer_master, settings.getvar("buffer_index_pattern"))
    check.expect(sorted(buffers) == list(range(16)) and not unnamed, "buffer SRAMs 0-15 found by name")
    if check.failures:
        return 1
    from_edge = lambda box, side: box[0] - die[0] if side == "left" else die[2] - box[2]
    voq_boxes = {index: macro_box(component, sizes) for index, component in voqs.items()}
    for index, component in sorted(voqs.items()):
        box = voq_boxes[index]
        check.expect(abs(from_edge(box, outer) - number(settings, "voq_outer_gap")) < 0.06
                     and pins_face(component, pin_side) == spine,
                     "VOQ %d at the outer edge, pins toward the spine (%s)" % (index, component[3]))
    check.expect(all(voq_boxes[k][1] > voq_boxes[k + 1][3] for k in range(3)), "VOQ column runs from port 0 at the north")
    buffer_boxes = {index: macro_box(component, sizes) for index, component in buffers.items()}
    for index, component in sorted(buffers.items()):
        row, column = divmod(index, BUFFER_COLUMNS)
        facing = outer if column % 2 else spine
        north = buffer_boxes[index][1] > middle
        check.expect(pins_face(component, pin_side) == facing and north == (row < 2),
                     "buffer %d in row %d, column %d, pins toward the %s" % (index, row, column, facing))
    halo_x, halo_y = number(settings, "macro_halo_x"), number(settings, "macro_halo_y")
    for row in range(4):
        boxes = [buffer_boxes[row * BUFFER_COLUMNS + column] for column in range(BUFFER_COLUMNS)]
        distances = [from_edge(box, spine) for box in boxes]
        check.expect(distances == sorted(distances, reverse=True)
                     and abs(distances[-1] - number(settings, "buffer_spine_gap")) < 0.06,
                     "buffer row %d against the spine edge, column 0 outermost" % row)
        for first in (0, 2):
            channel = abs(distances[first] - distances[first + 1]) - (boxes[first][2] - boxes[first][0])
            check.expect(channel - 2 * halo_x >= MIN_TAPPED_ROW,
                         "row %d channel of columns %d and %d leaves %.1f um of rows" % (row, first, first + 1, channel - 2 * halo_x))

    # Keep-outs
    intruders = []
    for name, component in components.items():
        if component[0] in (voq_master, buffer_master):
            continue
        x, y = component[1], component[2]
        cell_width, cell_height = sizes[component[0]]
        for box in list(voq_boxes.values()) + list(buffer_boxes.values()):
            if x < box[2] + halo_x and x + cell_width > box[0] - halo_x and y < box[3] + halo_y and y + cell_height > box[1] - halo_y:
                intruders.append(name)
                break
    check.expect(not intruders, "no cell within the macro halos (%d found%s)" % (len(intruders), ", such as " + intruders[0] if intruders else ""))

    # Pins
    top_layer = settings.getvar("top_routing_layer")
    misplaced = []
    for name, pin in pins.items():
        layer, _, y = pin
        edge = edge_of(pin, die)
        if name in ("VDD", "VSS"):
            rule = layer == settings.getvar("supply_pin_layer")
        elif re.match(r"ing(\d)_", name):
            port = int(re.match(r"ing(\d)_", name).group(1))
            rule = edge == outer and voq_boxes[port][1] <= y <= voq_boxes[port][3]
        elif name.startswith("rd_data["):
            buffer = int(name[8:-1]) // BUFFER_BITS
            rule = edge == spine and (y > middle) == (buffer < 8)
        elif name.startswith(MIDDLE_PINS):
            rule = edge == spine and abs(y - middle) <= number(settings, "middle_band") / 2
            if name == "clk":
                rule = rule and abs(y - middle) <= CLOCK_TOLERANCE
        else:
            rule = False
        if not rule or int(layer[1:]) > int(top_layer[1:]):
            misplaced.append(name)
    check.expect(not misplaced, "every pin on its edge and band, %d of %d misplaced%s"
                 % (len(misplaced), len(pins), " (%s)" % ", ".join(sorted(misplaced)[:5]) if misplaced else ""))

    # Routing layers
    signal_top = settings.getvar("signal_layers").split("-")[1]
    check.expect(signal_top == top_layer == "M6" and settings.getvar("supply_pin_layer") == "M6",
                 "signal layers %s, top layer %s" % (settings.getvar("signal_layers"), top_layer))
    check.expect(all(int(layer[1:]) <= 6 for layer in routed), "no wire above M6 in the DEF")

    # Scan chains
    connections = connections_of(nets)
    chain_count = int(settings.getvar("scan_chain_count"))
    scan_flops = {name for name, component in components.items() if component[0].startswith("SDFH")}
    plain_flops = [name for name, component in components.items() if component[0].startswith("DFFHQN")]
    check.expect(not plain_flops, "every rising-edge flop swapped for a scan flop (%d left)" % len(plain_flops))
    chains = scan_chains(chain_count, nets, components, connections)
    lengths, stitched = [], set()
    for chain, (flops, problem) in enumerate(chains):
        check.expect(problem is None, "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops%s"
                     % (chain, chain, chain, len(flops), "" if problem is None else ", but " + problem))
        lengths.append(len(flops))
        stitched.update(flops)
    check.expect(stitched == scan_flops, "chains hold all %d scan flops once each" % len(scan_flops))
    check.expect(max(lengths) - min(lengths) <= max(1, sum(lengths) // 100 // chain_count),
                 "chain lengths balanced (%s)" % ", ".join(map(str, lengths)))
    spare_ends = spare_chain_ends(chains)
    check.expect(not spare_ends, "no chain ends on a spare flop%s" % (" (%s)" % ", ".join(spare_ends) if spare_ends else ""))

    # Spare cells
    clusters = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    sizes = {len(names) for names in clusters.values()}
    check.expect(sorted(clusters) == list(range(int(settings.getvar("spare_clusters")))) and len(sizes) == 1,
                 "spare clusters 0-%d of %s cells each" % (len(clusters) - 1, "/".join(map(str, sorted(sizes)))))

    print("%d checks failed" % check.failures if check.failures else "all checks passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
