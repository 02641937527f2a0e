#!/usr/bin/env python3
"""Write simulation wrappers that map a netlist's LVT and SLVT cells onto the kit's RVT models."""
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    models = {}
    for path in sorted(Path(options.models).glob("asap7sc7p5t_*.v")):
        for name, ports, body in MODULE.findall(path.read_text()):
            directions = []
            for direction, names in DIRECTION.findall(body):
                directions += [(direction, port.strip()) for port in names.split(",")]
            models[name] = ([port.strip() for port in ports.split(",")], directions)

    cells = set()
    for netlist in options.netlists:
        cells.update(CELL.findall(Path(netlist).read_text()))

    missing = []
    lines = []
    for cell in sorted(cells):
        model = re.sub(r"_(L|SL)$", "_R", cell)
        if model not in models:
            missing.append(cell)
            continue
        ports, directions = models[model]
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines += [f"    {direction} {port};" for direction, port in directions]
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines += [f"    {model} u_cell ({connections});", "endmodule", ""]
    Path(options.output).write_text("\n".join(lines))
    if missing:
        print(f"no RVT model for: {' '.join(missing)}", file=sys.stderr)
        return 1
    print(f"{len(cells)} cells mapped onto RVT models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
