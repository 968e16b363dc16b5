#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*\[\]]+|[(){};:,]|\\')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)


def cell_text(text, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        sys.exit(f"cell case: FAIL, no cell {cell}")
    depth, at = 0, start.end() - 1
    for at in range(start.end() - 1, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start.start():at + 1]
    sys.exit(f"cell case: FAIL, cell {cell} is not closed")


def parse(tokens, at=0):
    """A group's body from tokens[at] to its closing brace: (attributes, groups, next index)."""
    attributes, groups = {}, []
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            return attributes, groups, at + 1
        if token in (";", "\\"):
            at += 1
            continue
        name = token
        if tokens[at + 1] == ":":
            attributes[name] = tokens[at + 2].strip('"')
            at += 3
            continue
        if tokens[at + 1] != "(":
            raise ValueError(f"unexpected {tokens[at + 1]!r} after {name}")
        close = tokens.index(")", at + 2)
        arguments = [word.strip('"') for word in tokens[at + 2:close] if word not in (",", "\\")]
        at = close + 1
        if at < len(tokens) and tokens[at] == "{":
            inner, children, at = parse(tokens, at + 1)
            groups.append((name, arguments, inner, children))
        else:
            attributes.setdefault(name, arguments)
    return attributes, groups, at


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def table(group):
    _, _, attributes, _ = group
    index_1 = numbers(attributes["index_1"])
    index_2 = numbers(attributes["index_2"])
    rows = [numbers([row]) for row in attributes["values"]]
    return index_1, index_2, rows


def bracket(axis, value):
    """The lower of the two grid points used for a value, with linear extrapolation off either end."""
    for lower in range(len(axis) - 1):
        if value < axis[lower + 1]:
            return lower
    return len(axis) - 2


def lookup(index_1, index_2, rows, slew, load):
    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    dx = (slew - x0) / (x1 - x0)
    dy = (load - y0) / (y1 - y0)
    return ((1 - dx) * (1 - dy) * rows[row][column] + dx * (1 - dy) * rows[row + 1][column]
            + (1 - dx) * dy * rows[row][column + 1] + dx * dy * rows[row + 1][column + 1])


def find_library(paths, cell):
    pattern = re.compile(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell))
    found = [path for path in paths if pattern.search(read_text(path))]
    if len(found) != 1:
        sys.exit(f"cell case: FAIL, {cell} is in {len(found)} of the Liberty files given, not in one")
    return found[0]


def liberty(arguments):
    """The earliest and latest delay through the named pins, by hand from the cell's tables."""
    path = find_library(arguments.libs, arguments.cell)
    text = cell_text(read_text(path), arguments.cell)
    _, cells, _ = parse(TOKEN.findall(text))
    _, _, _, pin_groups = cells[0]
    pins = arguments.pins.split(",")

    # ARCS
    arcs = []
    for kind, names, attributes, children in pin_groups:
        if kind != "pin" or attributes.get("direction") != "output":
            continue
        for timing in children:
            if timing[0] != "timing" or timing[2].get("related_pin") not in pins:
                continue
            if timing[2].get("timing_type", "combinational") != "combinational":
                continue
            sense = timing[2].get("timing_sense", "non_unate")
            out_edges = {"positive_unate": [arguments.edge],
                         "negative_unate": ["fall" if arguments.edge == "rise" else "rise"]}.get(sense, ["rise", "fall"])
            tables = {child[0]: table(child) for child in timing[3]}
            for edge in out_edges:
                if edge != arguments.out_edge:
                    continue
                if f"cell_{edge}" not in tables or f"{edge}_transition" not in tables:
                    sys.exit(f"cell case: FAIL, no cell_{edge} from {timing[2]['related_pin']} in {arguments.cell}")
                delay = lookup(*tables[f"cell_{edge}"], arguments.slew, arguments.load)
                slew = lookup(*tables[f"{edge}_transition"], arguments.slew, arguments.load)
                arcs.append((delay, slew, timing[2]["related_pin"], names[0], edge, sense, timing[2].get("when", "")))
    if not arcs:
        sys.exit(f"cell case: FAIL, no arc from {arguments.pins} in {arguments.cell}")

    mark = {"rise": "^", "fall": "v"}
    lines = [f"# {arguments.cell} in {os.path.basename(path)}, slew {arguments.slew:g}, load {arguments.load:g}"]
    for delay, slew, pin, output, edge, sense, when in arcs:
        lines.append(f"# {pin} {mark[arguments.edge]} -> {output} {mark[edge]} {sense} delay {delay:.3f} slew {slew:.3f}"
                     f" when {when or '(none)'}")
    # A timer takes the earliest and the latest of all arcs of the pins.
    early, late = min(arcs), max(arcs)
    for side, arc in (("min", early), ("max", late)):
        lines.append(f"# {side} {arc[2]} {mark[arguments.edge]} -> {arc[3]} {mark[arc[4]]} {arc[0]:.3f}"
                     f" when {arc[6] or '(none)'}")
    lines.append(f"liberty\t{early[0]:.3f}\t{late[0]:.3f}")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "liberty.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"cell case {arguments.case} liberty: {arguments.pins} {arguments.edge} -> {arguments.out_edge} min {early[0]:.3f} max {late[0]:.3f}"
          f" ({len(arcs)} arcs)")


def compare(arguments):
    """Each timer's figures against the tables, within the tolerance."""
    figures, problems = {}, []
    for side in SIDES:
        path = os.path.join(arguments.out, f"{side}.tsv")
        rows = []
        if os.path.exists(path):
            with open(path) as stream:
                rows = [line.split("\t") for line in stream.read().splitlines() if line and not line.startswith("#")]
        if len(rows) != 1 or len(rows[0]) != 3 or rows[0][0] != side:
            problems.append(f"no figures of {side} in {path}")
            continue
        figures[side] = [float(value) for value in rows[0][1:]]
    if problems:
        print(f"cell case {arguments.case}: FAIL, " + "; ".join(problems))
        sys.exit(1)

    reference = figures["liberty"]
    worst = (0.0, "", "")
    lines = [f"{'side':8} {'min':>9} {'max':>9} {'min diff':>9} {'max diff':>9}"]
    for side in SIDES:
        difference = [value - base for value, base in zip(figures[side], reference)]
        lines.append(f"{side:8} {figures[side][0]:9.3f} {figures[side][1]:9.3f} {difference[0]:+9.3f} {difference[1]:+9.3f}")
        for name, value in zip(("min", "max"), difference):
            if abs(value) > abs(worst[0]):
                worst = (value, side, name)
    with open(os.path.join(arguments.out, "table.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    verdict = "pass" if abs(worst[0]) <= arguments.tolerance else "FAIL"
    where = f" ({worst[2]} of {worst[1]})" if worst[1] else ""
    print(f"cell case {arguments.case}: {verdict}, largest difference from the tables {worst[0]:+.3f} ps{where},"
          f" at most {arguments.tolerance:g}")
    sys.exit(0 if verdict == "pass" else 1)


SIDES = ["liberty", "sta", "router", "model"]


def main():
    parser = argparse.ArgumentParser(description="One kit cell timed four ways: its tables, OpenSTA, the router, "
                                     "and OpenSTA on the router's model")
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("liberty")
    tables.add_argument("--case", required=True)
    tables.add_argument("--libs", nargs="+", required=True)
    tables.add_argument("--cell", required=True)
    tables.add_argument("--pins", required=True, help="input pins that carry the signal, comma separated")
    tables.add_argument("--edge", choices=["rise", "fall"], required=True, help="edge at the input")
    tables.add_argument("--out-edge", choices=["rise", "fall"], required=True, help="edge at the output")
    tables.add_argument("--slew", type=float, required=True, help="input slew in the library's time unit")
    tables.add_argument("--load", type=float, required=True, help="load in the library's capacitance unit")
    tables.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--case", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()
    {"liberty": liberty, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
