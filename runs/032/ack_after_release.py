#!/usr/bin/env python3
# ============================================================================
# ack_after_release.py -- csr_ack cycles of reads raised after det_rst_n
# ============================================================================

import argparse
import concurrent.futures
import glob
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = "runs/032/ack_after_release_tb.sv"
REG_PERIOD = 8.0
NORMAL_CYCLE = {"base": 5, "b": 4}
PATTERN = re.compile(r"raised ([\d.]+) reg_clk cycles after det_rst_n rose, csr_ack in cycle (\d+)")


def file_list(rtl, cells):
    files = ["tb/detector_tb_pkg.sv", f"{rtl}/common/det_pkg.sv"]
    for folder in ("common", "engine", "detector"):
        files += [name for name in sorted(glob.glob(f"{rtl}/{folder}/*.sv")) if not name.endswith("/det_pkg.sv")]
    files += sorted(glob.glob("macros/*.sv")) + [BENCH, cells]
    return files


def run_case(simulate, list_file, period, fall_at, rise_at, edge_index, offset):
    command = shlex.split(simulate) + ["-f", str(list_file), "--top", "ack_after_release_tb", "--seed", "1",
                                       f"+period_ns={period}", f"+fall_at={fall_at:.3f}", f"+rise_at={rise_at:.3f}",
                                       f"+edge_index={edge_index}", f"+offset_ns={offset}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    match = PATTERN.search(result.stdout)
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or not match:
        raise RuntimeError(f"case failed: {' '.join(command)}\n{result.stdout}{result.stderr}")
    return float(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="the simulator's command line")
    parser.add_argument("--cells", required=True, help="Verilog models of the kit's sequential cells")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    subprocess.run(["make", "-s", "revb-source"], cwd=ROOT, check=True)
    build = ROOT / "build" / "ack_after_release"
    build.mkdir(parents=True, exist_ok=True)
    lists = {}
    for revision, rtl in (("base", "rtl"), ("b", "build/revb/source/rtl")):
        lists[revision] = build / f"{revision}.f"
        lists[revision].write_text("\n".join(file_list(rtl, arguments.cells)) + "\n")

    # Falls at 24 reg_clk phases, pulses of 1, 4 and 30 det_clk cycles,
    # reads raised 0.25 or 4 ns after the first to eighth edge after the rise
    cases = []
    for revision in ("base", "b"):
        for period in (0.952, 0.909):
            for phase in range(24):
                for pulse in (1, 4, 30):
                    for edge_index in range(8):
                        for offset in (0.25, 4.0):
                            fall_at = 500.013 + phase * REG_PERIOD / 24
                            cases.append((revision, period, fall_at, fall_at + pulse * period, edge_index, offset))

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda case: run_case(arguments.simulate, lists[case[0]], *case[1:]), cases))

    print(f"{len(cases)} reads, reg_clk {REG_PERIOD:.0f} ns")
    print("revision  det_clk  table  latest  latest raise with more cycles")
    for revision in ("base", "b"):
        for period in (0.952, 0.909):
            found = [result for case, result in zip(cases, results) if case[:2] == (revision, period)]
            normal = NORMAL_CYCLE[revision]
            slow = [delay for delay, cycle in found if cycle > normal]
            early = [cycle for delay, cycle in found if cycle < normal]
            if early:
                sys.exit(f"{revision} {period}: csr_ack before the table's cycle {normal}")
            print(f"{revision:8}  {period:7}  {normal:5}  {max(cycle for _, cycle in found):6}  "
                  f"{max(slow):.2f} reg_clk cycles after the rise")


if __name__ == "__main__":
    main()
