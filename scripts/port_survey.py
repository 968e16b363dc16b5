#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from collections import Counter
from pathlib import Path

# A chain cell is named by the stem of its instance name: input and output are the port buffers, hold
# the hold repair's cells, anything else the setup and electrical repair's.
PORT_STEMS = ("input", "output")


def fail(message):
    print(f"port survey: FAIL, {message}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no port")
    return {row["port"]: row for row in rows}


def number(text):
    return None if text in ("", "-") else float(text)


def shape(chain):
    """port, port+hold, port+repair or hold+port, from the chain's cells in order."""
    if chain == "none":
        return "none"
    stems = [cell.split(":")[0] for cell in chain.split("+")]
    kinds = ["port" if stem in PORT_STEMS else "hold" if stem == "hold" else "repair" for stem in stems]
    merged = [kind for index, kind in enumerate(kinds) if index == 0 or kind != kinds[index - 1]]
    return "+".join(merged)


def spread(values, digits=1):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{statistics.median(values):.{digits}f} / {max(values):.{digits}f}"


def least(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f}" if values else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--fast", required=True, help="the survey's table at FF")
    parser.add_argument("--slow", required=True, help="the survey's table at SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fast, slow = read(args.fast), read(args.slow)
    if set(fast) != set(slow):
        fail(f"the tables at FF and SS name different ports ({len(fast)} and {len(slow)})")

    groups = {}
    for port, row in fast.items():
        groups.setdefault((row["group"], row["direction"]), []).append(port)

    lines = [f"port survey: {args.level}: {len(fast)} ports; per group the chains at the port, then median / largest "
             "of the wire to the first cell (um), of the port net's capacitance and of the net behind the port's first cell (fF), and of the chain's delay at FF (ps), "
             "the worst slew at SS (ps), the least hold slack at FF and setup slack at SS (ps)"]
    for (group, direction), ports in sorted(groups.items()):
        shapes = Counter(shape(fast[port]["chain"]) for port in ports)
        lines.append(
            f"port survey: {args.level} {group} {direction} {len(ports)}: "
            + ", ".join(f"{kind} {count}" for kind, count in shapes.most_common())
            + f"; wire {spread([number(fast[port]['distance_um']) for port in ports])}"
            + f"; cap {spread([number(fast[port]['cap_ff']) for port in ports], 2)}"
            + f", behind the first cell {spread([number(fast[port]['bare_cap_ff']) for port in ports], 2)}"
            + f"; chain {spread([number(fast[port]['chain_ps']) for port in ports])}"
            + f"; slew SS {spread([number(slow[port]['slew_ps']) for port in ports])}"
            + f"; hold FF {least([number(fast[port]['hold_ps']) for port in ports])}"
            + f"; setup SS {least([number(slow[port]['setup_ps']) for port in ports])}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
