#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"block lags: FAIL, {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# VIEW INSERTION
# The rising max_clock_tree_path of the view at zero slew, which is the entry that the tree builder reads.
def view_insertion(path):
    text = read(path)
    if not re.search(r'^library \(\w+_WC\)', text, re.M):
        fail(f"{path} is no WC view")
    found = re.search(r'timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)', text)
    if not found:
        fail(f"no rising max_clock_tree_path in {path}")
    template, values = found.groups()
    index = re.search(r'lu_table_template\(' + re.escape(template) + r'\) \{\s*variable_1 : input_net_transition;'
                      r'\s*index_1\("([^"]+)"\)', text)
    if not index:
        fail(f"no slew index of {template} in {path}")
    if float(index.group(1).split(",")[0]) != 0.0:
        fail(f"the slew index of {template} in {path} does not start at zero")
    return float(values.split(",")[0])


# FLOP MEAN
# The mean clk latency of the block's flops from its clock report table.
def flop_mean(path, corner="SS"):
    for line in read(path).splitlines():
        fields = line.split()
        if fields[:3] == ["own", "flop", "clk"]:
            if fields[3:4] != [corner]:
                fail(f"{path} is no table at {corner}: {line}")
            try:
                return float(fields[6])
            except (IndexError, ValueError):
                fail(f"unreadable line in {path}: {line}")
    fail(f"no clk flop line in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", action="append", required=True,
                        help="NAME=VIEW,CLOCKS: the block's WC view and its SS clock table")
    parser.add_argument("--aim", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--offsets", help="also write each block's flop offsets M + A at SS and FF, for a clock "
                        "trunk, the FF table standing beside the SS one")
    args = parser.parse_args()

    # LAGS
    # The builder puts a block's pin where the pin's arrival plus the view's insertion V meets the arrival
    # that it aims the top's own registers at. The block's flops then arrive at their mean M after the
    # pin, V - M before that aim. A lag of V - M - A on the pin brings them to A ahead of it:
    #
    #   lag = V - M - A
    #
    #   V  the view's rising max_clock_tree_path at zero slew, WC
    #   M  the mean clk latency of the block's flops at SS, its pin at the top's leaf slew
    #   A  the top's own target, how far ahead of the top's own flops the blocks' flops are aimed
    lags = []
    offsets = []
    for entry in args.block:
        name, _, files = entry.partition("=")
        view, _, clocks = files.partition(",")
        if not name or not view or not clocks:
            fail(f"--block {entry} is not NAME=VIEW,CLOCKS")
        insertion = view_insertion(view)
        mean = flop_mean(clocks)
        lag = insertion - mean - args.aim
        print(f"block lags: {name} view {insertion:.1f} ps, flop mean {mean:.1f} ps, aim {args.aim:.1f} ps, "
              f"lag {lag:.1f} ps")
        lags.append(f"{name} {lag:.1f}")
        if args.offsets:
            fast = flop_mean(re.sub(r"_SS\.txt$", "_FF.txt", clocks), "FF")
            offsets.append(f"{name} {mean + args.aim:.1f} {fast + args.aim:.1f}")

    with open(args.out, "w") as out:
        out.write("\n".join(lags) + "\n")
    if args.offsets:
        with open(args.offsets, "w") as out:
            out.write("\n".join(offsets) + "\n")


if __name__ == "__main__":
    main()
