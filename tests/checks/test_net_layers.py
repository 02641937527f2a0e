"""The net layer listing on a small hand-written DEF: passes a tap and a cut that stay on the low
layers, and fails a tap of a net that runs only on M7 and a cut whose stub climbs above M5."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "net_layers.py"

WIDTHS = {1: 0.018, 2: 0.018, 3: 0.018, 4: 0.024, 5: 0.024, 6: 0.032, 7: 0.032}

CELL = """MACRO INV
  SIZE 0.2 BY 0.27 ;
  PIN A
    PORT
      LAYER M1 ;
        RECT 0.05 0.05 0.07 0.2 ;
    END
  END A
  PIN Y
    PORT
      LAYER M1 ;
        RECT 0.13 0.05 0.15 0.2 ;
    END
  END Y
END INV
"""

STACK = " ".join(f"NEW M{n} ( {{x}} 100 ) VIA{n}{n + 1}" for n in range(1, 7))

DEF = f"""VERSION 5.8 ;
DESIGN trial ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u1 INV + PLACED ( 0 0 ) N ;
    - u2 INV + PLACED ( 20000 0 ) N ;
    - u3 INV + PLACED ( 40000 0 ) N ;
    - u4 INV + PLACED ( 60000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - low ( u1 A ) ( u3 A ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 60 100 ) ( 60060 100 )
      NEW M1 ( 60 100 ) VIA12
      NEW M1 ( 40060 100 ) VIA12
      NEW M1 ( 60060 100 ) VIA12 ;
    - high ( u1 Y ) ( u4 Y ) + USE SIGNAL
      + ROUTED M7 ( 140 100 ) ( 60140 100 )
      {STACK.format(x=140)}
      {STACK.format(x=60140)} ;
END NETS
END DESIGN
"""


def kit(folder):
    tech = "".join(f"LAYER M{n}\n  TYPE ROUTING ;\n  WIDTH {width} ;\nEND M{n}\n\n" for n, width in WIDTHS.items())
    tech += "".join(f"VIA VIA{n}{n + 1} DEFAULT\n  LAYER M{n} ;\n  LAYER V{n} ;\n  LAYER M{n + 1} ;\nEND VIA{n}{n + 1}\n\n"
                    for n in range(1, 7))
    (folder / "tech.lef").write_text(tech)
    (folder / "cells.lef").write_text(CELL)
    (folder / "trial.def").write_text(DEF)


def run(folder, *candidates):
    kit(folder)
    command = [sys.executable, str(SCRIPT), str(folder / "trial.def"), *candidates,
               "--tech-lef", str(folder / "tech.lef"), "--lef", str(folder / "cells.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_low_tap_and_cut_pass(tmp_path):
    result = run(tmp_path, "low", "high", "low:u2/A", "u1/A")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tap at 0.02 um on M2-M5" in result.stdout
    assert "cut removes {'M2': 40000, 'V1': 1}" in result.stdout


def test_tap_of_a_net_on_m7_fails(tmp_path):
    result = run(tmp_path, "high:u2/A")
    assert result.returncode == 1
    assert "none on the low layers" in result.stdout
    assert "NEEDS M6" in result.stdout


def test_cut_climbing_above_m5_fails(tmp_path):
    result = run(tmp_path, "u1/Y")
    assert result.returncode == 1
    assert "stub reaches M6: NEEDS M6" in result.stdout
