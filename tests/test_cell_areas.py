#!/usr/bin/env python3
"""Runs scripts/cell_areas.py on a small DEF: the table of a good one, and a failure for each fault."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "cell_areas.py"

LEF = """SITE asap7sc7p5t
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t
MACRO BUFx2_ASAP7_75t_R
  SIZE 0.270 BY 0.270 ;
END BUFx2_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_R
MACRO ICGx3_ASAP7_75t_R
  SIZE 1.080 BY 0.270 ;
END ICGx3_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R
  SIZE 0.324 BY 0.270 ;
END AND2x2_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
MACRO DECAPx1_ASAP7_75t_R
  SIZE 0.216 BY 0.270 ;
END DECAPx1_ASAP7_75t_R
MACRO fakeram_256x64
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64
"""

COMPONENTS = [
    ("_100_", "AND2x2_ASAP7_75t_R"),
    ("remap7", "AND2x2_ASAP7_75t_R"),
    ("g_bank\\[0\\].u_bank.queue\\[1\\]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R"),
    ("clockgate$_12", "ICGx3_ASAP7_75t_R"),
    ("clkbuf_leaf_3_core_clk", "BUFx2_ASAP7_75t_R"),
    ("hold41", "BUFx2_ASAP7_75t_R"),
    ("rebuffer9", "BUFx2_ASAP7_75t_R"),
    ("remap8", "BUFx2_ASAP7_75t_R"),
    ("input4", "BUFx2_ASAP7_75t_R"),
    ("spare_00_0_3", "AND2x2_ASAP7_75t_R"),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R"),
    ("g_bank\\[0\\].u_bank.u_sram.u_macro", "fakeram_256x64"),
    ("FILLER_0_7", "DECAPx1_ASAP7_75t_R"),
]


def write_def(folder, components, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 60000 60000 ) ;"]
    for row in range(200):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + row * 270} N DO 1000 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components) if declared is None else declared} ;")
    for name, master in components:
        lines.append(f"    - {name} {master} + PLACED ( 2000 2000 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path = Path(folder) / "test.def"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(folder, components, declared=None):
    lef = Path(folder) / "cells.lef"
    lef.write_text(LEF)
    result = subprocess.run([sys.executable, str(SCRIPT), str(write_def(folder, components, declared)), "--lef", str(lef)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0

    def expect(ok, what):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}: {what}")
        failures += not ok

    with tempfile.TemporaryDirectory() as folder:
        code, text = run(folder, COMPONENTS)
        expect(code == 0, "a DEF of known names passes")
        # 54 um x 200 rows of 0.27 um
        expect("Core 2,916.0 um2" in text, "core area from the rows")
        expect("| logic | 2 | 0.2 |" in text, "synthesized and rebuilt logic")
        expect("| clock tree | 2 | 0.4 |" in text, "tree buffer and enable gate in the clock tree")
        expect("| repair buffers | 3 | 0.2 |" in text, "rebuffer, port buffer and buffer of rebuilt logic")
        expect("| hold buffers | 1 | 0.1 |" in text, "hold buffer")
        expect("| macros | 1 | 702.2 |" in text, "macro")
        expect("| decap | 1 | 0.1 |" in text, "decap apart from the cells")

        code, text = run(folder, COMPONENTS + [("mystery1", "BUFx2_ASAP7_75t_R")])
        expect(code != 0 and "no rule takes 1 instances" in text, "an unknown name fails")
        code, text = run(folder, COMPONENTS + [("hold42", "SDFHx1_ASAP7_75t_R")])
        expect(code != 0 and "no rule takes 1 instances" in text, "a known name on another kind of cell fails")
        code, text = run(folder, COMPONENTS + [("_101_", "NAND2x1_ASAP7_75t_R")])
        expect(code != 0 and "no size for 1 masters" in text, "a master without a size fails")
        code, text = run(folder, COMPONENTS, declared=len(COMPONENTS) + 1)
        expect(code != 0 and "declares" in text, "a COMPONENTS count that does not match fails")

    print(f"{12 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
