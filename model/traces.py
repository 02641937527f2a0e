"""Write the group 0 arbiter traces for the RTL replay: python3 -m model.traces"""

import argparse
import pathlib
import sys

from .workloads import HotSpot, Permutation, PortEnableToggle, Scheduled, Uniform
from .xbar_model import DIAGONALS, GROUP_PORTS, PORTS, Simulation

TRACE_CYCLES = 2000
DEFAULT_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "arbiter"


def diagonal_sweep(spacing=9):
    """All four rows of one diagonal of group 0 at once, every diagonal at every rotation phase.
    spacing must be odd so that the phase steps through all 16 values."""
    schedule = []
    cycle = 0
    for diagonal in range(DIAGONALS):
        for _ in range(DIAGONALS):
            for row in range(GROUP_PORTS):
                schedule.append((cycle, row, (row + diagonal) % PORTS))
            cycle += spacing
    return schedule


def workloads():
    sweep = Scheduled(diagonal_sweep())
    return {
        "uniform": (Uniform(seed=11), TRACE_CYCLES),
        "hotspot": (HotSpot(dest=0), TRACE_CYCLES),
        "enables": (PortEnableToggle(Uniform(seed=12), seed=12, period=48), TRACE_CYCLES),
        "permutation": (Permutation(shift=5), TRACE_CYCLES),
        "lone": (sweep, sweep.last + 16),
    }


def stim_line(port_enable, buffer_read, arrivals):
    valid = 0
    dest = 0
    for row, target in enumerate(arrivals):
        if target is not None:
            valid |= 1 << row
            dest |= target << (4 * row)
    return f"{port_enable << 36 | buffer_read << 20 | valid << 16 | dest:010x}"


def grant_line(grants):
    valid = 0
    dest = 0
    for row, target in enumerate(grants):
        if target is not None:
            valid |= 1 << row
            dest |= target << (4 * row)
    return f"{valid << 16 | dest:05x}"


def parse_stim(line):
    value = int(line, 16)
    valid = value >> 16 & 0xF
    arrivals = [(value >> (4 * row) & 0xF) if valid >> row & 1 else None for row in range(GROUP_PORTS)]
    return value >> 36 & 0xF, value >> 20 & 0xFFFF, arrivals


def parse_grants(line):
    value = int(line, 16)
    valid = value >> 16 & 0xF
    return [(value >> (4 * row) & 0xF) if valid >> row & 1 else None for row in range(GROUP_PORTS)]


def generate(name, slots):
    workload, cycles = workloads()[name]
    simulation = Simulation(workload, slots, trace_group=0)
    simulation.run(cycles)
    stim = [stim_line(enable, read, arrivals) for enable, read, arrivals, _ in simulation.trace]
    grants = [grant_line(granted) for _, _, _, granted in simulation.trace]
    return "\n".join(stim) + "\n", "\n".join(grants) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.traces")
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    stale = 0
    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
    for slots in (2, 3, 4):
        for name in workloads():
            stim, grants = generate(name, slots)
            for suffix, text in ((".stim", stim), (".grants", grants)):
                path = args.out / f"{name}_s{slots}{suffix}"
                if args.check:
                    if not path.exists() or path.read_text() != text:
                        print(f"stale {path}")
                        stale += 1
                else:
                    path.write_text(text)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
