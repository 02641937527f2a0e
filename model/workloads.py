"""Traffic and port-enable patterns for the cell-path model."""

import random

from .xbar_model import DIAGONALS, GROUP_PORTS, PORTS, stage_diagonals

ALL_PORTS = (1 << PORTS) - 1

# first cycle in which the arbiter can grant a cell that is at the pins in cycle 0
ARBITER_LEAD = 2


class Workload:
    def new_cells(self, cycle):
        return ()

    def port_enable(self, cycle):
        return ALL_PORTS


class Uniform(Workload):
    """Every source gets one cell per cycle to a uniformly random destination."""

    def __init__(self, seed=1):
        self.random = random.Random(seed)

    def new_cells(self, cycle):
        pick = self.random.randrange
        return [(port, pick(PORTS)) for port in range(PORTS)]


class Permutation(Workload):
    def __init__(self, shift):
        self.cells = [(port, (port + shift) % PORTS) for port in range(PORTS)]

    def new_cells(self, cycle):
        return self.cells


class HotSpot(Workload):
    def __init__(self, dest, ports=range(PORTS)):
        self.cells = [(port, dest) for port in ports]

    def new_cells(self, cycle):
        return self.cells


class Scheduled(Workload):
    """Cells offered at given cycles, as (cycle, port, dest)."""

    def __init__(self, schedule):
        self.schedule = {}
        for cycle, port, dest in schedule:
            self.schedule.setdefault(cycle, []).append((port, dest))
        self.last = max(self.schedule) if self.schedule else 0

    def new_cells(self, cycle):
        return self.schedule.get(cycle, ())


class PortEnableToggle(Workload):
    """Another workload with PORT_ENABLE bits flipped at random, all enabled again from `end` on."""

    def __init__(self, base, seed=1, period=64, end=None):
        self.base = base
        self.random = random.Random(seed)
        self.period = period
        self.end = end
        self.masks = [ALL_PORTS]

    def new_cells(self, cycle):
        return self.base.new_cells(cycle)

    def port_enable(self, cycle):
        if self.end is not None and cycle >= self.end:
            return ALL_PORTS
        index = cycle // self.period
        while len(self.masks) <= index:
            mask = self.masks[-1]
            for port in range(PORTS):
                if self.random.random() < 0.25:
                    mask ^= 1 << port
            self.masks.append(mask)
        return self.masks[index]


def lone_cells(pairs, spacing=17):
    """One cell at a time, each pair at all 16 rotation phases. spacing must be odd."""
    schedule = []
    cycle = 0
    for port, dest in pairs:
        for _ in range(DIAGONALS):
            schedule.append((cycle, port, dest))
            cycle += spacing
    return schedule


def all_pairs():
    return [(port, dest) for port in range(PORTS) for dest in range(PORTS)]


def diagonal_pairs(group):
    """One pair on each diagonal of a group, rows taken in turn."""
    pairs = []
    for diagonal in range(DIAGONALS):
        row = diagonal % GROUP_PORTS
        pairs.append((group * GROUP_PORTS + row, (row + diagonal) % PORTS))
    return pairs


def overlap_cells(slots, group=0, spacing=17):
    """Lone cells timed so that the arbiter first sees them in a cycle in which two
    stages hold their diagonal."""
    schedule = []
    cycle = 0
    for rotation in range(DIAGONALS):
        held = [stage_diagonals(slots, stage, rotation) for stage in range(1, slots + 1)]
        doubled = [diagonal for diagonal in range(DIAGONALS)
                   if sum(diagonal in window for window in held) > 1]
        for diagonal in doubled:
            for row in range(GROUP_PORTS):
                # move on to the next cycle with the wanted rotation value
                cycle += spacing
                cycle += (rotation - ARBITER_LEAD - cycle) % DIAGONALS
                schedule.append((cycle, group * GROUP_PORTS + row, (row + diagonal) % PORTS))
    return schedule
