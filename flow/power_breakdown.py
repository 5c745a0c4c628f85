#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py -- a sign-off run's workload power by unit and cell class
# ============================================================================
"""Sums a sign-off run's power per instance by unit and by cell class.

    power_breakdown.py build/signoff/engine [build/signoff/engine_lp ...]

Reads each run's report.json (its power figures) and power/instances.tsv
(internal, switching and leakage power of every leaf instance, in W, at the
power check's corner on the workload's activity) and prints:

- the report's figures: total, internal, switching, leakage, clock,
  sequential, combinational and macro power;
- the sums by cell class: memories and hardened blocks, clock tree buffers,
  clock gates, flops by cell, hold buffers, repair buffers (the resizer's
  rebuffer, split, input and output buffers and remapped gates), spare
  cells, and the synthesized logic by threshold voltage;
- the sums of flops, clock gates and synthesized logic by unit, the
  instance name's first part (u_forward and so on; cells that synthesis
  named at the level itself stand apart as "(level)").

With two or more runs it prints the classes side by side with the change
against the first. Exit 1 on a missing file, a missing figure or a line it
can't parse, and on a table whose sum misses the report's total by more
than 0.5%. The memories' rows hold Liberty's power alone, and the report's
macro figure adds power.macro_mw, so the check holds the other rows to the
report's total less its macro figure.
"""

import argparse
import json
import os
import re
import sys

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

VT = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>SL|L|R)$")


class BreakdownError(Exception):
    pass


def cell_class(instance, cell):
    """The class of one instance, from its name and its cell."""
    if cell.startswith("fakeram") or cell in ("engine",):
        return "memories and blocks"
    match = CELL.match(cell)
    if not match:
        raise BreakdownError(f"{instance}: cell {cell} is not a kit cell")
    base, vt = match.group("base"), VT[match.group("vt")]
    name = instance.rsplit("/", 1)[-1]
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if base.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if base.startswith(("SDF", "DFF", "DHL", "DLL")):
        return f"flops {base}"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "split", "input", "output", "wire", "max_cap", "max_length",
                        "remap", "place", "gate_clone", "clone")):
        return "repair cells"
    if name.startswith("spare"):
        return "spare cells"
    return f"logic {vt}"


def unit_of(instance):
    name = instance.split("/", 1)[0] if instance.startswith("u_engine") else instance
    first = re.split(r"[./]", name, maxsplit=1)[0]
    if first.startswith("u_") and first != name:
        return first
    return "(level)"


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            raise BreakdownError(f"{path}: missing")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise BreakdownError(f"{report_path}: no {', '.join(missing)}")
    classes, units = {}, {}
    total = 0.0
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{table_path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{table_path}:{number}: {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, whole = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{table_path}:{number}: unparsed power {fields[2:]}")
            key = cell_class(instance, cell)
            tables = [(classes, key)]
            if key.startswith(("flops", "logic", "clock gates")):
                tables.append((units, unit_of(instance)))
            for table, name in tables:
                entry = table.setdefault(name, [0, 0.0, 0.0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += internal * 1e3
                entry[2] += switching * 1e3
                entry[3] += leakage * 1e3
                entry[4] += whole * 1e3
            if key != "memories and blocks":
                total += whole * 1e3
    logic = figures["power_mw"] - figures["macro_power_mw"]
    if abs(total - logic) > 0.005 * logic:
        raise BreakdownError(f"{table_path}: the logic sums to {total:.3f} mW, the report says {logic:.3f} "
                             "(total less macro)")
    return figures, classes, units


def class_order(name):
    order = ("memories and blocks", "clock tree buffers", "clock gates", "flops", "hold buffers",
             "repair cells", "spare cells", "logic", "fill and taps")
    for index, prefix in enumerate(order):
        if name.startswith(prefix):
            return (index, name)
    return (len(order), name)


def print_table(title, table, logic_only=False):
    print(f"\n{title}")
    print(f"  {'':34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for name in sorted(table, key=class_order):
        count, internal, switching, leakage, whole = table[name]
        if whole == 0.0 and count and name == "fill and taps":
            print(f"  {name:34} {count:7d} {'':>9} {'':>9} {'':>9} {0.0:9.3f}")
            continue
        print(f"  {name:34} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {whole:9.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    options = parser.parse_args()
    try:
        runs = [(folder, *read_run(folder)) for folder in options.runs]
    except BreakdownError as error:
        print(f"power breakdown: {error}")
        return 1

    for folder, figures, classes, units in runs:
        print(f"=== {folder}")
        print("  " + ", ".join(f"{name[:-3]} {figures[name]:.3f}" for name in FIGURES) + " (mW)")
        logic = figures["power_mw"] - figures["macro_power_mw"]
        print(f"  logic (total less macro) {logic:.3f} mW")
        print_table("by class", classes)
        print_table("flops and logic by unit", units)

    if len(runs) > 1:
        base_folder, base_figures, base_classes, _ = runs[0]
        print(f"\n=== classes against {base_folder} (mW)")
        names = sorted({name for run in runs for name in run[2]}, key=class_order)
        print(f"  {'':34} " + " ".join(f"{os.path.basename(run[0].rstrip('/')):>16}" for run in runs))
        for name in names:
            cells = []
            for _, _, classes, _ in runs:
                entry = classes.get(name, [0, 0, 0, 0, 0.0])
                cells.append(f"{entry[4]:8.3f} ({entry[0]:5d})")
            print(f"  {name:34} " + " ".join(f"{cell:>16}" for cell in cells))
        for name in FIGURES:
            print(f"  {name:34} " + " ".join(f"{run[1][name]:16.3f}" for run in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
