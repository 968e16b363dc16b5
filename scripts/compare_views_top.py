#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_pins(path, problems):
    figures = {}
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in ("input", "output"):
                    problems.append(f"{path}:{number} cannot be read")
                    continue
                figures[fields[0]] = (fields[1], float(fields[2]))
    except OSError as error:
        problems.append(str(error))
    if not figures and not problems:
        problems.append(f"no partition pin in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Partition pin slacks of the top on the views against flat timing.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--ports", required=True, help="regular expression of the pins on paths to the top's ports")
    parser.add_argument("--tolerance", type=float, required=True, help="ps, largest optimism of the views that passes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    check = {"SS": "setup", "FF": "hold"}[arguments.corner]
    name = f"views at the top {arguments.corner}"

    problems = []
    flat = read_pins(arguments.flat, problems)
    views = read_pins(arguments.views, problems)
    for label, only in (("flat", set(flat) - set(views)), ("views", set(views) - set(flat))):
        if only:
            problems.append(f"{len(only)} pins timed only in the {label} session, such as {sorted(only)[0]}")

    # Pins on paths to the top's ports are listed apart: their budgets count from the mean clock arrival,
    # which the two sessions take over different registers.
    ports = re.compile(arguments.ports)
    groups = collections.defaultdict(list)
    for pin in sorted(set(flat) & set(views)):
        difference = views[pin][1] - flat[pin][1]
        bus = re.sub(r"u_lane\d", "u_laneN", re.sub(r"\[\d+\]", "[*]", pin))
        kind = "port path" if ports.search(pin) else "inner"
        groups[(kind, bus)].append((difference, pin, flat[pin][1], views[pin][1]))

    lines = [f"{check} slack at the partition pins, {arguments.corner}: views minus flat, ps (positive: the views are optimistic)",
             f"{'kind':<10} {'pins':<30} {'count':>5} {'flat min':>9} {'views min':>9} {'difference':>17}"]
    worst = {}
    for key in sorted(groups):
        rows = groups[key]
        lines.append(f"{key[0]:<10} {key[1]:<30} {len(rows):>5} {min(r[2] for r in rows):>9.1f} "
                     f"{min(r[3] for r in rows):>9.1f} {min(r[0] for r in rows):>8.1f}{max(r[0] for r in rows):>9.1f}")
        for row in rows:
            if key[0] not in worst or row[0] > worst[key[0]][0]:
                worst[key[0]] = row
    if "inner" not in worst:
        problems.append("no pin off the port paths to compare")
    elif worst["inner"][0] > arguments.tolerance:
        problems.append(f"the views are {worst['inner'][0]:.1f} ps optimistic at {worst['inner'][1]}")

    verdict = "FAIL" if problems else "pass"
    summary = f"{name}: {check}, the views at most "
    summary += f"{worst['inner'][0]:+.1f} ps optimistic ({worst['inner'][1]})" if "inner" in worst else "not compared"
    if "port path" in worst:
        summary += f", {worst['port path'][0]:+.1f} ps on port paths ({worst['port path'][1]}, not judged)"
    summary += f", at most {arguments.tolerance:g}; {verdict}"
    lines.append(summary)
    lines.extend(f"{name}: FAIL, {problem}" for problem in problems)
    with open(arguments.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(name)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
