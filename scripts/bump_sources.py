#!/usr/bin/env python3
"""Writes the [power] feed points of the top's sign-off configuration from the bump plan.

Each rail has bumps on a 50 um pitch in x and y. The VDD columns stand on the M9 VDD straps at
x = 9.28 + 50 i and the VSS columns on the M9 VSS straps at x = 6.08 + 50 i, so that one column of
each rail lies within 5.4 um of the lanes' centre line (x = 161.46), where the top's drop analysis
takes in each lane's current. VSS rows are half a pitch (25 um) above the VDD rows. Each bump is a
16 um pad over one M9 strap; it is given as three feed points along the strap, at its centre and
6 um either side.

Usage: scripts/bump_sources.py > block, then paste the block under [power].
"""

DIE_WIDTH = 322.92
DIE_HEIGHT = 484.38
PITCH = 50.0
COLUMNS = {"VDD": (9.28, 25.0), "VSS": (6.08, 50.0)}
FEEDS = (-6.0, 0.0, 6.0)
MARGIN = 2.0


def points(x0, y0):
    rows = []
    x = x0
    while x <= DIE_WIDTH - 1.08:
        y = y0
        while y + FEEDS[-1] <= DIE_HEIGHT - MARGIN:
            rows.append([(x, y + d) for d in FEEDS])
            y += PITCH
        x += PITCH
    return rows


def main():
    print("# Written by scripts/bump_sources.py from the bump plan; see that script for the pattern.")
    for net, (x0, y0) in COLUMNS.items():
        print(f"sources.{net} = [")
        for row in points(x0, y0):
            print("  " + ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in row) + ",")
        print("]")


if __name__ == "__main__":
    main()
