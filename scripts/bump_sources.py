#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump source points on the slice's M9 straps
# ============================================================================
"""Prints the [power] table of signoff/fsc_slice.toml.

The M9 figures follow flow/slice/grid.tcl. A point stands for a 1.6 um
square, so a strap takes points only where that square lies inside the pad.
"""

# M9 pairs, VSS first
M9_PITCH  = 6.4
M9_OFFSET = 12.5
M9_WIDTH  = 1.6
M9_SPACE  = 1.6
DIE_X     = 732.24

# Bumps of each rail
BUMP_SIZE  = 16.0
BUMP_PITCH = 50.0
COLUMNS    = 15
ROWS       = 7
FIRST      = {"VDD": (15.7, 25.0), "VSS": (12.5, 50.0)}
ROW_STEPS  = (-6.0, -3.0, 0.0, 3.0, 6.0)
SOURCE     = 1.6


def strap_centres(net):
    first = M9_OFFSET + (M9_WIDTH + M9_SPACE if net == "VDD" else 0.0)
    centres = []
    x = first
    while x + M9_WIDTH / 2 <= DIE_X:
        centres.append(x)
        x += M9_PITCH
    return centres


def sources(net):
    half = (BUMP_SIZE - SOURCE) / 2
    points = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            bump_x = FIRST[net][0] + column * BUMP_PITCH
            bump_y = FIRST[net][1] + row * BUMP_PITCH
            for centre in strap_centres(net):
                if abs(centre - bump_x) <= half + 1e-9:
                    points.extend((centre, bump_y + step) for step in ROW_STEPS)
    return points


def main():
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        rows = sources(net)
        for start in range(0, len(rows), 5):
            items = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in rows[start:start + 5])
            print(f"    {items},")
        print("]")


if __name__ == "__main__":
    main()
