"""Invariants of the cell-path reference model."""

import pathlib
import sys

import pytest

# model/ is imported from the repository root, wherever pytest is started
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import figures
from model.traces import generate, parse_grants, parse_stim, workloads
from model.workloads import (HotSpot, Permutation, PortEnableToggle, Scheduled, Uniform,
                             diagonal_pairs, overlap_cells)
from model.xbar_model import (EGRESS_DELAY, GROUP_PORTS, PORTS, VOQ_DEPTH, Arbiter, Cell,
                              ModelError, Simulation, stage_diagonals)

SLOTS = (2, 3, 4)
TRACES = pathlib.Path(__file__).resolve().parent / "cases" / "arbiter"
LATENCY_RANGE = {2: (12, 13), 3: (12, 14), 4: (12, 15)}


def credit_balance(simulation):
    """Credits held upstream or on their way back, plus cells on the link or in the VOQ."""
    balance = [[0] * PORTS for _ in range(PORTS)]
    for port in range(PORTS):
        for dest in range(PORTS):
            balance[port][dest] = simulation.source.credits[port][dest] + len(simulation.voq[port][dest])
    for returns in simulation.source.returns.values():
        for port, dest in returns:
            balance[port][dest] += 1
    for cells in simulation.voq_writes.values():
        for cell in cells:
            balance[cell.source][cell.dest] += 1
    return balance


# arbiter windows

def test_windows_at_three_slots():
    for rotation in range(16):
        held = [stage_diagonals(3, stage, rotation) for stage in (1, 2, 3)]
        assert [len(window) for window in held] == [6, 6, 4]
        doubled = [k for k in range(16) if sum(k in window for window in held) == 2]
        assert len(doubled) == 2


def test_lone_cell_worked_example():
    # diagonal 0 arrives in cycle 0, first held by stage 3 in cycle 3
    arbiter = Arbiter(3)
    outputs = [arbiter.step(0xF, 0, [0, None, None, None] if cycle == 0 else [None] * 4)
               for cycle in range(6)]
    assert outputs[3] == [0, None, None, None]
    assert sum(grant is not None for output in outputs for grant in output) == 1


# order, loss and credits

@pytest.mark.parametrize("slots", SLOTS)
def test_uniform_in_order_without_loss(slots):
    simulation = Simulation(Uniform(seed=5), slots)
    for _ in range(1200):
        simulation.step()
        if simulation.cycle % 50 == 0:
            for row in credit_balance(simulation):
                assert row == [VOQ_DEPTH] * PORTS
    simulation.drain()
    assert len(simulation.delivered) == simulation.sent_count
    assert simulation.phantoms == 0
    assert simulation.source.max_credits == VOQ_DEPTH
    assert all(max(len(queue) for queue in row) <= VOQ_DEPTH for row in simulation.voq)


def test_order_check_catches_a_swap():
    simulation = Simulation(Uniform(seed=1), 3)
    simulation._deliver(0, Cell(1, 0, 0, 0), 20)
    with pytest.raises(ModelError, match="out of order"):
        simulation._deliver(0, Cell(1, 0, 2, 0), 21)


def test_egress_back_pressure():
    simulation = Simulation(Uniform(seed=7), 3, sink_delay=20)
    simulation.run(1500)
    window = [cell for cell in simulation.delivered if cell.delivered >= 500]
    # 16 credits over a loop of 6 + 20 + 2 cycles
    assert len(window) / (PORTS * 1000) == pytest.approx(16 / 28, abs=0.02)
    simulation.drain()
    assert len(simulation.delivered) == simulation.sent_count


@pytest.mark.parametrize("slots", SLOTS)
def test_port_enables(slots):
    workload = PortEnableToggle(Uniform(seed=3), seed=3, period=40, end=1500)
    simulation = Simulation(workload, slots, trace_group=0)
    simulation.run(1500)
    simulation.drain()
    assert len(simulation.delivered) == simulation.sent_count

    # no grant for a port that was disabled through the whole life of the slot
    enables = [workload.port_enable(cycle) for cycle in range(len(simulation.trace))]
    for cycle in range(slots, 1500):
        _, _, _, grants = simulation.trace[cycle]
        for row in range(GROUP_PORTS):
            if not any(enables[earlier] >> row & 1 for earlier in range(cycle - slots + 1, cycle + 1)):
                assert grants[row] is None

    # no read for a disabled egress
    for cell in simulation.delivered:
        pick = cell.delivered - EGRESS_DELAY
        assert enables[pick] >> cell.dest & 1


# latency

@pytest.mark.parametrize("slots", SLOTS)
def test_latency_every_diagonal_every_phase(slots):
    pairs = [pair for group in range(4) for pair in diagonal_pairs(group)]
    result = figures.latency(slots, pairs)
    assert result["latency_cells"] == len(pairs) * 16
    assert (result["latency_min_cycles"], result["latency_cycles"]) == LATENCY_RANGE[slots]
    assert result["latency_cycles"] <= 16


# R1: diagonal held by two stages

@pytest.mark.parametrize("slots", SLOTS)
def test_shared_diagonal_granted_once(slots):
    result = figures.overlap(slots)
    assert result["r1_delivered"] == result["r1_cells"]
    assert result["r1_phantom_cells"] == 0
    assert result["r1_max_credits"] == VOQ_DEPTH


@pytest.mark.parametrize("slots", SLOTS)
def test_shared_diagonal_without_rule_fails(slots):
    result = figures.overlap(slots, overlap_rule=False)
    assert result["r1_phantom_cells"] > 0
    assert result["r1_max_credits"] == VOQ_DEPTH + 1
    workload = Scheduled(overlap_cells(slots))
    simulation = Simulation(workload, slots, overlap_rule=False)
    with pytest.raises(ModelError, match="underflow"):
        simulation.run(workload.last + 40)


# hot spot and the column hysteresis

@pytest.mark.parametrize("slots", SLOTS)
def test_hotspot_every_input_served(slots):
    result = figures.hotspot(slots, windows=3)
    assert result["hotspot_starved_inputs"] == 0
    assert result["hotspot_min_cells_per_window"] > 0
    assert result["hotspot_throughput"] == 1.0


@pytest.mark.parametrize("slots", SLOTS)
def test_hotspot_starves_without_hysteresis(slots):
    result = figures.hotspot(slots, hysteresis=False, windows=3)
    assert result["hotspot_starved_inputs"] > 0


# throughput

@pytest.mark.parametrize("slots", SLOTS)
def test_permutation_full_rate(slots):
    result = figures.permutation(slots, shifts=(0, 4, 7), warmup=200, window=400)
    assert result["permutation_throughput"] == 1.0


@pytest.mark.parametrize("slots", SLOTS)
def test_uniform_throughput(slots):
    result = figures.uniform(slots, seed=9, warmup=1000, window=2000)
    assert result["throughput"] >= (0.90 if slots == 2 else 0.95)


def test_hotspot_throughput_single_group():
    simulation = Simulation(HotSpot(9, ports=range(4)), 3)
    simulation.run(1000)
    assert sum(1 for cell in simulation.delivered if cell.delivered >= 500) == 500


def test_single_flow_full_rate_at_four_slots():
    simulation = Simulation(Permutation(9), 4)
    simulation.run(600)
    assert sum(1 for cell in simulation.delivered if cell.delivered >= 300) == 300 * PORTS


# arbiter traces

def replay(stim_path):
    slots = int(stim_path.stem.rsplit("_s", 1)[1])
    arbiter = Arbiter(slots)
    stim = stim_path.read_text().split()
    expected = stim_path.with_suffix(".grants").read_text().split()
    assert len(stim) == len(expected)
    mismatches = []
    for cycle, (stim_line, grant_line) in enumerate(zip(stim, expected)):
        port_enable, buffer_read, arrivals = parse_stim(stim_line)
        if arbiter.step(port_enable, buffer_read, arrivals) != parse_grants(grant_line):
            mismatches.append(cycle)
    return mismatches


@pytest.mark.parametrize("stim_path", sorted(TRACES.glob("*.stim")), ids=lambda path: path.stem)
def test_trace_replays(stim_path):
    assert replay(stim_path) == []


def test_replay_catches_a_changed_grant(tmp_path):
    stim = TRACES / "uniform_s3.stim"
    grants = stim.with_suffix(".grants").read_text().split()
    grants[100] = f"{int(grants[100], 16) ^ 0x10:05x}"
    (tmp_path / stim.name).write_text(stim.read_text())
    (tmp_path / "uniform_s3.grants").write_text("\n".join(grants) + "\n")
    assert replay(tmp_path / stim.name) == [100]


@pytest.mark.parametrize("name", list(workloads()))
def test_traces_are_current(name):
    stim, grants = generate(name, 3)
    assert (TRACES / f"{name}_s3.stim").read_text() == stim
    assert (TRACES / f"{name}_s3.grants").read_text() == grants
