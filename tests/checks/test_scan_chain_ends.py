"""The floorplan check's rule that no scan chain ends on a spare flop, on a hand-written DEF of two
short chains."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import check_floorplan

FLOP = "SDFHx1_ASAP7_75t_R"


def write_def(path, second_chain):
    """Chain 0 passes a spare flop and a buffer in its middle. Chain 1 runs through second_chain."""
    chains = [["u_ingress0.port_valid_q", "spare_00_flop0", "chain0_buffer", "u_arbiter.grant_q"], second_chain]
    flops = sorted({name for chain in chains for name in chain if name != "chain0_buffer"})
    components = [f"- {name} {FLOP} + PLACED ( 1000 {1000 + 300 * index} ) N ;"
                  for index, name in enumerate(flops)]
    components.append("- chain0_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;")
    pins, nets = [], []
    for chain, cells in enumerate(chains):
        for port, direction in ((f"scan_in[{chain}]", "INPUT"), (f"scan_out[{chain}]", "OUTPUT")):
            pins.append(f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL\n"
                        f"  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 {2000 * (chain + 1)} ) N ;")
        driver = ("PIN", f"scan_in[{chain}]")
        for index, cell in enumerate(cells):
            name = f"scan_in[{chain}]" if index == 0 else f"chain{chain}_net{index}"
            sink = "A" if cell == "chain0_buffer" else "SI"
            nets.append(f"- {name} ( {driver[0]} {driver[1]} ) ( {cell} {sink} ) ;")
            driver = (cell, "Y" if cell == "chain0_buffer" else "QN")
        nets.append(f"- scan_out[{chain}] ( {driver[0]} {driver[1]} ) ( PIN scan_out[{chain}] ) ;")
    text = "\n".join([
        "VERSION 5.8 ;",
        "DESIGN xbar_group ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        "SPECIALNETS 0 ;", "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN",
    ]) + "\n"
    path.write_text(text)


def chains_of(path):
    _, components, _, nets, _ = check_floorplan.read_def(str(path))
    connections = check_floorplan.connections_of(nets)
    return check_floorplan.scan_chains(2, nets, components, connections)


def test_chains_ending_on_ordinary_flops_pass(tmp_path):
    path = tmp_path / "good.def"
    write_def(path, ["spare_01_flop0", "u_ingress1.port_valid_q"])
    chains = chains_of(path)
    assert chains == [(["u_ingress0.port_valid_q", "spare_00_flop0", "u_arbiter.grant_q"], None),
                      (["spare_01_flop0", "u_ingress1.port_valid_q"], None)]
    assert check_floorplan.spare_chain_ends(chains) == []


def test_chain_ending_on_a_spare_flop_fails(tmp_path):
    path = tmp_path / "bad.def"
    write_def(path, ["u_ingress1.port_valid_q", "spare_01_flop0"])
    chains = chains_of(path)
    assert all(problem is None for _, problem in chains)
    assert check_floorplan.spare_chain_ends(chains) == ["spare_01_flop0"]
