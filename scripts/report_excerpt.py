#!/usr/bin/env python3
"""Writes a short excerpt of a whole sign-off run: the verdict, each check's status and its items
that did not pass, and the main figures.

Usage: scripts/report_excerpt.py RUN_NAME build/signoff/LEVEL/report.json > runs/RUN_NAME/LEVEL.txt
"""

import json
import sys

FIGURES = (
    "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "ir_drop_pct", "power_mw", "macro_power_mw", "placed_cells", "cell_area_um2",
    "utilisation_pct", "wire_length_um", "drc_violations", "router_violations",
    "lines_percent", "branches_percent", "mutants_percent", "bench_port_mpps",
)


def main():
    run, path = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        report = json.load(handle)
    print(f"# Excerpt of run {run}, {report['name']}, written by scripts/report_excerpt.py from {path}")
    print(f"verdict: {report['verdict']}")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check['status']:5} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                print(f"      {item['status']} {item['name']}: {item['text'][:300]}")
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            if isinstance(value, dict):
                value = value["value"]
            print(f"figure {name} = {value:.6g}")


if __name__ == "__main__":
    main()
