#!/usr/bin/env python3
"""Write a copy of a flat Verilog netlist with some output ports turned into plain wires.

Scan outputs exist in the RTL only as tied-low ports, while the laid-out netlist drives
them from the chains, so the equivalence check compares both designs without them.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()
    text = open(options.netlist).read()
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in options.port:
        header, count = re.subn(r",\s*\b" + re.escape(port) + r"\b(?=\s*[,)]|\s*$)", "", header)
        if count != 1:
            print(f"port {port} not found once in the module header", file=sys.stderr)
            return 1
        body, count = re.subn(r"\boutput\b(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)
        if count != 1:
            print(f"output declaration of {port} not found", file=sys.stderr)
            return 1
    open(options.output, "w").write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
