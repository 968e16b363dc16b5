#!/usr/bin/env python3
"""The power check's activity window in the sign-off configurations.

Sign-off's power and drop checks count activity from [power] from_ns to to_ns of the workload run. The
window is the parse window of the counted workload run (make sram-accesses): from the first transition
start to one loop after the last, when the last transition writes back. With --write this script sets the
two keys in each configuration (adding a [power] table where there is none); without it, it fails where a
configuration's window differs from the counted run's.
"""
import argparse
import re
import sys
from pathlib import Path

PERIOD_NS = 0.8333
COMMENT = "# The parse window of the counted workload run, written by scripts/power_window.py (make power-window)."


def fail(message):
    print(f"power window: FAIL, {message}")
    sys.exit(1)


def parse_window(accesses, tree_levels):
    if not Path(accesses).is_file():
        fail(f"missing {accesses}")
    text = Path(accesses).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{accesses} is not a passing workload run")
    window = re.search(r"^sram accesses: transition starts from cycle \d+ to \d+, \d+ cycles, at ([\d.]+) ns to "
                       r"([\d.]+) ns$", text, re.M)
    if not window:
        fail(f"{accesses} has no line with the transition starts")
    loop_cycles = 2 * tree_levels + 6
    return float(window.group(1)), float(window.group(2)) + loop_cycles * PERIOD_NS


def power_table(text):
    """(start, end) offsets of the [power] table's body, or None."""
    head = re.search(r"^\[power\][ \t]*\n", text, re.M)
    if not head:
        return None
    following = re.search(r"^\[", text[head.end():], re.M)
    return head.end(), head.end() + following.start() if following else len(text)


def configured(text):
    table = power_table(text)
    if table is None:
        return None
    body = text[table[0]:table[1]]
    values = {}
    for key in ("from_ns", "to_ns"):
        match = re.search(rf"^{key}\s*=\s*([\d.]+)\s*$", body, re.M)
        values[key] = float(match.group(1)) if match else None
    return values["from_ns"], values["to_ns"]


def written(text, from_ns, to_ns):
    lines = f"{COMMENT}\nfrom_ns = {from_ns:.3f}\nto_ns = {to_ns:.3f}\n"
    table = power_table(text)
    if table is None:
        return text.rstrip("\n") + f"\n\n[power]\n{lines}"
    body = text[table[0]:table[1]]
    body = re.sub(rf"^{re.escape(COMMENT)}\n|^(from_ns|to_ns)\s*=.*\n", "", body, flags=re.M)
    return text[:table[0]] + lines + body + text[table[1]:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--accesses", required=True, help="the simulator log of the counted workload run")
    parser.add_argument("--tree-levels", type=int, default=4, help="the lane's TREE_LEVELS, 4 to 6")
    parser.add_argument("--write", action="store_true", help="set the window in each configuration")
    parser.add_argument("configs", nargs="+", help="sign-off configurations of that depth")
    args = parser.parse_args()
    if not 4 <= args.tree_levels <= 6:
        fail(f"--tree-levels {args.tree_levels} is not 4 to 6")
    from_ns, to_ns = parse_window(args.accesses, args.tree_levels)
    status = 0
    for config in args.configs:
        path = Path(config)
        if not path.is_file():
            fail(f"missing {config}")
        text = path.read_text()
        if args.write:
            path.write_text(written(text, from_ns, to_ns))
            print(f"power window: {config} counts activity from {from_ns:.3f} to {to_ns:.3f} ns")
            continue
        found = configured(text)
        if found is None or None in found:
            print(f"power window: FAIL, {config} sets no from_ns and to_ns in [power]")
            status = 1
        elif abs(found[0] - from_ns) > 0.0005 or abs(found[1] - to_ns) > 0.0005:
            print(f"power window: FAIL, {config} counts from {found[0]:.3f} to {found[1]:.3f} ns, the counted run's "
                  f"parse window is {from_ns:.3f} to {to_ns:.3f} ns")
            status = 1
        else:
            print(f"power window: {config} counts the parse window, {from_ns:.3f} to {to_ns:.3f} ns "
                  f"({to_ns - from_ns:.1f} ns)")
    return status


if __name__ == "__main__":
    sys.exit(main())
