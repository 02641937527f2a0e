#!/usr/bin/env python3
"""Layers of the nets that a metal-only ECO would tap or cut, and of their tap points, on the base
DEF. Exits 1 when a tap or a cut would need a layer above the top layer of the change."""

import argparse
import sys
from collections import defaultdict

from def_wiring import Segment, Technology, Via, level, read_nets
from eco_splice import (Wiring, centre, distance, length, pin_boxes, read_components, read_macro_pins,
                        removed_length)


def wire_lengths(net, technology):
    """Micrometres of wire on each layer, and via counts"""
    lengths = defaultdict(float)
    for element in net.wiring:
        if isinstance(element, Segment):
            x1, y1, x2, y2 = technology.box(element)
            lengths[element.layer] += max(x2 - x1, y2 - y1) / 1000
        elif isinstance(element, Via):
            lengths[f"V{level(element.bottom)}"] += 1
    return " ".join(f"{layer} {value:.1f}" if layer.startswith("M") else f"{layer} {value:.0f}"
                    for layer, value in sorted(lengths.items(), key=lambda item: (item[0][0], level("M" + item[0][1:]))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="base DEF")
    parser.add_argument("candidates", nargs="*",
                        help="NET for its layers, NET:INST/PIN for a tap of NET at that pin, INST/PIN for a cut")
    parser.add_argument("--candidates", dest="candidate_file", help="a file of candidates, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--top-layer", default="M5")
    parser.add_argument("--reach", type=float, default=10.0, help="longest new branch to a tap, um")
    arguments = parser.parse_args()

    if arguments.candidate_file:
        arguments.candidates += [line.strip() for line in open(arguments.candidate_file) if line.strip()]
    if not arguments.candidates:
        parser.error("no candidate")
    lines = open(arguments.def_file).readlines()
    technology = Technology(arguments.tech_lef, lines)
    nets = read_nets(lines, technology)
    components = read_components(lines)
    macros = read_macro_pins(arguments.lef)
    top_level = level(arguments.top_layer)
    pin_net = {pin: net.name for net in nets.values() for pin in net.connections}

    def boxes(pins):
        return [box for inst, pin in pins if inst != "PIN" for box in pin_boxes(components[inst], pin, macros)]

    failed = 0
    print(f"{'candidate':50s} {'net layers (um, vias)':60s} result")
    for candidate in arguments.candidates:
        name, pin = candidate, None
        if ":" in candidate:
            name, pin_text = candidate.split(":", 1)
            pin = tuple(pin_text.rsplit("/", 1))
        elif "/" in candidate:
            pin = tuple(candidate.rsplit("/", 1))
            name = pin_net.get(pin, "")
        if name not in nets:
            print(f"{candidate:50s} {'':60s} no such net")
            failed += 1
            continue
        net = nets[name]
        result = "-"
        if pin and pin in net.connections:
            # cut: the stub from the pin to the nearest branch point
            wiring = Wiring(net.wiring)
            others = [other for other in net.connections if other != pin]
            blocked = wiring.cut(boxes([pin]), boxes(others), top_level)
            result = f"cut removes {removed_length(wiring)}"
            if blocked:
                result += f", stub reaches {','.join(sorted(blocked))}: NEEDS {','.join(sorted(blocked))}"
                failed += 1
        elif pin:
            # tap: the nearest segment that a branch may reach, against the nearest metal above
            point = centre(boxes([pin]))
            low = [technology.box(element) for element in net.wiring if isinstance(element, Segment)
                   and 2 <= level(element.layer) <= top_level and length(technology.box(element)) >= 200]
            high = [technology.box(element) for element in net.wiring if isinstance(element, Segment)
                    and level(element.layer) > top_level]
            near_low = min((distance(point, box) for box in low), default=None)
            near_high = min((distance(point, box) for box in high), default=None)
            result = "tap " + (f"at {near_low / 1000:.2f} um on M2-{arguments.top_layer}" if low else "none on the low layers")
            if high:
                result += f", {near_high / 1000:.2f} um to the wire above"
            # A net with wires above the change but none below can be reached only from above. A net
            # with no wire left at all is routed whole from its pins.
            if near_low is None and high:
                result += f": NEEDS M{top_level + 1}"
                failed += 1
            elif near_low is not None and near_low / 1000 > arguments.reach:
                result += f", a branch longer than {arguments.reach:.0f} um"
        print(f"{candidate:50s} {wire_lengths(net, technology):60s} {result}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
