# ============================================================================
# test_eco_count.py -- the ECO instance count fails where it must
# ============================================================================

import json
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "flow", "eco_count.py")


def report(folder, name, **figures):
    path = folder / f"{name}.json"
    path.write_text(json.dumps({"figures": figures}))
    return str(path)


def layout(folder, name, text):
    path = folder / f"{name}.def"
    path.write_text(text)
    return str(path)


def count(engine, top, limit=300, top_def="DESIGN detector ;\n", folder=None):
    folder = folder or os.path.dirname(engine)
    from pathlib import Path
    base = layout(Path(folder), "base_top", "DESIGN detector ;\n")
    final = layout(Path(folder), "eco_top", top_def)
    return subprocess.run([sys.executable, SCRIPT, "--engine", engine, "--top", top,
                           "--engines", "4", "--limit", str(limit), "--top-def", final, "--base-top-def", base],
                          capture_output=True, text=True)


FROZEN = dict(cells_added=60, cells_moved=10, cells_removed=0, cells_resized=2)
TOP = dict(cells_added=0, cells_removed=0, cells_resized=0)


def test_within_limit(tmp_path):
    result = count(report(tmp_path, "engine", **FROZEN), report(tmp_path, "top", **TOP))
    assert result.returncode == 0, result.stdout
    assert "4 x 70 + 0 = 280" in result.stdout


@pytest.mark.parametrize("engine, top", [
    (dict(FROZEN, cells_added=66), TOP),
    (FROZEN, dict(TOP, cells_added=21)),
])
def test_over_limit_fails(tmp_path, engine, top):
    result = count(report(tmp_path, "engine", **engine), report(tmp_path, "top", **top))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_missing_figure_fails(tmp_path):
    partial = {name: value for name, value in FROZEN.items() if name != "cells_moved"}
    result = count(report(tmp_path, "engine", **partial), report(tmp_path, "top", **TOP))
    assert result.returncode == 1
    assert "cells_moved" in result.stdout


def test_missing_report_fails(tmp_path):
    result = count(str(tmp_path / "none.json"), report(tmp_path, "top", **TOP), folder=str(tmp_path))
    assert result.returncode == 1


def test_changed_top_layout_fails(tmp_path):
    result = count(report(tmp_path, "engine", **FROZEN), report(tmp_path, "top", **TOP),
                   top_def="DESIGN detector ;\nCOMPONENTS 1 ;\n")
    assert result.returncode == 1
    assert "differs" in result.stdout
