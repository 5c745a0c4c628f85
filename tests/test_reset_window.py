# ============================================================================
# test_reset_window.py -- reset window bench against the wrong revision
# ============================================================================

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REVB_RTL = "build/revb/source/rtl"
DIFFERING = {3, 4}


@pytest.fixture(scope="module", autouse=True)
def revb_source():
    result = subprocess.run(["make", "-s", "revb-source"], cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


def window_run(rtl, revision, name):
    command = ["make", "-s", "--no-print-directory", "window-run", f"WINDOW_RTL={rtl}",
               f"WINDOW_REVISION={revision}", "WINDOW_PERIOD=0.909", f"WINDOW_NAME={name}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = (ROOT / "build" / "window" / name / "run.log").read_text()
    print(result.stdout, result.stderr, log, sep="\n")
    return result, log


def failed_points(log):
    points = set()
    for line in log.splitlines():
        if line.startswith("ERROR at") and ": point " in line and "reads" in line:
            points.add(int(line.split(": point ")[1].split(":")[0]))
    return points


@pytest.mark.parametrize("rtl, revision, name", [
    (REVB_RTL, "base", "wrong_revb_as_base"),
    ("rtl", "b", "wrong_base_as_revb"),
])
def test_wrong_expectation_fails(rtl, revision, name):
    result, log = window_run(rtl, revision, name)
    assert result.returncode != 0
    assert "BENCH FAIL" in log
    assert log.strip().splitlines()[-1] != "BENCH PASS"

    # The simulator runs on after a mismatch, so each differing point fails.
    assert failed_points(log) == DIFFERING


@pytest.mark.parametrize("rtl, revision, name", [
    ("rtl", "base", "right_base"),
    (REVB_RTL, "b", "right_revb"),
])
def test_right_expectation_passes(rtl, revision, name):
    result, log = window_run(rtl, revision, name)
    assert result.returncode == 0
    assert log.strip().splitlines()[-1] == "BENCH PASS"
