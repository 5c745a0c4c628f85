# ============================================================================
# test_register_map.py -- register map bench on both revisions
# ============================================================================

import shutil
import subprocess
import tempfile
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REVB_RTL = "build/revb/source/rtl"
REVB_PATCH = ROOT / "revb" / "rtl.patch"
PATCHES = ROOT / "tests" / "port"
CHECKS = 22
ALIASED = {f"engine {k} unmapped" for k in range(8, 12)}
ALIASED_ADDRESSES = {f"01{block}{word}" for block in "89ab" for word in "04"}


@pytest.fixture(scope="module", autouse=True)
def revb_source():
    result = subprocess.run(["make", "-s", "revb-source"], cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture
def rtl_copy():
    build = ROOT / "build"
    build.mkdir(exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix="register_map_", dir=build))
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    yield folder
    shutil.rmtree(folder)


def apply_patch(folder, patch_file):
    with open(patch_file) as stream:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch"], cwd=folder, stdin=stream,
                                capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


def register_map_run(rtl, revision, period, name):
    command = ["make", "-s", "--no-print-directory", "register-map-run", f"REGISTER_MAP_RTL={rtl}",
               f"REGISTER_MAP_REVISION={revision}", f"REGISTER_MAP_PERIOD={period}",
               f"REGISTER_MAP_NAME={name}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = (ROOT / "build" / "register_map" / name / "run.log").read_text()
    print(result.stdout, result.stderr, log, sep="\n")
    return result, log


# Lines read 'check N: LABEL, SUMMARY, VERDICT'.
def check_verdicts(log):
    verdicts = {}
    for line in log.splitlines():
        if line.startswith("check "):
            text = line.split(": ", 1)[1]
            verdicts[text.split(", ", 1)[0]] = text.rsplit(", ", 1)[1]
    return verdicts


# Lines read 'ERROR at T ns: LABEL: MESSAGE'.
def check_errors(log):
    errors = []
    for line in log.splitlines():
        if line.startswith("ERROR at"):
            errors.append(line.split(": ", 2)[1:])
    return errors


@pytest.mark.parametrize("rtl, revision, period, name", [
    ("rtl", "base", "0.952", "pass_base_952"),
    (REVB_RTL, "b", "0.909", "pass_revb_909"),
])
def test_revision_passes(rtl, revision, period, name):
    result, log = register_map_run(rtl, revision, period, name)
    assert result.returncode == 0
    assert log.strip().splitlines()[-1] == "BENCH PASS"
    verdicts = check_verdicts(log)
    assert len(verdicts) == CHECKS
    assert set(verdicts.values()) == {"pass"}


@pytest.mark.parametrize("revision, period, det_cycle", [("base", "0.952", 5), ("b", "0.909", 4)])
def test_decode_without_bit7_fails(rtl_copy, revision, period, det_cycle):
    if revision == "b":
        apply_patch(rtl_copy, REVB_PATCH)
    apply_patch(rtl_copy, PATCHES / "decode_bit7.patch")
    result, log = register_map_run(rtl_copy / "rtl", revision, period, f"decode_bit7_{revision}")
    assert result.returncode != 0
    assert log.strip().splitlines()[-1].startswith("BENCH FAIL")

    # Blocks 8 to 11 fail and every other check passes.
    verdicts = check_verdicts(log)
    assert len(verdicts) == CHECKS
    assert {label for label, verdict in verdicts.items() if verdict != "pass"} == ALIASED

    # The det side still rejects them, so they read zero and change nothing,
    # and only the det-domain csr_ack gives them away.
    errors = check_errors(log)
    assert {label for label, _ in errors} == ALIASED
    for _, message in errors:
        assert message.endswith(f"csr_ack in cycle {det_cycle}, expected 1 from the reg domain")
    assert {message.split()[2].rstrip(":") for _, message in errors} == ALIASED_ADDRESSES
