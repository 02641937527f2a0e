"""The view corner check on small hand-written views: passes in corner order, fails on a fast
view that carries the slow corner's clock-to-output times, on a missing view, on a view with
other pins and on a view with no clock-to-output arc."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "view_corners.py"

VIEW = """library (blk_{corner}) {{
  /* a comment with a brace {{ */
  lu_table_template(load_{corner}) {{
    variable_1 : total_output_net_capacitance;
    index_1("{index}");
  }}
  cell (blk) {{
    pin("clk") {{ direction : input; clock : true; }}
{pins}
  }}
}}
"""

PIN = """    pin("{name}") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(load_{corner}) {{ values("{early}"); }}
        cell_fall(load_{corner}) {{ values("{early}"); }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_{corner}) {{ values("{late}"); }}
        cell_fall(load_{corner}) {{ values("{late}"); }}
      }}
    }}
"""

# Clock-to-output at 1 and 10 fF; each corner has a grid of its own, as the written views do.
DELAYS = {"FF": ("1,5,10", [180, 190, 200]), "TT": ("1,10", [250, 270]), "SS": ("1,4,10", [360, 370, 390])}


def write(folder, corner, delays=None, pins=("q0", "q1"), index=None):
    grid, late = DELAYS[corner]
    late = delays or late
    text = "".join(PIN.format(name=name, corner=corner, early=",".join(str(v - 10) for v in late),
                              late=",".join(str(v) for v in late)) for name in pins)
    path = folder / f"blk_{corner}.lib"
    path.write_text(VIEW.format(corner=corner, index=index or grid, pins=text))
    return path


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder / "blk")], capture_output=True, text=True)


def test_views_in_corner_order_pass(tmp_path):
    for corner in DELAYS:
        write(tmp_path, corner)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "view corners: PASS" in result.stdout


def test_fast_view_with_slow_clock_to_output_fails(tmp_path):
    for corner in ("TT", "SS"):
        write(tmp_path, corner)
    write(tmp_path, "FF", delays=[360, 370, 390], index="1,4,10")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "not in order FF < TT < SS" in result.stdout


def test_missing_view_fails(tmp_path):
    for corner in ("FF", "SS"):
        write(tmp_path, corner)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "blk_TT.lib: missing" in result.stdout


def test_view_with_other_pins_fails(tmp_path):
    for corner in ("FF", "TT"):
        write(tmp_path, corner)
    write(tmp_path, "SS", pins=("q0", "q1", "q2"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "other pins or arcs" in result.stdout


def test_view_without_clock_to_output_fails(tmp_path):
    for corner in DELAYS:
        write(tmp_path, corner, pins=())
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no clock-to-output arc" in result.stdout
