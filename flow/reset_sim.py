# ============================================================================
# reset_sim.py -- four-state reset simulation of the detector RTL
# ============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

RESULT = re.compile(r"RESULT reset=(\w+) start=(\w+)((?: [\w.]+=-?\d+)+)\s*$")
RESETS = [("det_rst_n", "unknown"), ("reg_rst_n", "unknown"), ("det_rst_n", "running"), ("reg_rst_n", "running")]
DET_CONTROLS = ("smp_ready", "apr_ready", "ext_valid")


class Failure(Exception):
    pass


def design_files(root, design):
    with open(os.path.join(root, design)) as source:
        files = json.load(source)["files"]
    found = []
    for pattern in files:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            raise Failure(f"{pattern} matches no file under {root}")
        found += [os.path.abspath(path) for path in matches if os.path.abspath(path) not in found]
    return found


def judge(reset, counts):
    """Findings on the control outputs and on the extrinsic payload of one reset line."""
    findings, payload = [], []
    det_seen = counts["det_cycles"] >= 0
    reg_seen = counts["reg_cycles"] >= 0
    if det_seen:
        for name in DET_CONTROLS:
            if counts[f"unknown.{name}"]:
                findings.append(f"{name} unknown in {counts[f'unknown.{name}']} of {counts['det_cycles']} cycles")
        # ext_step and ext_data are data, undefined while ext_valid is low,
        # so an unknown payload there is printed and does not fail.
        if counts["unknown.ext_payload"]:
            payload.append(f"ext_step/ext_data unknown in {counts['unknown.ext_payload']} of "
                            f"{counts['idle_cycles']} cycles with ext_valid low, as allowed")
    if reg_seen and counts["unknown.csr_ack"]:
        findings.append(f"csr_ack unknown in {counts['unknown.csr_ack']} of {counts['reg_cycles']} cycles")
    if reset == "det_rst_n":
        if counts["det_reset_cycles"] <= 0:
            findings.append("no det_clk cycle counted in reset")
        for name in DET_CONTROLS:
            if counts[f"high.{name}"]:
                findings.append(f"{name} not low in {counts[f'high.{name}']} of {counts['det_reset_cycles']} reset cycles")
    else:
        if counts["reg_reset_cycles"] <= 0:
            findings.append("no reg_clk cycle counted in reset")
        if counts["high.csr_ack"]:
            findings.append(f"csr_ack not low in {counts['high.csr_ack']} of {counts['reg_reset_cycles']} reset cycles")
    return findings, payload


def main():
    parser = argparse.ArgumentParser(description="Reset the detector RTL from an unknown state in four states; exit 1 on an unknown output.")
    parser.add_argument("--simulate", required=True, help="the simulator's command, as tools/flow.mk gives it")
    parser.add_argument("--root", default=".", help="folder that holds rtl/ and macros/")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--macros", default="macros/*.sv")
    parser.add_argument("--cells", required=True, help="the kit's sequential cell models, for the clock gate")
    parser.add_argument("--bench", default="flow/reset_bench.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    try:
        failed = check(options)
    except Failure as failure:
        print(f"reset simulation: FAIL: {failure}")
        return 1
    print(f"reset simulation: {'FAIL' if failed else 'pass'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


def check(options):
    os.makedirs(options.out, exist_ok=True)
    files = design_files(options.root, options.design)
    macros = sorted(glob.glob(os.path.join(options.root, options.macros)))
    if not macros:
        raise Failure(f"no macro models {options.macros} under {options.root}")
    if not os.path.isfile(options.cells):
        raise Failure(f"no cell models {options.cells}")
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as output:
        for path in files + [os.path.abspath(path) for path in macros]:
            output.write(path + "\n")
    command = shlex.split(options.simulate) + [
        "-f", os.path.abspath(file_list), "-v", os.path.abspath(options.cells), "-nospecify",
        os.path.abspath(options.bench), "--top", "reset_bench", "--seed", str(options.seed)]
    log = os.path.join(options.out, "run.log")
    with open(os.path.join(options.out, "command.txt"), "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=options.out, stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation ran past {options.timeout} s; see {log}")
    except FileNotFoundError:
        raise Failure(f"simulator {command[0]} not found")

    lines, ended = [], False
    with open(log) as output:
        for line in output:
            if not line.startswith("RESULT"):
                continue
            if line.strip() == "RESULT end":
                ended = True
                continue
            match = RESULT.match(line)
            if not match:
                raise Failure(f"result line not understood: {line.strip()}")
            counts = {key: int(value) for key, value in (item.split("=") for item in match.group(3).split())}
            lines.append((match.group(1), match.group(2), counts))
    if result.returncode != 0:
        raise Failure(f"simulator exited {result.returncode}; see {log}")
    if not ended or [(reset, start) for reset, start, _ in lines] != RESETS:
        raise Failure(f"the run did not report the {len(RESETS)} resets and its end; see {log}")

    failed = 0
    for reset, start, counts in lines:
        findings, payload = judge(reset, counts)
        counted = []
        if counts["det_cycles"] >= 0:
            counted.append(f"{counts['det_cycles']} det_clk cycles, {counts['det_reset_cycles']} in reset")
        if counts["reg_cycles"] >= 0:
            counted.append(f"{counts['reg_cycles']} reg_clk cycles, {counts['reg_reset_cycles']} in reset")
        seen = "; ".join(counted)
        lowered = "smp_ready, apr_ready and ext_valid" if reset == "det_rst_n" else "csr_ack"
        controls = "; ".join(findings) or f"{lowered} low in reset, every control output known"
        if counts["det_cycles"] >= 0:
            controls += "; " + ("; ".join(payload) or "ext_step/ext_data known")
        status = "FAIL" if findings else "pass"
        print(f"{reset} from {'a running design' if start == 'running' else 'an unknown start'}: {seen}: {controls}: {status}")
        failed += bool(findings)
    return failed


if __name__ == "__main__":
    sys.exit(main())
