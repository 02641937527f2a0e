"""The clock report's bar on the port registers, on small hand-written sinks at FF: passes with
every port register and spare flop near the mean, fails with either 50 ps from it, and follows
the period."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "clock_report.py"

HEADER = "mode,corner,instance,pin,cell,kind,clock,arrival_ps,port\n"

# The core clock's port registers have a mean of 550 ps when the last ingress register is at
# 600 ps. The AXI registers keep their own mean, and neither the plain flop nor the divider
# is a port register.
SINKS = [
    ("u_group0", "u_group0/u_ingress0.port_valid_q/CLK", "clk", 540.0, "ingress"),
    ("u_group0", "u_group0/u_ingress0.port_dest_q[0]/CLK", "clk", 545.0, "ingress"),
    ("u_group1", "u_group1/u_ingress2.port_data_q[7]/CLK", "clk", None, "ingress"),
    ("spine", "u_spine.egress_valid_q[0]/CLK", "clk", 545.0, "egress"),
    ("spine", "u_spine.egress_data_q[3]/CLK", "clk", 540.0, "egress"),
    ("spine", "u_spine.egress_credit_q[1]/CLK", "clk", 530.0, "egress"),
    ("spine", "u_regfile.rdata_q[0]/CLK", "axi_clk", 505.0, "AXI"),
    ("spine", "u_regfile.rdata_q[1]/CLK", "axi_clk", 515.0, "AXI"),
    ("spine", "u_spine.sched_pointer_q[0]/CLK", "clk", 420.0, ""),
    ("spine", "u_clock_reset.divider_q/CLK", "clk", 300.0, ""),
    ("spine", "spare_04_flop0/CLK", "clk", "spare", ""),
    ("spine", "spare_00_flop1/CLK", "axi_clk", 512.0, ""),
]

MANIFEST = {
    "parasitics_wanted": "signoff",
    "xbar_group": {"stage": "final", "parasitics": "sign-off extraction"},
    "xbar_core": {"stage": "final", "clock_tree": True, "parasitics": "sign-off extraction"},
}


def run(folder, last_ingress, period_ns=0.909, write_sinks=True, spare=555.0):
    clock = folder / "clock"
    clock.mkdir()
    if write_sinks:
        lines = [HEADER]
        for instance, pin, clock_name, arrival, port in SINKS:
            arrival = {None: last_ingress, "spare": spare}.get(arrival, arrival)
            kind = "clock source" if "divider" in pin else "spare flop" if "spare" in pin else "flop"
            lines.append(f"func,FF,{instance},{pin},DFFHQNx1_ASAP7_75t_R,{kind},{clock_name},{arrival:.2f},{port}\n")
        (clock / "sinks_func_FF.csv").write_text("".join(lines))
    manifest = folder / "manifest.json"
    manifest.write_text(json.dumps(MANIFEST))
    design = folder / "design.json"
    design.write_text(json.dumps({"top": "xbar_core", "clocks": [{"port": "clk", "period_ns": period_ns}]}))
    command = [sys.executable, str(SCRIPT), "--dir", str(clock), "--modes", "func", "--corners", "FF",
               "--manifest", str(manifest), "--design", str(design), "--csv", str(folder / "sinks.csv")]
    return subprocess.run(command, capture_output=True, text=True)


def test_port_registers_near_their_mean_pass(tmp_path):
    result = run(tmp_path, last_ingress=590.0)
    assert result.returncode == 0, result.stdout
    assert "bar 45.45 ps" in result.stdout
    assert "CLOCK REPORT PASS" in result.stdout


def test_port_register_50_ps_from_the_mean_fails(tmp_path):
    result = run(tmp_path, last_ingress=600.0)
    assert result.returncode == 1, result.stdout
    assert "FAIL  func FF: ingress port register u_group1/u_ingress2.port_data_q[7]/CLK at 600.0 ps, " \
           "+50.0 ps from the mean of 550.0 (at most 45.45)" in result.stdout
    assert result.stdout.count("FAIL  ") == 1


def test_spare_flop_far_from_its_clocks_port_registers_fails(tmp_path):
    result = run(tmp_path, last_ingress=590.0, spare=600.0)
    assert result.returncode == 1, result.stdout
    assert "FAIL  func FF: spare flop spare_04_flop0/CLK at 600.0 ps, +51.7 ps from the mean of 548.3 " \
           "(at most 45.45)" in result.stdout
    assert result.stdout.count("FAIL  ") == 1


def test_bar_follows_the_period(tmp_path):
    result = run(tmp_path, last_ingress=600.0, period_ns=1.1)
    assert result.returncode == 0, result.stdout
    assert "bar 55.00 ps" in result.stdout


def test_missing_corner_fails(tmp_path):
    result = run(tmp_path, last_ingress=590.0, write_sinks=False)
    assert result.returncode == 1
    assert "func FF: no arrivals in" in result.stdout
