#!/usr/bin/env python3
"""Writes the [power] feed points of the top's sign-off configuration from the bump plan.

Each rail has bumps on a 50 um pitch in x and y. The VDD columns stand on the M9 VDD straps at
x = 13.06 + 50 i and the VSS columns on the M9 VSS straps at x = 9.86 + 50 i, so that one column of
each rail lies 1.6 um from the lanes' centre line (x = 161.46), where the top's drop analysis takes
in each lane's current. VSS rows are half a pitch (25 um) above the VDD rows. Each bump is a 16 um
pad over one M9 strap, inside the die; it is given as three feed points along the strap, at its
centre and 6 um either side.

The five-level top is wider, and its lanes' centre line moves with it (--width, --height, --centre).

Usage: scripts/bump_sources.py [--width W --height H --centre X] > block, then paste the block under [power].
"""
import argparse

PITCH = 50.0
STRAP_OFFSET = 1.6
ROWS = {"VDD": 25.0, "VSS": 50.0}
FEEDS = (-6.0, 0.0, 6.0)
PAD = 16.0


def points(x0, y0, width, height):
    rows = []
    x = x0
    while x <= width - 1.08:
        y = y0
        while y + PAD / 2 <= height:
            if y - PAD / 2 >= 0:
                rows.append([(x, y + d) for d in FEEDS])
            y += PITCH
        x += PITCH
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=322.92)
    parser.add_argument("--height", type=float, default=484.38)
    parser.add_argument("--centre", type=float, default=161.46)
    args = parser.parse_args()
    columns = {"VDD": round((args.centre + STRAP_OFFSET) % PITCH, 3),
               "VSS": round((args.centre - STRAP_OFFSET) % PITCH, 3)}
    print("# Written by scripts/bump_sources.py from the bump plan; see that script for the pattern.")
    for net, y0 in ROWS.items():
        print(f"sources.{net} = [")
        for row in points(columns[net], y0, args.width, args.height):
            print("  " + ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in row) + ",")
        print("]")


if __name__ == "__main__":
    main()
