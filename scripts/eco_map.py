#!/usr/bin/env python3
"""Gate map of a metal-only ECO: its taps checked on a netlist, its spare cells counted, and the netlist it makes."""

import argparse
import csv
import glob
import gzip
import itertools
import math
import os
import re
import sys

# Kinds of a spare cluster, how many of each it holds, and the kit cell that stands for each in a
# netlist written for the equivalence check
CLUSTER = {"INV": 2, "BUF": 2, "NAND2": 2, "NOR2": 2, "AO22": 2, "XOR2": 1, "SDFH": 2}
MASTERS = {
    "INV": ("INVx1_ASAP7_75t_R", "Y"),
    "BUF": ("BUFx2_ASAP7_75t_R", "Y"),
    "NAND2": ("NAND2xp5_ASAP7_75t_R", "Y"),
    "NOR2": ("NOR2xp33_ASAP7_75t_R", "Y"),
    "AO22": ("AO22x1_ASAP7_75t_R", "Y"),
    "XOR2": ("XOR2xp5_ASAP7_75t_R", "Y"),
    "SDFH": ("SDFHx1_ASAP7_75t_R", "QN"),
    "ICG": ("ICGx1_ASAP7_75t_R", "GCLK"),
}
SPECIAL = {"low", "high", "scan_en", "chain", "gate", "test_mode", "axi_clk"}
MAX_LEAVES = 18
KEYWORDS = {"and", "or", "not", "if", "else"}


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        header_end = self.text.index(");")
        self.ports = set(re.findall(r"[\w\[\]]+", self.text[:header_end])[2:])
        self.instances = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", self.text[header_end + 2:], re.M | re.S):
            master, name, body = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.instances[name.lstrip("\\")] = (master, pins)
        for name in re.findall(r"^\s*(?:input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w]+)\s*;", self.text, re.M):
            high, low, base = name
            if high:
                self.ports.update(f"{base}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.ports.add(base)


class Library:
    def __init__(self, paths):
        self.functions = {}
        self.directions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
            for index, cell in enumerate(cells):
                end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
                body = text[cell.end():end]
                functions = self.functions.setdefault(cell.group(1), {})
                directions = self.directions.setdefault(cell.group(1), {})
                pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
                for place, pin in enumerate(pins):
                    block = body[pin.end():pins[place + 1].start() if place + 1 < len(pins) else len(body)]
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", block)
                    directions[pin.group(1)] = direction.group(1) if direction else "input"
                    if function:
                        functions[pin.group(1)] = function.group(1)

    def sequential(self, master):
        functions = self.functions.get(master, {})
        return master not in self.functions or any("I" in value and "Q" in value for value in functions.values()) \
            or not functions or master.startswith("ICG")


def register_name(instance):
    return instance.split("$")[0]


class Cones:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if library.directions.get(master, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, locator):
        kind, _, where = locator.partition(":")
        if kind in ("cell", "register"):
            instance, _, pin = where.rpartition("/")
            if kind == "cell":
                names = [instance] if instance in self.netlist.instances else []
            else:
                names = [name for name in self.netlist.instances if register_name(name) == instance]
            if len(names) != 1:
                raise LookupError(f"{locator}: {len(names)} instances match")
            pins = self.netlist.instances[names[0]][1]
            if pin not in pins:
                raise LookupError(f"{locator}: no pin {pin}")
            return pins[pin]
        if kind == "port":
            loads = self.loads.get(where, [])
            if len(loads) == 1 and self.netlist.instances[loads[0][0]][0].startswith(("BUF", "HB")):
                return self.netlist.instances[loads[0][0]][1]["Y"]
            return where
        if kind == "output":
            if where not in self.driver:
                raise LookupError(f"{locator}: output not driven")
            instance, _ = self.driver[where]
            master, pins = self.netlist.instances[instance]
            if not master.startswith(("BUF", "HB")):
                raise LookupError(f"{locator}: driven by {master}, not a port buffer")
            return pins["A"]
        raise LookupError(f"{locator}: unknown kind of place")

    def leaf(self, net):
        """The variable a cone ends at and whether the net is its inverse, or None inside the cone."""
        if net in ("1'b0", "1'b1"):
            return None
        if net not in self.driver:
            return (net, False)
        instance, pin = self.driver[net]
        master = self.netlist.instances[instance][0]
        if self.library.sequential(master):
            return (register_name(instance), pin.startswith("QN"))
        return None

    def value(self, net, values, cache):
        if net in cache:
            return cache[net]
        if net == "1'b0":
            return False
        if net == "1'b1":
            return True
        leaf = self.leaf(net)
        if leaf is not None:
            result = values[leaf[0]] != leaf[1]
        else:
            instance, pin = self.driver[net]
            master, pins = self.netlist.instances[instance]
            function = self.library.functions[master][pin]
            names = set(re.findall(r"[A-Za-z_]\w*", function))
            arguments = {name: self.value(pins[name], values, cache) for name in names}
            expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
            result = bool(eval(expression, {}, arguments))
        cache[net] = result
        return result

    def variables(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found.add(leaf[0])
                continue
            if current in ("1'b0", "1'b1"):
                continue
            instance, _ = self.driver[current]
            master, pins = self.netlist.instances[instance]
            stack.extend(net for pin, net in pins.items()
                         if self.library.directions[master].get(pin) != "output")
        return found


def expected_function(text):
    python = re.sub(r"[A-Za-z_][\w.]*(?:\[\d+\])?",
                    lambda match: match.group(0) if match.group(0) in KEYWORDS else f'values["{match.group(0)}"]', text)
    names = {name for name in re.findall(r"[A-Za-z_][\w.]*(?:\[\d+\])?", text) if name not in KEYWORDS}
    return python, names


def read_map(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    taps = {row["item"]: row for row in rows if row["kind"] == "tap"}
    cells = {row["item"]: row for row in rows if row["kind"] in MASTERS}
    cuts = [row for row in rows if row["kind"] == "cut"]
    return rows, taps, cells, cuts


def connections(row):
    return dict(pair.split("=", 1) for pair in row["connections"].split())


def check_structure(taps, cells, cuts):
    errors = []
    for name, row in cells.items():
        master, output = MASTERS[row["kind"]]
        for pin, source in connections(row).items():
            if source not in taps and source not in cells and source not in SPECIAL:
                errors.append(f"{name}.{pin}: {source} is neither a tap nor a cell of the map")
    used = {source for row in cells.values() for source in connections(row).values()}
    used.update(row["connections"] for row in cuts)
    for name in list(taps) + [name for name, row in cells.items() if row["kind"] != "ICG"]:
        if name not in used:
            errors.append(f"{name} is never used")
    return errors


def check_taps(cones, taps):
    errors = []
    for name, row in taps.items():
        try:
            net = cones.resolve(row["connections"])
        except LookupError as problem:
            errors.append(str(problem))
            continue
        if not row["meaning"]:
            print(f"tap {name:24} {net:16} not judged here, the equivalence check covers it")
            continue
        python, names = expected_function(row["meaning"])
        variables = sorted(cones.variables(net) | names)
        if len(variables) > MAX_LEAVES:
            errors.append(f"{name}: {len(variables)} variables, too many to check")
            continue
        differences = 0
        for bits in itertools.product((False, True), repeat=len(variables)):
            values = dict(zip(variables, bits))
            if cones.value(net, values, {}) != bool(eval(python, {"values": values})):
                differences += 1
        if differences:
            errors.append(f"{name}: {net} differs from '{row['meaning']}' in {differences} of {2 ** len(variables)} cases")
        else:
            print(f"tap {name:24} {net:16} proved over {len(variables)} variables")
    return errors


def check_cuts(cones, cuts):
    """A cut whose meaning starts with 'leaves:' names the function of the net that its pin leaves."""
    errors = []
    for row in cuts:
        if not row["meaning"].startswith("leaves:"):
            continue
        try:
            net = cones.resolve(row["item"])
        except LookupError as problem:
            errors.append(str(problem))
            continue
        python, names = expected_function(row["meaning"][len("leaves:"):])
        variables = sorted(cones.variables(net) | names)
        if len(variables) > MAX_LEAVES:
            errors.append(f"{row['item']}: {len(variables)} variables, too many to check")
            continue
        for bits in itertools.product((False, True), repeat=len(variables)):
            values = dict(zip(variables, bits))
            if cones.value(net, values, {}) != bool(eval(python, {"values": values})):
                errors.append(f"{row['item']}: {net} differs from the function that the cut expects")
                break
        else:
            print(f"cut {row['item']:24} {net:16} proved over {len(variables)} variables")
    return errors


def odb_name(name):
    """Instance name in the layout database, which escapes the brackets of a flattened name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def anchor(cones, locator):
    """An instance pin on the net that a tap or cut names, as instance and pin of the database."""
    kind, _, where = locator.partition(":")
    if kind in ("cell", "register"):
        instance, _, pin = where.rpartition("/")
        if kind == "register":
            instance = [name for name in cones.netlist.instances if register_name(name) == instance][0]
        return odb_name(instance), pin
    if kind == "port":
        net = cones.resolve(locator)
        if net not in cones.driver:
            raise LookupError(f"{locator}: no port buffer")
        return cones.driver[net]
    buffer, _ = cones.driver[where]
    return buffer, "A"


def write_anchors(path, cones, taps, cells, cuts, source):
    """The map as Tcl lists for the layout's edit script, each tap and cut at an instance pin."""
    lines = [f"# Written by scripts/eco_map.py from {source}; do not edit"]
    lines.append("set eco_taps {")
    for name, row in taps.items():
        instance, pin = anchor(cones, row["connections"])
        lines.append(f"    {name} {{{{{instance}}} {pin}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name, row in cells.items():
        pins = " ".join(f"{pin} {source}" for pin, source in connections(row).items())
        lines.append(f"    {name} {{{row['kind']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_cuts {")
    for row in cuts:
        instance, pin = anchor(cones, row["item"])
        lines.append(f"    {{{{{instance}}} {pin}}} {row['connections']}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def support_within(cones, net, names, limit=64):
    """The variables of a net's cone if all of them are among names, else None."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in ("1'b0", "1'b1"):
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        leaf = cones.leaf(current)
        if leaf is not None:
            if leaf[0] not in names:
                return None
            found.add(leaf[0])
            continue
        instance, _ = cones.driver[current]
        master, pins = cones.netlist.instances[instance]
        stack.extend(net for pin, net in pins.items() if cones.library.directions[master].get(pin) != "output")
    return found


def find_taps(cones, taps, failed):
    """Nets of the netlist with the function that a failed tap asks for, named by their driving pin."""
    for name in failed:
        row = taps[name]
        python, names = expected_function(row["meaning"])
        variables = sorted(names)
        matches = []
        for net, (instance, pin) in cones.driver.items():
            if cones.leaf(net) is not None:
                continue
            support = support_within(cones, net, names)
            if not support:
                continue
            if all(cones.value(net, dict(zip(variables, bits)), {}) == bool(eval(python, {"values": dict(zip(variables, bits))}))
                   for bits in itertools.product((False, True), repeat=len(variables))):
                matches.append(f"cell:{instance}/{pin}")
        print(f"find {name:24} {' '.join(sorted(matches)) or 'no net of the netlist has this function'}")


def count(cells):
    kinds = {}
    for row in cells.values():
        if row["kind"] in CLUSTER:
            kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    clusters = max(math.ceil(number / CLUSTER[kind]) for kind, number in kinds.items())
    print(f"{'kind':6} {'cells':>5} {'per cluster':>11} {'in 4 clusters':>13}")
    for kind in CLUSTER:
        print(f"{kind:6} {kinds.get(kind, 0):5} {CLUSTER[kind]:11} {4 * CLUSTER[kind]:13}")
    print(f"{sum(kinds.values())} cells, {clusters} clusters at least")
    return clusters


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def apply(netlist, cones, taps, cells, cuts, register, reference):
    nets = {name: cones.resolve(row["connections"]) for name, row in taps.items()}
    reference_pins = netlist.instances[[name for name in netlist.instances
                                        if register_name(name) == reference][0]][1]
    nets.update({name: f"eco_{name}" for name in cells})
    nets.update({"low": "eco_tie_low", "high": "eco_tie_high", "scan_en": reference_pins["SE"],
                 "chain": "eco_tie_low", "axi_clk": reference_pins["CLK"],
                 "test_mode": cones.resolve("port:test_mode")})
    for name, row in cells.items():
        if row["kind"] == "ICG":
            nets["gate"] = nets[name]
    wires = ["  wire eco_tie_low;", "  wire eco_tie_high;"] + [f"  wire eco_{name};" for name in cells]
    lines = ["  TIELOx1_ASAP7_75t_R eco_tie_low_cell (.L(eco_tie_low));"]
    lines.append("  TIEHIx1_ASAP7_75t_R eco_tie_high_cell (.H(eco_tie_high));")
    for name, row in cells.items():
        master, output = MASTERS[row["kind"]]
        instance = escaped(register) if row["kind"] == "SDFH" and register else f"eco_{name}_cell"
        pins = [f".{pin}({nets[source]})" for pin, source in connections(row).items()]
        pins.append(f".{output}(eco_{name})")
        lines.append(f"  {master} {instance} ({', '.join(pins)});")

    text = netlist.text
    for row in cuts:
        kind, _, where = row["item"].partition(":")
        instance, _, pin = where.rpartition("/")
        if kind == "register":
            instance = [name for name in netlist.instances if register_name(name) == instance][0]
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(escaped(instance).strip()) + r"\s*\([^;]*?\.)" + pin +
                             r"\s*\(([^()]*)\)", re.M | re.S)
        text, replaced = pattern.subn(lambda match: f"{match.group(1)}{pin}({nets[row['connections']]})", text, count=1)
        if replaced != 1:
            raise LookupError(f"cut {row['item']}: pin not found")
    # The new wires are declared ahead of every instance, because a moved pin uses one earlier.
    start = text.index(");") + 2
    end = text.rindex("endmodule")
    return text[:start] + "\n" + "\n".join(wires) + text[start:end] + "\n".join(lines) + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("--lib", action="append", help="Liberty files, by default the kit's slow RVT and LVT ones")
    parser.add_argument("--out", help="write the netlist with the change made")
    parser.add_argument("--register", help="instance name of the map's flop in the written netlist")
    parser.add_argument("--anchors", help="write the map's taps and cuts as instance pins for the edit script")
    parser.add_argument("--find", action="store_true", help="search the netlist for the function of each failing tap")
    parser.add_argument("--reference", default="u_regfile.read_error_q",
                        help="register whose clock and scan enable the map's flop shares")
    options = parser.parse_args()

    libraries = options.lib or [path for path in sorted(glob.glob(os.path.expandvars(
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*")))
        if re.search(r"_(AO|INVBUF|OA|SEQ|SIMPLE)_", path)]
    if not libraries:
        sys.exit("no Liberty files")
    netlist = Netlist(options.netlist)
    cones = Cones(netlist, Library(libraries))
    _, taps, cells, cuts = read_map(options.map)

    errors = check_structure(taps, cells, cuts) + check_taps(cones, taps) + check_cuts(cones, cuts)
    count(cells)
    if errors and options.find:
        find_taps(cones, taps, [name for name in taps if any(error.startswith((f"{name}:", taps[name]["connections"]))
                                                              for error in errors) and taps[name]["meaning"]])
    if errors:
        print("\n".join(f"FAIL {error}" for error in errors))
        return 1
    if options.anchors:
        write_anchors(options.anchors, cones, taps, cells, cuts, options.map)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(apply(netlist, cones, taps, cells, cuts, options.register, options.reference))
    print("map PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
