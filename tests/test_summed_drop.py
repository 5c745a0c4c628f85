# ============================================================================
# test_summed_drop.py -- summed static drop on made-up sign-off results
# ============================================================================

import json
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# A make that runs these tests must not pass its level and flags on.
ALONE = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}

SUPPLY = 0.7
ENGINES = [f"g_engine[{index}].u_engine" for index in range(4)]
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def write_level(folder, level, drops, limit):
    (folder / "ir").mkdir(parents=True)
    items = []
    for net, rows in drops.items():
        lines = [HEADER]
        for instance, drop in rows.items():
            voltage = SUPPLY - drop if net == "VDD" else drop
            name = instance.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"{name},{net},M1,10.0000,20.0000,{voltage:.6f}\n")
        (folder / "ir" / f"{net}.voltage.csv").write_text("".join(lines))
        worst = max(rows, key=rows.get)
        percent = 100 * rows[worst] / SUPPLY
        items.append({"name": f"drop/{net}", "status": "fail" if percent > limit else "pass",
                      "text": f"{percent:.4f} % (at most {limit}), {1000 * rows[worst]:.1f} mV at {worst} (10.0, 20.0)"})
    report = {"name": level, "top": level, "checks": {"ir": {"status": "fail", "items": items}}}
    (folder / "report.json").write_text(json.dumps(report))


@pytest.fixture
def results(tmp_path):
    engine = {net: {"u_core._100_": 0.0030, "u_core._101_": 0.0012} for net in ("VDD", "VSS")}
    top = {net: {"_200_": 0.0020, **{name: 0.0050 + 0.0005 * index for index, name in enumerate(ENGINES)}}
           for net in ("VDD", "VSS")}
    write_level(tmp_path / "engine", "engine", engine, 0.5)
    write_level(tmp_path / "detector", "detector", top, 1.5)
    return tmp_path


def summed_drop(folder):
    included = "include flow/own.mk" in (ROOT / "Makefile").read_text()
    command = ["make", "--no-print-directory", "-f", "Makefile", *([] if included else ["-f", "flow/own.mk"]), f"BUILD={folder}",
               f"ENGINE_SIGNOFF={folder}/engine", f"DETECTOR_SIGNOFF={folder}/detector", "summed-drop"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=ALONE, timeout=300)
    print(result.stdout, result.stderr)
    return result


def test_drops_within_budget_pass(results):
    result = summed_drop(results)
    assert result.returncode == 0
    assert "engine   3.00 mV + top   6.50 mV at g_engine[3].u_engine =   9.50 mV" in result.stdout
    assert result.stdout.rstrip().endswith("SUMMED DROP PASS")


def test_raised_drop_at_an_engine_fails(results):
    top = {net: {"_200_": 0.0020, **{name: 0.0050 for name in ENGINES}} for net in ("VDD", "VSS")}
    top["VSS"]["g_engine[1].u_engine"] = 0.0115
    (results / "detector" / "ir").rename(results / "old")
    (results / "detector" / "report.json").unlink()
    write_level(results / "detector", "detector", top, 1.5)
    result = summed_drop(results)
    assert result.returncode != 0
    assert "VSS  engine   3.00 mV + top  11.50 mV at g_engine[1].u_engine =  14.50 mV" in result.stdout
    assert "14.00 mV (2.0 %): FAIL" in result.stdout
    assert "SUMMED DROP FAIL" in result.stdout


def test_csv_that_its_report_did_not_judge_fails(results):
    csv = results / "engine" / "ir" / "VDD.voltage.csv"
    csv.write_text(csv.read_text().replace(f"{SUPPLY - 0.0030:.6f}", f"{SUPPLY - 0.0041:.6f}"))
    result = summed_drop(results)
    assert result.returncode != 0
    assert "cannot judge: engine VDD: the CSV gives 0.5857 %, its report 0.4286 %" in result.stdout


def test_missing_csv_fails(results):
    (results / "detector" / "ir" / "VSS.voltage.csv").unlink()
    result = summed_drop(results)
    assert result.returncode != 0
    assert "VSS.voltage.csv: missing" in result.stdout


def test_unreadable_line_fails(results):
    csv = results / "detector" / "ir" / "VDD.voltage.csv"
    csv.write_text(csv.read_text() + "_300_,VDD,M1,10.0000,20.0000,nan\n")
    result = summed_drop(results)
    assert result.returncode != 0
    assert "VDD.voltage.csv: line 7 cannot be read: _300_,VDD,M1,10.0000,20.0000,nan" in result.stdout


def test_missing_engine_pin_fails(results):
    csv = results / "detector" / "ir" / "VDD.voltage.csv"
    csv.write_text("".join(line for line in csv.read_text().splitlines(True) if "g_engine\\[2\\]" not in line))
    result = summed_drop(results)
    assert result.returncode != 0
    assert "no voltage at g_engine[2].u_engine" in result.stdout
