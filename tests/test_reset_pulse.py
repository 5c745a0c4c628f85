# ============================================================================
# test_reset_pulse.py -- reset pulse bench on the mended and released port
# ============================================================================

import shutil
import subprocess
import tempfile
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "reset_pulse"
REVB_RTL = "build/revb/source/rtl"
PATCH = ROOT / "tests" / "port" / "pulse_unmended.patch"
PERIODS = ["0.952", "0.909"]

# Points
POINTS = set(range(1, 22))
REPORTED_POINTS = {1, 2}
REVB_POINT = {3}
CONTROL_POINTS = {4, 5}
SWEEP_POINTS = set(range(6, 22))
SHORT_PULSE_POINTS = set(range(6, 12))
CASES = 3872

# The released base raises its request across a reg_clk cycle later than
# revision B, when the det side has mostly left every swept pulse, so every
# group fails. Revision B's request still meets pulses of 4 det_clk cycles
# or more, and only the shorter ones fail.
RELEASED_FAILING = {
    "base": POINTS - CONTROL_POINTS,
    "b": REVB_POINT | SHORT_PULSE_POINTS,
}


@pytest.fixture(scope="module", autouse=True)
def revb_source():
    result = subprocess.run(["make", "-s", "revb-source"], cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture
def released_copy(request):
    source = "rtl" if request.param == "base" else REVB_RTL
    OUT.mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix=f"released_{request.param}_", dir=OUT))
    shutil.copytree(ROOT / source, folder / "rtl")
    with open(PATCH) as stream:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch"], cwd=folder, stdin=stream,
                                capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    yield folder
    shutil.rmtree(folder)


def reset_pulse_run(rtl, revision, period, name):
    command = ["make", "-s", "--no-print-directory", "reset-pulse-run", f"RESET_PULSE_RTL={rtl}",
               f"RESET_PULSE_REVISION={revision}", f"RESET_PULSE_PERIOD={period}", f"RESET_PULSE_NAME={name}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log_file = OUT / name / "run.log"
    assert log_file.exists(), result.stdout + result.stderr
    log = log_file.read_text()
    print(result.stdout, result.stderr, log, sep="\n")
    return result, log


# Lines read 'point N: SETTING, ..., VERDICT', and a sweep group's line
# counts its failing cases before the verdict.
def point_verdicts(log):
    verdicts = {}
    for line in log.splitlines():
        if line.startswith("point "):
            number = int(line.split()[1].rstrip(":"))
            assert number not in verdicts, line
            verdicts[number] = line.rsplit(", ", 1)[1]
    return verdicts


def failing_cases(log):
    counts = {}
    for line in log.splitlines():
        if line.startswith("point ") and " failing, " in line:
            number = int(line.split()[1].rstrip(":"))
            counts[number] = int(line.rsplit(" failing, ", 1)[0].rsplit(" ", 1)[1])
    return counts


def error_lines(log):
    return [line for line in log.splitlines() if line.startswith("ERROR at")]


def error_points(log):
    points = set()
    for line in error_lines(log):
        assert ": point " in line, line
        points.add(int(line.split(": point ")[1].split(":")[0]))
    return points


def run_line(log):
    lines = [line for line in log.splitlines() if line.startswith("run revision ")]
    assert len(lines) == 1, lines
    return lines[0]


@pytest.mark.parametrize("period", PERIODS)
@pytest.mark.parametrize("rtl, revision, name", [
    ("rtl", "base", "mended_base"),
    (REVB_RTL, "b", "mended_revb"),
])
def test_mended_port_passes(rtl, revision, name, period):
    result, log = reset_pulse_run(rtl, revision, period, f"{name}_{period[2:]}")
    assert result.returncode == 0
    assert log.strip().splitlines()[-1] == "BENCH PASS"
    assert point_verdicts(log) == {point: "pass" for point in POINTS}
    assert set(failing_cases(log)) == REVB_POINT | SWEEP_POINTS
    assert set(failing_cases(log).values()) == {0}
    assert error_lines(log) == []
    assert f"{CASES} cases, det_clk {period} ns" in run_line(log)


@pytest.mark.parametrize("period", PERIODS)
@pytest.mark.parametrize("released_copy, revision", [("base", "base"), ("b", "b")], indirect=["released_copy"])
def test_released_port_fails(released_copy, revision, period):
    result, log = reset_pulse_run(released_copy / "rtl", revision, period, f"released_{revision}_{period[2:]}")
    assert result.returncode != 0
    assert log.strip().splitlines()[-1] == "BENCH FAIL"
    assert f"{CASES} cases, det_clk {period} ns" in run_line(log)

    # The control points pass, and a group fails exactly where its cases do.
    verdicts = point_verdicts(log)
    assert set(verdicts) == POINTS
    failing = {point for point, verdict in verdicts.items() if verdict != "pass"}
    assert failing == RELEASED_FAILING[revision]
    assert error_points(log) == failing
    assert {point for point, count in failing_cases(log).items() if count} == failing - REPORTED_POINTS

    # Every failing access was acknowledged after the reset and done there.
    for line in error_lines(log):
        assert line.endswith(("the read was done after the reset", "the write was done")), line
