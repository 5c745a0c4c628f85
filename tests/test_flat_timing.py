# ============================================================================
# test_flat_timing.py -- flat timing verdict on spoiled summaries and views
# ============================================================================

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# A make that runs these tests must not pass its level and flags on.
ALONE = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}

BUILD = ROOT / os.environ.get("FLAT_BUILD", "build/flow")
SESSIONS = {"func_SS": ("func", "SS", "setup"), "shift_SS": ("shift", "SS", "setup"),
            "func_FF": ("func", "FF", "hold"), "shift_FF": ("shift", "FF", "hold")}
SUMMARY = ("mode={} corner={} check={} wns_ps=13.9 tns_ps=0.0 failing=0 unconstrained=0 unread_inputs=4 "
           "drivers=194739 annotated=194102 unannotated=0 partial=0 floating=637 sinks=17856 "
           "insertion_min_ps=445.3 insertion_max_ps=481.6 top_mean_ps=459.0 port_registers=991 "
           "port_mean_ps=458.1 port_offset_ps=16.3 port_offset_top_ps=15.4 seconds=13.6")


def make(*arguments, timeout=600):
    included = "include flow/own.mk" in (ROOT / "Makefile").read_text()
    command = ["make", "--no-print-directory", "-f", "Makefile", *([] if included else ["-f", "flow/own.mk"]), "THREADS=4", *arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=ALONE, timeout=timeout)
    print(result.stdout, result.stderr)
    return result


def verdict_lines(result):
    return {f"{line.split()[0]}_{line.split()[1]}": line for line in result.stdout.splitlines()
            if re.match(r"(func|shift) +(SS|FF) ", line)}


# ----------------------------------------------------------------------------
# Verdict on written summaries
# ----------------------------------------------------------------------------

def write_summaries(folder, session=None, old="", new=""):
    folder.mkdir(parents=True, exist_ok=True)
    for name, fields in SESSIONS.items():
        text = SUMMARY.format(*fields)
        if name == session:
            assert old in text
            text = text.replace(old, new)
        (folder / f"{name}.summary").write_text(text + "\n")


def test_good_summaries_pass(tmp_path):
    write_summaries(tmp_path)
    result = make(f"FLAT_DIR={tmp_path}", "flat-verdict")
    assert result.returncode == 0
    assert "FLAT TIMING PASS" in result.stdout


@pytest.mark.parametrize("old, new, reason", [
    ("wns_ps=13.9", "wns_ps=-0.4", "negative slack"),
    ("failing=0", "failing=3", "3 failing endpoints"),
    ("unconstrained=0", "unconstrained=1", "1 unconstrained endpoints"),
    ("unannotated=0", "unannotated=4", "drivers without parasitics"),
    ("annotated=194102", "annotated=0", "no parasitics read"),
    ("port_registers=991", "port_registers=0", "no port registers found"),
    ("port_offset_ps=16.3", "port_offset_ps=30.4", "a port register 30.4 ps from the mean"),
    ("seconds=13.6", "seconds=", "no number for seconds"),
    ("tns_ps=0.0", "tns_ps:0.0", "unread field tns_ps:0.0"),
])
def test_spoiled_summary_fails(tmp_path, old, new, reason):
    write_summaries(tmp_path, "shift_FF", old, new)
    result = make(f"FLAT_DIR={tmp_path}", "flat-verdict")
    assert result.returncode != 0
    lines = verdict_lines(result)
    assert reason in lines["shift_FF"]
    assert all(lines[name].endswith("pass") for name in SESSIONS if name != "shift_FF")
    assert "FLAT TIMING FAIL" in result.stdout


@pytest.mark.parametrize("session, wns, floor, passes", [
    ("func_SS", "17.9", "18", False),
    ("func_SS", "18.0", "18", True),
    ("shift_SS", "12.0", "18", True),
    ("func_FF", "9.0", "18", True),
])
def test_setup_floor(tmp_path, session, wns, floor, passes):
    """The low-power revision's floor holds func setup at SS only."""
    write_summaries(tmp_path, session, "wns_ps=13.9", f"wns_ps={wns}")
    if session != "func_SS":
        write_summaries(tmp_path, "func_SS", "wns_ps=13.9", "wns_ps=25.0")
        text = (tmp_path / f"{session}.summary").read_text()
        write_summaries(tmp_path, "func_SS", "wns_ps=13.9", "wns_ps=25.0")
        (tmp_path / f"{session}.summary").write_text(text.replace("wns_ps=13.9", f"wns_ps={wns}"))
    result = make(f"FLAT_DIR={tmp_path}", f"FLAT_SETUP_FLOOR={floor}", "flat-verdict")
    assert (result.returncode == 0) == passes
    if not passes:
        assert f"setup {wns} ps below the floor of {floor} ps" in verdict_lines(result)[session]



def test_missing_summary_fails(tmp_path):
    write_summaries(tmp_path)
    (tmp_path / "func_FF.summary").unlink()
    result = make(f"FLAT_DIR={tmp_path}", "flat-verdict")
    assert result.returncode != 0
    assert "func_FF: no summary" in result.stdout


def test_summary_of_another_session_fails(tmp_path):
    write_summaries(tmp_path)
    shutil.copyfile(tmp_path / "func_SS.summary", tmp_path / "func_FF.summary")
    result = make(f"FLAT_DIR={tmp_path}", "flat-verdict")
    assert result.returncode != 0
    assert "a summary of another session" in result.stdout


def test_two_summary_lines_fail(tmp_path):
    write_summaries(tmp_path)
    summary = tmp_path / "func_SS.summary"
    summary.write_text(summary.read_text() * 2)
    result = make(f"FLAT_DIR={tmp_path}", "flat-verdict")
    assert result.returncode != 0
    assert "func_SS.summary: 2 lines, expected one" in result.stdout


# ----------------------------------------------------------------------------
# Sessions on spoiled copies of the hand-off views
# ----------------------------------------------------------------------------

@pytest.fixture
def views(tmp_path):
    top, engine = BUILD / "detector" / "handoff", BUILD / "engine" / "handoff"
    wanted = [top / "detector.v", engine / "engine.v"]
    wanted += [folder / f"{level}_{corner}.spef" for folder, level in ((top, "detector"), (engine, "engine"))
               for corner in ("SS", "FF")]
    missing = [str(path) for path in wanted if not path.exists()]
    if missing:
        pytest.fail(f"no hand-off views in {BUILD}: run make handoff-views at both levels first ({missing[0]})")
    copies = {}
    for name, folder in (("detector", top), ("engine", engine)):
        copies[name] = tmp_path / name
        copies[name].mkdir()
        for path in folder.glob(f"{name}*"):
            if path.suffix in (".v", ".spef") and not path.stem.endswith("power"):
                os.symlink(path, copies[name] / path.name)
    return copies


def flat_timing(tmp_path, views, *arguments):
    return make(f"BUILD={BUILD.relative_to(ROOT)}", f"FLAT_DIR={tmp_path / 'run'}",
                f"FLAT_TOP_VIEWS={views['detector']}", f"FLAT_ENGINE_VIEWS={views['engine']}",
                *arguments, "flat-timing", timeout=1800)


def rewrite(path, change):
    text = path.read_text()
    path.unlink()
    path.write_text(change(text))


def test_cut_period_fails_setup(tmp_path, views):
    sdc = tmp_path / "detector.sdc"
    text = (ROOT / "constraints" / "detector.sdc").read_text()
    assert "952.0" in text
    sdc.write_text(text.replace("952.0", "900.0"))
    result = flat_timing(tmp_path, views, f"FLAT_SDC={sdc}")
    assert result.returncode != 0
    lines = verdict_lines(result)
    assert "negative slack" in lines["func_SS"]
    assert re.search(r"failing +[1-9]\d* ", lines["func_SS"])
    assert lines["shift_SS"].endswith("pass")


def test_unconstrained_output_fails(tmp_path, views):
    sdc = tmp_path / "detector.sdc"
    text = (ROOT / "constraints" / "detector.sdc").read_text()
    dropped = re.compile(r"^set_output_delay .*\$sample_out\n", re.MULTILINE)
    assert len(dropped.findall(text)) == 2
    sdc.write_text(dropped.sub("", text))
    result = flat_timing(tmp_path, views, f"FLAT_SDC={sdc}")
    assert result.returncode != 0
    assert all("1 unconstrained endpoints" in line for line in verdict_lines(result).values())


def test_removed_engine_net_fails_annotation(tmp_path, views):
    def remove_loaded_net(text):
        for block in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.MULTILINE | re.DOTALL):
            if re.search(r"^\*I \S+ I ", block.group(0), re.MULTILINE):
                return text[:block.start()] + text[block.end():]
        raise AssertionError("no loaded net in the SPEF")

    for corner in ("SS", "FF"):
        rewrite(views["engine"] / f"engine_{corner}.spef", remove_loaded_net)
    result = flat_timing(tmp_path, views)
    assert result.returncode != 0
    lines = verdict_lines(result)
    assert len(lines) == 4 and all("drivers without parasitics" in line for line in lines.values())
    log = (tmp_path / "run" / "flat_func_SS.log").read_text()
    assert len(re.findall(r"^unannotated driver with loads: g_engine", log, re.MULTILINE)) == 4


def test_slow_clock_leaf_fails_port_registers(tmp_path, views):
    netlist = (views["detector"] / "detector.v").read_text()
    leaf = re.search(r"\\u_sample_skid\.entry\[0\]\[0\]\S* +\(\.CLK\((\w+)\)", netlist).group(1)

    def slow_leaf(text):
        index = re.search(rf"^(\*\d+) {leaf}$", text, re.MULTILINE).group(1)
        block = re.search(rf"^\*D_NET {re.escape(index)} .*?^\*RES\n(.*?)^\*END\n", text, re.MULTILINE | re.DOTALL)
        resistors = re.sub(r"^(\d+ \S+ \S+) ([\d.e+-]+)$", lambda match: f"{match.group(1)} {float(match.group(2)) * 200}",
                           block.group(1), flags=re.MULTILINE)
        return text[:block.start(1)] + resistors + text[block.end(1):]

    for corner in ("SS", "FF"):
        rewrite(views["detector"] / f"detector_{corner}.spef", slow_leaf)
    result = flat_timing(tmp_path, views)
    assert result.returncode != 0
    lines = verdict_lines(result)
    assert all(re.search(r"a port register [\d.]+ ps from the mean", line) for line in lines.values())


def test_missing_spef_fails(tmp_path, views):
    (views["engine"] / "engine_FF.spef").unlink()
    result = flat_timing(tmp_path, views)
    assert result.returncode != 0
    assert "missing input" in result.stdout + result.stderr
    assert not (tmp_path / "run" / "verdict.txt").exists()
