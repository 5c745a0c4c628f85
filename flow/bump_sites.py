# ============================================================================
# bump_sites.py -- supply feed points of the top's bump grid
# ============================================================================

"""Print the [power] sources of a detector outline as TOML.

Bumps lie on a 43.2 um grid in three rows, VDD and VSS on alternate sites
in both directions. Each 16 um pad covers three M9 straps of its net and
feeds each at five points 3.75 um apart. The grid is anchored at the
die's west edge, as the SoC places it, and keeps every column whose pad
lies inside the core. The middle row sits on the row centre at or below
the die's middle.
"""

import argparse
import math

PITCH = 43.2
STRAP_PITCH = 5.4
FIRST_VDD = 30.36
VSS_SHIFT = -2.7
ROW_HEIGHT = 0.27
PAD = 16.0
POINT_STEP = 3.75


def sites(die_width, die_height, margin):
    rows_below = math.floor((die_height / 2 - margin - ROW_HEIGHT / 2) / ROW_HEIGHT + 1e-9)
    middle = margin + ROW_HEIGHT / 2 + rows_below * ROW_HEIGHT
    columns = 0
    while FIRST_VDD + columns * PITCH + PAD / 2 <= die_width - margin:
        columns += 1
    found = {"VDD": [], "VSS": []}
    for row, centre in enumerate((middle - PITCH, middle, middle + PITCH)):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = FIRST_VDD + column * PITCH + (VSS_SHIFT if net == "VSS" else 0.0)
            found[net].append((round(x, 3), round(centre, 3)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the bump feed points of a detector outline.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=float, default=2.16, help="core margin, um")
    options = parser.parse_args()
    found = sites(*options.die, options.margin)
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in found[net]:
            for strap in (x - STRAP_PITCH, x, x + STRAP_PITCH):
                points = ", ".join(f'["M9", {strap:g}, {y + step * POINT_STEP:g}]' for step in (-2, -1, 0, 1, 2))
                print(f"  {points},")
        print("]")


if __name__ == "__main__":
    main()
