#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PERIOD_NS = 0.8333


def fail(message):
    print(f"power window: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--accesses", required=True, help="the simulator log of the counted workload run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tree-levels", type=int, default=4, help="the lane's TREE_LEVELS, 4 to 6")
    args = parser.parse_args()
    if not 4 <= args.tree_levels <= 6:
        fail(f"--tree-levels {args.tree_levels} is not 4 to 6")
    loop_cycles = 2 * args.tree_levels + 6

    # PARSE WINDOW
    # From the first transition start to one loop after the last, when the last transition writes back.
    if not Path(args.accesses).is_file():
        fail(f"missing {args.accesses}")
    window = re.search(r"^sram accesses: transition starts from cycle \d+ to \d+, \d+ cycles, at ([\d.]+) ns to "
                       r"([\d.]+) ns$", Path(args.accesses).read_text(), re.M)
    if not window:
        fail(f"{args.accesses} has no line with the transition starts")
    from_ns = float(window.group(1))
    to_ns = float(window.group(2)) + loop_cycles * PERIOD_NS

    # CONFIGURATION
    # A copy of the level's configuration under its own name, with the power check's activity window.
    if not Path(args.config).is_file():
        fail(f"missing {args.config}")
    text = Path(args.config).read_text()
    head = re.split(r"^\[", text, maxsplit=1, flags=re.M)[0]
    if re.search(r"^\[power\]", text, re.M) or re.search(r"^name\s*=", head, re.M):
        fail(f"{args.config} already has a [power] section or a name")
    name = Path(args.config).stem + "_parse"
    text = re.sub(r"^(include\s*=.*)$", rf'\1\nname = "{name}"', text, count=1, flags=re.M)
    if f'name = "{name}"' not in text:
        fail(f"{args.config} has no include line to put the name after")
    text += f"\n[power]\nfrom_ns = {from_ns:.3f}\nto_ns = {to_ns:.3f}\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"power window: {name} counts activity from {from_ns:.3f} to {to_ns:.3f} ns ({args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
