# ============================================================================
# cell_count.py -- cells of a flat netlist by unit instance
# ============================================================================

import argparse
import collections
import re


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by the instance path they lie in.")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path to group by")
    options = parser.parse_args()

    text = open(options.netlist).read()
    counts = collections.Counter()
    flops = collections.Counter()
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        parts = name.split(".")
        unit = ".".join(parts[:options.depth]) if len(parts) > options.depth else "(top)"
        counts[unit] += 1
        if cell.startswith(("DFF", "SDF", "ASYNC")):
            flops[unit] += 1

    width = max(len(unit) for unit in counts)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}")
    for unit, count in sorted(counts.items()):
        print(f"{unit:<{width}}  {count:>7}  {flops[unit]:>6}")
    print(f"{'total':<{width}}  {sum(counts.values()):>7}  {sum(flops.values()):>6}")


if __name__ == "__main__":
    main()
