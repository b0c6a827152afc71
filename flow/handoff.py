#!/usr/bin/env python3
"""Hand-off of each level from its final layout and sign-off run, and its manifest."""

import argparse
import hashlib
import json
import os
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
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
HELPER_MARK = "\0helper"
ARRIVAL_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
# The value is a number, a variable or one bracketed command such as
# [expr {$fabric_period - 1.0}].
DELAY_LINE = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[[^\[\]]*\]|[^\s\[]+)\s+(.+)$")
ARRIVAL_COLUMNS = ["clock", "mean", "late", "early", "registers", "reference"]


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
# The project's SDCs take the mean clock arrival from the sign-off command's
# helper, which the chip team does not have. Each mode's files are read into
# one text with the local files inlined, and the helper's reference pin is
# replaced by the measured arrival of each corner.

def mode_files(config_path):
    config = tomllib.loads(need(config_path).read_text())
    modes = config.get("mode")
    if not modes:
        raise HandoffError(f"{config_path}: no [[mode]]")
    return {section(mode, "name"): [Path(sdc) for sdc in section(mode, "sdc")] for mode in modes}


def inline(sdc, trail=()):
    """The lines of an SDC with the local files that it sources put in place."""
    sdc = need(sdc)
    if sdc in trail:
        raise HandoffError(f"{sdc} sources itself")
    lines = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        found = SDC_SOURCE.match(line)
        if not found:
            lines.append(line)
            continue
        argument = found.group(1).strip()
        nested = SDC_LOCAL.match(argument)
        if nested:
            lines += inline(sdc.parent / nested.group(1), trail + (sdc,))
        elif argument == SIGNOFF_HELPER:
            lines.append(HELPER_MARK)
        elif argument.startswith("/"):
            raise HandoffError(f"{sdc}:{number}: sources {argument}, outside the project")
        else:
            raise HandoffError(f"{sdc}:{number}: source line not understood: {line.strip()}")
    return lines


def mode_text(files):
    lines = []
    for sdc in files:
        if lines:
            lines.append("")
        lines += inline(sdc)
    return lines


def arrival_names(lines):
    """{variable: clock} of the helper's calls, and the head: every line
    before the first call, which sets what the arrival depends on."""
    names = {}
    head = None
    for index, line in enumerate(lines):
        found = ARRIVAL_CALL.match(line)
        if found:
            names[found.group(1)] = found.group(2)
            if head is None:
                head = [text for text in lines[:index] if text != HELPER_MARK]
        elif "at_mean_arrival" in line or "mean_clock_arrival" in line:
            raise HandoffError(f"use of the arrival helper not understood: {line.strip()}")
    if names and HELPER_MARK not in lines:
        raise HandoffError("the arrival helper is called but never sourced")
    return names, head or []


def write_heads(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode, files in mode_files(args.config).items():
        names, head = arrival_names(mode_text(files))
        (out / f"{mode}.head.sdc").write_text("\n".join(head) + "\n")
        (out / f"{mode}.clocks").write_text(" ".join(sorted(set(names.values()))) + "\n")
    print(f"{args.level}: constraint heads in {out}")


def read_arrivals(path):
    rows = need(path).read_text().splitlines()
    if not rows or rows[0].split("\t") != ARRIVAL_COLUMNS:
        raise HandoffError(f"{path}: not an arrival table")
    found = {}
    for row in rows[1:]:
        words = row.split("\t")
        if len(words) != len(ARRIVAL_COLUMNS):
            raise HandoffError(f"{path}: line not understood: {row}")
        clock, mean, late, early, registers, reference = words
        try:
            found[clock] = {"mean": float(mean), "late": float(late), "early": float(early),
                            "registers": int(registers), "reference": reference}
        except ValueError:
            raise HandoffError(f"{path}: line not understood: {row}") from None
    return found


def budget_line(line, names):
    """A port delay against the helper's reference, given by value instead."""
    found = DELAY_LINE.match(line)
    if not found:
        for name in names:
            if re.search(rf"\${name}\b", line):
                raise HandoffError(f"use of the arrival not understood: {line.strip()}")
        return line
    indent, command, name, side, value, rest = found.groups()
    if name not in names:
        raise HandoffError(f"{name} is no arrival: {line.strip()}")
    clock = names[name]
    # The reference register's late arrival counts for -max and its early one
    # for -min. An output delay counts back from the capture edge.
    edge = "late" if side == "max" else "early"
    sign = "+" if command == "set_input_delay" else "-"
    return f"{indent}{command} -clock {clock} -{side} [expr {{{value} {sign} ${clock}_{edge}}}] {rest}"


def arrival_block(level, corners, arrivals, names):
    if len(corners) == 1:
        where = f"{corners[0]} corner ({CORNERS[corners[0]]})"
    else:
        where = f"every corner (as measured at the {corners[0]} one)"
    lines = [
        f"# Clock arrival at the registers of the released {level}, {where},",
        "# with sign-off's parasitics, in ns. The budgets count from the register",
        "# nearest the mean arrival, at its late arrival for -max and its early",
        "# arrival for -min, as sign-off timed them.",
        "set_propagated_clock [all_clocks]",
    ]
    for clock in sorted(set(names.values())):
        figure = arrivals[clock]
        lines += [
            f"# {clock}: mean {figure['mean']:.3f} over {figure['registers']} registers, "
            f"nearest {figure['reference']}",
            f"set {clock}_late {figure['late']:.3f}",
            f"set {clock}_early {figure['early']:.3f}",
        ]
    return lines


def standalone(level, mode, corners, lines, names, arrivals):
    where = f"{corners[0]} corner" if len(corners) == 1 else "every corner"
    text = [f"# {level}, {mode} mode, {where}: stand-alone constraints of the hand-off", ""]
    for line in lines:
        if line == HELPER_MARK:
            if names:
                text += arrival_block(level, corners, arrivals, names)
        elif ARRIVAL_CALL.match(line):
            continue
        else:
            text.append(budget_line(line, names))
    for line in text:
        if SDC_SOURCE.match(line):
            raise HandoffError(f"{level} {mode}: a source line is left: {line.strip()}")
    return "\n".join(text) + "\n"


def write_constraints(level, config_path, arrival_dir, out):
    config = tomllib.loads(need(config_path).read_text())
    macros = [section(macro, "name") for macro in config.get("macro", []) if "lib" in macro]
    folder = out / "sdc"
    folder.mkdir(parents=True, exist_ok=True)
    modes = mode_files(config_path)
    rows = [["mode", "corner", "constraints", "parasitics", "views"]]
    for mode, files in modes.items():
        lines = mode_text(files)
        names, head = arrival_names(lines)
        measured = need(arrival_dir / f"{mode}.head.sdc").read_text()
        if measured != "\n".join(head) + "\n":
            raise HandoffError(f"{arrival_dir}: the arrivals of mode {mode} were measured on other constraints")

        # One file serves every corner where the arrivals round alike.
        arrivals = {}
        values = {}
        for corner in CORNERS:
            arrivals[corner] = read_arrivals(arrival_dir / f"{mode}.{corner}.tsv") if names else {}
            for clock in set(names.values()) - set(arrivals[corner]):
                raise HandoffError(f"no arrival of {clock} in mode {mode} at the {corner} corner")
            values[corner] = tuple((clock, f"{figure['late']:.3f}", f"{figure['early']:.3f}")
                                   for clock, figure in sorted(arrivals[corner].items()))
        if len(set(values.values())) == 1:
            groups = {f"{level}.{mode}.sdc": list(CORNERS)}
        else:
            groups = {f"{level}.{mode}.{corner}.sdc": [corner] for corner in CORNERS}

        for name, corners in groups.items():
            text = standalone(level, mode, corners, lines, names, arrivals[corners[0]])
            (folder / name).write_text(text)
            for corner in corners:
                views = ",".join(f"../{macro}/{macro}_{corner}.lib" for macro in macros) or "-"
                rows.append([mode, corner, f"sdc/{name}", f"{level}.{CORNERS[corner]}.spef", views])

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    (folder / "modes.txt").write_text("\n".join(table) + "\n")
    return list(modes)


def read_modes(folder):
    path = need(folder / "sdc" / "modes.txt")
    rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not rows or rows[0] != ["mode", "corner", "constraints", "parasitics", "views"]:
        raise HandoffError(f"{path}: not a table of modes")
    found = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise HandoffError(f"{path}: line not understood: {' '.join(row)}")
        mode, corner, constraints, parasitics, views = row
        found[mode, corner] = {
            "sdc": folder / constraints,
            "spef": folder / parasitics,
            "views": [] if views == "-" else [folder / view for view in views.split(",")],
        }
    return found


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

    modes = write_constraints(name, Path(args.config), Path(args.arrivals), out)
    write_reports(name, report, report_path, modes, out)
    print(f"{name}: hand-off in {out}")


# manifest

def signoff_folders(args):
    """Sign-off folder of each level, from LEVEL=FOLDER entries."""
    found = {}
    for entry in args.signoff:
        if "=" not in entry:
            raise HandoffError(f"--signoff {entry}: give LEVEL=FOLDER")
        level, folder = entry.split("=", 1)
        found[level] = Path(folder)
    missing = [level for level in args.levels if level not in found]
    if missing:
        raise HandoffError(f"no sign-off folder for {' '.join(missing)}")
    return found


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
    signoff = signoff_folders(args)
    for name in args.levels:
        report_path = signoff[name] / "report.json"
        report = read_report(report_path)
        lines.append(f"{name} sign-off {report_path} verdict {report['verdict']} sha256 {sha256(report_path)}")
        if not (out / name).is_dir():
            raise HandoffError(f"missing level folder: {out / name}")
        for (mode, corner), files in read_modes(out / name).items():
            lines.append(f"{name} {mode} {corner}: {files['sdc'].relative_to(out)} with {files['spef'].relative_to(out)}")
    files = sorted(p for p in out.rglob("*") if p.is_file() and p.name != "MANIFEST.txt")
    lines += ["", "sha256  bytes  file"]
    for path in files:
        lines.append(f"{sha256(path)}  {path.stat().st_size}  {path.relative_to(out)}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {out / 'MANIFEST.txt'}, {len(files)} files")


# timing of the hand-off alone

def inside(path, root):
    path = Path(os.path.abspath(path))
    if Path(os.path.abspath(root)) not in path.parents:
        raise HandoffError(f"{path} lies outside the hand-off {root}")
    return path


def run_timer(args, level, mode, corner, files, work):
    """{setup, hold} in ns from one session, or the reason there is none."""
    kit = dict(entry.split("=", 1) for entry in args.kit)
    if corner not in kit:
        return f"no kit Liberty for the {corner} corner"
    root = Path(args.handoff)
    try:
        netlist = inside(need(root / level / f"{level}.v"), root)
        sdc = inside(need(files["sdc"]), root)
        spef = inside(need(files["spef"]), root)
        views = [inside(need(view), root) for view in files["views"]]
    except HandoffError as error:
        return str(error)
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, LEVEL=level, NETLIST=str(netlist), SPEF=str(spef), SDC=str(sdc),
                       LIBERTY=" ".join(kit[corner].split() + [str(view) for view in views]),
                       REPORT=str(work / f"{mode}.{corner}.rpt"))
    log = work / f"{mode}.{corner}.log"
    with open(log, "w") as stream:
        result = subprocess.run([*args.sta.split(), "-exit", str(Path(__file__).with_name("handoff_timing.tcl"))],
                                stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                env=environment)
    text = log.read_text()
    failed = re.search(r"^FAIL hand-off timing: (.*)$", text, re.MULTILINE)
    if failed:
        return failed.group(1)
    found = re.findall(r"^slack setup (\S+) hold (\S+)$", text, re.MULTILINE)
    if result.returncode != 0 or len(found) != 1:
        return f"timer stopped (exit {result.returncode}), see {log}"
    try:
        return {"setup": float(found[0][0]), "hold": float(found[0][1])}
    except ValueError:
        return f"slack not understood in {log}"


def timing(args):
    root = Path(args.handoff)
    work = Path(args.work)
    tolerance = args.tolerance
    rows = [
        f"hand-off timing of {root}, tolerance {tolerance:.4f} ns (slack in ns)",
        "",
        f"{'level':14} {'mode':6} {'corner':7} {'setup':>9} {'sign-off':>9} {'diff':>8} "
        f"{'hold':>9} {'sign-off':>9} {'diff':>8}  verdict",
    ]
    print("\n".join(rows), flush=True)
    failures = 0
    count = 0
    signoff = signoff_folders(args)
    for level in args.levels:
        report_path = signoff[level] / "report.json"
        figures = section(json.loads(need(report_path).read_text()), "figures")
        modes = read_modes(root / level)

        # every mode and corner that sign-off reports
        pairs = []
        for key in figures:
            found = re.fullmatch(r"setup_slack_(\w+?)_(slow|typ|fast)_\w+_ns", key)
            if found and key == f"setup_slack_{found.group(1)}_{CORNERS[found.group(2)]}_ns":
                pairs.append((found.group(1), found.group(2)))
        if args.only:
            pairs = [pair for pair in pairs if f"{pair[0]}.{pair[1]}" in args.only]
            if len(pairs) != len(args.only):
                raise HandoffError(f"{report_path}: no figures of some of {' '.join(args.only)}")
        if not pairs:
            raise HandoffError(f"{report_path}: no slack figures")

        for mode, corner in pairs:
            signed = {side: section(figures, f"{side}_slack_{mode}_{CORNERS[corner]}_ns") for side in ("setup", "hold")}
            if (mode, corner) in modes:
                measured = run_timer(args, level, mode, corner, modes[mode, corner], work / level)
            else:
                measured = f"{root / level}/sdc/modes.txt has no {mode} {corner}"
            line = f"{level:14} {mode:6} {corner:7} "
            if isinstance(measured, str):
                line += " ".join(f"{'-':>9} {signed[side]:9.4f} {'-':>8}" for side in ("setup", "hold"))
                line += f"  FAIL: {measured}"
                failures += 1
            else:
                differences = {side: measured[side] - signed[side] for side in ("setup", "hold")}
                over = [side for side, difference in differences.items() if abs(difference) > tolerance]
                line += " ".join(f"{measured[side]:9.4f} {signed[side]:9.4f} {differences[side]:+8.4f}"
                                 for side in ("setup", "hold"))
                line += f"  FAIL: {' and '.join(over)} over the tolerance" if over else "  ok"
                failures += bool(over)
            count += 1
            rows.append(line)
            print(line, flush=True)

    verdict = f"{'FAIL' if failures else 'PASS'} hand-off timing: {count - failures} of {count} rows within the tolerance"
    rows += ["", verdict]
    work.mkdir(parents=True, exist_ok=True)
    (work / "table.txt").write_text("\n".join(rows) + "\n")
    print(f"\n{verdict}\ntable: {work / 'table.txt'}")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("level")
    one.add_argument("level")
    for option in ("out", "layout", "views", "netlists", "signoff", "config", "arrivals"):
        one.add_argument(f"--{option}", required=True)
    heads = commands.add_parser("heads")
    heads.add_argument("level")
    heads.add_argument("--config", required=True)
    heads.add_argument("--out", required=True)
    compare = commands.add_parser("timing")
    compare.add_argument("levels", nargs="+")
    compare.add_argument("--handoff", required=True)
    compare.add_argument("--signoff", action="append", required=True, help="LEVEL=FOLDER ...")
    compare.add_argument("--work", required=True)
    compare.add_argument("--sta", required=True)
    compare.add_argument("--kit", action="append", default=[], help="CORNER=LIBERTY ...")
    compare.add_argument("--tolerance", type=float, required=True)
    compare.add_argument("--only", nargs="+", help="MODE.CORNER")
    whole = commands.add_parser("manifest")
    whole.add_argument("levels", nargs="+")
    whole.add_argument("--out", required=True)
    whole.add_argument("--signoff", action="append", required=True, help="LEVEL=FOLDER ...")
    whole.add_argument("--run", required=True)
    args = parser.parse_args()
    try:
        {"level": level, "heads": write_heads, "timing": timing, "manifest": manifest}[args.command](args)
    except (HandoffError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        # A half-written level folder must not pass for a hand-off.
        if args.command == "level":
            shutil.rmtree(args.out, ignore_errors=True)
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
