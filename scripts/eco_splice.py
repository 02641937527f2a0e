#!/usr/bin/env python3
"""Metal-only ECO wiring on DEF text: cuts the stubs of moved pins, writes the scratch DEF in which
only the new branches are routed, and splices their routes into the patched DEF."""

import argparse
import re
import sys
from collections import defaultdict

from def_wiring import Net, Patch, Segment, Technology, Via, element_layers, format_net, level, read_nets


# Cell pins

def read_macro_pins(lef_paths, units=1000):
    """Size and pin rectangles of every macro, as {macro: (size, {pin: [(layer, box)]})}."""
    macros = {}
    for path in lef_paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = [(0, 0), {}]
            elif macro and words[0] == "SIZE":
                macros[macro][0] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][1][pin] = []
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = tuple(round(float(value) * units) for value in words[1:5])
                macros[macro][1][pin].append((layer, box))
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    macro = None
    return macros


def read_components(lines):
    components = {}
    pattern = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    start = next(number for number, line in enumerate(lines) if line.startswith("COMPONENTS "))
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        match = pattern.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    return components


def pin_boxes(component, pin, macros):
    """Rectangles of an instance pin on the die, as [(layer, box)]."""
    master, x, y, orient = component
    (width, height), pins = macros[master]
    flips = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
    if orient not in flips:
        raise ValueError(f"orientation {orient} is not handled")
    flip_x, flip_y = flips[orient]
    boxes = []
    for layer, (x1, y1, x2, y2) in pins[pin]:
        if flip_x:
            x1, x2 = width - x2, width - x1
        if flip_y:
            y1, y2 = height - y2, height - y1
        boxes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return dx + dy


def length(box):
    return max(box[2] - box[0], box[3] - box[1])


def centre(boxes):
    return (sum(b[0] + b[2] for _, b in boxes) // (2 * len(boxes)),
            sum(b[1] + b[3] for _, b in boxes) // (2 * len(boxes)))


# Wiring graph

class Wiring:
    """A net's wiring as pieces between nodes (layer, x, y). Segments are split where another
    element ends on them, so that a stub can be cut at a T junction."""

    def __init__(self, elements):
        self.elements = elements
        points = defaultdict(set)
        for element in elements:
            if isinstance(element, Segment):
                points[element.layer].update([element.start, element.end])
            elif isinstance(element, Via):
                points[element.bottom].add(element.point)
                points[element.top].add(element.point)
        self.pieces = []
        for index, element in enumerate(elements):
            if isinstance(element, Segment):
                (x1, y1), (x2, y2) = sorted([element.start, element.end])
                cuts = sorted(p for p in points[element.layer]
                              if x1 <= p[0] <= x2 and y1 <= p[1] <= y2 and (x1 == x2 or y1 == y2))
                for start, end in zip(cuts, cuts[1:]):
                    self.pieces.append((index, [(element.layer, *start), (element.layer, *end)]))
                if len(cuts) < 2:
                    self.pieces.append((index, [(element.layer, *element.start)] * 2))
            elif isinstance(element, Via):
                self.pieces.append((index, [(element.bottom, *element.point), (element.top, *element.point)]))
        self.at_node = defaultdict(list)
        for number, (_, nodes) in enumerate(self.pieces):
            for node in set(nodes):
                self.at_node[node].append(number)
        self.removed = set()

    def kept_at(self, node):
        return [number for number in self.at_node[node] if number not in self.removed]

    def piece_top(self, number):
        return max(level(node[0]) for node in self.pieces[number][1])

    def cut(self, start_boxes, terminal_boxes, top_level):
        """Removes the pieces from the pin's boxes to the nearest branch point, remaining pin or
        the first piece above top_level, and returns the layers reached above it."""
        blocked = set()
        frontier = [(node, None) for node in self.at_node
                    if any(layer == node[0] and inside(node[1:], box) for layer, box in start_boxes)]
        while frontier:
            node, reached_by = frontier.pop()
            kept = self.kept_at(node)
            if reached_by is not None and len(kept) != 1:
                continue
            for number in kept:
                far = [other for other in self.pieces[number][1] if other != node] or [node]
                # The piece that led here stays, or the via up to the frozen layers would be
                # left with a landing under the minimum area.
                if self.piece_top(number) > top_level:
                    blocked.add(f"M{self.piece_top(number)}")
                    self.removed.discard(reached_by)
                    continue
                if any(layer == end[0] and inside(end[1:], box)
                       for end in far for layer, box in terminal_boxes):
                    continue
                self.removed.add(number)
                frontier.extend((end, number) for end in far)

        # A via whose upper wiring was cut goes too.
        changed = True
        while changed:
            changed = False
            for number, (index, (bottom, top)) in enumerate(self.pieces):
                if (number not in self.removed and bottom[0] != top[0] and level(top[0]) <= top_level
                        and self.kept_at(top) == [number] and len(self.at_node[top]) > 1):
                    self.removed.add(number)
                    changed = True
        return blocked

    def kept_elements(self):
        """Elements left after the cut. A segment that lost part of its pieces is written as the
        runs of its kept pieces."""
        pieces_of = defaultdict(list)
        for number, (index, nodes) in enumerate(self.pieces):
            pieces_of[index].append((number, nodes))
        kept = []
        for index, element in enumerate(self.elements):
            if isinstance(element, Patch):
                node = (element.layer, *element.point)
                if self.kept_at(node) or not self.at_node[node]:
                    kept.append(element)
                continue
            pieces = pieces_of[index]
            if all(number not in self.removed for number, _ in pieces):
                kept.append(element)
                continue
            if isinstance(element, Via):
                continue
            run = None
            for number, nodes in pieces + [(None, None)]:
                if number is not None and number not in self.removed:
                    run = [run[0] if run else nodes[0], nodes[1]]
                    continue
                if run:
                    start, end = run[0][1:], run[1][1:]
                    ends = {element.start: element.start_ext, element.end: element.end_ext}
                    kept.append(Segment(element.layer, start, end, ends.get(start), ends.get(end), element.taper))
                run = None
        return kept


def removed_length(wiring):
    lengths = defaultdict(int)
    for number in wiring.removed:
        start, end = wiring.pieces[number][1]
        if start[0] == end[0]:
            lengths[start[0]] += abs(start[1] - end[1]) + abs(start[2] - end[2])
        else:
            lengths[f"V{level(start[0])}"] += 1
    return dict(sorted(lengths.items()))


# DEF sections

def section(lines, name):
    start = next(number for number, line in enumerate(lines) if line.startswith(name + " "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END " + name))
    return start, end


def special_element(element, technology):
    """A regular wiring element as a special path of the same metal. Paths are given their ends
    and the STRIPE shape, so that the router reads exactly the original rectangle."""
    if isinstance(element, Via):
        return f"{element.bottom} 0 + SHAPE STRIPE ( {element.point[0]} {element.point[1]} ) {element.name}"
    x1, y1, x2, y2 = technology.box(element)
    if (y2 - y1) % 2 == 0:
        y = (y1 + y2) // 2
        return f"{element.layer} {y2 - y1} + SHAPE STRIPE ( {x1} {y} 0 ) ( {x2} {y} 0 )"
    x = (x1 + x2) // 2
    return f"{element.layer} {x2 - x1} + SHAPE STRIPE ( {x} {y1} 0 ) ( {x} {y2} 0 )"


def format_special(name, connections, use, elements, technology):
    text = f"    - {name} " + " ".join(f"( {' '.join(pin)} )" for pin in connections) + f" + USE {use}"
    for number, element in enumerate(elements):
        text += f"\n      {'+ ROUTED' if number == 0 else 'NEW'} {special_element(element, technology)}"
    return text + " ;\n"


# Commands

def find_changes(base_nets, edited_nets):
    """Pins taken off each net and pins added to it, by net name."""
    removed = {}
    added = {}
    for name in set(base_nets) | set(edited_nets):
        before = set(base_nets[name].connections) if name in base_nets else set()
        if name not in edited_nets:
            raise SystemExit(f"net {name} is missing from the edited DEF")
        after = set(edited_nets[name].connections)
        if name in base_nets and edited_nets[name].wiring != base_nets[name].wiring:
            raise SystemExit(f"the edit changed the wiring of {name}")
        if before - after:
            removed[name] = sorted(before - after)
        if after - before:
            added[name] = sorted(after - before)
    return removed, added


def scratch(arguments):
    base_lines = open(arguments.base).readlines()
    edited_lines = open(arguments.edited).readlines()
    technology = Technology(arguments.tech_lef, edited_lines)
    base_nets = read_nets(base_lines, technology)
    edited_nets = read_nets(edited_lines, technology)
    components = read_components(edited_lines)
    if components != read_components(base_lines):
        raise SystemExit("the edit added, removed, moved or resized a component")
    macros = read_macro_pins(arguments.lef)
    removed, added = find_changes(base_nets, edited_nets)
    top_level = level(arguments.top_layer)

    def boxes(pins):
        return [box for inst, pin in pins if inst != "PIN" for box in pin_boxes(components[inst], pin, macros)]

    # Stub cuts
    # A stub that climbs above the top layer would stay there as a dead end, so the ECO must take
    # that pin's change from another point.
    failed = []
    print(f"{'net':40s} {'pin':40s} {'removed':30s} above")
    for name, pins in sorted(removed.items()):
        net = edited_nets[name]
        wiring = Wiring(net.wiring)
        for pin in pins:
            blocked = wiring.cut(boxes([pin]), boxes(net.connections), top_level)
            print(f"{name:40s} {'/'.join(pin):40s} {str(removed_length(wiring)):30s} "
                  f"{','.join(sorted(blocked)) or '-'}")
            if blocked:
                failed.append(f"the stub of {'/'.join(pin)} on {name} reaches {', '.join(sorted(blocked))}")
        net.wiring = wiring.kept_elements()
    if failed:
        raise SystemExit("\n".join(failed))

    patched = list(edited_lines)
    for name in sorted(removed, key=lambda name: -edited_nets[name].first_line):
        net = edited_nets[name]
        patched[net.first_line:net.last_line + 1] = [format_net(net)]
    with open(arguments.patched, "w") as handle:
        handle.writelines(patched)

    # Taps
    # Each new branch of a routed net ends on a tap pin laid over the net's nearest segment on
    # the allowed layers, one per added pin. Those segments leave the held copy of the net, since
    # the router would see the pin on a foreign shape.
    taps = {}
    print(f"\n{'net':40s} {'added pin':40s} tap")
    for name, pins in sorted(added.items()):
        net = edited_nets[name]
        candidates = [element for element in net.wiring
                      if isinstance(element, Segment) and 2 <= level(element.layer) <= top_level
                      and length(technology.box(element)) >= arguments.tap_length]
        chosen = []
        for pin in pins:
            if pin[0] == "PIN":
                raise SystemExit(f"{name}: a port added to a net is not handled")
            if not candidates:
                print(f"{name:40s} {'/'.join(pin):40s} new net")
                continue
            point = centre(boxes([pin]))
            element = min(candidates, key=lambda element: distance(point, technology.box(element)))
            if element not in chosen:
                chosen.append(element)
            print(f"{name:40s} {'/'.join(pin):40s} {element.layer} at "
                  f"{distance(point, technology.box(element)) / 1000:.3f} um")
        if net.wiring and not chosen:
            raise SystemExit(f"{name} has no segment on M2 to {arguments.top_layer} to tap")
        taps[name] = chosen

    # Scratch DEF
    # Every other net becomes a special net with its own metal, so the router keeps off it.
    scratch_lines = list(patched)
    held = []
    nets = read_nets(patched, technology)
    for name, net in nets.items():
        if name in added:
            if net.wiring:
                wires = [element for element in net.wiring if element not in taps[name]]
                kept = [pin for pin in net.connections if pin not in added[name]]
                held.append(format_special(f"{name}.held", kept, "SIGNAL", wires, technology))
        else:
            use = dict(net.options).get("USE", "SIGNAL")
            held.append(format_special(name, net.connections, use, net.wiring, technology))
    routed = []
    pins = []
    for number, name in enumerate(sorted(added)):
        # A net whose cut left it no wire is routed whole, from every pin it keeps.
        connections = list(added[name]) if taps[name] else list(nets[name].connections)
        if taps[name]:
            tap = f"eco_tap_{number}"
            connections.append(("PIN", tap))
            layers = " ".join(f"+ LAYER {element.layer} ( {x1} {y1} ) ( {x2} {y2} )"
                              for element in taps[name]
                              for x1, y1, x2, y2 in [technology.box(element)])
            pins.append(f"    - {tap} + NET {name} + DIRECTION INPUT + USE SIGNAL {layers} "
                        f"+ FIXED ( 0 0 ) N ;\n")
        routed.append(format_net(Net(name, connections, [("USE", "SIGNAL")])))

    nets_start, nets_end = section(scratch_lines, "NETS")
    scratch_lines[nets_start:nets_end] = [f"NETS {len(routed)} ;\n"] + routed
    special_start, special_end = section(scratch_lines, "SPECIALNETS")
    count = int(scratch_lines[special_start].split()[1])
    scratch_lines[special_end:special_end] = held
    scratch_lines[special_start] = f"SPECIALNETS {count + len(held)} ;\n"
    pins_start, pins_end = section(scratch_lines, "PINS")
    count = int(scratch_lines[pins_start].split()[1])
    scratch_lines[pins_end:pins_end] = pins
    scratch_lines[pins_start] = f"PINS {count + len(pins)} ;\n"
    with open(arguments.scratch, "w") as handle:
        handle.writelines(scratch_lines)
    with open(arguments.scratch + ".nets", "w") as handle:
        for name in sorted(added):
            boxes = [f"{element.layer} {' '.join(str(v) for v in technology.box(element))}" for element in taps[name]]
            handle.write(" ".join([name] + boxes) + "\n")
    return 0


def splice(arguments):
    patched = open(arguments.patched).readlines()
    routed_lines = open(arguments.routed).readlines()
    technology = Technology(arguments.tech_lef, routed_lines)
    routed = read_nets(routed_lines, technology)
    nets = read_nets(patched, technology)
    taps = {}
    for line in open(arguments.routed_nets):
        words = line.split()
        taps[words[0]] = [(words[index], tuple(int(value) for value in words[index + 1:index + 5]))
                          for index in range(1, len(words), 5)]
    names = sorted(taps)
    missing = [name for name in names if not routed.get(name) or not routed[name].wiring]
    if missing:
        raise SystemExit(f"no route for {', '.join(missing)}")

    # Vias that the router made in the scratch session
    vias_start, vias_end = section(patched, "VIAS")
    known = {line.split()[1] for line in patched[vias_start + 1:vias_end] if line.strip().startswith("- ")}
    used = {element.name for name in names for element in routed[name].wiring if isinstance(element, Via)}
    via_start, via_end = section(routed_lines, "VIAS")
    new_vias = [line for line in routed_lines[via_start + 1:via_end]
                if line.strip().startswith("- ") and line.split()[1] in used - known]

    print(f"{'net':40s} layers of the new branch")
    for name in sorted(names, key=lambda name: -nets[name].first_line):
        net = nets[name]
        # The router may lay metal along the tap segment, which would only double it.
        branch = [element for element in routed[name].wiring if isinstance(element, Via) or not any(
            layer == element.layer and within(technology.box(element), box) for layer, box in taps[name])]
        layers = sorted({layer for element in branch for layer in element_layers(element)}, key=level)
        print(f"{name:40s} {' '.join(layers)}")
        net.wiring = net.wiring + branch
        patched[net.first_line:net.last_line + 1] = [format_net(net)]
    if new_vias:
        patched[vias_end:vias_end] = new_vias
        patched[vias_start] = f"VIAS {vias_end - vias_start - 1 + len(new_vias)} ;\n"
    with open(arguments.out, "w") as handle:
        handle.writelines(patched)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch", help="cut stubs, write the patched and the scratch DEF")
    first.add_argument("--base", required=True, help="DEF before the edit")
    first.add_argument("--edited", required=True, help="DEF with the connections edited, wires as in the base")
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    first.add_argument("--top-layer", default="M5", help="highest layer of a cut or a new branch")
    first.add_argument("--tap-length", type=int, default=200,
                       help="shortest segment that a tap may take, in database units")
    first.add_argument("--patched", required=True, help="DEF with the stubs cut")
    first.add_argument("--scratch", required=True, help="DEF for the routing session")
    second = commands.add_parser("splice", help="add the routed branches to the patched DEF")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True, help="scratch DEF after routing")
    second.add_argument("--routed-nets", required=True, help="list written with the scratch DEF")
    second.add_argument("--tech-lef", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return scratch(arguments) if arguments.command == "scratch" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
