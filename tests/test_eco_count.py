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


def count(engine, top, limit=300):
    return subprocess.run([sys.executable, SCRIPT, "--engine", engine, "--top", top,
                           "--engines", "4", "--limit", str(limit)], capture_output=True, text=True)


FROZEN = dict(cells_added=60, cells_moved=10, cells_removed=0, cells_resized=2)


def test_within_limit(tmp_path):
    result = count(report(tmp_path, "engine", **FROZEN), report(tmp_path, "top", **dict(FROZEN, cells_added=0, cells_moved=0)))
    assert result.returncode == 0, result.stdout
    assert "4 x 70 + 0 = 280" in result.stdout


@pytest.mark.parametrize("engine, top", [
    (dict(FROZEN, cells_added=66), dict(FROZEN, cells_added=0, cells_moved=0)),
    (FROZEN, dict(FROZEN, cells_added=21, cells_moved=0)),
])
def test_over_limit_fails(tmp_path, engine, top):
    result = count(report(tmp_path, "engine", **engine), report(tmp_path, "top", **top))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_missing_figure_fails(tmp_path):
    partial = {name: value for name, value in FROZEN.items() if name != "cells_moved"}
    result = count(report(tmp_path, "engine", **partial), report(tmp_path, "top", **FROZEN))
    assert result.returncode == 1
    assert "cells_moved" in result.stdout


def test_missing_report_fails(tmp_path):
    result = count(str(tmp_path / "none.json"), report(tmp_path, "top", **FROZEN))
    assert result.returncode == 1
