"""The path class report on two hand-written paths: it classes and splits them, and fails where
the timer counts a failing endpoint that no path of the report holds, or on a path type that it
does not know."""

import csv
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "path_classes.py"


def point(instance, pin, arrival_ps):
    return {"instance": instance, "pin": pin, "arrival": arrival_ps * 1e-12}


def spine_path(slack_ps):
    """rd_data of u_group1 to a spine register: 300 ps inside after the mean of 550 ps."""
    return {
        "type": "check", "startpoint": "u_group1/gen_slice[0].u_slice.rd_data_q[0]$_DFF_P_/QN",
        "endpoint": "u_spine.gen_egress[0].midline_data_q[0]$_DFF_P_/D",
        "source_clock": "clk", "target_clock": "clk",
        "source_clock_path": [point("", "clk", 10), point("u_group1/ff", "u_group1/ff/CLK", 560)],
        "source_path": [
            point("u_group1/gen_slice[0].u_slice.rd_data_q[0]$_DFF_P_", "u_group1/ff/QN", 660),
            point("u_group1/output1", "u_group1/output1/A", 661),
            point("u_group1/output1", "u_group1/output1/Y", 850),
            point("mux", "mux/A", 900),
            point("mux", "mux/Y", 950),
            point("u_spine.gen_egress[0].midline_data_q[0]$_DFF_P_", "spine/D", 951),
        ],
        "target_clock_path": [point("", "clk", 10), point("spine", "spine/CLK", 540)],
        "crpr": 20e-12, "margin": 30e-12,
        # required = 909 + 540 + 20 - 30 (uncertainty) - 30 (setup)
        "required_time": 1409e-12, "slack": slack_ps * 1e-12,
    }


def run(tmp_path, checks, timer_failing):
    paths = tmp_path / "paths.json"
    paths.write_text(json.dumps({"checks": checks}))
    (tmp_path / "summary.txt").write_text(f"worst setup slack 1.0 ps, total negative 0.0 ps, "
                                          f"failing endpoints {timer_failing}\n")
    (tmp_path / "means.csv").write_text("instance,mean_clock_arrival_ps\nu_group1,550.0\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(paths), "--summary", str(tmp_path / "summary.txt"),
                           "--csv", str(tmp_path / "classes.csv"), "--means", str(tmp_path / "means.csv"),
                           "--spine-outputs", str(paths), "--split-csv", str(tmp_path / "split.csv")],
                          capture_output=True, text=True)


def test_split_of_a_spine_path(tmp_path):
    result = run(tmp_path, [spine_path(458.0)], 0)
    assert result.returncode == 0, result.stderr
    classes = list(csv.DictReader(open(tmp_path / "classes.csv")))
    assert [row["class"] for row in classes] == ["read data to spine muxes"]
    split = {row["instance"]: row for row in csv.DictReader(open(tmp_path / "split.csv"))}
    # 300 ps inside (850 - 550), the window 879 ps, so 121 ps outside with 458 ps of slack
    assert float(split["u_group1"]["partition_ps"]) == 300.0
    assert float(split["u_group1"]["window_ps"]) == 879.0
    assert float(split["u_group1"]["outside_ps"]) == 121.0


def test_failing_endpoint_missing_from_the_report(tmp_path):
    result = run(tmp_path, [spine_path(458.0)], 3)
    assert result.returncode != 0
    assert "do not hold every failing endpoint" in result.stderr


def test_unknown_path_type(tmp_path):
    odd = dict(spine_path(458.0), type="gated_clock")
    result = run(tmp_path, [odd], 0)
    assert result.returncode != 0
    assert "unknown path type" in result.stderr
