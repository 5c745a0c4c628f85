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
POINTS = set(range(1, 16))
ID_READ_POINTS = {13, 14, 15}
RESET_POINTS = set(range(1, 11)) | ID_READ_POINTS


@pytest.fixture(scope="module", autouse=True)
def revb_source():
    result = subprocess.run(["make", "-s", "revb-source"], cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture
def released_copy():
    build = ROOT / "build"
    build.mkdir(exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix="port_released_", dir=build))
    shutil.copytree(ROOT / "rtl", folder / "rtl")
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
