#!/usr/bin/env python3
"""Trace the scan chains of laid-out netlists and hold them to the stitched chain lengths."""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.unchained = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take().lstrip("\\"))
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            msb, lsb = self.range()
        while True:
            name = self.take().lstrip("\\")
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = token.lstrip("\\")
        if self.peek() == "[":
            msb, lsb = self.range()
        elif name in module.widths:
            msb, lsb = module.widths[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take().lstrip("\\")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take().lstrip("\\")
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def cell_kind(cell):
    match = KIT_CELL.match(cell)
    base = match.group(1) if match else cell
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith(("SDFH", "SDFL")):
        return "scan_flop"
    return "other"


class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.pins = []
        for index, (cell, name, pins) in enumerate(module.instances):
            bit_pins = {}
            child = modules.get(cell)
            for pin, bits in pins.items():
                if len(bits) == 1 and not (child and pin in child.widths):
                    bit_pins[pin] = bits[0]
                    continue
                msb, lsb = child.widths[pin] if child and pin in child.widths else (len(bits) - 1, 0)
                step = -1 if msb >= lsb else 1
                for bit, position in zip(bits, range(msb, lsb + step, step)):
                    bit_pins[f"{pin}[{position}]"] = bit
            self.pins.append(bit_pins)
            for pin, bit in bit_pins.items():
                self.loads.setdefault(bit, []).append((index, pin))
        self.assign_loads = {}
        for target, source in module.assigns:
            self.assign_loads.setdefault(source, []).append(target)

    def sinks(self, net, inverted=0, depth=0):
        """Scan sinks reached from net through buffers, inverters and assigns."""
        found = []
        if depth > 64:
            raise RuntimeError(f"buffer path from {net} is deeper than 64 cells")
        for index, pin in self.loads.get(net, []):
            kind = cell_kind(self.module.instances[index][0])
            if kind in ("buffer", "inverter") and pin == "A":
                output = self.pins[index].get("Y")
                if output is not None:
                    found += self.sinks(output, inverted ^ (kind == "inverter"), depth + 1)
            elif kind == "scan_flop" and pin == "SI":
                found.append(("flop", index, inverted))
            elif pin.startswith("scan_in["):
                found.append(("instance", index, inverted, int(pin[8:-1])))
        for target in self.assign_loads.get(net, []):
            found += self.sinks(target, inverted, depth + 1)
        if net.startswith("scan_out[") and self.module.ports.get("scan_out") == "output":
            found.append(("port", int(net[9:-1]), inverted))
        return found


class Chain:
    def __init__(self, port):
        self.port = port
        self.flops = []
        self.own = 0
        self.inverted = 0
        self.fault = None
        self.path = []


def trace_module(module, modules, traced):
    """Trace every chain of module from scan_in[k] to scan_out[k]."""
    if module.name in traced:
        return traced[module.name]
    connectivity = Connectivity(module, modules)
    msb, lsb = module.widths.get("scan_in", (0, 0))
    chains = []
    for port in range(min(msb, lsb), max(msb, lsb) + 1):
        chain = Chain(port)
        chains.append(chain)
        net = f"scan_in[{port}]"
        seen = set()
        while chain.fault is None:
            sinks = connectivity.sinks(net)
            if not sinks:
                chain.fault = f"stops after {len(chain.flops)} flops at net {net}"
                break
            if len(sinks) > 1:
                chain.fault = f"branches after {len(chain.flops)} flops at net {net}"
                break
            sink = sinks[0]
            if sink[0] == "port":
                chain.inverted ^= sink[2]
                if sink[1] != port:
                    chain.fault = f"ends on scan_out[{sink[1]}]"
                break
            index = sink[1]
            cell, name, _ = module.instances[index]
            if index in seen:
                chain.fault = f"loops back to {name} after {len(chain.flops)} flops"
                break
            seen.add(index)
            if sink[0] == "flop":
                chain.flops.append(name)
                chain.own += 1
                chain.inverted ^= sink[2] ^ 1
                net = connectivity.pins[index].get("QN")
                if net is None:
                    chain.fault = f"flop {name} has no QN net"
                continue
            child = modules.get(cell)
            if child is None:
                chain.fault = f"enters {name} ({cell}), which has no netlist"
                break
            inner = trace_module(child, modules, traced)
            lane = sink[3]
            lanes = [candidate for candidate in inner if candidate.port == lane]
            if not lanes or lanes[0].fault:
                chain.fault = f"enters {name} on scan_in[{lane}], a chain that is broken"
                break
            chain.flops += [f"{name}/{flop}" for flop in lanes[0].flops]
            chain.path.append((name, lane))
            chain.inverted ^= sink[2] ^ lanes[0].inverted
            net = connectivity.pins[index].get(f"scan_out[{lane}]")
            if net is None:
                chain.fault = f"{name} has no net on scan_out[{lane}]"

    # every scan flop of the module on exactly one chain
    on_chains = {flop for chain in chains for flop in chain.flops if "/" not in flop}
    flops = [name for cell, name, _ in module.instances if cell_kind(cell) == "scan_flop"]
    module.unchained = [name for name in flops if name not in on_chains]
    traced[module.name] = chains
    return chains


def stitched_lengths(argument):
    """FIRST:LOG gives the lengths that the stitching step printed, from scan port FIRST on."""
    first, log = argument.split(":", 1)
    lines = [line for line in Path(log).read_text().splitlines() if line.startswith("scan chain lengths:")]
    if len(lines) != 1:
        raise SystemExit(f"{log}: expected one line of stitched chain lengths, found {len(lines)}")
    lengths = [int(value) for value in lines[0].split(":", 1)[1].split()]
    return {int(first) + offset: length for offset, length in enumerate(lengths)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitched", action="append", default=[], metavar="FIRST:LOG",
                        help="stitched lengths from a stage log, for scan ports from FIRST on")
    parser.add_argument("--through", action="append", default=[], metavar="INSTANCE:FIRST",
                        help="scan ports from FIRST on run through the chains of INSTANCE, in order")
    parser.add_argument("--list", help="write each chain's flops in shift order here")
    parser.add_argument("--plusargs", help="write the shift bench's expectations here")
    options = parser.parse_args()

    modules = {}
    for netlist in options.netlists:
        modules.update(Parser(Path(netlist).read_text()).modules())
    top = modules[options.top]
    chains = trace_module(top, modules, {})
    expected = {}
    for argument in options.stitched:
        expected.update(stitched_lengths(argument))
    routes = {}
    for argument in options.through:
        instance, first = argument.rsplit(":", 1)
        widths = [len(pins.get("scan_in", [])) for cell, name, pins in top.instances if name == instance]
        if not widths:
            raise SystemExit(f"no instance {instance} in {top.name}")
        routes.update({int(first) + lane: [(instance, lane)] for lane in range(widths[0])})

    # per chain against the stitched lengths
    failures = 0
    print(f"{'chain':>5} {'stitched':>8} {'traced':>6} {'own':>5} {'inverts':>7}  result")
    for chain in chains:
        want = expected.get(chain.port)
        if chain.fault:
            result = f"FAIL: {chain.fault}"
        elif want is None:
            result = "FAIL: no stitched length"
        elif want != len(chain.flops):
            result = "FAIL: length differs"
        elif chain.path != routes.get(chain.port, []):
            route = " ".join(f"{name}:{lane}" for name, lane in chain.path) or "no partition"
            result = f"FAIL: runs through {route}"
        else:
            result = "pass"
        failures += result != "pass"
        print(f"{chain.port:>5} {want if want is not None else '-':>8} {len(chain.flops):>6} "
              f"{chain.own:>5} {'yes' if chain.inverted else 'no':>7}  {result}")
    for module in modules.values():
        if module.unchained:
            failures += 1
            print(f"FAIL: {len(module.unchained)} scan flops of {module.name} are on no chain, "
                  f"the first {module.unchained[0]}")

    if options.list:
        with open(options.list, "w") as listing:
            for chain in chains:
                listing.write(f"chain {chain.port} length {len(chain.flops)} inverts {chain.inverted}\n")
                listing.writelines(f"  {flop}\n" for flop in chain.flops)

    # The bench expects the stitched length. Where the trace broke, it assumes
    # one inversion per flop, which is what a chain of SDFH flops and buffers gives.
    if options.plusargs:
        with open(options.plusargs, "w") as plusargs:
            plusargs.write(f"+chain_count={len(chains)}\n")
            for chain in chains:
                length = expected.get(chain.port, len(chain.flops))
                inverted = length % 2 if chain.fault else chain.inverted
                plusargs.write(f"+length_{chain.port}={length}\n+inverted_{chain.port}={inverted}\n")

    print(f"TRACE {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
