"""Regular nets of a DEF as connections and wiring elements: wire segments, vias and patches."""

import re
from dataclasses import dataclass, field


@dataclass
class Segment:
    layer: str
    start: tuple
    end: tuple
    start_ext: int = None
    end_ext: int = None
    taper: bool = False


@dataclass
class Via:
    name: str
    point: tuple
    bottom: str
    top: str


@dataclass
class Patch:
    layer: str
    point: tuple
    offsets: tuple


@dataclass
class Net:
    name: str
    connections: list
    options: list
    wiring: list = field(default_factory=list)
    first_line: int = 0
    last_line: int = 0


def level(layer):
    """Number of a routing layer (M3 is 3), 0 for any other name."""
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


class Technology:
    """Routing layer widths and via layers from the technology LEF and the DEF's own vias."""

    def __init__(self, lef_path, def_lines=(), units=1000):
        self.widths = {}
        self.vias = {}
        layer = via = None
        for line in open(lef_path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.vias[via] = []
            elif words[0] == "END" and len(words) == 2:
                layer = None if words[1] == layer else layer
                via = None if words[1] == via else via
            elif via and words[0] == "LAYER" and level(words[1]):
                self.vias[via].append(words[1])
            elif layer and level(layer) and words[0] == "WIDTH" and layer not in self.widths:
                self.widths[layer] = round(float(words[1]) * units)
        in_vias = False
        for line in def_lines:
            in_vias = (in_vias or line.startswith("VIAS ")) and not line.startswith("END VIAS")
            match = in_vias and re.match(r"\s*- (\S+) ", line)
            if match:
                layers = [word for word in re.findall(r"\b(M\d+)\b", line)]
                self.vias[match.group(1)] = sorted(set(layers), key=level)
        self.vias = {name: (layers[0], layers[-1]) for name, layers in self.vias.items() if layers}

    def box(self, element):
        """Metal rectangle of a segment or patch, or of a via's landing point."""
        if isinstance(element, Patch):
            x, y = element.point
            dx1, dy1, dx2, dy2 = element.offsets
            return (x + dx1, y + dy1, x + dx2, y + dy2)
        if isinstance(element, Via):
            x, y = element.point
            return (x, y, x, y)
        half = self.widths[element.layer] // 2
        (x1, y1), (x2, y2) = element.start, element.end
        start_ext = half if element.start_ext is None else element.start_ext
        end_ext = half if element.end_ext is None else element.end_ext
        if (x1, y1) > (x2, y2):
            (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
            start_ext, end_ext = end_ext, start_ext
        if y1 == y2:
            return (x1 - start_ext, y1 - half, x2 + end_ext, y2 + half)
        return (x1 - half, y1 - start_ext, x2 + half, y2 + end_ext)


def element_layers(element):
    if isinstance(element, Via):
        return (element.bottom, element.top)
    return (element.layer,)


def format_element(element):
    """One path of regular wiring, as it follows ROUTED or NEW."""
    if isinstance(element, Segment):
        ends = []
        for (x, y), ext in ((element.start, element.start_ext), (element.end, element.end_ext)):
            ends.append(f"( {x} {y} )" if ext is None else f"( {x} {y} {ext} )")
        taper = " TAPER" if element.taper else ""
        return f"{element.layer}{taper} {ends[0]} {ends[1]}"
    if isinstance(element, Via):
        return f"{element.bottom} ( {element.point[0]} {element.point[1]} ) {element.name}"
    x, y = element.point
    return f"{element.layer} ( {x} {y} ) RECT ( {' '.join(str(v) for v in element.offsets)} )"


def parse_wiring(tokens, technology):
    """Wiring elements of the tokens after ROUTED, up to the next option or the end."""
    elements = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        index += 1
        taper = False
        point = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    elements.append(Segment(layer, point[:2], (x, y), point[2], ext, taper))
                point = (x, y, ext)
                index = close + 1
            elif token == "RECT":
                offsets = tuple(int(value) for value in tokens[index + 2:index + 6])
                elements.append(Patch(layer, point[:2], offsets))
                index += 7
            elif token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                raise ValueError(f"wiring keyword {token} is not handled")
            else:
                bottom, top = technology.vias[token]
                elements.append(Via(token, point[:2], bottom, top))
                layer = top if layer == bottom else bottom
                point = (point[0], point[1], None)
                index += 1
    return elements, index


def read_nets(lines, technology):
    """Regular nets of the DEF lines by name, with the line numbers of their statements."""
    nets = {}
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    number = start + 1
    while not lines[number].startswith("END NETS"):
        first = number
        text = lines[number]
        while not text.rstrip().endswith(";"):
            number += 1
            text += lines[number]
        tokens = text.split()
        name = tokens[1]
        index = 2
        connections = []
        while tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append(tuple(tokens[index + 1:close]))
            index = close + 1
        options = []
        wiring = []
        while tokens[index] != ";":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED"):
                wiring, used = parse_wiring(tokens[index + 2:], technology)
                index += 2 + used
            else:
                options.append((keyword, tokens[index + 2]))
                index += 3
        nets[name] = Net(name, connections, options, wiring, first, number)
        number += 1
    return nets


def format_net(net, indent="    "):
    connections = " ".join(f"( {' '.join(pin)} )" for pin in net.connections)
    options = " ".join(f"+ {key} {value}" for key, value in net.options)
    text = f"{indent}- {net.name} {connections} {options}".rstrip()
    for number, element in enumerate(net.wiring):
        text += f"\n{indent}  {'+ ROUTED' if number == 0 else 'NEW'} {format_element(element)}"
    return text + " ;\n"
