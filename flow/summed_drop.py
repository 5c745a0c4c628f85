# ============================================================================
# summed_drop.py -- engine and top static drop added per net
# ============================================================================

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+) \(([-\d.]+), ([-\d.]+)\)$")
NETS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def drops(path, net, supply):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise Unreadable(f"{path}: line 1 is not the header {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, layer, x, y, voltage = row
                voltage = float(voltage)
                if not all(math.isfinite(value) for value in (float(x), float(y), voltage)):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}: line {number} cannot be read: {','.join(row)}")
            if terminal != net:
                raise Unreadable(f"{path}: line {number} is on {terminal}, not {net}")
            drop = supply - voltage if net == "VDD" else voltage
            instance = instance.replace("\\", "")
            worst[instance] = max(drop, worst.get(instance, drop))
    if not worst:
        raise Unreadable(f"{path}: no voltages")
    return worst


def reported(path, level):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path}: no ir check with items")
    if report.get("top") != level:
        raise Unreadable(f"{path}: a report of {report.get('top')}, not {level}")
    found = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        match = ITEM.match(item.get("text", "")) if item else None
        if not match:
            raise Unreadable(f"{path}: no readable drop/{net} item")
        found[net] = (float(match.group(1)), float(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Add the engine's worst static drop to the top's at the engines.")
    parser.add_argument("--engine-ir", type=Path, required=True)
    parser.add_argument("--engine-report", type=Path, required=True)
    parser.add_argument("--top-ir", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--engines", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    options = parser.parse_args()

    limit = options.supply * options.limit_pct / 100
    failed = False
    lines = []
    try:
        engine_report = reported(options.engine_report, "engine")
        top_report = reported(options.top_report, "detector")
        for net in NETS:
            engine = drops(options.engine_ir / f"{net}.voltage.csv", net, options.supply)
            top = drops(options.top_ir / f"{net}.voltage.csv", net, options.supply)
            missing = [name for name in options.engines if name not in top]
            if missing:
                raise Unreadable(f"{options.top_ir}/{net}.voltage.csv: no voltage at {', '.join(missing)}")

            # The CSVs must be the ones that the reports judged.
            for label, values, report in (("engine", engine, engine_report), ("top", top, top_report)):
                percent = 100 * max(values.values()) / options.supply
                if abs(percent - report[net][0]) > 0.0002:
                    raise Unreadable(f"{label} {net}: the CSV gives {percent:.4f} %, its report {report[net][0]} %")

            engine_worst = max(engine.values())
            at_engine = max(options.engines, key=lambda name: top[name])
            total = engine_worst + top[at_engine]
            verdict = "pass" if total <= limit else "FAIL"
            failed |= total > limit
            lines.append(
                f"{net}  engine {1000 * engine_worst:6.2f} mV + top {1000 * top[at_engine]:6.2f} mV at {at_engine}"
                f" = {1000 * total:6.2f} mV ({100 * total / options.supply:.2f} %) against {1000 * limit:.2f} mV"
                f" ({options.limit_pct} %): {verdict}"
            )
            lines.append(
                f"{net}  engine alone {engine_report[net][0]:.4f} % against its {engine_report[net][1]} %,"
                f" top alone {top_report[net][0]:.4f} % against its {top_report[net][1]} %"
            )
    except Unreadable as problem:
        print("\n".join(lines + [f"cannot judge: {problem}", "SUMMED DROP FAIL"]))
        return 1

    print("\n".join(lines + ["SUMMED DROP FAIL" if failed else "SUMMED DROP PASS"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
