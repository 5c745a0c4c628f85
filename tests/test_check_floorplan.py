# ============================================================================
# test_check_floorplan.py -- the floorplan checker on good and spoiled DEFs
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "flow" / "check_floorplan.py"
PLACED = ROOT / "build" / "flow" / "engine" / "8_place.def"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [PLATFORM / "asap7_tech_1x_201209.lef"]
LEFS += [PLATFORM / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
LEFS += [PLATFORM / f"fakeram7_{size}.lef" for size in ("64x28", "64x21", "64x256")]


def run_checker(def_file):
    command = [sys.executable, str(CHECKER), str(def_file), "--level", "engine",
               "--settings", str(ROOT / "flow" / "common.mk"), str(ROOT / "flow" / "engine.mk"),
               "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed_text():
    assert PLACED.exists(), f"{PLACED} is missing: run 'make place LEVEL=engine' first"
    return PLACED.read_text()


def spoiled(tmp_path, text, name):
    path = tmp_path / name
    path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# Good layout
# ----------------------------------------------------------------------------

def test_placed_engine_passes(placed_text):
    result = run_checker(PLACED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 missed" in result.stdout


# ----------------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------------

def test_pin_on_wrong_side_fails(placed_text, tmp_path):
    pattern = r"(- smp_word\[0\] \+ NET .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)"
    found = re.search(pattern, placed_text, re.S)
    assert found, "smp_word[0] not found in the DEF"
    moved = placed_text[:found.start(2)] + "0 61000" + found[4] + "E" + placed_text[found.end(5):]
    result = run_checker(spoiled(tmp_path, moved, "moved_pin.def"))
    assert result.returncode == 1
    assert re.search(r"MISS  pin sides: smp_word\[0\] on the west", result.stdout), result.stdout


def test_macro_facing_away_fails(placed_text, tmp_path):
    found = re.search(r"(- window\\\[0\\\]\.u_smp\.u_macro fakeram7_64x28 \+ FIXED \( \d+ \d+ \) )(\w+)", placed_text)
    assert found, "the first sample macro not found in the DEF"
    opposite = {"N": "FN", "FN": "N", "W": "E", "E": "W", "S": "FS", "FS": "S"}
    turned = placed_text[:found.end(1)] + opposite[found[2]] + placed_text[found.end():]
    result = run_checker(spoiled(tmp_path, turned, "turned_macro.def"))
    assert result.returncode == 1
    assert "MISS  orientation window[0].u_smp.u_macro" in result.stdout, result.stdout


def test_broken_chain_fails(placed_text, tmp_path):
    found = re.search(r"\( (\S+) SI \)", placed_text[placed_text.index("\nNETS "):])
    assert found, "no scan input found in the nets"
    offset = placed_text.index("\nNETS ") + found.start()
    cut = placed_text[:offset] + placed_text[offset + len(found[0]):]
    result = run_checker(spoiled(tmp_path, cut, "broken_chain.def"))
    assert result.returncode == 1
    assert re.search(r"MISS  chain \d present: broken", result.stdout), result.stdout


def test_fill_is_left_out(placed_text, tmp_path):
    start = placed_text.index("\nCOMPONENTS ")
    line_end = placed_text.index("\n", start + 1) + 1
    fill = "".join(f"    - FILLER_{index} FILLER_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;\n" for index in range(60000))
    filled = placed_text[:line_end] + fill + placed_text[line_end:]
    before = re.search(r"SLVT share: .*", run_checker(PLACED).stdout)[0]
    result = run_checker(spoiled(tmp_path, filled, "filled.def"))
    assert result.returncode == 0, result.stdout
    assert before in result.stdout


# ----------------------------------------------------------------------------
# Outline settings of another part
# ----------------------------------------------------------------------------

def test_tile_of_another_part_fails(placed_text, tmp_path):
    settings = tmp_path / "other.mk"
    settings.write_text("export ENGINE_CORE_SITES = 2110 399\n")
    command = [sys.executable, str(CHECKER), str(PLACED), "--level", "engine",
               "--settings", str(ROOT / "flow" / "common.mk"), str(ROOT / "flow" / "engine.mk"), str(settings),
               "--lef", *map(str, LEFS)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "MISS  tile: 2233 sites by 424 rows against 2110 by 399" in result.stdout, result.stdout


TOP_PLACED = ROOT / "build" / "flow" / "detector" / "8_place.def"
ENGINE_LEF = ROOT / "build" / "flow" / "engine" / "engine.lef"


def run_top_checker(def_file, *settings):
    command = [sys.executable, str(CHECKER), str(def_file), "--level", "detector", "--no-scan",
               "--settings", str(ROOT / "flow" / "common.mk"), str(ROOT / "flow" / "detector.mk"), *map(str, settings),
               "--lef", *map(str, LEFS[:4]), str(ENGINE_LEF),
               "--block-def", str(PLACED), "--block-lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def top_text():
    assert TOP_PLACED.exists(), f"{TOP_PLACED} is missing: run 'make place LEVEL=detector' first"
    return TOP_PLACED.read_text()


def test_top_outline_passes(top_text):
    result = run_top_checker(TOP_PLACED)
    assert "pass  aspect ratio" in result.stdout, result.stdout
    assert "die area" not in result.stdout


def test_die_over_the_cap_fails(top_text, tmp_path):
    settings = tmp_path / "capped.mk"
    settings.write_text("export TOP_DIE_AREA_MAX = 61942\n")
    result = run_top_checker(TOP_PLACED, settings)
    assert result.returncode == 1
    assert "MISS  die area: 68825.2 um2 against at most 61942" in result.stdout, result.stdout


def test_die_taller_than_the_ratio_fails(top_text, tmp_path):
    found = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", top_text)
    assert found, "no DIEAREA in the DEF"
    taller = top_text[:found.start(2)] + str(int(found[2]) + 540) + top_text[found.end(2):]
    result = run_top_checker(spoiled(tmp_path, taller, "taller.def"))
    assert result.returncode == 1
    assert "MISS  aspect ratio" in result.stdout, result.stdout
