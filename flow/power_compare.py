#!/usr/bin/env python3
"""Power and static drop of two workloads, side by side, from sign-off reports."""

import argparse
import json
import sys
from pathlib import Path

FIGURES = [
    ("power_mw", "power (mW)", "{:.2f}"),
    ("macro_power_mw", "in the SRAMs and partitions (mW)", "{:.2f}"),
    ("clock_power_mw", "clock (mW)", "{:.2f}"),
    ("workload_ns", "window (ns)", "{:.0f}"),
    ("ir_drop_pct", "worst drop (%)", "{:.4f}"),
    ("ir_drop_mv", "worst drop (mV)", "{:.3f}"),
]


def read_report(path):
    report = json.loads(Path(path).read_text())
    checks = report.get("checks", {})
    failed = [name for name in ("power", "ir") if checks.get(name, {}).get("status") != "pass"]
    # A hardened block counted by its Liberty alone means that its own run was not taken.
    for note in checks.get("power", {}).get("notes", []):
        if "only what Liberty" in note:
            failed.append(f"power ({note})")
    workload = ""
    for item in checks.get("power", {}).get("items", []):
        if item.get("name") == "total":
            workload = item["text"].split(" on the run ")[-1].split(",")[0]
    return report.get("figures", {}), failed, workload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "MISSION", "TEST"), required=True,
                        help="a level and its two report.json files")
    args = parser.parse_args()

    problems = []
    for name, mission_path, test_path in args.level:
        try:
            mission, mission_failed, mission_run = read_report(mission_path)
            test, test_failed, test_run = read_report(test_path)
        except (OSError, ValueError) as error:
            problems.append(f"{name}: {error}")
            continue
        for path, failed in ((mission_path, mission_failed), (test_path, test_failed)):
            if failed:
                problems.append(f"{name}: {', '.join(failed)} did not pass in {path}")
        print(f"{name}")
        print(f"  {'':34} {'mission':>15} {'test':>15}")
        print(f"  {'run':34} {mission_run:>15} {test_run:>15}")
        for key, label, form in FIGURES:
            cells = []
            for figures in (mission, test):
                value = figures.get(key)
                cells.append("-" if value is None else form.format(value))
            print(f"  {label:34} {cells[0]:>15} {cells[1]:>15}")
        print()

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
