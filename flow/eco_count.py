#!/usr/bin/env python3
# ============================================================================
# eco_count.py -- instances the ECO adds or moves in the detector
# ============================================================================
"""Counts the instances that the ECO adds or moves over the whole detector.

    eco_count.py --engine build/signoff/engine_eco/report.json \\
                 --top build/signoff/detector_eco/report.json --engines 4 --limit 300

The engine is hardened once and placed N times, so each instance that the
ECO adds to it or moves in it counts N times, and the top's own changes once.
The figures are those of sign-off's frozen check. Exit 1 above the limit, or
when a report or a figure is missing.
"""

import argparse
import json
import sys

FIGURES = ("cells_added", "cells_moved", "cells_removed", "cells_resized")


def frozen_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} (was the frozen check run?)")
    return {name: int(figures[name]) for name in FIGURES}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine", required=True, help="engine_eco report.json")
    parser.add_argument("--top", required=True, help="detector_eco report.json")
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    options = parser.parse_args()

    try:
        engine = frozen_figures(options.engine)
        top = frozen_figures(options.top)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'':10} {'added':>7} {'moved':>7} {'removed':>8} {'resized':>8}")
    for name, figures in (("engine", engine), ("top", top)):
        print(f"{name:10} {figures['cells_added']:7} {figures['cells_moved']:7} "
              f"{figures['cells_removed']:8} {figures['cells_resized']:8}")

    per_engine = engine["cells_added"] + engine["cells_moved"]
    own = top["cells_added"] + top["cells_moved"]
    total = options.engines * per_engine + own
    verdict = "PASS" if total <= options.limit else "FAIL"
    print(f"{verdict} added or moved in the detector: {options.engines} x {per_engine} + {own} = {total} "
          f"(at most {options.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
