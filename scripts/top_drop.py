#!/usr/bin/env python3
"""Static drop of the top's grid with each partition's current spread over its supply straps.

Sign-off's drop check feeds a hardened partition's whole current in at one node at the partition's centre.
This check takes the same top layout, power and feed points, and spreads each partition's current over
the partition's own supply straps on its top supply layer, in equal shares every --step um, where the
partition's grid meets the top's (scripts/top_drop.tcl). With --mode point it feeds the partitions in as
the sign-off check does, which must reproduce that check's figure.

Inputs: the top's sign-off run (layout/final.odb and power/instances.tsv), its configuration (the feed
points under [power] sources), each partition's sign-off run (report.json, power_mw) and the platform's
resistances (setRC.tcl: kohm a um of minimum-width wire, and a cut; M8 and M9 take M7's, V9 V8's).
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

NETS = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"top drop: FAIL, {message}")
    sys.exit(1)


def layer_resistances(set_rc):
    """Layer -> kohm a um of minimum-width wire (metal) or kohm a cut (via), from the platform's set_layer_rc
    lines. The analysis turns a metal's figure into ohms a square by the layer's minimum width."""
    if not Path(set_rc).is_file():
        fail(f"missing {set_rc}")
    metal, via = {}, {}
    for line in Path(set_rc).read_text().splitlines():
        match = re.match(r"^set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)", line)
        if match:
            metal[match.group(1)] = float(match.group(2))
        match = re.match(r"^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", line)
        if match:
            via[match.group(1)] = float(match.group(2))
    if sorted(metal) != [f"M{i}" for i in range(1, 8)] or sorted(via) != [f"V{i}" for i in range(1, 9)]:
        fail(f"{set_rc} does not give M1 to M7 and V1 to V8")
    via["V9"] = via["V8"]
    return {**metal, **via}


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the feed points")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=RUN FOLDER of each partition")
    parser.add_argument("--set-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--mode", choices=("spread", "point"), default="spread")
    parser.add_argument("--step", type=float, default=5.4, help="um between sinks along a strap")
    parser.add_argument("--limit", type=float, required=True, help="largest drop, % of the supply")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    odb = run / "layout" / "final.odb"
    table = run / "power" / "instances.tsv"
    for path in (odb, table, Path(args.config)):
        if not path.is_file():
            fail(f"missing {path}")
    with open(args.config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources", {})
    if sorted(sources) != sorted(NETS):
        fail(f"{args.config} gives feed points for {sorted(sources)}, not {sorted(NETS)}")

    watts = {}
    with open(table) as handle:
        rows = csv.reader(handle, delimiter="\t")
        head = next(rows, None)
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table} does not begin with the expected columns")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{table} line {number} has {len(row)} fields")
            try:
                watts[row[0].replace(chr(92), '')] = float(row[5])
            except ValueError:
                fail(f"{table} line {number}: total {row[5]!r} is no number")

    partitions = {}
    for item in args.partition:
        master, _, folder = item.partition("=")
        report = Path(folder) / "report.json"
        if not report.is_file():
            fail(f"missing {report}")
        figures = json.loads(report.read_text()).get("figures", {})
        value = figures.get("power_mw")
        value = value.get("value") if isinstance(value, dict) else value
        if not isinstance(value, (int, float)):
            fail(f"{report} has no power_mw figure")
        partitions[master] = value * 1e-3
    if not partitions:
        fail("no --partition given")

    rc = layer_resistances(args.set_rc)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    own_mw = sum(watts.values()) * 1e3
    results = {}
    for net in NETS:
        data = out / f"{net}_{args.mode}.data.tcl"
        voltage_file = out / f"{net}_{args.mode}.voltage.csv"
        voltage_file.unlink(missing_ok=True)
        points = [f"{{{layer} {x} {y}}}" for layer, x, y in sources[net]]
        data.write_text(
            f"set odb {{{odb.resolve()}}}\nset net {net}\nset volts {args.volts}\nset mode {args.mode}\n"
            f"set step_um {args.step}\nset voltage_file {{{voltage_file.resolve()}}}\n"
            f"set prepared {{{(out / f'{net}_{args.mode}.odb').resolve()}}}\n"
            f"set rc {tcl_list(f'{name} {value}' for name, value in rc.items())}\n"
            f"set partitions {tcl_list(f'{name} {value}' for name, value in partitions.items())}\n"
            f"set sources {tcl_list(points)}\n"
            f"set watts {tcl_list('{' + name + '} ' + repr(value) for name, value in watts.items())}\n")
        prepared = out / f"{net}_{args.mode}.odb"
        for stage in ("prepare", "analyze"):
            log = out / f"{net}_{args.mode}_{stage}.log"
            with open(log, "w") as handle:
                status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                                         str(Path(__file__).with_name("top_drop.tcl"))],
                                        env={**os.environ, "DROP_DATA": str(data.resolve()), "DROP_STAGE": stage},
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            text = log.read_text()
            if status or "top drop: FAIL" in text or f"top drop: {stage} of {net} done" not in text:
                lines = [line for line in text.splitlines() if "FAIL" in line or "ERROR" in line or "Signal" in line]
                fail(f"the {stage} stage of {net} did not finish ({log}): {lines[-1] if lines else 'no message'}")
        if not voltage_file.is_file():
            fail(f"the analysis of {net} wrote no {voltage_file}")
        worst = {"cell": (0.0, ""), "sink": (0.0, "")}
        count = 0
        with open(voltage_file) as handle:
            for row in csv.DictReader(handle):
                try:
                    volts = float(row["Voltage"])
                except (KeyError, ValueError):
                    fail(f"{voltage_file} has a row without a voltage: {row}")
                drop = args.volts - volts if NETS[net] == "POWER" else volts
                kind = "sink" if row["Instance"].startswith("drop_sink_") else "cell"
                if drop > worst[kind][0]:
                    worst[kind] = (drop, f"{row['Instance']} ({row['X location']}, {row['Y location']})")
                count += 1
        if not count:
            fail(f"{voltage_file} lists no instance")
        results[net] = worst

    status = 0
    print(f"top drop: {args.mode} mode, partitions {', '.join(f'{name} {value * 1e3:.3f} mW' for name, value in partitions.items())}"
          f" a copy, the top's own cells {own_mw:.3f} mW (run {run})")
    for net, worst in results.items():
        drop, where = max(worst.values())
        pct = 100 * drop / args.volts
        verdict = "pass" if pct <= args.limit else "FAIL"
        status |= pct > args.limit
        line = f"top drop: {net} {pct:.3f}% ({drop * 1e3:.2f} mV) at {where}, at most {args.limit}%: {verdict}"
        if args.mode == "spread":
            line += f"; at the partitions' straps {100 * worst['sink'][0] / args.volts:.3f}%"
        print(line)
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
