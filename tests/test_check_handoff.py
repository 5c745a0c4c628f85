# ============================================================================
# test_check_handoff.py -- hand-off check and inputs on made-up folders
# ============================================================================

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# A make that runs these tests must not pass its level and flags on.
ALONE = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}

CORNERS = ("SS", "TT", "FF")
CLOCK_TO_OUTPUT = {"SS": 320.0, "TT": 230.0, "FF": 170.0}
SCAN_SETUP = {"SS": 410.0, "TT": 300.0, "FF": 220.0}


def liberty(level, corner, outputs=("q[0]", "q[1]"), without_arc=(), scan_checks=("setup_rising", "hold_rising"),
            scan_clock="det_clk"):
    checks = ""
    for kind in scan_checks:
        limit = SCAN_SETUP[corner] if kind == "setup_rising" else 40.0
        checks += (f'      timing() {{\n        related_pin : "{scan_clock}";\n        timing_type : {kind};\n'
                   f'        rise_constraint(template_2) {{\n values("{limit - 5:.2f},{limit:.2f}");\n        }}\n'
                   f'        fall_constraint(template_2) {{\n values("{limit - 8:.2f},{limit - 3:.2f}");\n        }}\n'
                   '      }\n')
    pins = ['    pin(det_clk) {\n      direction : input;\n      clock : true;\n    }\n',
            '    pin(reg_clk) {\n      direction : input;\n      clock : true;\n    }\n',
            '    pin(d) {\n      direction : input;\n    }\n',
            f'    pin(scan_en) {{\n      direction : input;\n{checks}    }}\n']
    for index, name in enumerate(outputs):
        arcs = ""
        if name not in without_arc:
            late = CLOCK_TO_OUTPUT[corner] + index
            for early, condition in ((late - 20, '        sdf_cond : "1\'b1";\n'), (late, "")):
                arcs += ('      timing() {\n        related_pin : "det_clk";\n        timing_type : rising_edge;\n'
                         f'{condition}        cell_rise(template_1) {{\n'
                         f' values("{early:.2f},{early + 10:.2f}",\\\n "{early + 5:.2f},{early + 15:.2f}");\n'
                         '        }\n      }\n')
        pins.append(f'    pin("{name}") {{\n      direction : output;\n{arcs}    }}\n')
    return (f"/* made up */\nlibrary ({level}) {{\n  time_unit : \"1ps\";\n"
            f"  cell ({level}) {{\n{''.join(pins)}  }}\n}}\n")


def abstract(level, pins=("det_clk", "reg_clk", "d", "scan_en", "q[0]", "q[1]")):
    body = "".join(f"  PIN {name}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n  END {name}\n" for name in pins)
    body += "  PIN VDD\n    USE POWER ;\n  END VDD\n"
    return f"VERSION 5.8 ;\nMACRO {level}\n  CLASS BLOCK ;\n{body}END {level}\n"


@pytest.fixture
def folder(tmp_path):
    handoff = tmp_path / "handoff"
    handoff.mkdir()
    (handoff / "engine.lef").write_text(abstract("engine"))
    for corner in CORNERS:
        (handoff / f"engine_{corner}.lib").write_text(liberty("engine", corner))
    gds = tmp_path / "engine.gds"
    gds.write_bytes(b"layout")
    report = {"name": "engine", "verdict": "PASS", "inputs": {str(gds): hashlib.sha256(b"layout").hexdigest()}}
    (handoff / "signoff.json").write_text(json.dumps(report))
    return handoff


def check(handoff):
    command = [sys.executable, str(ROOT / "flow/check_handoff.py"), "--level", "engine", "--folder", str(handoff),
               "--corners", *CORNERS, "--report", str(handoff / "signoff.json"),
               "--signed", str(handoff.parent / "engine.gds")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_ordered_views_pass(folder):
    result = check(folder)
    assert result.returncode == 0
    assert "engine FF: 2 outputs, clock to output 150.0 to 171.0 ps, scan_en setup 220.0 ps and hold 40.0 ps" \
        in result.stdout
    assert "pass" in result.stdout


def test_fast_view_with_slow_times_fails(folder):
    (folder / "engine_FF.lib").write_text(liberty("engine", "SS"))
    result = check(folder)
    assert result.returncode == 1
    assert "out of corner order" in result.stderr
    assert "q[0] late FF 320.0 TT 230.0 SS 320.0" in result.stdout


def test_output_without_clock_arc_fails(folder):
    (folder / "engine_TT.lib").write_text(liberty("engine", "TT", without_arc=("q[1]",)))
    result = check(folder)
    assert result.returncode == 1
    assert "output q[1] has no clock arc" in result.stderr


@pytest.mark.parametrize("checks, clock, missing", [
    ((), "det_clk", "no setup_rising and no hold_rising arc"),
    (("setup_rising",), "det_clk", "no hold_rising arc"),
    (("setup_rising", "hold_rising"), "reg_clk", "no setup_rising and no hold_rising arc"),
])
def test_view_without_scan_enable_checks_fails(folder, checks, clock, missing):
    (folder / "engine_TT.lib").write_text(liberty("engine", "TT", scan_checks=checks, scan_clock=clock))
    result = check(folder)
    assert result.returncode == 1
    assert f"engine_TT.lib: scan_en has {missing} related to det_clk" in result.stderr


def test_view_without_scan_enable_pin_fails(folder):
    (folder / "engine_SS.lib").write_text(liberty("engine", "SS").replace("pin(scan_en)", "pin(scan_enable)"))
    result = check(folder)
    assert result.returncode == 1
    assert "engine_SS.lib: no input pin scan_en" in result.stderr


def test_view_with_other_pins_fails(folder):
    (folder / "engine.lef").write_text(abstract("engine", ("det_clk", "reg_clk", "d", "scan_en", "q[0]")))
    result = check(folder)
    assert result.returncode == 1
    assert "differ in 1 pins, first q[1]" in result.stderr


def test_report_of_another_layout_fails(folder):
    (folder.parent / "engine.gds").write_bytes(b"layout, routed again")
    result = check(folder)
    assert result.returncode == 1
    assert "signs off another" in result.stderr


def test_unreadable_report_fails(folder):
    (folder / "signoff.json").write_text("{")
    result = check(folder)
    assert result.returncode == 1
    assert "no verdict and inputs" in result.stderr


# ----------------------------------------------------------------------------
# Missing inputs and revisions
# ----------------------------------------------------------------------------

def handoff(tmp_path, revisions):
    command = ["make", "--no-print-directory", "handoff", f"REVISIONS={revisions}", f"BUILD={tmp_path}/flow",
               f"ECO_BUILD={tmp_path}/eco/flow", f"GRADE_FOLDERS={tmp_path}/flow_1100/%", f"REVB_BUILD={tmp_path}/revb/flow",
               f"COMPACT_FOLDERS={tmp_path}/flow_compact/%",
               f"HANDOFF_OUT={tmp_path}/handoff", f"SIGNOFF_OUT={tmp_path}/signoff"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=ALONE, timeout=300)
    print(result.stdout, result.stderr)
    return result


def test_missing_revision_fails_and_names_inputs(tmp_path):
    stale = tmp_path / "handoff" / "eco" / "engine"
    stale.mkdir(parents=True)
    (stale / "engine.gds").write_bytes(b"old")
    result = handoff(tmp_path, "eco")
    assert result.returncode != 0
    for name in ("eco/flow/engine/12_final.odb", "eco/flow/engine/engine.gds", "signoff/engine_eco/report.json"):
        assert f"handoff eco engine: missing {tmp_path}/{name}" in result.stdout
    assert "handoff eco engine: FAIL, inputs missing" in result.stdout
    assert not stale.exists()
    assert "detector" not in result.stdout


@pytest.mark.parametrize("revision", ["1100", "1100b"])
def test_missing_grade_fails_and_names_inputs(tmp_path, revision):
    result = handoff(tmp_path, revision)
    assert result.returncode != 0
    for name in ("flow_1100/engine/12_final.odb", "flow_1100/engine/engine.gds", "signoff/engine_1100/report.json"):
        assert f"handoff {revision} engine: missing {tmp_path}/{name}" in result.stdout
    assert f"handoff {revision} engine: FAIL, inputs missing" in result.stdout
    assert not (tmp_path / "handoff" / revision).exists()
    assert "detector" not in result.stdout


def test_missing_compact_fails_and_names_inputs(tmp_path):
    result = handoff(tmp_path, "compact")
    assert result.returncode != 0
    for name in ("flow_compact/engine/12_final.odb", "flow_compact/engine/engine.gds", "signoff/engine_compact/report.json"):
        assert f"handoff compact engine: missing {tmp_path}/{name}" in result.stdout
    assert "handoff compact engine: FAIL, inputs missing" in result.stdout
    assert not (tmp_path / "handoff" / "compact").exists()
    assert "detector" not in result.stdout


def test_unknown_revision_fails(tmp_path):
    result = handoff(tmp_path, "base final")
    assert result.returncode != 0
    assert "handoff: no revision final, only base, eco, 1100, 1100b, compact, eco_compact and lp" in result.stdout
    assert not (tmp_path / "handoff").exists()
