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
PORT = ROOT / "tests" / "port"
PATCHES = {
    ("released", "base"): PORT / "pulse_unmended.patch",
    ("released", "b"): PORT / "pulse_unmended.patch",
    ("second", "base"): PORT / "second_pulse_unmended.patch",
    ("second", "b"): PORT / "second_pulse_unmended_revb.patch",
    ("live_fell", "base"): PORT / "live_fell_kept.patch",
    ("live_fell", "b"): PORT / "live_fell_kept.patch",
}
PERIODS = ["0.952", "0.909"]

# Points
POINTS = set(range(1, 31))
ONE_PULSE_POINTS = set(range(1, 22))
REPORTED_POINTS = {1, 2, 22, 23}
REVB_POINT = {3}
CONTROL_POINTS = {4, 5}
SWEEP_POINTS = set(range(6, 22))
SHORT_PULSE_POINTS = set(range(6, 12))
SECOND_REPORTED_POINTS = {22, 23}
SECOND_SWEEP_POINTS = set(range(24, 30))
EARLY_RAISE_POINTS = set(range(24, 28))
PAIR_POINT = {30}
CASES = 4790

# With the mended reg side the base drops every access that PENDING holds
# at a det_clk reset, so the released det side no longer shows in points 1
# to 21. Revision B raises its request across from IDLE and still meets
# pulses of 1 to 3 det_clk cycles. The released det side also leaves
# start-up early, so some accesses raised after a first reset are done
# before the second one in every second-reset group.
RELEASED_FAILING = {
    "base": SECOND_SWEEP_POINTS | PAIR_POINT,
    "b": REVB_POINT | SHORT_PULSE_POINTS | {22} | SECOND_SWEEP_POINTS | PAIR_POINT,
}

# The reg side of 15c372c misses a second reset that falls while the det
# side still starts up from the first one, so the accesses raised up to 5
# reg_clk cycles after the first reset fail. The base report shows at its
# own det_clk period only.
SECOND_FAILING = {
    "0.952": SECOND_REPORTED_POINTS | EARLY_RAISE_POINTS | PAIR_POINT,
    "0.909": {23} | EARLY_RAISE_POINTS | PAIR_POINT,
}

# A reg side that keeps live_fell after a dropped access acknowledges a
# later drop in the same reg_clk reset period while det_rst_n is still low.
# Points 24 to 29 show it too, since the run pulses reg_rst_n only once
# before them.
LIVE_FELL_FAILING = SECOND_SWEEP_POINTS | PAIR_POINT


@pytest.fixture(scope="module", autouse=True)
def revb_source():
    result = subprocess.run(["make", "-s", "revb-source"], cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture
def released_copy(request):
    port, revision = request.param
    source = "rtl" if revision == "base" else REVB_RTL
    OUT.mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix=f"{port}_{revision}_", dir=OUT))
    shutil.copytree(ROOT / source, folder / "rtl")
    with open(PATCHES[port, revision]) as stream:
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
    assert set(failing_cases(log)) == REVB_POINT | SWEEP_POINTS | SECOND_SWEEP_POINTS | PAIR_POINT
    assert set(failing_cases(log).values()) == {0}
    assert error_lines(log) == []
    assert f"{CASES} cases, det_clk {period} ns" in run_line(log)


def error_point(line):
    return int(line.split(": point ")[1].split(":")[0])


# The control points pass, and a group fails exactly where its cases do.
def check_failing(log, period, expected):
    assert log.strip().splitlines()[-1] == "BENCH FAIL"
    assert f"{CASES} cases, det_clk {period} ns" in run_line(log)
    verdicts = point_verdicts(log)
    assert set(verdicts) == POINTS
    failing = {point for point, verdict in verdicts.items() if verdict != "pass"}
    assert failing == expected
    assert error_points(log) == failing
    assert {point for point, count in failing_cases(log).items() if count} == failing - REPORTED_POINTS


DONE_ENDINGS = ("the read was done after the reset", "the write was done")


@pytest.mark.parametrize("period", PERIODS)
@pytest.mark.parametrize("released_copy, revision", [(("released", "base"), "base"), (("released", "b"), "b")],
                         indirect=["released_copy"])
def test_released_port_fails(released_copy, revision, period):
    result, log = reset_pulse_run(released_copy / "rtl", revision, period, f"released_{revision}_{period[2:]}")
    assert result.returncode != 0
    check_failing(log, period, RELEASED_FAILING[revision])

    # Every failing access of a single pulse was acknowledged after the
    # reset and done there. Behind a second reset the access is done either
    # after it or before it, with csr_ack inside it.
    for line in error_lines(log):
        if error_point(line) in ONE_PULSE_POINTS:
            assert line.endswith(DONE_ENDINGS), line
        else:
            assert line.endswith(DONE_ENDINGS) or " before det_rst_n rose again at " in line, line


@pytest.mark.parametrize("period", PERIODS)
@pytest.mark.parametrize("released_copy, revision", [(("second", "base"), "base"), (("second", "b"), "b")],
                         indirect=["released_copy"])
def test_second_pulse_unmended_fails(released_copy, revision, period):
    result, log = reset_pulse_run(released_copy / "rtl", revision, period, f"second_{revision}_{period[2:]}")
    assert result.returncode != 0
    check_failing(log, period, SECOND_FAILING[period])

    # Every failing access was acknowledged after the second reset and done
    # there.
    for line in error_lines(log):
        assert line.endswith(DONE_ENDINGS), line


@pytest.mark.parametrize("period", PERIODS)
@pytest.mark.parametrize("released_copy, revision", [(("live_fell", "base"), "base"), (("live_fell", "b"), "b")],
                         indirect=["released_copy"])
def test_live_fell_kept_fails(released_copy, revision, period):
    result, log = reset_pulse_run(released_copy / "rtl", revision, period, f"live_fell_{revision}_{period[2:]}")
    assert result.returncode != 0
    check_failing(log, period, LIVE_FELL_FAILING)

    # Every failing access was acknowledged before the reset that dropped it
    # had ended, and was not done.
    for line in error_lines(log):
        assert " before det_rst_n rose at " in line or " before det_rst_n rose again at " in line, line
