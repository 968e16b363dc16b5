#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

BUDGET_MW = {"large": 2.0, "small": 0.8}          # a 256-word SRAM, and any smaller one
LARGE_WORDS = 256
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_CELL = re.compile(r"^(fakeram|fakeregfile)\w*_(\d+)x(\d+)$")

# LINE RATE
# Minimum frames at 297.6 Mpps a port, each parsed in four transitions at the workload packet's header
# offsets (Ethernet, VLAN, IPv4, UDP), with the workload tables' valid extractors per vector bank.
LINE_RATE_MPPS = 297.6
CLOCK_MHZ = 1200.0
PACKET_BYTES = 64
BEAT_BYTES = 32
HEADER_OFFSETS = (0, 14, 18, 38)
VECTOR_WRITES = (3, 3, 2, 2)
RETIRE_READS = 2
MATCH_PER_PACKET = 0.01                            # largest difference to the workload's count


def group_read(bank, offset):
    """Whether a transition at this offset reads the header bank: its group starts below the byte count."""
    first = offset // 8
    group = first + (bank - first) % 8
    return 8 * group < PACKET_BYTES


def accesses_per_packet(instance):
    """(reads, writes) of one SRAM for one packet at line rate, by the specification's access rules."""
    headers = len(HEADER_OFFSETS)
    if instance == "u_context_ram.u_macro":
        return headers - 1, headers - 1
    if instance in ("u_field_table.u_macro",) or re.fullmatch(r"gen_tree\[\d+\]\.u_level\.u_macro", instance):
        return headers, 0
    match = re.fullmatch(r"gen_header\[(\d+)\]\.u_bank\.u_macro", instance)
    if match:
        bank = int(match.group(1))
        beats = -(-PACKET_BYTES // BEAT_BYTES)
        writes = sum(1 for beat in range(beats) if (beat % 2 == 1) == (bank >= 4))
        return sum(1 for offset in HEADER_OFFSETS if group_read(bank, offset)), writes
    match = re.fullmatch(r"gen_vector\[(\d+)\]\.u_bank\.u_macro", instance)
    if match and int(match.group(1)) < len(VECTOR_WRITES):
        return RETIRE_READS, VECTOR_WRITES[int(match.group(1))]
    return None


# SRAM LIBERTY
# The clock pins' rise and fall energy make one access, and the cell's leakage is added. Both are converted
# to pJ and mW from the library's units.
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
CAPACITANCE_PF = {"pf": 1.0, "ff": 1e-3}
VOLTAGE_V = {"1V": 1.0, "1mV": 1e-3}
LEAKAGE_MW = {"1mW": 1.0, "1uW": 1e-3, "1nW": 1e-6, "1pW": 1e-9}


def liberty_groups(text):
    """Group tree of a Liberty file, each group as (kind, arguments, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("a closing brace without its group")
            at += 1
        elif token == ";":
            at += 1
        elif following == ":":
            value = []
            at += 2
            while at < len(tokens) and tokens[at] not in (";", "}") and tokens[at + 1:at + 2] != [":"]:
                value.append(tokens[at])
                at += 1
            stack[-1][2][token] = " ".join(value).strip('"')
        elif following == "(" and ")" in tokens[at + 2:]:
            close = tokens.index(")", at + 2)
            arguments = [item.strip('"') for item in tokens[at + 2:close] if item != ","]
            at = close + 1
            if at < len(tokens) and tokens[at] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1][2][token] = arguments
        else:
            raise ValueError(f"cannot read {' '.join(tokens[at:at + 6])!r}")
    if len(stack) != 1:
        raise ValueError("the file ends inside a group")
    return root


def sram_views(paths, problems):
    """{cell: (pJ an access, leakage mW, file)} of the SRAM Liberty files."""
    views = {}
    for path in paths:
        if not Path(path).is_file():
            problems.append(f"missing {path}")
            continue
        try:
            libraries = [group for group in liberty_groups(Path(path).read_text())[3] if group[0] == "library"]
        except ValueError as error:
            problems.append(f"{path}: {error}")
            continue
        if len(libraries) != 1:
            problems.append(f"{path} holds {len(libraries)} libraries, not one")
            continue
        _, _, units, cells = libraries[0]
        capacitance = units.get("capacitive_load_unit", [None, None])
        try:
            pj = float(capacitance[0]) * CAPACITANCE_PF[capacitance[1].lower()] * VOLTAGE_V[units.get("voltage_unit")] ** 2
            leakage_scale = LEAKAGE_MW[units.get("leakage_power_unit")]
        except (KeyError, ValueError, TypeError, IndexError):
            problems.append(f"{path}: units not read (capacitive_load_unit {capacitance}, voltage_unit "
                            f"{units.get('voltage_unit')}, leakage_power_unit {units.get('leakage_power_unit')})")
            continue
        for kind, arguments, attributes, groups in cells:
            if kind != "cell" or not SRAM_CELL.match(arguments[0] if arguments else ""):
                continue
            cell = arguments[0]
            if "cell_leakage_power" not in attributes:
                problems.append(f"{path}: cell {cell} has no cell_leakage_power")
                continue
            access = set()
            for pin_kind, pin, pin_attributes, pin_groups in groups:
                if pin_kind != "pin" or pin_attributes.get("clock") != "true":
                    continue
                edges = {}
                for power in (group for group in pin_groups if group[0] == "internal_power"):
                    for edge in (group for group in power[3] if group[0] in ("rise_power", "fall_power")):
                        try:
                            values = {float(value) for text in edge[2].get("values", []) for value in text.split(",")}
                        except ValueError:
                            values = set()
                        if len(values) != 1:
                            problems.append(f"{path}: {cell} pin {pin[0]} {edge[0]} has values {sorted(values)}, "
                                            f"not one energy for every slew")
                            continue
                        edges[edge[0]] = values.pop() * pj
                if set(edges) != {"rise_power", "fall_power"}:
                    problems.append(f"{path}: {cell} clock pin {pin[0]} has no rise and fall energy")
                    continue
                access.add(round(edges["rise_power"] + edges["fall_power"], 6))
            if len(access) != 1:
                problems.append(f"{path}: {cell} has {len(access)} different access energies on its clock pins")
                continue
            try:
                views[cell] = (access.pop(), float(attributes["cell_leakage_power"]) * leakage_scale, path)
            except ValueError:
                problems.append(f"{path}: {cell} leakage {attributes['cell_leakage_power']!r} is no number")
    return views


# WORKLOAD ACCESSES
# The simulator's count of lane 0's SRAM accesses in the workload test (tests/cases/sram_accesses).
def counted_srams(tree_levels):
    """{name in the log: instance} of every SRAM that the count must list."""
    counted = {"context RAM": "u_context_ram.u_macro", "field table": "u_field_table.u_macro"}
    counted.update({f"header bank {bank}": f"gen_header[{bank}].u_bank.u_macro" for bank in range(8)})
    counted.update({f"tree level {level + 1}": f"gen_tree[{level}].u_level.u_macro" for level in range(tree_levels)})
    counted.update({f"vector bank {bank}": f"gen_vector[{bank}].u_bank.u_macro" for bank in range(4)})
    return counted


def workload_accesses(path, tree_levels, problems):
    counted_names = counted_srams(tree_levels)
    if not Path(path).is_file():
        problems.append(f"missing {path}")
        return None
    text = Path(path).read_text()
    totals = re.search(r"^sram accesses: (\d+) cycles of clk, (\d+) transition starts, (\d+) packets$", text, re.M)
    window = re.search(r"^sram accesses: transition starts from cycle (\d+) to (\d+), (\d+) cycles, at ([\d.]+) ns "
                       r"to ([\d.]+) ns$", text, re.M)
    counts = {}
    for match in re.finditer(r"^sram accesses: (.+?) +reads +(\d+) writes +(\d+), from the first start +(\d+) / +(\d+)$",
                             text, re.M):
        if match.group(1) not in counted_names:
            problems.append(f"{path}: unknown SRAM {match.group(1)!r}")
            continue
        counts[counted_names[match.group(1)]] = tuple(int(value) for value in match.groups()[1:])
    if not (re.search(r"^BENCH PASS$", text, re.M) and totals and window and len(counts) == len(counted_names)):
        problems.append(f"{path} is not a passing workload run with the cycle, window and {len(counted_names)} SRAM "
                        f"lines")
        return None
    cycles, starts, packets = (int(value) for value in totals.groups())
    if not packets:
        problems.append(f"{path}: no packet was parsed")
        return None
    return {"cycles": cycles, "starts": starts, "packets": packets, "first": int(window.group(1)),
            "last": int(window.group(2)), "window": int(window.group(3)), "first_ns": float(window.group(4)),
            "last_ns": float(window.group(5)), "counts": counts}


# BLOCK AT LINE RATE
# Each level's power is taken from its sign-off power check, with the activity counted over the run's
# window, the parse window in the sign-off configurations. There the lanes start a transition in nearly
# every cycle, so the logic's dynamic power is only scaled from the window's packets a cycle to line rate,
# and the lane's SRAMs take their line-rate figures. The top's own cells are scaled alike from its run's
# window; over a whole workload run that scale errs high for the parts that run in every cycle.
PERIOD_NS = 1e3 / CLOCK_MHZ
MATCH_WINDOW = 0.01                                # share of the counted window's length


def loop_cycles(tree_levels):
    """Cycles from a transition's start to its write-back."""
    return 2 * tree_levels + 6


def level_parts(folder, levels, problems):
    """{part: mW} of one level's run, with its partitions counted by level, or None."""
    table_path = Path(folder) / "power" / "instances.tsv"
    report_path = Path(folder) / "report.json"
    missing = [path for path in (table_path, report_path) if not path.is_file()]
    if missing:
        problems.extend(f"missing {path}" for path in missing)
        return None
    try:
        figures = json.loads(report_path.read_text()).get("figures", {})
        figures = {name: value["value"] if isinstance(value, dict) else value for name, value in figures.items()}
        power_mw, workload_ns = float(figures["power_mw"]), float(figures["workload_ns"])
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        problems.append(f"{report_path}: no power_mw and workload_ns figures ({error})")
        return None
    parts = {"leakage": 0.0, "dynamic": 0.0, "sram": 0.0, "total": 0.0, "workload_ns": workload_ns,
             "power_mw": power_mw, "partitions": {}}
    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        problems.append(f"{table_path} does not begin with the columns {' '.join(COLUMNS)}")
        return None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            problems.append(f"{table_path} line {number} has {len(fields)} fields")
            continue
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
        except ValueError:
            problems.append(f"{table_path} line {number} is not four numbers after the instance and cell")
            continue
        parts["total"] += total
        if fields[1] in levels:
            parts["partitions"][fields[1]] = parts["partitions"].get(fields[1], 0) + 1
        elif SRAM_CELL.match(fields[1]):
            parts["sram"] += total
        else:
            parts["leakage"] += leakage
            parts["dynamic"] += internal + switching
    # A partition's row is empty: sign-off adds the power of the partition's own run to the figure.
    if not parts["partitions"] and abs(parts["total"] - power_mw) > 0.001 * power_mw:
        problems.append(f"{table_path} adds up to {parts['total']:.3f} mW, and {report_path} gives {power_mw:.3f} mW")
    return parts


def block_lines(runs, window_runs, level, sram_line_mw, counted, tree_levels, problems):
    """The block's power at line rate, as printed lines."""
    if not counted:
        return []
    tops = {name: level_parts(folder, set(runs), problems) for name, folder in runs.items()}
    windows = {name: level_parts(folder, set(runs), problems) for name, folder in window_runs.items()}
    if any(parts is None for parts in list(tops.values()) + list(windows.values())):
        return []
    top = [name for name, parts in tops.items() if parts["partitions"]]
    if len(top) != 1 or set(windows) != set(tops[top[0]]["partitions"]):
        problems.append(f"the window runs ({' '.join(window_runs)}) are not the partitions of one top among the "
                        f"runs ({' '.join(runs)})")
        return []
    top = top[0]
    whole = tops[top]["total"] + sum(count * tops[name]["power_mw"] for name, count in tops[top]["partitions"].items()
                                     if name in tops)
    if abs(whole - tops[top]["power_mw"]) > 0.001 * tops[top]["power_mw"]:
        problems.append(f"{top}: its own cells and its partitions' runs add up to {whole:.3f} mW, and its run gives "
                        f"{tops[top]['power_mw']:.3f} mW")
    line_rate = LINE_RATE_MPPS / CLOCK_MHZ
    window_ns = counted["last_ns"] - counted["first_ns"] + loop_cycles(tree_levels) * PERIOD_NS
    lines = [f"block at line rate: each level from its power over its run's window, against the parse window of "
             f"{window_ns:.1f} ns from {counted['first_ns']:.1f} ns, scaled"]
    block = 0.0
    for name, parts in sorted(windows.items()):
        if abs(parts["workload_ns"] - window_ns) > MATCH_WINDOW * window_ns:
            problems.append(f"{name}: the window run counts {parts['workload_ns']:.1f} ns, the parse window lasts "
                            f"{window_ns:.1f} ns")
        scale = line_rate / (counted["packets"] / (parts["workload_ns"] / PERIOD_NS))
        sram = sram_line_mw if name == level else parts["sram"]
        line_mw = parts["leakage"] + parts["dynamic"] * scale + sram
        copies = tops[top]["partitions"][name]
        block += copies * line_mw
        lines.append(f"block at line rate: {copies} x {name} {line_mw:.3f} mW (over the window {parts['total']:.3f} "
                     f"mW: leakage {parts['leakage']:.3f}, logic {parts['dynamic']:.3f} x {scale:.4f}, SRAMs "
                     f"{parts['sram']:.3f}" + (f", at line rate {sram:.3f}" if name == level else "") + ")")
    own = tops[top]
    scale = line_rate / (counted["packets"] / (own["workload_ns"] / PERIOD_NS))
    top_mw = own["leakage"] + own["dynamic"] * scale + own["sram"]
    block += top_mw
    lines.append(f"block at line rate: {top} own cells {top_mw:.3f} mW (over its run's {own['workload_ns']:.1f} ns {own['total']:.3f} mW: "
                 f"leakage {own['leakage']:.3f}, logic {own['dynamic']:.3f} x {scale:.3f})")
    lines.append(f"block at line rate: {block:.1f} mW, over the top's run's window {tops[top]['power_mw']:.1f} mW "
                 f"(estimate on the kit's SRAM views)")
    return lines


def basis_lines(counted, run_ns):
    lines = []
    if counted:
        basis = (f"the figures above count the lane run's window of {run_ns:.1f} ns" if run_ns is not None
                 else "the lane run's report gives no window (workload_ns), so the figures' basis is unknown")
        lines.append(f"workload basis: {basis}; the workload run has {counted['cycles']} cycles of clk, and the lane "
                     f"parses in {counted['window']} of them (transition starts in cycles {counted['first']} to "
                     f"{counted['last']}, {counted['first_ns']:.1f} ns to {counted['last_ns']:.1f} ns); the rest is "
                     f"reset, table load and drain")
    lines.append(f"line rate: {LINE_RATE_MPPS} Mpps of {PACKET_BYTES}-byte packets with {len(HEADER_OFFSETS)} headers "
                 f"at {CLOCK_MHZ:.0f} MHz, {LINE_RATE_MPPS / CLOCK_MHZ:.3f} packets and "
                 f"{len(HEADER_OFFSETS) * LINE_RATE_MPPS / CLOCK_MHZ:.3f} transitions a cycle; each access at the "
                 f"view's clock-pin energy, plus the view's leakage")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="LEVEL FOLDER pairs, as CHECK_RUNS")
    parser.add_argument("--level", default="prs_lane", help="the level that holds the SRAMs")
    parser.add_argument("--copies", type=int, default=4, help="instances of that level in the top")
    parser.add_argument("--tree-levels", type=int, default=4, help="the level's tree depth, as TREE_LEVELS")
    parser.add_argument("--liberty", nargs="+", required=True, help="the SRAMs' Liberty files")
    parser.add_argument("--accesses", required=True, help="the simulator log of the counted workload run")
    parser.add_argument("--window-runs", help="LEVEL FOLDER pairs of power runs over the parse window; the block "
                        "at line rate is then given, and the workload figures are not judged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    words = args.runs.split()
    runs = dict(zip(words[0::2], words[1::2]))
    problems = []

    # INPUTS
    if args.level not in runs:
        sys.exit(f"sram power: FAIL, no run folder for {args.level}")
    if not 4 <= args.tree_levels <= 6:
        sys.exit(f"sram power: FAIL, a tree depth of {args.tree_levels} levels, not 4 to 6")
    folder = Path(runs[args.level])
    table_path = folder / "power" / "instances.tsv"
    netlist_path = folder / "layout" / "final.v"
    # The run's window only labels the figures: a run without one is said so in the basis line.
    run_ns = None
    try:
        figures = json.loads((folder / "report.json").read_text()).get("figures", {})
        value = figures.get("workload_ns")
        run_ns = float(value.get("value") if isinstance(value, dict) else value)
    except (OSError, ValueError, TypeError, AttributeError):
        pass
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
        if over and not args.window_runs:
            problems.append(f"{instance} ({cell}) draws {milliwatts:.3f} mW, over its budget of {budget:.1f} mW")
        total += milliwatts
        budget_total += budget
        rows.append((instance, cell, size, milliwatts, budget, "over" if over else "within"))
    extra = sorted(set(power) - set(srams))
    if extra:
        problems.append(f"{len(extra)} SRAM rows of the power table are not in the layout, such as {extra[0]}")

    # LINE RATE PER SRAM
    # A RAM that the parse never writes is written only by table commands, all of them before the first
    # packet in the workload, so its writes before the first start are left out of the comparison.
    views = sram_views(args.liberty, problems)
    counted = workload_accesses(args.accesses, args.tree_levels, problems)
    packets_per_cycle = LINE_RATE_MPPS / CLOCK_MHZ
    line_rows = []
    for instance, cell, size, milliwatts, budget, verdict in rows:
        pattern = accesses_per_packet(instance)
        if pattern is None:
            problems.append(f"{instance}: no line-rate access rule for this SRAM")
            continue
        if cell not in views:
            missing = f"no Liberty view of {cell} in {' '.join(args.liberty)}"
            if missing not in problems:
                problems.append(missing)
            continue
        energy, leakage, _ = views[cell]
        per_packet = sum(pattern)
        workload = None
        if counted:
            if instance not in counted["counts"]:
                problems.append(f"{instance} has no count in {args.accesses}")
                continue
            reads, writes, parse_reads, parse_writes = counted["counts"][instance]
            table_writes = writes - parse_writes if pattern[1] == 0 else 0
            workload = (reads + writes - table_writes) / counted["packets"]
            if abs(workload - per_packet) > MATCH_PER_PACKET:
                problems.append(f"{instance}: the line-rate rule gives {per_packet} accesses a packet, the workload "
                                f"{workload:.3f}")
        rate = per_packet * LINE_RATE_MPPS * 1e6
        line_mw = rate * energy * 1e-9 + leakage
        allowed = (budget - leakage) * 1e9 / rate
        line_rows.append((instance, cell, per_packet, workload, per_packet * packets_per_cycle, line_mw, budget,
                          allowed, energy, leakage))
    absent = sorted(set(counted["counts"]) - set(srams)) if counted else []
    if absent:
        problems.append(f"{len(absent)} SRAMs of {args.accesses} are not in the layout, such as {absent[0]}")
    line_total = sum(row[5] for row in line_rows)
    window_words = (args.window_runs or "").split()
    block = block_lines(runs, dict(zip(window_words[0::2], window_words[1::2])), args.level, line_total, counted,
                        args.tree_levels, problems) if args.window_runs else []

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
        for line in basis_lines(counted, run_ns):
            table.write(f"# {line}\n")
        table.write("instance\tcell\taccesses_per_packet\tworkload_per_packet\taccesses_per_cycle\tline_rate_mw\t"
                    "budget_mw\tallowed_pj\tview_pj\tleakage_mw\n")
        for instance, cell, per_packet, workload, per_cycle, line_mw, budget, allowed, energy, leakage in line_rows:
            table.write(f"{instance}\t{cell}\t{per_packet}\t{'' if workload is None else f'{workload:.3f}'}\t"
                        f"{per_cycle:.3f}\t{line_mw:.3f}\t{budget:.1f}\t{allowed:.3f}\t{energy:.3f}\t{leakage:.4f}\n")
        table.write(f"total\t{len(line_rows)} SRAMs\t\t\t\t{line_total:.3f}\t{budget_total:.1f}\t\t\t\n")
        for line in block:
            table.write(f"# {line}\n")
    for instance, cell, size, milliwatts, budget, verdict in rows:
        print(f"sram power: {instance:32s} {cell:18s} {milliwatts:7.3f} mW of {budget:.1f} mW, {verdict} (estimate)")
    print(f"sram power: {args.level} {len(rows)} SRAMs {total:.3f} mW of {budget_total:.1f} mW; "
          f"top {args.copies * total:.3f} mW of {args.copies * budget_total:.1f} mW (estimate)")
    for line in basis_lines(counted, run_ns):
        print(f"sram power: {line}")
    for instance, cell, per_packet, workload, per_cycle, line_mw, budget, allowed, energy, leakage in line_rows:
        print(f"sram power: line rate {instance:32s} {per_packet} a packet"
              + ("" if workload is None else f" ({workload:.2f} in the workload)")
              + f", {per_cycle:.3f} a cycle, {line_mw:6.3f} mW of {budget:.1f} mW; the budget allows "
              f"{allowed:.3f} pJ an access, the view {energy:.3f} pJ (estimate)")
    print(f"sram power: line rate {args.level} {len(line_rows)} SRAMs {line_total:.3f} mW of {budget_total:.1f} mW; "
          f"top {args.copies * line_total:.3f} mW of {args.copies * budget_total:.1f} mW (estimate)")
    for line in block:
        print(f"sram power: {line}")
    for problem in problems:
        print(f"sram power: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
