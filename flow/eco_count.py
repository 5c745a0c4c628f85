#!/usr/bin/env python3
# ============================================================================
# eco_count.py -- instances the ECO adds or moves in the detector
# ============================================================================
"""Counts the instances that the ECO adds or moves over the whole detector.

    eco_count.py --engine build/signoff/engine_eco/report.json \\
                 --top build/signoff/detector_eco/report.json --engines 4 --limit 300 \\
                 --top-def build/eco/flow/detector/12_final.def --base-top-def build/flow/detector/12_final.def

The engine is hardened once and placed N times, so each instance that the
ECO adds to it or moves in it counts N times, and the top's own changes once.
The figures are those of sign-off's frozen check. The top's check compares
netlists, since its layout is the base's own DEF, so no top cell has moved
only if the two DEF files are equal byte for byte. Exit 1 above the limit,
when a report or a figure is missing, or when the top's DEF differs.
"""

import argparse
import hashlib
import json
import sys

FIGURES = ("cells_added", "cells_moved", "cells_removed", "cells_resized")
NETLIST_FIGURES = ("cells_added", "cells_removed", "cells_resized")


def frozen_figures(path, names):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in names if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} (was the frozen check run?)")
    return {name: int(figures[name]) for name in names}


def same_file(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        return hashlib.sha256(one.read()).digest() == hashlib.sha256(other.read()).digest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine", required=True, help="engine_eco report.json")
    parser.add_argument("--top", required=True, help="detector_eco report.json")
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--top-def", required=True, help="the ECO top's DEF")
    parser.add_argument("--base-top-def", required=True, help="the base top's DEF")
    parser.add_argument("--base-name", default="base's", help="the base top in the report, as a possessive")
    options = parser.parse_args()

    try:
        engine = frozen_figures(options.engine, FIGURES)
        top = frozen_figures(options.top, NETLIST_FIGURES)
        unmoved = same_file(options.top_def, options.base_top_def)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not unmoved:
        print(f"FAIL {options.top_def} differs from {options.base_top_def}, so the top's moves are not counted")
        return 1
    top["cells_moved"] = 0

    print(f"{'':10} {'added':>7} {'moved':>7} {'removed':>8} {'resized':>8}")
    print(f"top DEF equal to the {options.base_name}: {options.top_def}")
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
