"""Register map model: responses and the STATUS bit."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.registers import EGR_CELLS, ING_CELLS, OKAY, PORT_ENABLE, SLVERR, STATUS, RegisterFile

COUNTS = list(range(100, 116))


def status(registers):
    value, response = registers.read(STATUS, COUNTS, COUNTS)
    assert response == OKAY
    return value


def refused_write(registers, offset):
    response = registers.write_response(offset)
    registers.edge(write=(offset, 0xFFFFFFFF, 0xF))
    registers.edge(handshakes=(response,))
    return response


def test_reset_values():
    registers = RegisterFile()
    assert registers.read(PORT_ENABLE, COUNTS, COUNTS) == (0, OKAY)
    assert status(registers) == 0


@pytest.mark.parametrize("offset", [0x008, 0x0FC, 0x140, 0x1FC, 0x240, 0x300, 0xFFC])
def test_refused_read_sets(offset):
    registers = RegisterFile()
    value, response = registers.read(offset, COUNTS, COUNTS)
    assert (value, response) == (0, SLVERR)
    assert status(registers) == 0
    registers.edge(handshakes=(response,))
    assert status(registers) == 1


@pytest.mark.parametrize("offset", [0x008, 0x300, ING_CELLS + 0x14, EGR_CELLS + 0x3C])
def test_refused_write_sets(offset):
    registers = RegisterFile()
    assert refused_write(registers, offset) == SLVERR
    assert status(registers) == 1
    assert registers.read(PORT_ENABLE, COUNTS, COUNTS) == (0, OKAY)


def test_accepted_accesses_leave_it():
    registers = RegisterFile()
    for offset in (PORT_ENABLE, STATUS, ING_CELLS, EGR_CELLS + 0x3C):
        registers.edge(handshakes=(registers.read(offset, COUNTS, COUNTS)[1],))
    registers.edge(write=(PORT_ENABLE, 0xFFFF, 0x3), handshakes=(registers.write_response(PORT_ENABLE),))
    assert registers.read(PORT_ENABLE, COUNTS, COUNTS) == (0xFFFF, OKAY)
    assert status(registers) == 0


@pytest.mark.parametrize("data, strobe, after", [(1, 0x1, 0), (0xFFFFFFFF, 0xF, 0), (0xFFFFFFFE, 0xF, 1),
                                                 (0xFFFFFFFF, 0xE, 1), (1, 0x0, 1)])
def test_clear(data, strobe, after):
    registers = RegisterFile()
    refused_write(registers, 0x008)
    assert registers.write_response(STATUS) == OKAY
    registers.edge(write=(STATUS, data, strobe))
    assert status(registers) == after


def test_upper_bits_read_zero():
    registers = RegisterFile()
    registers.edge(write=(STATUS, 0xFFFFFFFE, 0xF), handshakes=(SLVERR,))
    assert status(registers) == 1


def test_set_wins_over_clear():
    registers = RegisterFile()
    refused_write(registers, 0x008)
    registers.edge(write=(STATUS, 1, 0x1), handshakes=(SLVERR,))
    assert status(registers) == 1
    registers.edge(write=(STATUS, 1, 0x1))
    assert status(registers) == 0


def test_read_sees_value_before_edge():
    registers = RegisterFile()
    value, response = registers.read(0x300, COUNTS, COUNTS)
    before = status(registers)
    registers.edge(handshakes=(response,))
    assert (before, status(registers)) == (0, 1)


def test_axi_reset_clears():
    registers = RegisterFile()
    refused_write(registers, 0x008)
    registers.reset()
    assert status(registers) == 0
