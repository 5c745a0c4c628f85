# ============================================================================
# test_route_gate.py -- route gate on made-up route stage results
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "FF"]
MET = {
    "SS": [("hold", "det_clk", 24.4), ("setup", "asynchronous", 938.0), ("setup", "path delay", 511.5),
           ("setup", "det_clk", 32.6)],
    "FF": [("hold", "det_clk", 9.0), ("setup", "det_clk", 301.8)],
}
VIOLATION = """\
violation type: Short
\tsrcs: net12 net40
\tbbox = ( 10.2, 20.04 ) - ( 10.26, 20.1 ) on Layer M2
violation type: Metal Spacing
\tsrcs: net7
\tbbox = ( 3.1, 4.2 ) - ( 3.2, 4.3 ) on Layer M3
"""


def group_text(kind, group, slack):
    path = "max_delay/setup" if kind == "setup" else "min_delay/hold"
    verdict = "VIOLATED" if slack < 0 else "MET"
    return (f"{path} group {group}\n\n"
            "                                     Required Actual\n"
            "Endpoint                              Delay  Delay  Slack\n"
            "---------------------------------------------------------\n"
            f"u_unit.word[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  900.0  {900.0 - slack:.1f}  {slack:.1f} ({verdict})\n\n")


def write_results(folder, slacks=MET, router=0, drc=""):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "11_route_drc.rpt").write_text(drc)
    lines = ["[INFO DRT-0199]   Number of violations = 18.\n",
             "Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint\n",
             "        0 |       0 |       0 |            0 |    +0.0% |  -0.891 |  -1.645 | u_unit/D\n",
             f"[INFO DRT-0199]   Number of violations = {router}.\n"]
    for corner in CORNERS:
        lines += [group_text(*group) for group in slacks[corner]]
    lines.append(f"[INFO DRT-0199]   Number of violations = {router}.\n")
    (folder / "11_route.log").write_text("".join(lines))


def gate(folder, pending="", level="engine"):
    (folder / "pending").write_text(pending)
    command = [sys.executable, str(ROOT / "flow" / "route_gate.py"), "--level", level, "--folder", str(folder),
               "--corners", *CORNERS, "--pending", str(folder / "pending")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def with_slack(corner, kind, group, slack):
    changed = {name: list(groups) for name, groups in MET.items()}
    changed[corner] = [(each, name, slack if (each, name) == (kind, group) else value)
                       for each, name, value in changed[corner]]
    return changed


# ----------------------------------------------------------------------------
# Clean results
# ----------------------------------------------------------------------------

def test_clean_route_passes(tmp_path):
    write_results(tmp_path)
    result = gate(tmp_path)
    assert result.returncode == 0
    assert result.stdout.strip().endswith("ROUTE GATE PASS")
    assert "hold  FF      9.0 ps" in result.stdout


def test_make_target_reads_the_level_folder(tmp_path):
    write_results(tmp_path / "engine")
    result = subprocess.run(["make", "-f", "Makefile", "-f", "flow/gate.mk", "LEVEL=engine", f"BUILD={tmp_path}",
                             "route-gate"], cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "ROUTE GATE PASS" in result.stdout


# ----------------------------------------------------------------------------
# Violations and negative slack
# ----------------------------------------------------------------------------

def test_violations_in_the_report_fail(tmp_path):
    write_results(tmp_path, drc=VIOLATION)
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "route_drc_engine: fails with 2 and is not pending" in result.stdout


def test_violations_at_the_last_check_fail_beside_an_empty_report(tmp_path):
    write_results(tmp_path, router=3)
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "route_drc_engine: fails with 3" in result.stdout


@pytest.mark.parametrize("corner, kind, group", [("SS", "setup", "det_clk"), ("FF", "hold", "det_clk"),
                                                 ("SS", "setup", "path delay")])
def test_negative_slack_fails(tmp_path, corner, kind, group):
    write_results(tmp_path, slacks=with_slack(corner, kind, group, -4.2))
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "route_slack_engine: fails with -4.2 and is not pending" in result.stdout


# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

def test_pending_row_with_its_figures_lets_the_level_through(tmp_path):
    write_results(tmp_path, slacks=with_slack("FF", "hold", "det_clk", -4.2), drc=VIOLATION, router=2)
    pending = ("engine:ir             static drop 2.69% against 0.5%\n"
               "route_drc_engine      2 shorts and spacings on M2 and M3 under the memory pins\n"
               "route_slack_engine    hold -4.2 ps at the fast corner into u_unit.word[3]\n")
    result = gate(tmp_path, pending)
    assert result.returncode == 0
    assert result.stdout.strip().endswith("ROUTE GATE OPEN")


def test_pending_row_with_another_figure_fails(tmp_path):
    write_results(tmp_path, slacks=with_slack("FF", "hold", "det_clk", -4.2))
    result = gate(tmp_path, "route_slack_engine    hold -4.20 ps at the fast corner\n")
    assert result.returncode == 1
    assert "does not state -4.2" in result.stdout


def test_row_of_the_other_level_does_not_count(tmp_path):
    write_results(tmp_path, slacks=with_slack("SS", "setup", "det_clk", -4.2))
    result = gate(tmp_path, "route_slack_detector  setup -4.2 ps\n")
    assert result.returncode == 1


def test_row_under_which_nothing_fails_fails(tmp_path):
    write_results(tmp_path)
    result = gate(tmp_path, "route_drc_engine      2 shorts on M2\n")
    assert result.returncode == 1
    assert "has to go" in result.stdout


# ----------------------------------------------------------------------------
# Results that cannot be read
# ----------------------------------------------------------------------------

def test_missing_report_fails(tmp_path):
    write_results(tmp_path)
    (tmp_path / "11_route_drc.rpt").unlink()
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "11_route_drc.rpt: missing" in result.stdout


def test_missing_log_fails(tmp_path):
    write_results(tmp_path)
    (tmp_path / "11_route.log").unlink()
    assert gate(tmp_path).returncode == 1


def test_unread_report_line_fails(tmp_path):
    write_results(tmp_path, drc="violation count: 4\n")
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_unread_slack_line_fails(tmp_path):
    write_results(tmp_path)
    log = tmp_path / "11_route.log"
    log.write_text(log.read_text().replace("  32.6 (MET)", "  n/a (MET)"))
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_slack_against_its_verdict_fails(tmp_path):
    write_results(tmp_path)
    log = tmp_path / "11_route.log"
    log.write_text(log.read_text().replace("  32.6 (MET)", "  -32.6 (MET)"))
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "disagree" in result.stdout


def test_no_slack_lines_fail(tmp_path):
    write_results(tmp_path, slacks={"SS": [], "FF": []})
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "no slack lines" in result.stdout


def test_corner_without_hold_fails(tmp_path):
    write_results(tmp_path, slacks={"SS": MET["SS"], "FF": [("setup", "det_clk", 301.8)]})
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "no hold slack at FF" in result.stdout


def test_missing_corner_fails(tmp_path):
    write_results(tmp_path, slacks={"SS": MET["SS"], "FF": []})
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "1 sets of slack for 2 corners" in result.stdout


def test_log_without_router_count_fails(tmp_path):
    write_results(tmp_path)
    log = tmp_path / "11_route.log"
    log.write_text("".join(line for line in log.read_text().splitlines(True) if "DRT-0199" not in line))
    result = gate(tmp_path)
    assert result.returncode == 1
    assert "DRT-0199" in result.stdout


# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

def eco_gate(folder):
    (folder / "pending").write_text("")
    command = [sys.executable, str(ROOT / "flow" / "route_gate.py"), "--level", "engine_eco_compact",
               "--folder", str(folder), "--corners", *CORNERS, "--pending", str(folder / "pending"),
               "--drc-report", "12_eco_drc.rpt", "--log", "12_final.log"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_eco_stage_files_are_read(tmp_path):
    write_results(tmp_path)
    (tmp_path / "11_route_drc.rpt").rename(tmp_path / "12_eco_drc.rpt")
    (tmp_path / "11_route.log").rename(tmp_path / "12_final.log")
    result = eco_gate(tmp_path)
    assert result.returncode == 0
    assert "0 in 12_eco_drc.rpt" in result.stdout
    assert gate(tmp_path).returncode == 1


def test_eco_stage_violation_fails(tmp_path):
    write_results(tmp_path, drc=VIOLATION, router=2)
    (tmp_path / "11_route_drc.rpt").rename(tmp_path / "12_eco_drc.rpt")
    (tmp_path / "11_route.log").rename(tmp_path / "12_final.log")
    result = eco_gate(tmp_path)
    assert result.returncode == 1
    assert "route_drc_engine_eco_compact: fails with 2 and is not pending" in result.stdout
