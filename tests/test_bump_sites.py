# ============================================================================
# test_bump_sites.py -- bump feed points against the sign-off configurations
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def sources(text):
    start = text.index("sources.VDD = [")
    end = text.index("]\n", text.index("sources.VSS = [")) + 2
    return text[start:end]


def generated(width, height):
    command = [sys.executable, str(ROOT / "flow" / "bump_sites.py"), "--die", str(width), str(height)]
    return subprocess.run(command, capture_output=True, text=True, check=True).stdout


@pytest.mark.parametrize("name, width, height, sites", [
    ("detector", 524.502, 131.22, 36),
    ("detector_compact", 497.124, 124.47, 33),
])
def test_configuration_matches_the_grid(name, width, height, sites):
    text = (ROOT / "signoff" / f"{name}.toml").read_text()
    assert sources(text) == generated(width, height)
    assert len(re.findall(r'\["M9"', sources(text))) == sites * 15


def test_pad_past_the_core_is_left_out():
    wide = generated(524.502, 131.22)
    narrow = generated(505.0, 131.22)
    assert "505.56" in wide and "505.56" not in narrow
