"""The per-layer GDS comparison on small hand-drawn layouts: names the layers of a wire and of a
via that only one layout has, passes equal layouts, and fails a change on a frozen layer or a
frozen layer that the layer map does not know."""

import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "gds_compare.py"

LAYER_MAP = "layer_map('M1 : 19/0';'M2 : 20/0';'V1 : 21/0';'M6 : 60/0';'M6.PIN : 60/251')\n"


def write(path, wire=None, via_at=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    via = layout.create_cell("VIA12")
    for layer in ((19, 0), (21, 0), (20, 0)):
        via.shapes(layout.layer(*layer)).insert(db.Box(-9, -9, 9, 9))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(50, 9)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 500, 18))
    top.shapes(layout.layer(60, 0)).insert(db.Box(0, 100, 900, 132))
    if wire:
        top.shapes(layout.layer(*wire)).insert(db.Box(1000, 1000, 1200, 1018))
    if via_at:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(*via_at)))
    layout.write(str(path))
    return path


def run(tmp_path, first, second, frozen=("M6",)):
    tech = tmp_path / "kit.lyt"
    tech.write_text(LAYER_MAP)
    command = [sys.executable, str(SCRIPT), "--layers", "--tech", str(tech), str(first), str(second)]
    for layer in frozen:
        command += ["--frozen", layer]
    return subprocess.run(command, capture_output=True, text=True)


def test_equal_layouts_pass(tmp_path):
    result = run(tmp_path, write(tmp_path / "a.gds"), write(tmp_path / "b.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MASKS none" in result.stdout
    assert "GDS FROZEN LAYERS EQUAL M6" in result.stdout


def test_low_wire_and_via_are_named(tmp_path):
    changed = write(tmp_path / "b.gds", wire=(20, 0), via_at=(300, 9))
    result = run(tmp_path, write(tmp_path / "a.gds"), changed)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MASKS M1 M2 V1" in result.stdout


def test_frozen_layer_change_fails(tmp_path):
    changed = write(tmp_path / "b.gds", wire=(60, 251))
    result = run(tmp_path, write(tmp_path / "a.gds"), changed)
    assert result.returncode == 1
    assert "GDS FROZEN LAYERS DIFFER M6" in result.stdout


def test_unknown_frozen_layer_fails(tmp_path):
    result = run(tmp_path, write(tmp_path / "a.gds"), write(tmp_path / "b.gds"), frozen=("met6",))
    assert result.returncode == 1
    assert "GDS LAYERS UNKNOWN met6" in result.stdout
