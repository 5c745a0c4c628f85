# ============================================================================
# check_handoff.py -- views and sign-off report of a hand-off folder
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

DESCRIPTION = "Checks the abstract, timing views and sign-off report of a hand-off folder."

LIBERTY_TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<key>\w+)\s*:\s*(?P<value>[^;]*?)\s*;"
    r"|(?P<complex>\w+)\s*\((?P<items>[^;]*?)\)\s*;"
    r")",
    re.S,
)
CLOCK_EDGES = {"rising_edge", "falling_edge"}
CHECKS = ("setup_rising", "hold_rising")
SCAN_ENABLE = "scan_en"
SCAN_CLOCK = "det_clk"


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.values = {}
        self.tables = {}
        self.groups = []


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    position = 0
    while text[position:].strip():
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}: cannot read near line {line}")
        position = match.end()
        if match["open"]:
            group = Group(match["open"], match["args"])
            stack[-1].groups.append(group)
            stack.append(group)
        elif match["close"]:
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: a brace closes nothing")
        elif match["key"]:
            stack[-1].values[match["key"]] = match["value"].strip().strip('"')
        else:
            stack[-1].tables[match["complex"]] = match["items"]
    if len(stack) != 1:
        raise Unreadable(f"{path}: a group is left open")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries, expected one")
    return libraries[0]


def numbers(items):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", items)]


# Direction of each pin, the quickest delay of each clock arc of each output,
# and the largest value of each setup and hold arc of each input
def pins_of(cell):
    directions = {}
    arcs = {}
    checks = {}
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        members = [group] if group.kind == "pin" else [pin for pin in group.groups if pin.kind == "pin"]
        for pin in members:
            direction = pin.values.get("direction", group.values.get("direction", ""))
            directions[pin.name] = direction
            for timing in pin.groups:
                if timing.kind != "timing":
                    continue
                kind = timing.values.get("timing_type")
                if kind in CHECKS:
                    limits = [value for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")
                              for value in numbers(table.tables.get("values", ""))]
                    if not limits:
                        raise Unreadable(f"{pin.name}: {kind} arc without values")
                    key = (pin.name, timing.values.get("related_pin", ""), kind)
                    checks[key] = max(limits + [checks.get(key, limits[0])])
                    continue
                if kind not in CLOCK_EDGES:
                    continue
                delays = [value for table in timing.groups if table.kind in ("cell_rise", "cell_fall")
                          for value in numbers(table.tables.get("values", ""))]
                if not delays:
                    raise Unreadable(f"{pin.name}: clock arc without delays")
                arcs.setdefault(pin.name, []).append(min(delays))
    return directions, arcs, checks


def read_view(path, level):
    library = read_liberty(path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if [cell.name for cell in cells] != [level]:
        raise Unreadable(f"{path}: cells {[cell.name for cell in cells]}, expected {level} alone")
    directions, arcs, checks = pins_of(cells[0])
    outputs = sorted(name for name, direction in directions.items() if direction == "output")
    missing = [name for name in outputs if name not in arcs]
    if missing:
        raise Unreadable(f"{path}: output {missing[0]} has no clock arc ({len(missing)} outputs without)")

    # Scan enable into the capture after a shift
    if directions.get(SCAN_ENABLE) != "input":
        raise Unreadable(f"{path}: no input pin {SCAN_ENABLE}")
    lacking = [kind for kind in CHECKS if (SCAN_ENABLE, SCAN_CLOCK, kind) not in checks]
    if lacking:
        raise Unreadable(f"{path}: {SCAN_ENABLE} has no {' and no '.join(lacking)} arc related to {SCAN_CLOCK}")
    scan = [checks[(SCAN_ENABLE, SCAN_CLOCK, kind)] for kind in CHECKS]

    # Earliest and latest clock-to-output at the lightest load and quickest slew
    return set(directions), {name: (min(arcs[name]), max(arcs[name])) for name in outputs}, scan


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_abstract(path, level):
    macros = {}
    macro = pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            macros[macro] = {}
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
            macros[macro][pin] = "SIGNAL"
        elif words[:1] == ["USE"] and pin:
            macros[macro][pin] = words[1].rstrip(";")
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    if list(macros) != [level]:
        raise Unreadable(f"{path}: macros {list(macros)}, expected {level} alone")
    return {name for name, use in macros[level].items() if use not in ("POWER", "GROUND")}


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            total.update(chunk)
    return total.hexdigest()


def read_report(path, signed):
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: no verdict and inputs ({error})")
    for name in signed:
        if name not in inputs:
            raise Unreadable(f"{path}: signs off no {name}")
        if inputs[name] != sha256(name):
            raise Unreadable(f"{path}: signs off another {name} than the one handed off")
    return verdict


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--corners", required=True, nargs=3, metavar=("SLOW", "TYPICAL", "FAST"),
                        help="slow, typical and fast, in this order")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--signed", nargs="+", default=[], help="files the report must name with their content")
    options = parser.parse_args()
    level, folder = options.level, options.folder

    try:
        pins = read_abstract(folder / f"{level}.lef", level)
        views = {}
        scan = {}
        for corner in options.corners:
            view_pins, views[corner], scan[corner] = read_view(folder / f"{level}_{corner}.lib", level)
            if view_pins != pins:
                extra = sorted(view_pins ^ pins)
                raise Unreadable(f"{level}_{corner}.lib and {level}.lef differ in {len(extra)} pins, first {extra[0]}")
        verdict = read_report(options.report, options.signed)
    except (OSError, Unreadable) as error:
        sys.exit(f"handoff check {folder}: FAIL, {error}")

    # A view written with several corners loaded carries the slow
    # clock-to-output into the fast one, so every output must order them.
    slow, typical, fast = options.corners
    failures = []
    for output in sorted(views[slow]):
        for index, kind in enumerate(("early", "late")):
            times = [views[corner][output][index] for corner in (fast, typical, slow)]
            if not times[0] < times[1] < times[2]:
                failures.append(f"{output} {kind} " + " ".join(f"{corner} {time:.1f}" for corner, time in
                                                         zip((fast, typical, slow), times)))
    for corner in options.corners:
        latest = max(views[corner].values(), key=lambda pair: pair[1])[1]
        earliest = min(views[corner].values(), key=lambda pair: pair[0])[0]
        print(f"{level} {corner}: {len(views[corner])} outputs, clock to output {earliest:.1f} to {latest:.1f} ps, "
              f"{SCAN_ENABLE} setup {scan[corner][0]:.1f} ps and hold {scan[corner][1]:.1f} ps at {SCAN_CLOCK}")
    print(f"{level}: {len(pins)} signal pins in the abstract and every view, sign-off verdict {verdict}")
    if failures:
        for failure in failures[:10]:
            print(f"  corners out of order: {failure} ps")
        sys.exit(f"handoff check {folder}: FAIL, {len(failures)} clock-to-output arcs out of corner order")
    print(f"handoff check {folder}: pass")


if __name__ == "__main__":
    main()
