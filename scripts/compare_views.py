#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FIGURES = ["insertion_min", "insertion_max", "input_setup", "input_hold", "output_max", "output_min"]


def read_figures(path):
    figures = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path} line {number}: not three fields: {line!r}")
            kind, name, value = fields
            figures[(kind, name)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare a partition's timing view with the partition's own timing.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--partition", required=True, help="figures of the routed netlist on sign-off's parasitics")
    parser.add_argument("--view", required=True, help="figures of the timing view")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference that passes, ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    name = f"views compare {arguments.level} {arguments.corner}"

    try:
        partition = read_figures(arguments.partition)
        view = read_figures(arguments.view)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    problems = []
    for kind in ("insertion_min", "insertion_max"):
        for side, figures in (("partition", partition), ("view", view)):
            if (kind, "clk") not in figures:
                problems.append(f"no {kind} in the {side}'s figures")
    only_partition = sorted(set(partition) - set(view))
    only_view = sorted(set(view) - set(partition))
    for key in only_partition[:5]:
        problems.append(f"{key[0]} {key[1]} only in the partition's figures")
    for key in only_view[:5]:
        problems.append(f"{key[0]} {key[1]} only in the view's figures")
    if len(only_partition) + len(only_view) > 10:
        problems.append(f"{len(only_partition)} figures only in the partition's, {len(only_view)} only in the view's")
    unconstrained = sorted(key[1] for key in partition if key[0] == "unconstrained")
    if unconstrained:
        problems.append(f"ports without timed paths: {' '.join(unconstrained[:8])}")

    groups = collections.defaultdict(list)
    for key in partition.keys() & view.keys():
        kind, port = key
        if kind not in FIGURES:
            continue
        groups[(kind, re.sub(r"\[\d+\]$", "[*]", port))].append((view[key] - partition[key], port, partition[key], view[key]))
    if not groups:
        problems.append("no figure to compare")

    worst = (0.0, "", "")
    lines = [f"{arguments.level} at {arguments.corner}: view minus partition, ps",
             f"{'figure':<14} {'ports':<18} {'count':>5} {'partition':>17} {'view':>17} {'difference':>15}"]
    for kind in FIGURES:
        for group in sorted(bus for figure, bus in groups if figure == kind):
            rows = groups[(kind, group)]
            differences = [row[0] for row in rows]
            lines.append(f"{kind:<14} {group:<18} {len(rows):>5} "
                         f"{min(row[2] for row in rows):>8.1f}{max(row[2] for row in rows):>9.1f} "
                         f"{min(row[3] for row in rows):>8.1f}{max(row[3] for row in rows):>9.1f} "
                         f"{min(differences):>7.1f}{max(differences):>8.1f}")
            for difference, port, _, _ in rows:
                if abs(difference) > abs(worst[0]):
                    worst = (difference, kind, port)
    if abs(worst[0]) > arguments.tolerance:
        problems.append(f"{worst[1]} of {worst[2]} differs by {worst[0]:.1f} ps")

    verdict = "FAIL" if problems else "pass"
    summary = (f"{name}: largest difference {worst[0]:+.1f} ps ({worst[1]} {worst[2]}), "
               f"at most {arguments.tolerance:g}, {verdict}")
    lines.append(summary)
    lines.extend(f"{name}: FAIL, {problem}" for problem in problems)
    with open(arguments.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("views compare")))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
