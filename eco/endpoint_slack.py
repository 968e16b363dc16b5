#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of groups of endpoints, from sign-off runs' timing tables."""

import argparse
import fnmatch
import sys
from pathlib import Path

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))


def endpoint_slack(run, mode, corner, side):
    table = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"endpoint slack: no timing table {table}")
    found = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side and fields[2] in ("setup", "hold"):
            found[fields[5]] = min(float(fields[4]), found.get(fields[5], float("inf")))
    if not found:
        sys.exit(f"endpoint slack: {table} holds no endpoint slack")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LABEL=FOLDER of a sign-off run")
    parser.add_argument("--group", action="append", required=True, help="LABEL=PATTERN[,PATTERN] of endpoint pins")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    runs = [entry.split("=", 1) for entry in args.run]
    groups = [(label, patterns.split(",")) for label, patterns in (entry.split("=", 1) for entry in args.group)]
    header = ["endpoints"] + [f"{check} {corner} {label}" for check, corner, _ in CHECKS for label, _ in runs]
    rows = []
    for label, patterns in groups:
        row = [label]
        for check, corner, side in CHECKS:
            for _, run in runs:
                slack = endpoint_slack(run, args.mode, corner, side)
                hits = [value for pin, value in slack.items() if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
                row.append(f"{min(hits) * 1000:.1f}" if hits else "none")
        rows.append(row)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
