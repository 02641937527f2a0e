"""The clock report on small hand-written sinks and pairs: the bar on the port registers, the
interface pairs and the partition boundary registers, at SS and at FF."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "clock_report.py"

SINK_HEADER = "mode,corner,instance,pin,cell,kind,clock,arrival_ps,port\n"
PAIR_HEADER = "mode,corner,instance,interface,port,partition_pin,partition_ps,spine_pin,spine_ps\n"
PARTITIONS = ("u_group0", "u_group1", "u_group2", "u_group3")

MANIFEST = {
    "parasitics_wanted": "signoff",
    "xbar_group": {"stage": "final", "parasitics": "sign-off extraction"},
    "xbar_core": {"stage": "final", "clock_tree": True, "parasitics": "sign-off extraction"},
}


def partition(index, boundary):
    """Sinks and pairs of one copy, whose flops have a mean of 548 + 2 * index ps.

    The read-data register sits boundary ps after the mean and a plain flop as far before it.
    The SRAM clock pin 40 ps ahead would move the mean by about 6 ps if it were counted.
    """
    instance = PARTITIONS[index]
    mean = 548.0 + 2 * index
    read_data = f"{instance}/gen_slice[0].u_slice.rd_data_q[0]/CLK"
    read_enable = f"{instance}/gen_slice[0].u_slice.rd_en_q/CLK"
    sinks = [
        (instance, f"{instance}/u_ingress0.port_valid_q/CLK", "flop", "clk", mean - 5, "ingress"),
        (instance, f"{instance}/u_ingress1.port_valid_q/CLK", "flop", "clk", mean + 5, "ingress"),
        (instance, f"{instance}/u_arbiter.grant_q[0]/CLK", "flop", "clk", mean - boundary, ""),
        (instance, read_data, "flop", "clk", mean + boundary, ""),
        (instance, read_enable, "flop", "clk", mean, ""),
        (instance, f"{instance}/spare_03_flop0/CLK", "spare flop", "clk", mean, ""),
        (instance, f"{instance}/gen_slice[0].u_slice.u_buffer/rclk", "SRAM", "clk", mean - 40, ""),
    ]
    read_partner = f"u_spine.gen_egress[0].midline_data_q[{index}]/CLK"
    enable_partner = f"u_spine.rd_en_q[{16 * index}]/CLK"
    sinks += [
        ("spine", read_partner, "flop", "clk", mean, ""),
        ("spine", enable_partner, "flop", "clk", mean, ""),
    ]
    pairs = [
        (instance, "rd_data", f"{instance}/rd_data[0]", read_data, mean + boundary, read_partner, mean),
        (instance, "rd_en", f"{instance}/rd_en[0]", read_enable, mean, enable_partner, mean),
    ]
    return sinks, pairs


# The eight ingress registers have a mean of 551 ps. With the last egress register at 600 ps
# the port registers on clk have a mean of 550 ps. The AXI registers keep their own mean.
SPINE = [
    ("spine", "u_spine.egress_valid_q[0]/CLK", "flop", "clk", 520.0, "egress"),
    ("spine", "u_spine.egress_data_q[3]/CLK", "flop", "clk", 522.0, "egress"),
    ("spine", "u_spine.egress_credit_q[1]/CLK", "flop", "clk", "egress", "egress"),
    ("spine", "u_regfile.rdata_q[0]/CLK", "flop", "axi_clk", 505.0, "AXI"),
    ("spine", "u_regfile.rdata_q[1]/CLK", "flop", "axi_clk", 515.0, "AXI"),
    ("spine", "u_spine.sched_pointer_q[0]/CLK", "flop", "clk", 520.0, ""),
    ("spine", "u_clock_reset.divider_q/CLK", "clock source", "clk", 300.0, ""),
    ("spine", "spare_04_flop0/CLK", "spare flop", "clk", "spare", ""),
    ("spine", "spare_00_flop1/CLK", "spare flop", "axi_clk", 512.0, ""),
]


def write_scene(folder, mode, corner, egress, spare, boundary, partner_shift, drop):
    sinks, pairs = [], []
    for index in range(len(PARTITIONS)):
        more_sinks, more_pairs = partition(index, boundary.get(PARTITIONS[index], 4.0))
        sinks += more_sinks
        pairs += [pair for pair in more_pairs if pair[0] != drop]
    sinks += SPINE
    shifted = [pair[:6] + (pair[6] + partner_shift,) if pair[2] == "u_group1/rd_en[0]" else pair for pair in pairs]
    lines = [SINK_HEADER]
    for instance, pin, kind, clock, arrival, port in sinks:
        arrival = {"egress": egress, "spare": spare}.get(arrival, arrival)
        lines.append(f"{mode},{corner},{instance},{pin},DFFHQNx1_ASAP7_75t_R,{kind},{clock},{arrival:.2f},{port}\n")
    (folder / f"sinks_{mode}_{corner}.csv").write_text("".join(lines))
    lines = [PAIR_HEADER]
    for instance, interface, port, partition_pin, partition_ps, spine_pin, spine_ps in shifted:
        lines.append(f"{mode},{corner},{instance},{interface},{port},{partition_pin},{partition_ps:.2f},"
                     f"{spine_pin},{spine_ps:.2f}\n")
    (folder / f"pairs_{mode}_{corner}.csv").write_text("".join(lines))


def run(folder, corners=("FF",), egress=590.0, period_ns=0.909, spare=555.0, bad_corner=None, boundary=None,
        partner_shift=0.0, drop=None, write=True):
    """Writes func at each corner and runs the report. The boundary offsets, the partner's shift and
    the dropped instance's pairs apply at bad_corner only."""
    clock = folder / "clock"
    clock.mkdir(exist_ok=True)
    if write:
        for corner in corners:
            bad = corner == bad_corner
            write_scene(clock, "func", corner, egress, spare, (boundary or {}) if bad else {},
                        partner_shift if bad else 0.0, drop if bad else None)
    manifest = folder / "manifest.json"
    manifest.write_text(json.dumps(MANIFEST))
    design = folder / "design.json"
    design.write_text(json.dumps({"top": "xbar_core", "clocks": [{"port": "clk", "period_ns": period_ns}]}))
    command = [sys.executable, str(SCRIPT), "--dir", str(clock), "--modes", "func", "--corners", *corners,
               "--manifest", str(manifest), "--design", str(design), "--csv", str(folder / "sinks.csv")]
    return subprocess.run(command, capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL  ")]


def test_good_input_passes_at_both_corners(tmp_path):
    result = run(tmp_path, corners=("SS", "FF"))
    assert result.returncode == 0, result.stdout
    assert "bar 45.45 ps" in result.stdout
    for corner in ("SS", "FF"):
        assert f"func {corner}, boundary registers from their instance's flop mean, at most 10 ps" in result.stdout
    assert "u_group2       2   552.0    +0.0    +4.0  u_group2/gen_slice[0].u_slice.rd_data_q[0]/CLK +4.0" \
           in result.stdout
    assert "CLOCK REPORT PASS" in result.stdout


@pytest.mark.parametrize("corner", ["SS", "FF"])
def test_boundary_register_11_ps_from_its_mean_fails(tmp_path, corner):
    result = run(tmp_path, corners=("SS", "FF"), bad_corner=corner, boundary={"u_group2": 11.0})
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        f"FAIL  func {corner}: u_group2 boundary register u_group2/gen_slice[0].u_slice.rd_data_q[0]/CLK at "
        f"563.0 ps, +11.0 ps from the instance's flop mean of 552.0 (at most 10)"]


def test_boundary_register_9_ps_from_its_mean_passes(tmp_path):
    result = run(tmp_path, corners=("SS", "FF"), bad_corner="FF", boundary={"u_group2": 9.0})
    assert result.returncode == 0, result.stdout


def test_missing_boundary_set_fails(tmp_path):
    result = run(tmp_path, corners=("SS", "FF"), bad_corner="FF", drop="u_group1")
    assert result.returncode == 1, result.stdout
    assert "FAIL  func FF: u_group1 has no boundary registers" in failures(result)
    assert "FAIL  func FF: u_group1 has no interface pairs" in failures(result)


def test_missing_pairs_fail(tmp_path):
    result = run(tmp_path, corners=("SS", "FF"))
    assert result.returncode == 0, result.stdout
    (tmp_path / "clock" / "pairs_func_SS.csv").unlink()
    result = run(tmp_path, corners=("SS", "FF"), write=False)
    assert result.returncode == 1, result.stdout
    assert any(line.startswith("FAIL  func SS: no interface pairs in ") for line in failures(result))


def test_pair_column_missing_fails(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    pairs = tmp_path / "clock" / "pairs_func_FF.csv"
    rows = [line.split(",") for line in pairs.read_text().splitlines()]
    pairs.write_text("".join(",".join(row[:6] + row[7:]) + "\n" for row in rows))
    result = run(tmp_path, write=False)
    assert result.returncode == 1, result.stdout
    assert f"FAIL  {pairs} has no column partition_ps" in failures(result)


def test_pair_21_ps_apart_at_ff_fails(tmp_path):
    result = run(tmp_path, corners=("SS", "FF"), bad_corner="FF", partner_shift=21.0)
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL  func FF: u_group1 pair u_group1/rd_en[0] skew +21.0 ps, u_spine.rd_en_q[16]/CLK against "
        "u_group1/gen_slice[0].u_slice.rd_en_q/CLK (at most 20)"]


def test_port_register_50_ps_from_the_mean_fails(tmp_path):
    result = run(tmp_path, egress=600.0)
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL  func FF: egress port register u_spine.egress_credit_q[1]/CLK at 600.0 ps, "
        "+50.0 ps from the mean of 550.0 (at most 45.45)"]


def test_spare_flop_far_from_its_clocks_port_registers_fails(tmp_path):
    result = run(tmp_path, spare=600.0)
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL  func FF: spare flop spare_04_flop0/CLK at 600.0 ps, +50.9 ps from the mean of 549.1 "
        "(at most 45.45)"]


def test_bar_follows_the_period(tmp_path):
    result = run(tmp_path, egress=600.0, period_ns=1.1)
    assert result.returncode == 0, result.stdout
    assert "bar 55.00 ps" in result.stdout


def test_missing_corner_fails(tmp_path):
    result = run(tmp_path, write=False)
    assert result.returncode == 1
    assert "func FF: no arrivals in" in result.stdout
