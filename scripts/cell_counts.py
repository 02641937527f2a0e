#!/usr/bin/env python3
"""Cell counts of a flat gate netlist, with its threshold-voltage mix and scan-ready flops."""
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_READY = re.compile(r"^(DFFHQNx[123]|SDFHx[1-4])$")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_instances(netlist, top):
    """Yield (cell, instance) for each instance in the module named top."""
    inside = False
    for line in netlist.read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if line.startswith("endmodule"):
            inside = False
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1), match.group(2).lstrip("\\")


def count(netlist, top, no_scan):
    cells = Counter()
    vts = Counter()
    macros = Counter()
    flops = Counter()
    problems = []
    buffers = 0
    ties = 0
    gates = 0
    for cell, instance in read_instances(netlist, top):
        kit = KIT_CELL.match(cell)
        if not kit:
            macros[cell] += 1
            continue
        base, vt = kit.groups()
        cells[cell] += 1
        vts[VT_NAMES[vt]] += 1
        if BUFFER.match(base):
            buffers += 1
        elif TIE.match(base):
            ties += 1
        elif base.startswith("ICG"):
            gates += 1
        if LATCH.match(base):
            problems.append(f"latch {instance} ({cell})")
        if FLOP.match(base):
            flops[base] += 1
            if not SCAN_READY.match(base) and not any(fnmatch.fnmatchcase(instance, pattern) for pattern in no_scan):
                problems.append(f"flop without a scan twin: {instance} ({cell})")
    total = sum(cells.values())
    return {
        "netlist": str(netlist),
        "cells": total,
        "logic": total - buffers - ties,
        "flops": sum(flops.values()),
        "flop_kinds": flops,
        "clock_gates": gates,
        "macros": macros,
        "vts": vts,
        "slvt_share": vts["SLVT"] / total if total else 0.0,
        "problems": problems,
    }


def print_report(figures, max_slvt):
    print(f"netlist         {figures['netlist']}")
    print(f"cells           {figures['cells']}")
    print(f"logic cells     {figures['logic']} (without buffers and ties)")
    print(f"flops           {figures['flops']}")
    for kind, number in sorted(figures["flop_kinds"].items()):
        print(f"  {kind:<14}{number}")
    print(f"clock gates     {figures['clock_gates']}")
    for macro, number in sorted(figures["macros"].items()):
        print(f"macro           {macro} x {number}")
    for vt in ("RVT", "LVT", "SLVT"):
        share = figures["vts"][vt] / figures["cells"] if figures["cells"] else 0.0
        print(f"{vt:<16}{figures['vts'][vt]} ({100 * share:.1f}%)")
    failures = list(figures["problems"])
    if figures["slvt_share"] > max_slvt:
        failures.append(f"SLVT share {100 * figures['slvt_share']:.1f}% is over {100 * max_slvt:.0f}%")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", help="module to count; default: the netlist's file name")
    parser.add_argument("--no-scan", action="append", default=[],
                        help="instance pattern allowed a flop without a scan twin")
    parser.add_argument("--max-slvt", type=float, default=0.35)
    parser.add_argument("--table", action="store_true", help="one row per netlist, labelled by its folder")
    options = parser.parse_args()

    all_figures = [count(netlist, options.top or netlist.stem, options.no_scan) for netlist in options.netlists]
    if options.table:
        print(f"{'netlist':<24}{'cells':>8}{'logic':>8}{'flops':>8}{'SLVT %':>8}")
        for figures in all_figures:
            label = Path(figures["netlist"]).parent.name
            print(f"{label:<24}{figures['cells']:>8}{figures['logic']:>8}{figures['flops']:>8}"
                  f"{100 * figures['slvt_share']:>8.1f}")
        return 0
    passed = True
    for figures in all_figures:
        passed = print_report(figures, options.max_slvt) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
