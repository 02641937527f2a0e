"""The hold profile on small hand-written reports: passes with every scene, fails on a missing
report and on a scene without endpoints."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "hold_profile.py"
SCENES = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def write(folder, scenes=SCENES, hops=True):
    rows = ["scene,endpoint,slack_ps"]
    for scene in scenes:
        rows += [f"{scene},u_unit.data_q[0]$_DFF_P_/D,12.5", f"{scene},u_unit.data_q[1]$_DFF_P_/SI,7.0",
                 f"{scene},rd_data[3],30.2", f"{scene},u_unit.u_macro/wdata_in[1],60.0"]
    (folder / "hold_slack.csv").write_text("\n".join(rows) + "\n")
    if hops:
        (folder / "scan_hops.csv").write_text(
            "capture,launch,capture_leaf,launch_leaf,capture_arrival_ps,launch_arrival_ps,cells_between\n"
            "u_unit.data_q[1],u_unit.data_q[0],leaf_1,leaf_1,130.0,131.0,0\n"
            "u_unit.data_q[2],u_unit.data_q[1],leaf_2,leaf_1,138.0,131.0,2\n")


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


def test_good_reports_pass(tmp_path):
    write(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "func_FF: worst 7.0 ps against the 6 ps target" in result.stdout
    assert "scan hops: 2, 1 within one leaf buffer" in result.stdout
    assert result.stdout.strip().endswith("HOLD PROFILE PASS")


def test_missing_hops_fail(tmp_path):
    write(tmp_path, hops=False)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "scan_hops.csv is missing" in result.stdout
    assert "HOLD PROFILE FAIL" in result.stdout


def test_scene_without_endpoints_fails(tmp_path):
    write(tmp_path, scenes=("func_SS", "func_FF", "shift_SS"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no endpoints in shift_FF" in result.stdout
