"""The area breakdown on a small hand-written layout with one cell of each class: passes and
counts each class, fails on a missing DEF, on a master that no LEF has, on a cell that fits no
class and on a DEF without nets."""

import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "area_breakdown.py"

# name: (size, class, {pin: direction})
CELLS = {
    "SDFHx1_ASAP7_75t_R": ((1.35, 0.27), "CORE", {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT",
                                                   "QN": "OUTPUT"}),
    "ICGx1_ASAP7_75t_R": ((0.972, 0.27), "CORE", {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "NAND2xp5_ASAP7_75t_R": ((0.216, 0.27), "CORE", {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "BUFx2_ASAP7_75t_R": ((0.27, 0.27), "CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "HB1xp67_ASAP7_75t_R": ((0.216, 0.27), "CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "TIEHIx1_ASAP7_75t_R": ((0.162, 0.27), "CORE TIEHIGH", {"H": "OUTPUT"}),
    "TAPCELL_ASAP7_75t_R": ((0.108, 0.27), "CORE WELLTAP", {}),
    "FILLER_ASAP7_75t_R": ((0.108, 0.27), "CORE SPACER", {}),
    "fakeregfile_64x64": ((8.36, 28.0), "BLOCK", {}),
}

COMPONENTS = {
    "u_unit.name_q": "SDFHx1_ASAP7_75t_R",
    "u_unit.clock_gate": "ICGx1_ASAP7_75t_R",
    "_12_": "NAND2xp5_ASAP7_75t_R",
    "clkbuf_0_clk": "BUFx2_ASAP7_75t_R",
    "hold3": "HB1xp67_ASAP7_75t_R",
    "hold4": "HB1xp67_ASAP7_75t_R",
    "rebuffer5": "BUFx2_ASAP7_75t_R",
    "output7": "BUFx2_ASAP7_75t_R",
    "scan_enable_1": "BUFx2_ASAP7_75t_R",
    "spare_00_nand0": "NAND2xp5_ASAP7_75t_R",
    "_30_": "TIEHIx1_ASAP7_75t_R",
    "TAP_0": "TAPCELL_ASAP7_75t_R",
    "FILLER_0_0": "FILLER_ASAP7_75t_R",
    "u_unit.u_buffer.u_macro": "fakeregfile_64x64",
}

# name: (use, [(instance, pin)])
NETS = {
    "clk": ("CLOCK", [("PIN", "clk"), ("clkbuf_0_clk", "A")]),
    "clknet_0_clk": ("CLOCK", [("clkbuf_0_clk", "Y"), ("u_unit.clock_gate", "CLK")]),
    "u_unit.gated_clock": ("CLOCK", [("u_unit.clock_gate", "GCLK"), ("u_unit.name_q", "CLK")]),
    "scan_en": ("SIGNAL", [("PIN", "scan_en"), ("scan_enable_1", "A")]),
    "net1": ("SIGNAL", [("scan_enable_1", "Y"), ("u_unit.clock_gate", "SE"), ("u_unit.name_q", "SE")]),
    "in_valid": ("SIGNAL", [("PIN", "in_valid"), ("_12_", "A")]),
    "in_enable": ("SIGNAL", [("PIN", "in_enable"), ("_12_", "B")]),
    "_05_": ("SIGNAL", [("_12_", "Y"), ("hold4", "A"), ("u_unit.clock_gate", "ENA")]),
    "net2": ("SIGNAL", [("hold4", "Y"), ("u_unit.name_q", "D")]),
    "scan_in": ("SIGNAL", [("PIN", "scan_in"), ("hold3", "A")]),
    "net3": ("SIGNAL", [("hold3", "Y"), ("u_unit.name_q", "SI")]),
    "u_unit.name_q": ("SIGNAL", [("u_unit.name_q", "QN"), ("rebuffer5", "A")]),
    "net4": ("SIGNAL", [("rebuffer5", "Y"), ("output7", "A")]),
    "out_valid": ("SIGNAL", [("output7", "Y"), ("PIN", "out_valid")]),
    "net5": ("SIGNAL", [("_30_", "H"), ("spare_00_nand0", "A"), ("spare_00_nand0", "B")]),
}

# Rows of 27.0 x 32.4 um
ROWS = 120
SITES = 500


def lef():
    text = "SITE asap7sc7p5t\n  CLASS CORE ;\n  SIZE 0.054 BY 0.270 ;\nEND asap7sc7p5t\n\n"
    for name, ((width, height), kind, pins) in CELLS.items():
        text += f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {width} BY {height} ;\n"
        for pin, direction in pins.items():
            text += f"  PIN {pin}\n    DIRECTION {direction} ;\n  END {pin}\n"
        text += f"END {name}\n\n"
    return text


def write_def(path, components=COMPONENTS, nets=NETS):
    text = "VERSION 5.8 ;\nDESIGN blk ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 29160 34560 ) ;\n"
    for row in range(ROWS):
        text += f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {'FS' if row % 2 else 'N'} " \
                f"DO {SITES} BY 1 STEP 54 0 ;\n"
    text += f"COMPONENTS {len(components)} ;\n"
    for name, master in components.items():
        text += f"    - {name} {master} + PLACED ( 1080 1080 ) N ;\n"
    text += "END COMPONENTS\n"
    if nets is not None:
        text += f"NETS {len(nets)} ;\n"
        for net, (use, pins) in nets.items():
            text += f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + \
                    f" + USE {use} ;\n"
        text += "END NETS\n"
    text += "END DESIGN\n"
    path.write_text(text)


def run(folder, **layout):
    (folder / "cells.lef").write_text(lef())
    write_def(folder / "blk.def", **layout)
    command = [sys.executable, str(SCRIPT), str(folder / "blk.def"), "--only-lefs", "--lef", str(folder / "cells.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def table(stdout):
    """{class: (cells, um2)} and {(class, detail): (cells, um2)} from the printed table."""
    classes, details = {}, {}
    group = None
    for line in stdout.splitlines():
        match = re.match(r"^(  )?(\S.*?)\s+(\d+)\s+(\d+\.\d\d)\s+\d+\.\d\d%$", line)
        if not match:
            continue
        figures = (int(match.group(3)), float(match.group(4)))
        if match.group(1):
            details[(group, match.group(2))] = figures
        else:
            group = match.group(2)
            classes[group] = figures
    return classes, details


def area(*masters):
    return sum(CELLS[master][0][0] * CELLS[master][0][1] for master in masters)


def test_one_cell_of_each_class_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "AREA BREAKDOWN PASS" in result.stdout
    assert "blk: standard cells and taps 1.2 um2, macros 234.1 um2, core 874.8 um2, utilization 26.90 %" \
        in result.stdout
    expected = {
        "registers": (1, area("SDFHx1_ASAP7_75t_R")),
        "clock gates": (1, area("ICGx1_ASAP7_75t_R")),
        "synthesized logic": (1, area("NAND2xp5_ASAP7_75t_R")),
        "clock tree buffers": (1, area("BUFx2_ASAP7_75t_R")),
        "hold cells": (2, area("HB1xp67_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R")),
        "repair buffers": (1, area("BUFx2_ASAP7_75t_R")),
        "port buffers": (1, area("BUFx2_ASAP7_75t_R")),
        "scan enable and test mode trees": (1, area("BUFx2_ASAP7_75t_R")),
        "spares": (1, area("NAND2xp5_ASAP7_75t_R")),
        "ties": (1, area("TIEHIx1_ASAP7_75t_R")),
        "taps and row ends": (1, area("TAPCELL_ASAP7_75t_R")),
    }
    classes, details = table(result.stdout)
    assert list(classes) == list(expected)
    for group, (cells, um2) in expected.items():
        assert classes[group][0] == cells, group
        assert abs(classes[group][1] - um2) < 0.006, group
    assert re.search(r"^all\s+12\s+1\.22$", result.stdout, re.M)

    hold = area("HB1xp67_ASAP7_75t_R")
    assert details[("hold cells", "scan input (shift)")] == (1, round(hold, 2))
    assert details[("hold cells", "flop data (func)")] == (1, round(hold, 2))
    assert details[("registers", "u_unit")] == (1, round(area("SDFHx1_ASAP7_75t_R"), 2))
    assert details[("synthesized logic", "u_unit")] == (1, round(area("NAND2xp5_ASAP7_75t_R"), 2))


def test_missing_def_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(lef())
    command = [sys.executable, str(SCRIPT), str(tmp_path / "absent.def"), "--only-lefs",
               "--lef", str(tmp_path / "cells.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert f"FAIL  {tmp_path / 'absent.def'} is missing" in result.stdout
    assert "AREA BREAKDOWN FAIL" in result.stdout


def test_master_without_lef_fails(tmp_path):
    result = run(tmp_path, components={**COMPONENTS, "_13_": "NOR2xp33_ASAP7_75t_R"})
    assert result.returncode == 1, result.stdout
    assert "FAIL  no LEF for NOR2xp33_ASAP7_75t_R" in result.stdout
    assert "AREA BREAKDOWN FAIL" in result.stdout


def test_cell_of_no_class_fails(tmp_path):
    result = run(tmp_path, components={**COMPONENTS, "oddcell9": "NAND2xp5_ASAP7_75t_R"})
    assert result.returncode == 1, result.stdout
    assert "FAIL  1 cells fit no class, such as oddcell9 (NAND2xp5_ASAP7_75t_R)" in result.stdout
    assert "AREA BREAKDOWN FAIL" in result.stdout


def test_def_without_nets_fails(tmp_path):
    result = run(tmp_path, nets=None)
    assert result.returncode == 1, result.stdout
    assert "blk.def has no NETS section" in result.stdout
    assert "AREA BREAKDOWN FAIL" in result.stdout
