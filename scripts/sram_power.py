#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUDGET_MW = {"large": 2.0, "small": 0.8}          # a 256-word SRAM, and any smaller one
LARGE_WORDS = 256
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_CELL = re.compile(r"^(fakeram|fakeregfile)\w*_(\d+)x(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="LEVEL FOLDER pairs, as CHECK_RUNS")
    parser.add_argument("--level", default="prs_lane", help="the level that holds the SRAMs")
    parser.add_argument("--copies", type=int, default=4, help="instances of that level in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    words = args.runs.split()
    runs = dict(zip(words[0::2], words[1::2]))
    problems = []

    # INPUTS
    if args.level not in runs:
        sys.exit(f"sram power: FAIL, no run folder for {args.level}")
    folder = Path(runs[args.level])
    table_path = folder / "power" / "instances.tsv"
    netlist_path = folder / "layout" / "final.v"
    for path in (table_path, netlist_path):
        if not path.is_file():
            problems.append(f"missing {path}")
    if problems:
        for problem in problems:
            print(f"sram power: FAIL, {problem}")
        return 1

    # SRAMS OF THE LAYOUT
    srams = {}
    for match in re.finditer(r"^\s*(fake\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", netlist_path.read_text(), re.M):
        srams[match.group(2).lstrip("\\")] = match.group(1)
    if not srams:
        problems.append(f"no SRAM instance in {netlist_path}")

    # POWER TABLE
    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        print(f"sram power: FAIL, {table_path} does not begin with the columns {' '.join(COLUMNS)}")
        return 1
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            problems.append(f"{table_path} line {number} has {len(fields)} fields")
            continue
        if fields[0] not in srams and not SRAM_CELL.match(fields[1]):
            continue
        try:
            power[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        except ValueError:
            problems.append(f"{table_path} line {number}: total {fields[5]!r} is no number")

    # TABLE
    rows = []
    total = budget_total = 0.0
    for instance, cell in sorted(srams.items()):
        match = SRAM_CELL.match(cell)
        if not match:
            problems.append(f"{instance}: no budget for cell {cell}")
            continue
        size = int(match.group(2))
        if size > LARGE_WORDS:
            problems.append(f"{instance}: {cell} has {size} words, more than any budget covers")
            continue
        budget = BUDGET_MW["large" if size == LARGE_WORDS else "small"]
        if instance not in power:
            problems.append(f"{instance} ({cell}) has no row in {table_path}")
            continue
        listed_cell, milliwatts = power[instance]
        if listed_cell != cell:
            problems.append(f"{instance} is {cell} in the layout and {listed_cell} in the power table")
        over = milliwatts > budget
        if over:
            problems.append(f"{instance} ({cell}) draws {milliwatts:.3f} mW, over its budget of {budget:.1f} mW")
        total += milliwatts
        budget_total += budget
        rows.append((instance, cell, size, milliwatts, budget, "over" if over else "within"))
    extra = sorted(set(power) - set(srams))
    if extra:
        problems.append(f"{len(extra)} SRAM rows of the power table are not in the layout, such as {extra[0]}")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as table:
        table.write(f"# SRAM power of {args.level}, from {table_path}\n")
        table.write("# estimate: the kit's SRAM Liberty views are placeholders, so the figures are not the SRAMs' own\n")
        table.write("instance\tcell\twords\tpower_mw\tbudget_mw\tverdict\n")
        for instance, cell, size, milliwatts, budget, verdict in rows:
            table.write(f"{instance}\t{cell}\t{size}\t{milliwatts:.3f}\t{budget:.1f}\t{verdict}\n")
        table.write(f"total\t{len(rows)} SRAMs\t\t{total:.3f}\t{budget_total:.1f}\t\n")
        table.write(f"top\t{args.copies} x {args.level}\t\t{args.copies * total:.3f}\t{args.copies * budget_total:.1f}\t\n")
    for instance, cell, size, milliwatts, budget, verdict in rows:
        print(f"sram power: {instance:32s} {cell:18s} {milliwatts:7.3f} mW of {budget:.1f} mW, {verdict} (estimate)")
    print(f"sram power: {args.level} {len(rows)} SRAMs {total:.3f} mW of {budget_total:.1f} mW; "
          f"top {args.copies * total:.3f} mW of {args.copies * budget_total:.1f} mW (estimate)")
    for problem in problems:
        print(f"sram power: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
