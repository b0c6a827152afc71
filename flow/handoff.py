#!/usr/bin/env python3
"""Hand-off of each level from its final layout and sign-off run, and its manifest."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SUMMARY_FIGURES = [
    ("synth_cells", "synthesized cells", "{:.0f}"),
    ("logic_cells", "logic cells, buffers and ties aside", "{:.0f}"),
    ("registers", "registers", "{:.0f}"),
    ("placed_cells", "placed instances", "{:.0f}"),
    ("cell_area_um2", "standard-cell area (um2)", "{:.1f}"),
    ("macro_area_um2", "macro area (um2)", "{:.1f}"),
    ("die_width_um", "die width (um)", "{:.2f}"),
    ("die_height_um", "die height (um)", "{:.2f}"),
    ("die_area_um2", "die area (um2)", "{:.1f}"),
    ("core_area_um2", "core area (um2)", "{:.1f}"),
    ("utilisation_pct", "core utilisation (%)", "{:.1f}"),
    ("power_mw", "total power (mW)", "{:.2f}"),
    ("internal_power_mw", "internal power (mW)", "{:.3f}"),
    ("switching_power_mw", "switching power (mW)", "{:.3f}"),
    ("leakage_power_mw", "leakage power (mW)", "{:.4f}"),
    ("clock_power_mw", "clock tree power (mW)", "{:.3f}"),
    ("macro_power_mw", "macro power (mW)", "{:.3f}"),
    ("workload_ns", "workload length (ns)", "{:.0f}"),
]
SDC_SOURCE = re.compile(r"^\s*source\s+(.*)$")
SDC_LOCAL = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.]+)\]$")


class HandoffError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"missing file: {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target):
    need(source)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    return target


def section(data, *keys):
    node = data
    trail = []
    for key in keys:
        trail.append(str(key))
        if not isinstance(node, dict) or key not in node:
            raise HandoffError(f"report has no {'.'.join(trail)}")
        node = node[key]
    return node


# sign-off report

def read_report(path):
    report = json.loads(need(path).read_text())
    verdict = section(report, "verdict")
    if verdict != "PASS":
        raise HandoffError(f"{path}: verdict {verdict}, only PASS is handed off")
    if section(report, "not_run"):
        raise HandoffError(f"{path}: checks not run: {report['not_run']}")
    return report


def check_signed_input(report, report_path, built, signed_as):
    inputs = section(report, "inputs")
    if signed_as not in inputs:
        raise HandoffError(f"{report_path}: {signed_as} is not among the run's inputs")
    if sha256(built) != inputs[signed_as]:
        raise HandoffError(f"{built} differs from the file that {report_path} signed off as {signed_as}")


# constraints

def mode_files(config_path):
    config = tomllib.loads(need(config_path).read_text())
    modes = config.get("mode")
    if not modes:
        raise HandoffError(f"{config_path}: no [[mode]]")
    return {section(mode, "name"): [Path(sdc) for sdc in section(mode, "sdc")] for mode in modes}


def sdc_closure(first):
    """The SDC and every file that it sources, in reading order, and the
    sourced files that lie outside the project."""
    local, outside = [], []
    pending = [need(first)]
    while pending:
        sdc = pending.pop(0)
        if sdc in local:
            continue
        local.append(sdc)
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            found = SDC_SOURCE.match(line)
            if not found:
                continue
            argument = found.group(1).strip()
            nested = SDC_LOCAL.match(argument)
            if nested:
                pending.append(need(sdc.parent / nested.group(1)))
            elif argument.startswith("/"):
                outside.append(argument)
            else:
                raise HandoffError(f"{sdc}:{number}: source line not understood: {line.strip()}")
    return local, outside


def write_constraints(config_path, out):
    modes = mode_files(config_path)
    lines = []
    for mode, files in modes.items():
        outside = []
        for sdc in files:
            local, external = sdc_closure(sdc)
            for path in local:
                copy(path, out / "sdc" / path.name)
            outside += external
        lines.append(f"{mode}: read {' then '.join(path.name for path in files)}")
        lines += [f"  sources {name}" for name in sorted(set(outside))]
    (out / "sdc" / "modes.txt").write_text("\n".join(lines) + "\n")
    return list(modes)


# reports

def slack_table(report, modes):
    figures = section(report, "figures")
    rows = [f"{'mode':6} {'corner':18} {'setup (ns)':>11} {'hold (ns)':>10}"]
    for mode in modes:
        for corner in CORNERS.values():
            setup = section(figures, f"setup_slack_{mode}_{corner}_ns")
            hold = section(figures, f"hold_slack_{mode}_{corner}_ns")
            rows.append(f"{mode:6} {corner:18} {setup:11.3f} {hold:10.3f}")
    return rows


def worst_paths(report):
    items = section(report, "checks", "slack", "items")
    if not items:
        raise HandoffError("report has no slack items")
    rows = []
    for item in items:
        rows.append(f"{section(item, 'name'):40} {section(item, 'status'):5} {section(item, 'text')}")
    return rows


def write_reports(level, report, report_path, modes, out):
    folder = out / "reports"
    folder.mkdir(parents=True, exist_ok=True)
    head = [f"{level}, from {report_path} (sign-off verdict {report['verdict']})", ""]

    timing = head + ["Worst slack of each mode and corner", ""]
    timing += slack_table(report, modes)
    timing += ["", "Worst path of each check", ""] + worst_paths(report)
    (folder / "timing.rpt").write_text("\n".join(timing) + "\n")

    drops = section(report, "checks", "ir", "items")
    rails = [item for item in drops if section(item, "name").startswith("drop/")]
    if not rails:
        raise HandoffError("report has no drop/ items under checks.ir")
    figures = section(report, "figures")
    ir = head + ["Static drop of each rail", ""]
    ir += [f"{item['name'][5:]:6} {section(item, 'status'):5} {section(item, 'text')}" for item in rails]
    ir += ["", f"worst {section(figures, 'ir_drop_pct'):.4f} % ({section(figures, 'ir_drop_mv'):.3f} mV)"]
    (folder / "ir.rpt").write_text("\n".join(ir) + "\n")

    summary = head + ["Cells, area and power", ""]
    for key, label, form in SUMMARY_FIGURES:
        summary.append(f"{label:38} {form.format(section(figures, key))}")
    power = section(report, "checks", "power", "items")
    total = [item for item in power if item.get("name") == "total"]
    if not total:
        raise HandoffError("report has no total item under checks.power")
    summary += ["", f"power figures: {total[0]['text']}"]
    (folder / "summary.rpt").write_text("\n".join(summary) + "\n")


# one level

def level(args):
    name = args.level
    out = Path(args.out)
    layout = Path(args.layout)
    views = Path(args.views)
    netlists = Path(args.netlists)
    signoff = Path(args.signoff)
    report_path = signoff / "report.json"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    report = read_report(report_path)
    config = tomllib.loads(need(args.config).read_text())
    gds = need(layout / "8_final.gds")
    check_signed_input(report, report_path, gds, section(config, "files", "gds"))
    check_signed_input(report, report_path, need(layout / "8_final.def"), section(config, "files", "def"))

    copy(gds, out / f"{name}.gds")
    copy(views / f"{name}.lef", out / f"{name}.lef")
    for short in CORNERS:
        copy(views / f"{name}_{short}.lib", out / f"{name}_{short}.lib")
    for short, corner in CORNERS.items():
        copy(signoff / "parasitics" / f"{corner}.spef", out / f"{name}.{corner}.spef")

    plain = need(netlists / f"{name}.v")
    supplied = need(netlists / f"{name}.pg.v")
    copy(plain, out / f"{name}.v")
    if plain.read_bytes() != supplied.read_bytes():
        copy(supplied, out / f"{name}.pg.v")
    else:
        print(f"{name}: the netlist with supply pins is the same as without, one copy handed off")

    modes = write_constraints(Path(args.config), out)
    write_reports(name, report, report_path, modes, out)
    print(f"{name}: hand-off in {out}")


# manifest

def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def manifest(args):
    out = Path(args.out)
    commit = git("rev-parse", "--short", "HEAD")
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    lines = [
        f"hand-off run {args.run}",
        f"commit {commit}{' (working tree dirty)' if dirty else ''}",
    ]
    for name in args.levels:
        report_path = Path(args.signoff) / name / "report.json"
        report = read_report(report_path)
        lines.append(f"{name} sign-off {report_path} verdict {report['verdict']} sha256 {sha256(report_path)}")
        if not (out / name).is_dir():
            raise HandoffError(f"missing level folder: {out / name}")
    files = sorted(p for p in out.rglob("*") if p.is_file() and p.name != "MANIFEST.txt")
    lines += ["", "sha256  bytes  file"]
    for path in files:
        lines.append(f"{sha256(path)}  {path.stat().st_size}  {path.relative_to(out)}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {out / 'MANIFEST.txt'}, {len(files)} files")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("level")
    one.add_argument("level")
    for option in ("out", "layout", "views", "netlists", "signoff", "config"):
        one.add_argument(f"--{option}", required=True)
    whole = commands.add_parser("manifest")
    whole.add_argument("levels", nargs="+")
    whole.add_argument("--out", required=True)
    whole.add_argument("--signoff", required=True)
    whole.add_argument("--run", required=True)
    args = parser.parse_args()
    try:
        {"level": level, "manifest": manifest}[args.command](args)
    except (HandoffError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        # A half-written level folder must not pass for a hand-off.
        if args.command == "level":
            shutil.rmtree(args.out, ignore_errors=True)
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
