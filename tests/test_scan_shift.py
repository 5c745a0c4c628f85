# ============================================================================
# test_scan_shift.py -- scan shift on a top netlist with a flop bypassed
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import scan_shift  # noqa: E402

FLOW = ROOT / "build" / "flow"
SPOILED = ROOT / "build" / "own" / "scan_spoiled"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
LEFS += [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
MEMORY_LEFS = [PLATFORM / "lef" / f"fakeram7_{size}.lef" for size in ("64x28", "64x21", "64x256")]
CHAIN = 4
BYPASSED = 9


def write_netlist(level, lefs):
    folder = SPOILED / level
    folder.mkdir(parents=True)
    placed = folder / "8_place.def"
    shutil.copyfile(FLOW / level / "8_place.def", placed)
    shutil.copyfile(FLOW / level / "scan_chains.txt", folder / "scan_chains.txt")
    netlist = folder / "netlist.v"
    env = dict(os.environ, NETLIST_DEF=str(placed), NETLIST_OUT=str(netlist), LEF_FILES=" ".join(map(str, lefs)))
    subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "flow" / "scan_netlist.tcl")],
                   cwd=ROOT, env=env, check=True, capture_output=True, timeout=600)
    return netlist


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def test_bypassed_flop_fails_its_chain():
    shutil.rmtree(SPOILED, ignore_errors=True)
    block = write_netlist("engine", LEFS + MEMORY_LEFS)
    top = write_netlist("detector", LEFS + [FLOW / "engine" / "engine.lef"])

    # SI of one chain 4 flop onto the output of the flop two places back
    record = scan_shift.read_record(SPOILED / "detector" / "scan_chains.txt")
    module = scan_shift.read_netlist(top)["detector"]
    elements = record[CHAIN]["elements"]
    before, after = elements[BYPASSED - 1][1], elements[BYPASSED + 1][1]
    source = module.pins[(before, "QN")]
    text = top.read_text()
    statement = re.compile(re.escape(verilog_name(after)) + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)")
    match = statement.search(text)
    assert match is not None
    text = text[:match.start(1)] + verilog_name(source) + text[match.end(1):]
    spoiled = SPOILED / "spoiled.v"
    spoiled.write_text(text)

    command = [sys.executable, str(ROOT / "flow" / "scan_shift.py"), "--level", "detector",
               "--netlist", str(spoiled), "--chains", str(SPOILED / "detector" / "scan_chains.txt"),
               "--block-netlist", str(block), "--block-chains", str(SPOILED / "engine" / "scan_chains.txt"),
               "--blocks", "stand-in", "--cells", str(PLATFORM / "verilog" / "stdcell"),
               "--liberty", str(PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"),
               "--threads", "3", "--out", str(SPOILED / "run")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3000)
    print(result.stdout, result.stderr)

    assert result.returncode != 0
    lines = {int(line.split()[1]): line for line in result.stdout.splitlines() if re.match(r"chain \d ", line)}
    assert sorted(lines) == [0, 1, 2, 3, 4]
    length = len(elements)
    assert lines[CHAIN].endswith("FAIL")
    # One flop fewer turns the chain's inversion over, whichever way it ran
    found = re.search(rf"expected {length} (not inverting|inverting), seen {length - 1} (not inverting|inverting)",
                      lines[CHAIN])
    assert found is not None, lines[CHAIN]
    assert found.group(1) != found.group(2)
    for index in range(4):
        assert lines[index].endswith("pass")
