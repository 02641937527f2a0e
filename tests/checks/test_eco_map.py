"""The gate map check on a small hand-written netlist: passes with true taps, fails on a tap whose
function is not what the map says, on a map item that is never used and on a tap that names no
instance, and writes the changed netlist with the cut pin moved."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "eco_map.py"

LIBERTY = """library (cells) {
  cell (BUFx2_ASAP7_75t_R) { pin(A) { direction : input; } pin(Y) { direction : output; function : "A"; } }
  cell (INVx1_ASAP7_75t_R) { pin(A) { direction : input; } pin(Y) { direction : output; function : "!A"; } }
  cell (NAND2xp5_ASAP7_75t_R) {
    pin(A) { direction : input; } pin(B) { direction : input; }
    pin(Y) { direction : output; function : "(!A) + (!B)"; }
  }
  cell (NOR2xp33_ASAP7_75t_R) {
    pin(A) { direction : input; } pin(B) { direction : input; }
    pin(Y) { direction : output; function : "(!A * !B)"; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin(CLK) { direction : input; } pin(D) { direction : input; }
    pin(SE) { direction : input; } pin(SI) { direction : input; }
    pin(QN) { direction : output; function : "IQN"; }
  }
}
"""

NETLIST = """module tiny (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire a_buffered;
 wire b_buffered;
 wire both_n;
 wire state_n;
 wire state;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(a_buffered));
 BUFx2_ASAP7_75t_R input2 (.A(b),
    .Y(b_buffered));
 NAND2xp5_ASAP7_75t_R _1_ (.A(a_buffered),
    .B(b_buffered),
    .Y(both_n));
 SDFHx1_ASAP7_75t_R \\u_block.state_q$_DFF_P_  (.CLK(clk),
    .D(both_n),
    .SE(1'b0),
    .SI(1'b0),
    .QN(state_n));
 INVx1_ASAP7_75t_R _2_ (.A(state_n),
    .Y(state));
 BUFx2_ASAP7_75t_R output3 (.A(state),
    .Y(y));
endmodule
"""

MAP = """item,kind,connections,meaning
both_n,tap,{both_n},{function}
state_n,tap,register:u_block.state_q/QN,not u_block.state_q
b,tap,port:b,b
either,NOR2,A=both_n B=state_n,
both,NAND2,A=either B=b,
{extra}cell:_2_/A,cut,both,{cut}
"""


def run(folder, function="not (a and b)", both_n="cell:_1_/Y", extra="", out=None, cut="", anchors=None):
    (folder / "cells.lib").write_text(LIBERTY)
    (folder / "tiny.v").write_text(NETLIST)
    (folder / "map.csv").write_text(MAP.format(function=function, both_n=both_n, extra=extra, cut=cut))
    command = [sys.executable, str(SCRIPT), str(folder / "tiny.v"), str(folder / "map.csv"),
               "--lib", str(folder / "cells.lib"), "--reference", "u_block.state_q"]
    if out:
        command += ["--out", str(out)]
    if anchors:
        command += ["--anchors", str(anchors)]
    return subprocess.run(command, capture_output=True, text=True)


def test_true_taps_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "map PASS" in result.stdout
    assert "tap both_n" in result.stdout and "proved over 2 variables" in result.stdout


def test_wrong_function_fails(tmp_path):
    result = run(tmp_path, function="a and b")
    assert result.returncode == 1
    assert "both_n: both_n differs from 'a and b' in 4 of 4 cases" in result.stdout


def test_unused_item_fails(tmp_path):
    result = run(tmp_path, extra="spare,INV,A=b,\n")
    assert result.returncode == 1
    assert "FAIL spare is never used" in result.stdout


def test_missing_instance_fails(tmp_path):
    result = run(tmp_path, both_n="cell:_9_/Y")
    assert result.returncode == 1
    assert "FAIL cell:_9_/Y: 0 instances match" in result.stdout


def test_written_netlist_moves_the_cut_pin(tmp_path):
    result = run(tmp_path, out=tmp_path / "changed.v")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "changed.v").read_text()
    assert "INVx1_ASAP7_75t_R _2_ (.A(eco_both)," in text
    assert "NOR2xp33_ASAP7_75t_R eco_either_cell (.A(both_n), .B(state_n), .Y(eco_either));" in text


def test_cut_of_the_expected_net_passes(tmp_path):
    result = run(tmp_path, cut="leaves: not u_block.state_q")
    assert result.returncode == 0, result.stdout
    assert "cut cell:_2_/A" in result.stdout and "proved over 1 variables" in result.stdout


def test_cut_of_another_net_fails(tmp_path):
    result = run(tmp_path, cut="leaves: u_block.state_q")
    assert result.returncode == 1
    assert "FAIL cell:_2_/A: state_n differs from the function that the cut expects" in result.stdout


def test_failed_tap_is_found_by_function(tmp_path):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    result = run(tmp_path, both_n="cell:_2_/Y")
    assert result.returncode == 1
    command = [sys.executable, str(SCRIPT), str(tmp_path / "tiny.v"), str(tmp_path / "map.csv"),
               "--lib", str(tmp_path / "cells.lib"), "--reference", "u_block.state_q", "--find"]
    found = subprocess.run(command, capture_output=True, text=True)
    assert "find both_n                   cell:_1_/Y" in found.stdout


def test_anchors_name_instance_pins(tmp_path):
    result = run(tmp_path, anchors=tmp_path / "anchors.tcl")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "anchors.tcl").read_text()
    assert "both_n {{_1_} Y}" in text
    assert "state_n {{u_block.state_q$_DFF_P_} QN}" in text
    assert "b {{input2} Y}" in text
    assert "{{_2_} A} both" in text
