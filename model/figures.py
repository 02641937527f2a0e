"""Figure runs of the cell-path model. Each returns a dict of figures."""

from .workloads import (HotSpot, Permutation, PortEnableToggle, Scheduled, Uniform,
                        all_pairs, lone_cells, overlap_cells)
from .xbar_model import PORTS, Simulation

PERMUTATION_SHIFTS = (0, 1, 4, 7, 8, 12)
HOTSPOT_WINDOW = 1000


def delivered_between(simulation, first, last):
    return [cell for cell in simulation.delivered if first <= cell.delivered < last]


def uniform(slots, seed=1, warmup=2000, window=10000, sink_delay=2):
    simulation = Simulation(Uniform(seed), slots, sink_delay=sink_delay)
    simulation.run(warmup + window)
    cells = delivered_between(simulation, warmup, warmup + window)
    latencies = [cell.latency for cell in cells]
    drain = simulation.drain()
    return {
        "throughput": len(cells) / (PORTS * window),
        "uniform_latency_mean": sum(latencies) / len(latencies),
        "uniform_latency_max": max(latencies),
        "uniform_drain_cycles": drain,
    }


def permutation(slots, shifts=PERMUTATION_SHIFTS, warmup=300, window=1000):
    worst = 1.0
    for shift in shifts:
        simulation = Simulation(Permutation(shift), slots)
        simulation.run(warmup + window)
        per_port = [0] * PORTS
        for cell in delivered_between(simulation, warmup, warmup + window):
            per_port[cell.dest] += 1
        worst = min(worst, min(per_port) / window)
        simulation.drain()
    return {"permutation_throughput": worst}


def latency(slots, pairs=None):
    workload = Scheduled(lone_cells(pairs or all_pairs()))
    simulation = Simulation(workload, slots)
    simulation.run(workload.last + 1)
    simulation.drain()
    latencies = [cell.latency for cell in simulation.delivered]
    return {
        "latency_cycles": max(latencies),
        "latency_min_cycles": min(latencies),
        "latency_cells": len(latencies),
    }


def hotspot(slots, dest=0, hysteresis=True, warmup=1000, windows=8):
    simulation = Simulation(HotSpot(dest), slots, hysteresis=hysteresis)
    simulation.run(warmup + windows * HOTSPOT_WINDOW)
    served = [[0] * PORTS for _ in range(windows)]
    for cell in delivered_between(simulation, warmup, warmup + windows * HOTSPOT_WINDOW):
        served[(cell.delivered - warmup) // HOTSPOT_WINDOW][cell.source] += 1
    starved = {port for row in served for port in range(PORTS) if row[port] == 0}
    simulation.drain()
    return {
        "hotspot_min_cells_per_window": min(min(row) for row in served),
        "hotspot_max_cells_per_window": max(max(row) for row in served),
        "hotspot_starved_inputs": len(starved),
        "hotspot_throughput": sum(map(sum, served)) / (windows * HOTSPOT_WINDOW),
    }


def overlap(slots, overlap_rule=True):
    schedule = overlap_cells(slots)
    workload = Scheduled(schedule)

    # without the rule the model must keep going to count the phantom cells
    simulation = Simulation(workload, slots, overlap_rule=overlap_rule, strict=overlap_rule)
    simulation.run(workload.last + 40)
    return {
        "r1_cells": len(schedule),
        "r1_delivered": len(simulation.delivered),
        "r1_phantom_cells": simulation.phantoms,
        "r1_max_credits": simulation.source.max_credits,
    }


def enables(slots, seed=2, cycles=6000):
    workload = PortEnableToggle(Uniform(seed), seed=seed, end=cycles)
    simulation = Simulation(workload, slots)
    simulation.run(cycles)
    simulation.drain()
    return {
        "enables_cells": simulation.sent_count,
        "enables_lost_cells": simulation.sent_count - len(simulation.delivered),
    }


def goals(slots):
    """Figure name, test and the bound printed with a miss."""
    floor = 0.90 if slots == 2 else 0.95
    return [
        ("throughput", lambda value: value >= floor, f">= {floor}"),
        ("permutation_throughput", lambda value: value == 1.0, "== 1.0"),
        ("latency_cycles", lambda value: value <= 16, "<= 16"),
        ("hotspot_starved_inputs", lambda value: value == 0, "== 0"),
        ("r1_phantom_cells", lambda value: value == 0, "== 0"),
        ("r1_max_credits", lambda value: value <= 8, "<= 8"),
        ("enables_lost_cells", lambda value: value == 0, "== 0"),
    ]
