# ============================================================================
# test_port_drop.py -- port drop bench on the mended and released port
# ============================================================================

import shutil
import subprocess
import tempfile
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REVB_RTL = "build/revb/source/rtl"
PATCHES = ROOT / "tests" / "port"
POINTS = set(range(1, 19))
CONTROL_POINTS = {11, 12}
ID_READ_POINTS = {13, 14, 15, 17}
NEXT_POINTS = {16, 17}
RESET_POINTS = POINTS - CONTROL_POINTS


@pytest.fixture(scope="module", autouse=True)
def revb_source():
    result = subprocess.run(["make", "-s", "revb-source"], cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


def rtl_copy(source, prefix):
    build = ROOT / "build"
    build.mkdir(exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix=prefix, dir=build))
    shutil.copytree(ROOT / source, folder / "rtl")
    return folder


@pytest.fixture
def released_copy():
    folder = rtl_copy("rtl", "port_released_")
    yield folder
    shutil.rmtree(folder)


@pytest.fixture
def revb_copy():
    folder = rtl_copy(REVB_RTL, "port_revb_")
    yield folder
    shutil.rmtree(folder)


def apply_patch(folder, name):
    with open(PATCHES / name) as stream:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch"], cwd=folder, stdin=stream,
                                capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


def port_drop_run(rtl, revision, period, name):
    command = ["make", "-s", "--no-print-directory", "port-drop-run", f"PORT_DROP_RTL={rtl}",
               f"PORT_DROP_REVISION={revision}", f"PORT_DROP_PERIOD={period}", f"PORT_DROP_NAME={name}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = (ROOT / "build" / "port_drop" / name / "run.log").read_text()
    print(result.stdout, result.stderr, log, sep="\n")
    return result, log


def point_verdicts(log):
    verdicts = {}
    for line in log.splitlines():
        if line.startswith("point "):
            number = int(line.split()[1].rstrip(":"))
            verdicts[number] = line.rsplit(", ", 1)[1]
    return verdicts


def error_points(log):
    points = set()
    for line in log.splitlines():
        if line.startswith("ERROR at") and ": point " in line:
            points.add(int(line.split(": point ")[1].split(":")[0]))
    return points


def failing_points(result, log):
    assert result.returncode != 0
    assert log.strip().splitlines()[-1].startswith("BENCH FAIL")
    verdicts = point_verdicts(log)
    assert set(verdicts) == POINTS
    failing = {point for point, verdict in verdicts.items() if verdict != "pass"}
    assert error_points(log) == failing
    return failing


@pytest.mark.parametrize("period", ["0.952", "0.909"])
@pytest.mark.parametrize("rtl, revision, name", [
    ("rtl", "base", "mended_base"),
    (REVB_RTL, "b", "mended_revb"),
])
def test_mended_port_passes(rtl, revision, name, period):
    result, log = port_drop_run(rtl, revision, period, f"{name}_{period[2:]}")
    assert result.returncode == 0
    assert log.strip().splitlines()[-1] == "BENCH PASS"
    assert point_verdicts(log) == {point: "pass" for point in POINTS}


@pytest.mark.parametrize("revision, patches", [
    ("base", ["unmended.patch"]),
    ("b", ["unmended.patch", "unmended_revb.patch"]),
])
def test_released_port_fails(released_copy, revision, patches):
    for name in patches:
        apply_patch(released_copy, name)
    result, log = port_drop_run(released_copy / "rtl", revision, "0.952", f"released_{revision}")
    assert result.returncode != 0
    assert log.strip().splitlines()[-1].startswith("BENCH FAIL")

    # Every reset point fails and the control points pass.
    verdicts = point_verdicts(log)
    assert set(verdicts) == POINTS
    assert {point for point, verdict in verdicts.items() if verdict != "pass"} == RESET_POINTS
    assert error_points(log) == RESET_POINTS


def test_kept_rdata_fails(released_copy):
    apply_patch(released_copy, "rdata_kept.patch")
    result, log = port_drop_run(released_copy / "rtl", "base", "0.952", "rdata_kept")
    assert result.returncode != 0
    assert log.strip().splitlines()[-1].startswith("BENCH FAIL")

    # Only the points that read ID first see the stale read data.
    verdicts = point_verdicts(log)
    assert set(verdicts) == POINTS
    assert {point for point, verdict in verdicts.items() if verdict != "pass"} == ID_READ_POINTS
    assert error_points(log) == ID_READ_POINTS


@pytest.mark.parametrize("period", ["0.952", "0.909"])
def test_kept_drop_flag_fails_revb(revb_copy, period):
    apply_patch(revb_copy, "dropped_kept_revb.patch")
    result, log = port_drop_run(revb_copy / "rtl", "b", period, f"dropped_kept_revb_{period[2:]}")

    # Revision B raises the read-backs across from IDLE, past the flag, so
    # only the write that waits in PENDING in a later det_clk reset sees it.
    assert failing_points(result, log) == NEXT_POINTS


def test_kept_drop_flag_fails_base(released_copy):
    apply_patch(released_copy, "dropped_kept_revb.patch")
    result, log = port_drop_run(released_copy / "rtl", "base", "0.952", "dropped_kept_base")

    # The base sends every det-domain access through PENDING, so every
    # read-back after a drop fails as well.
    assert failing_points(result, log) == RESET_POINTS


@pytest.mark.parametrize("period", ["0.952", "0.909"])
def test_dropped_to_idle_passes_revb(revb_copy, period):
    apply_patch(revb_copy, "dropped_idle_revb.patch")
    result, log = port_drop_run(revb_copy / "rtl", "b", period, f"dropped_idle_revb_{period[2:]}")

    # cross_live rises with cross_idle, so IDLE sees the det side in reset
    # and goes back to PENDING, and a request raised across before that
    # would end in the det side's start-up state. The copy is not a fault.
    assert result.returncode == 0
    assert log.strip().splitlines()[-1] == "BENCH PASS"
    assert point_verdicts(log) == {point: "pass" for point in POINTS}


def test_dropped_to_idle_passes_base(released_copy):
    apply_patch(released_copy, "dropped_idle_revb.patch")
    result, log = port_drop_run(released_copy / "rtl", "base", "0.952", "dropped_idle_base")

    # The base's IDLE sends the dropped access back to PENDING.
    assert result.returncode == 0
    assert log.strip().splitlines()[-1] == "BENCH PASS"
    assert point_verdicts(log) == {point: "pass" for point in POINTS}
