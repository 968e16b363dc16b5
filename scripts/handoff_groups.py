#!/usr/bin/env python3
"""The hand-off check's tables summed up by port group.

make handoff-check writes, for each mode and corner, a table of every port that the top's own view and
the hand-off's constraints were timed at, against the netlist session (difference = session - netlist,
in ps; a negative difference reads the port pessimistic, a positive one optimistic). This report groups
the rows by bus (the port's name without its index) and gives, for each group, the number of ports and,
for each session and check, the most negative and the most positive difference. Rows that the check marks "not
compared" (the resets) are left out, as the check leaves them out. It judges nothing: the check's own
verdict, at most 5 ps, stays the check's. A line that it can't read stops it with an error.
"""
import argparse
import re
import sys
from pathlib import Path

HEADER = "session\tcheck\tport\tnetlist (ps)\tsession (ps)\tdifference (ps)"
SESSIONS = ("view", "constraints")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"handoff groups: FAIL, {message}")
    sys.exit(1)


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read(path):
    """The table's verdict line and its rows as (session, check, group, difference)."""
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("handoff check "):
        fail(f"{path}: no verdict line")
    verdict = lines[0]
    rows = []
    seen_header = False
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("  untimed in every session:"):
            continue
        if line == HEADER:
            seen_header = True
            continue
        fields = line.split("\t")
        if not seen_header or fields[0] not in SESSIONS or fields[1] not in CHECKS:
            fail(f"{path}:{number}: unread line: {line!r}")
        if len(fields) == 7 and fields[6] == "not compared":
            continue
        if len(fields) != 6:
            fail(f"{path}:{number}: unread line: {line!r}")
        try:
            difference = float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: no difference in {line!r}")
        rows.append((fields[0], fields[1], group_of(fields[2]), difference))
    if not rows:
        fail(f"{path}: no port rows")
    return verdict, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+", help="prs_top_MODE_CORNER.txt of make handoff-check")
    args = parser.parse_args()
    out = []
    for table in args.tables:
        path = Path(table)
        verdict, rows = read(path)
        out.append(verdict)
        groups = sorted({row[2] for row in rows})
        columns = [(session, check) for session in SESSIONS for check in CHECKS]
        out.append("group\tports\t" + "\t".join(f"{session} {check} (ps)" for session, check in columns))
        for group in groups:
            cells = []
            ports = 0
            for session, check in columns:
                values = [row[3] for row in rows if row[2] == group and row[0] == session and row[1] == check]
                ports = max(ports, len(values))
                cells.append(f"{min(values):+.1f} .. {max(values):+.1f}" if values else "-")
            out.append(f"{group}\t{ports}\t" + "\t".join(cells))
        out.append("")
    Path(args.out).write_text("\n".join(out))
    print(f"handoff groups: {len(args.tables)} tables read, written to {args.out}")


if __name__ == "__main__":
    main()
