# ============================================================================
# route_gate.py -- router DRC and slack of a routed level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DESCRIPTION = """\
Fails a routed level on any violation of the router's design rules or any
negative setup or hold slack at the end of the route stage, unless
signoff/pending holds a row for that level and item which states the
figure as the gate reads it.

Rows of the project's own checks have keys without a colon. This gate
reads two for each level:

  route_drc_LEVEL     violations in 11_route_drc.rpt (or --drc-report) or at the router's last
                      check, such as route_drc_engine, with the count
  route_slack_LEVEL   negative setup or hold slack in ps, such as
                      route_slack_detector, with each worst figure as printed

A row under which nothing fails has to go, and fails the gate until it does.
A missing report or log, a line that cannot be read, or a corner without
setup and hold slack fails too.
"""

DRC_LINES = [
    re.compile(r"violation type: (?P<kind>.+)"),
    re.compile(r"\s+srcs:.*"),
    re.compile(r"\s+comment:.*"),
    re.compile(r"\s+congestion information:.*"),
    re.compile(r"\s*bbox = \( *-?[\d.]+, *-?[\d.]+ *\) - \( *-?[\d.]+, *-?[\d.]+ *\) on Layer \S+\s*"),
    re.compile(r"\s*"),
]
ROUTER_COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
GROUP = re.compile(r"(min_delay/hold|max_delay/setup) group (.+)")
TABLE_HEAD = [
    re.compile(r"\s*Required\s+Actual"),
    re.compile(r"Endpoint\s+Delay\s+Delay\s+Slack"),
    re.compile(r"-+"),
]
NUMBER = r"-?\d+(?:\.\d+)?"
ENDPOINT = re.compile(rf"(\S+)(?: \([^)]*\))?\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)")
KINDS = {"max_delay/setup": "setup", "min_delay/hold": "hold"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_drc(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = next((pattern.fullmatch(line) for pattern in DRC_LINES if pattern.fullmatch(line)), None)
        if match is None:
            raise Unreadable(f"{path}:{number}: cannot read: {line.strip()}")
        if "kind" in match.groupdict():
            count += 1
    return count


def read_log(path, corners):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()

    router = [int(match[1]) for match in map(ROUTER_COUNT.search, lines) if match]
    if not router:
        raise Unreadable(f"{path}: no count of violations from the router (DRT-0199)")

    # Groups, one set a corner
    sections = [{}]
    index = 0
    while index < len(lines):
        header = GROUP.fullmatch(lines[index].strip())
        if header is None:
            if re.search(r"\((MET|VIOLATED)\)\s*$", lines[index]):
                raise Unreadable(f"{path}:{index + 1}: slack outside a group: {lines[index].strip()}")
            index += 1
            continue
        kind, group = KINDS[header[1]], header[2]
        index += 1
        while index < len(lines) and (not lines[index].strip()
                                      or any(head.fullmatch(lines[index]) for head in TABLE_HEAD)):
            index += 1
        found = []
        while index < len(lines) and lines[index].strip():
            endpoint = ENDPOINT.fullmatch(lines[index].strip())
            if endpoint is None:
                raise Unreadable(f"{path}:{index + 1}: cannot read: {lines[index].strip()}")
            slack = float(endpoint[4])
            if (slack < 0) != (endpoint[5] == "VIOLATED"):
                raise Unreadable(f"{path}:{index + 1}: slack and verdict disagree: {lines[index].strip()}")
            found.append((slack, endpoint[4], endpoint[1]))
            index += 1
        if not found:
            raise Unreadable(f"{path}: {kind} group {group} without an endpoint")
        if (kind, group) in sections[-1]:
            sections.append({})
        sections[-1][(kind, group)] = min(found)

    if sections == [{}]:
        raise Unreadable(f"{path}: no slack lines")
    if len(sections) != len(corners):
        raise Unreadable(f"{path}: {len(sections)} sets of slack for {len(corners)} corners ({' '.join(corners)})")
    slack = {}
    for corner, section in zip(corners, sections):
        for kind in ("setup", "hold"):
            worst = [(*value, group) for (each, group), value in section.items() if each == kind]
            if not worst:
                raise Unreadable(f"{path}: no {kind} slack at {corner}")
            slack[(corner, kind)] = min(worst)
    return router[-1], slack


def read_pending(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, *reason = line.split(None, 1)
            rows[key] = " ".join(reason).strip()
    return rows


def states(reason, figure):
    return re.search(rf"(?<![\w.\-]){re.escape(figure)}(?![\w.])", reason) is not None


# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="engine or detector")
    parser.add_argument("--folder", required=True, type=Path, help="the level's results, such as build/flow/engine")
    parser.add_argument("--corners", required=True, nargs="+", help="corners in the order the route stage reports them")
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    parser.add_argument("--drc-report", default="11_route_drc.rpt",
                        help="the router's report in the folder, 12_eco_drc.rpt for an ECO stage")
    parser.add_argument("--log", default="11_route.log", help="the routing stage's log, 12_final.log for an ECO stage")
    options = parser.parse_args()

    try:
        reported = read_drc(options.folder / options.drc_report)
        router, slack = read_log(options.folder / options.log, options.corners)
        pending = read_pending(options.pending)
    except Unreadable as error:
        print(f"route gate {options.level}: {error}")
        print("ROUTE GATE FAIL")
        return 1

    print(f"route gate {options.level}, {options.folder}")
    print(f"  drc        {reported:6d} in {options.drc_report}, {router} at the router's last check")
    for (corner, kind), (value, text, endpoint, group) in slack.items():
        print(f"  {kind:5s} {corner:4s} {text:>6s} ps  {group}  {endpoint}")

    failing = {}
    drc_figures = sorted({str(count) for count in (reported, router) if count})
    if drc_figures:
        failing[f"route_drc_{options.level}"] = drc_figures
    slack_figures = []
    for kind in ("setup", "hold"):
        worst = min((value for (corner, each), value in slack.items() if each == kind), key=lambda item: item[0])
        if worst[0] < 0:
            slack_figures.append(worst[1])
    if slack_figures:
        failing[f"route_slack_{options.level}"] = slack_figures

    failed = False
    for key in (f"route_drc_{options.level}", f"route_slack_{options.level}"):
        figures = failing.get(key)
        reason = pending.get(key)
        if figures is None and reason is not None:
            print(f"  {key}: nothing fails, so the row in {options.pending} has to go")
            failed = True
        elif figures is not None and reason is None:
            print(f"  {key}: fails with {', '.join(figures)} and is not pending")
            failed = True
        elif figures is not None:
            missing = [figure for figure in figures if not states(reason, figure)]
            if missing:
                print(f"  {key}: the pending row does not state {', '.join(missing)}")
                failed = True
            else:
                print(f"  {key}: pending, {reason}")

    if failed:
        print("ROUTE GATE FAIL")
        return 1
    print("ROUTE GATE OPEN" if failing else "ROUTE GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
