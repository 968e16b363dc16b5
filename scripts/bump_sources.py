#!/usr/bin/env python3
"""Writes the [power] feed points of the top's sign-off configuration from the bump plan.

Each rail has bumps on a 50 um pitch in x and y. The VDD columns stand on the M9 VDD straps at
x = 13.06 + 50 i and the VSS columns on the M9 VSS straps at x = 9.86 + 50 i, so that one column of
each rail lies 1.6 um from the lanes' centre line (x = 161.46), where the top's drop analysis takes
in each lane's current. VSS rows are half a pitch (25 um) above the VDD rows. Each bump is a 16 um
pad over one M9 strap, inside the die; it is given as three feed points along the strap, at its
centre and 6 um either side.

Usage: scripts/bump_sources.py > block, then paste the block under [power].
"""

DIE_WIDTH = 322.92
DIE_HEIGHT = 484.38
PITCH = 50.0
COLUMNS = {"VDD": (13.06, 25.0), "VSS": (9.86, 50.0)}
FEEDS = (-6.0, 0.0, 6.0)
PAD = 16.0


def points(x0, y0):
    rows = []
    x = x0
    while x <= DIE_WIDTH - 1.08:
        y = y0
        while y + PAD / 2 <= DIE_HEIGHT:
            if y - PAD / 2 >= 0:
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
