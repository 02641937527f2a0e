"""The spare distance check on a small hand-written placement with two clocks: passes with a
spare flop of each clock near its registers, fails on a register far from its clock's spare
flops, on an AXI register near a core clock spare flop only, on a logic cell far from every
cluster and on a DEF without spare cells."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "spare_distance.py"

# name: (size, {pin: direction})
CELLS = {
    "DFFHQNx1_ASAP7_75t_R": ((1.08, 0.27), {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_R": ((1.35, 0.27), {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "ICGx1_ASAP7_75t_R": ((0.972, 0.27), {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "NAND2x1_ASAP7_75t_R": ((0.324, 0.27), {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "AO22x2_ASAP7_75t_R": ((0.594, 0.27), {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT", "Y": "OUTPUT"}),
    "BUFx2_ASAP7_75t_R": ((0.27, 0.27), {"A": "INPUT", "Y": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_R": ((0.162, 0.27), {"L": "OUTPUT"}),
}


def lef():
    text = ""
    for name, ((width, height), pins) in CELLS.items():
        text += f"MACRO {name}\n  CLASS CORE ;\n  SIZE {width} BY {height} ;\n"
        for pin, direction in pins.items():
            text += f"  PIN {pin}\n    DIRECTION {direction} ;\n  END {pin}\n"
        text += f"END {name}\n\n"
    return text


def cluster(index, x, y, clock_net):
    """Components and nets of a spare cluster cut down to a tie, a gate, a flop and a NAND."""
    prefix = f"spare_{index:02d}"
    components = [
        (f"{prefix}_tielo0", "TIELOx1_ASAP7_75t_R", x, y),
        (f"{prefix}_nand0", "NAND2x1_ASAP7_75t_R", x + 0.2, y),
        (f"{prefix}_gate0", "ICGx1_ASAP7_75t_R", x + 0.6, y),
        (f"{prefix}_flop0", "SDFHx1_ASAP7_75t_R", x, y + 0.27),
    ]
    nets = {
        f"{prefix}_low": [(f"{prefix}_tielo0", "L"), (f"{prefix}_nand0", "A"), (f"{prefix}_nand0", "B"),
                          (f"{prefix}_gate0", "ENA"), (f"{prefix}_flop0", "D")],
        f"{prefix}_clock": [(f"{prefix}_gate0", "GCLK"), (f"{prefix}_flop0", "CLK")],
        clock_net: [(f"{prefix}_gate0", "CLK")],
    }
    return components, nets


def write_def(path, core_register=(10.0, 10.0), axi_register=(12.0, 40.0), logic=(20.0, 20.0),
              axi_spare=True, spares=True):
    """Core clock from the port clk through a buffer, AXI clock from a mux output."""
    components = [
        ("clock_buffer", "BUFx2_ASAP7_75t_R", 0.5, 0.5),
        ("u_mux", "AO22x2_ASAP7_75t_R", 1.0, 30.0),
        ("core_q", "DFFHQNx1_ASAP7_75t_R", *core_register),
        ("axi_q", "DFFHQNx1_ASAP7_75t_R", *axi_register),
        ("logic_gate", "NAND2x1_ASAP7_75t_R", *logic),
    ]
    nets = {
        "clk": [("PIN", "clk"), ("clock_buffer", "A")],
        "clk_buffered": [("clock_buffer", "Y"), ("core_q", "CLK"), ("u_mux", "A1")],
        "axi_clock": [("u_mux", "Y"), ("axi_q", "CLK")],
    }
    places = [(0, 5.0, 5.0, "clk_buffered")]
    if axi_spare:
        places.append((1, 5.0, 40.0, "axi_clock"))
    for index, x, y, clock_net in places if spares else []:
        cluster_components, cluster_nets = cluster(index, x, y, clock_net)
        components += cluster_components
        for net, pins in cluster_nets.items():
            nets.setdefault(net, []).extend(pins)
    text = "VERSION 5.8 ;\nDESIGN blk ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
    text += f"COMPONENTS {len(components)} ;\n"
    for name, master, x, y in components:
        text += f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;\n"
    text += "END COMPONENTS\n"
    text += f"NETS {len(nets)} ;\n"
    for net, pins in nets.items():
        text += f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;\n"
    text += "END NETS\nEND DESIGN\n"
    path.write_text(text)


def run(folder, **placement):
    (folder / "cells.lef").write_text(lef())
    write_def(folder / "blk.def", **placement)
    command = [sys.executable, str(SCRIPT), "--def", str(folder / "blk.def"), "--lef", str(folder / "cells.lef"),
               "--limit", "30"]
    return subprocess.run(command, capture_output=True, text=True)


def test_registers_and_logic_near_spares_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "spare cells 8 in 2 clusters" in result.stdout
    assert "clock port clk" in result.stdout
    assert "clock u_mux/Y" in result.stdout
    assert "spare distance within 30.0 um: PASS" in result.stdout


def test_register_far_from_its_spare_flops_fails(tmp_path):
    result = run(tmp_path, core_register=(50.0, 5.0))
    assert result.returncode == 1, result.stdout
    assert "FAIL  register core_q is 44.9 um from a spare flop of port clk" in result.stdout


def test_axi_register_beside_a_core_spare_flop_only_fails(tmp_path):
    result = run(tmp_path, axi_register=(6.0, 6.0), axi_spare=False)
    assert result.returncode == 1, result.stdout
    assert "FAIL  register axi_q is inf um from a spare flop of u_mux/Y" in result.stdout


def test_logic_far_from_every_cluster_fails(tmp_path):
    result = run(tmp_path, logic=(60.0, 60.0))
    assert result.returncode == 1, result.stdout
    assert "FAIL  logic cell logic_gate is" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    result = run(tmp_path, spares=False)
    assert result.returncode == 1, result.stdout
    assert "FAIL  no registers or no spare clusters" in result.stdout
