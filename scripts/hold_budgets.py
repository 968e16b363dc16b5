import argparse
import math
import os
import sys
from collections import defaultdict

MOVE = 7.6    # how far a rebuilt level's registers may move (ps)
MARGIN = 8.0  # hold uncertainty kept over the budget (ps)
STEP = 5


class Unreadable(Exception):
    pass


def read_table(path, side):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    ends, groups, done = [], [], None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "end" and len(fields) == 10:
                    module, instance, group, endpoint, slack, port, start, role, budget = fields[1:]
                    row = dict(module=module, instance=instance, group=group, endpoint=endpoint,
                               slack=float(slack), port=port, start=start, role=role)
                    if side != "flat":
                        row["budget"] = float(budget)
                    ends.append(row)
                elif fields[0] == "group" and len(fields) == 6:
                    groups.append(dict(module=fields[1], instance=fields[2], group=fields[3],
                                       inputs=int(fields[4]), endpoints=int(fields[5])))
                elif fields[0] == "done" and len(fields) == 2 and done is None:
                    done = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number} does not parse: {line.rstrip()}")
    if done is None:
        raise Unreadable(f"{path} is not complete: no closing count")
    if done != len(ends):
        raise Unreadable(f"{path} holds {len(ends)} endpoints against its closing count of {done}")
    if sum(group["endpoints"] for group in groups) != len(ends):
        raise Unreadable(f"{path} holds {len(ends)} endpoints against {sum(group['endpoints'] for group in groups)} "
                         f"in its group rows")
    return ends, groups


def allowed(delay):
    return STEP * math.floor((delay - MOVE - MARGIN) / STEP)


def budget_text(values):
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--chip-groups", nargs="*", default=[], help="LEVEL:GROUP driven by chip pins")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chip_groups = {tuple(item.split(":", 1)) for item in args.chip_groups}
    rows = {}
    own_ports = defaultdict(set)
    group_inputs = {}
    failures = []
    try:
        for mode in args.modes:
            flat_ends, flat_groups = read_table(os.path.join(args.folder, f"flat_{mode}.tsv"), "flat")
            own = {}
            for level in args.levels:
                ends, _ = read_table(os.path.join(args.folder, f"{level}_{mode}.tsv"), level)
                for row in ends:
                    own[(row["module"], row["group"], row["endpoint"])] = row
                    own_ports[(row["module"], row["group"])].add(row["budget"])
            for group in flat_groups:
                if group["module"] not in args.levels:
                    raise Unreadable(f"flat timing names the level {group['module']}, which has no session of its own")
                key = (mode, group["module"], group["instance"], group["group"])
                group_inputs[key[1:]] = group["inputs"]
                rows[key] = dict(endpoints=group["endpoints"], worst=None, other_port=0)
            for row in flat_ends:
                match = own.get((row["module"], row["group"], row["endpoint"]))
                if match is None:
                    failures.append(f"{mode}: {row['instance']}/{row['endpoint']} through {row['group']} has no hold path "
                                    f"from the ports of {row['group']} in {row['module']} alone")
                    continue
                delay = row["slack"] - match["slack"] + match["budget"]
                entry = rows[(mode, row["module"], row["instance"], row["group"])]
                if match["port"] != row["port"]:
                    entry["other_port"] += 1
                if entry["worst"] is None or delay < entry["worst"][0]:
                    entry["worst"] = (delay, row["endpoint"], row["slack"], match["slack"], match["budget"], row["start"])
    except Unreadable as error:
        print(f"hold budgets: FAIL, {error}")
        return 1
    if failures:
        for line in failures[:10]:
            print(f"hold budgets: FAIL, {line}")
        print(f"hold budgets: FAIL, {len(failures)} endpoints of flat timing unmatched")
        return 1

    # BY INSTANCE
    keys = list(dict.fromkeys(key[1:] for key in rows))
    pairs = args.runs.split()
    runs = ", ".join(f"{folder} ({level})" for level, folder in zip(pairs[::2], pairs[1::2]))
    lines = [f"Hold budgets at FF from flat timing of the runs {runs}", "",
             "equivalent input delay = flat hold slack - own sign-off hold slack + own minimum input delay, the least",
             f"over the endpoints; a budget is at most that less {MOVE} and {MARGIN:g} ps, rounded down to {STEP} ps", "",
             "By partition instance (ps)", ""]
    header = f"{'instance':9} {'group':12} {'inputs':>6} {'ends':>5} " + " ".join(f"{mode:>7}" for mode in args.modes) + \
             f" {'flat':>7} {'own':>7} {'budget':>6} {'other':>5}  endpoint <- launch"
    lines += [header, "-" * len(header)]
    summary = {}
    other_ports = 0
    for module, instance, group in keys:
        figures = [rows[(mode, module, instance, group)] for mode in args.modes]
        worsts = [entry["worst"] for entry in figures if entry["worst"] is not None]
        other_ports += sum(entry["other_port"] for entry in figures)
        delays = " ".join(f"{entry['worst'][0]:7.1f}" if entry["worst"] else f"{'-':>7}" for entry in figures)
        budgets = budget_text(own_ports[(module, group)]) if own_ports[(module, group)] else "-"
        if worsts:
            worst = min(worsts)
            detail = f" {worst[2]:7.1f} {worst[3]:7.1f} {budgets:>6} {max(entry['other_port'] for entry in figures):5d}  " \
                     f"{worst[1]} <- {worst[5]}"
        else:
            worst = None
            detail = f" {'-':>7} {'-':>7} {budgets:>6} {'-':>5}  no hold path in flat timing"
        lines.append(f"{instance:9} {group:12} {group_inputs[(module, instance, group)]:6d} {figures[0]['endpoints']:5d} "
                     f"{delays}{detail}")
        best = summary.get((module, group))
        if best is None or (worst is not None and (best[0] is None or worst[0] < best[0][0])):
            summary[(module, group)] = (worst, instance, budgets)

    # BY PORT GROUP
    lines += ["", "Budgets by port group, the worst instance and mode (ps)", ""]
    header = f"{'level':9} {'group':12} {'worst':>7} {'budget':>6} {'allows':>6}  {'verdict':8} instance, endpoint"
    lines += [header, "-" * len(header)]
    over = []
    for (module, group), (worst, instance, budgets) in summary.items():
        if worst is None:
            lines.append(f"{module:9} {group:12} {'-':>7} {budgets:>6} {'-':>6}  {'untimed':8} no hold path in flat timing")
            continue
        if (module, group) in chip_groups:
            limit, verdict = 0, "chip pin"
        else:
            limit = allowed(worst[0])
            verdict = "within" if budgets != "-" and max(own_ports[(module, group)]) <= limit else "OVER"
        if verdict == "OVER":
            over.append(f"{module} {group}")
        lines.append(f"{module:9} {group:12} {worst[0]:7.1f} {budgets:>6} {limit:6d}  {verdict:8} {instance}, {worst[1]}")
    lines += ["", "Chip-pin groups keep the budget of 0 whatever they give. The column other counts endpoints whose",
              "worst path enters by another input of the group in flat timing than in the level alone."]
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")

    timed = [worst[0] for worst, _, _ in summary.values() if worst is not None]
    print(f"hold budgets: {len(summary)} port groups of {', '.join(args.levels)} derived from {len(keys)} instance groups "
          f"in modes {', '.join(args.modes)}, {other_ports} endpoints entered by another input ({args.out})")
    if over:
        print(f"hold budgets: FAIL, {len(over)} port groups carry a budget over what the rule allows: {', '.join(over)}")
        return 1
    if not timed:
        print("hold budgets: FAIL, no port group has a hold path in flat timing")
        return 1
    print("hold budgets: pass, every budget within what the rule allows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
