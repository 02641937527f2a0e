"""The outline check on a small hand-written top of four partitions: passes with a 3.24 um
channel between the north and south pairs, fails where the copies of a column stand off the
2.16 um grid and on a channel wider than 10 um."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "outline_check.py"

WIDTH = 118.368
HEIGHT = 141.48
SPINE = 60.048
EDGE_X = 4.32
EDGE_Y = 2.16
HALO = 1.08
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def microns(value):
    return round(value * 1000)


def rows(left, bottom, right, top):
    """ROW lines of the kit's site that fill a box, alternately flipped."""
    sites = round((right - left) / SITE_WIDTH)
    count = int((top - bottom) / ROW_HEIGHT + 1e-6)
    return "".join(f"ROW ROW_{index} asap7sc7p5t {microns(left)} {microns(bottom + index * ROW_HEIGHT)} "
                   f"{'FS' if index % 2 else 'N'} DO {sites} BY 1 STEP 54 0 ;\n" for index in range(count))


def header(design, width, height):
    return (f"VERSION 5.8 ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {microns(width)} {microns(height)} ) ;\n")


def write_partition(path):
    """20 SRAMs and flops for 47 % of the rows."""
    components = [(f"gen_slice[{index}].u_buffer_sram.u_macro", "fakeregfile_64x64") for index in range(16)]
    components += [(f"u_ingress.gen_port[{index}].u_queue_sram.u_macro", "fakeregfile_128x64") for index in range(4)]
    components += [(f"u_arbiter.state_q[{index}]", "SDFHx1_ASAP7_75t_R") for index in range(7500)]
    text = header("xbar_group", WIDTH, HEIGHT) + rows(HALO, HALO, WIDTH - HALO, HEIGHT - HALO)
    text += f"COMPONENTS {len(components)} ;\n"
    text += "".join(f"    - {name} {master} ;\n" for name, master in components)
    text += "END COMPONENTS\nEND DESIGN\n"
    path.write_text(text)


def write_top(path, channel):
    """The west pair as placed, the east pair mirrored about the vertical axis, rows in the spine."""
    east = EDGE_X + WIDTH + SPINE
    north = EDGE_Y + HEIGHT + channel
    die_width = east + WIDTH + EDGE_X
    die_height = north + HEIGHT + EDGE_Y
    partitions = [("u_group0", EDGE_X, north, "N"), ("u_group1", EDGE_X, EDGE_Y, "N"),
                  ("u_group2", east, north, "FN"), ("u_group3", east, EDGE_Y, "FN")]
    text = header("xbar_core", die_width, die_height)
    text += rows(EDGE_X + WIDTH + HALO, EDGE_Y, east - HALO, die_height - EDGE_Y)
    text += f"COMPONENTS {len(partitions)} ;\n"
    for name, x, y, orient in partitions:
        text += f"    - {name} xbar_group + FIXED ( {microns(x)} {microns(y)} ) {orient} ;\n"
    text += "END COMPONENTS\nEND DESIGN\n"
    path.write_text(text)


def run(folder, channel):
    (folder / "xbar_group.lef").write_text(
        f"MACRO xbar_group\n  CLASS BLOCK ;\n  SIZE {WIDTH} BY {HEIGHT} ;\nEND xbar_group\n")
    write_partition(folder / "xbar_group.def")
    write_top(folder / "xbar_core.def", channel)
    command = [sys.executable, str(SCRIPT), "--partition", str(folder / "xbar_group.def"),
               "--top", str(folder / "xbar_core.def"), "--partition-lef", str(folder / "xbar_group.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_channel_on_the_grid_passes(tmp_path):
    result = run(tmp_path, 3.24)
    assert result.returncode == 0, result.stdout
    assert "partition outline 118.368 x 141.480 um, 1.195 tall to 1 wide" in result.stdout
    assert "u_group0 u_group1         3.240  plain channel" in result.stdout
    assert "u_group0 u_group2        60.048  rows of the top, with channels of 1.080 and 1.080 um" in result.stdout
    assert "u_group0 u_group1        144.720  67.000" in result.stdout
    assert "u_group2 u_group3        144.720  67.000" in result.stdout
    assert "OUTLINE CHECK PASS" in result.stdout


def test_channel_off_the_grid_fails(tmp_path):
    result = run(tmp_path, 2.70)
    assert result.returncode == 1, result.stdout
    assert "u_group0 u_group1         2.700  plain channel" in result.stdout
    assert "FAIL  origins of u_group0 and u_group1 are 144.180 um apart in y, not a multiple of 2.16 um" \
        in result.stdout
    assert "FAIL  origins of u_group2 and u_group3 are 144.180 um apart in y, not a multiple of 2.16 um" \
        in result.stdout
    assert "FAIL  channel" not in result.stdout
    assert "OUTLINE CHECK FAIL" in result.stdout


def test_wide_channel_fails(tmp_path):
    # 11.88 um is the grid step nearest 12 um, so only the channel rule fails
    result = run(tmp_path, 11.88)
    assert result.returncode == 1, result.stdout
    assert "FAIL  channel of 11.880 um between u_group0 and u_group1 (at most 10)" in result.stdout
    assert "FAIL  channel of 11.880 um between u_group2 and u_group3 (at most 10)" in result.stdout
    assert "FAIL  origins" not in result.stdout
    assert "OUTLINE CHECK FAIL" in result.stdout
