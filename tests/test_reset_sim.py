# ============================================================================
# test_reset_sim.py -- reset simulation on an RTL copy with a reset removed
# ============================================================================

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPOILED = ROOT / "build" / "own" / "reset_spoiled"
REMOVED = "      in_ready <= 1'b0;\n"


def reset_sim(root, out):
    command = ["make", "-s", "reset-sim", f"RESET_ROOT={root}", f"RESET_OUT={out}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)


def test_removed_reset_leaves_ready_unknown():
    shutil.rmtree(SPOILED, ignore_errors=True)
    SPOILED.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", SPOILED / "rtl")
    shutil.copytree(ROOT / "macros", SPOILED / "macros")
    shutil.copy(ROOT / "design.json", SPOILED)

    # skid buffer ready without its reset
    skid = SPOILED / "rtl" / "detector" / "skid_buffer.sv"
    text = skid.read_text()
    assert text.count(REMOVED) == 1
    skid.write_text(text.replace(REMOVED, ""))

    spoiled = reset_sim(SPOILED, SPOILED / "out")
    reference = reset_sim(ROOT, SPOILED / "reference")
    print(spoiled.stdout, spoiled.stderr, reference.stdout, sep="\n")

    first = [line for line in spoiled.stdout.splitlines() if line.startswith("det_rst_n from an unknown start")]
    assert spoiled.returncode != 0
    assert len(first) == 1 and "FAIL" in first[0]
    assert "smp_ready unknown" in first[0] and "apr_ready unknown" in first[0]
    assert "smp_ready not low" in first[0]

    # the same run on the RTL as it is finds nothing on the ready ports
    lines = [line for line in reference.stdout.splitlines() if line.startswith(("det_rst_n from", "reg_rst_n from"))]
    assert len(lines) == 4
    assert not any("ready not low" in line or "ready unknown" in line for line in lines)
