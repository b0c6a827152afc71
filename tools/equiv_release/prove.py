#!/usr/bin/env python3
"""Prove one release of the RTL equal to an earlier one in mission mode with eqcheck."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM = os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

SRAM_MODEL = "tests/models/sram_bist_mux.v"
SRAM_ARRAY = "mbf_sram_array"

# design description, clocks, resets and mission constants of each level
LEVELS = {
    "mbf_partition": {
        "design": "designs/mbf_partition.json",
        "clocks": ["clk"],
        "reset": {"rst_n": 0},
        "constants": {"scan_en": 0},
        "new_ports": "bist_",
        "test_ports": "bist_",
    },
    "mbf_top": {
        "design": "design.json",
        "clocks": ["clk", "clk_evt"],
        "reset": {"rst_n": 0, "rst_evt_n": 0},
        "constants": {"scan_mode": 0, "scan_en": 0},
        "new_ports": None,
        # reset ticks of a design with two clocks
        "settle_on": "each_clock",
    },
}

# a module of the top that is proved on its own, with its new inputs at 0
MODULE = {
    "design": "design.json",
    "clocks": ["clk"],
    "reset": {"rst_n": 0},
    "constants": {},
    "new_ports": "",
}

# AHB-Lite addresses of the memory-test registers, never selected at the top
TEST_REGISTERS = (0x2004, 0x2017)

# phase ring of a level, and its bus outputs with the ring bit that is high in
# their valid cycle
VALID_CYCLES = {
    "mbf_partition": {
        "ring": ("u_capture.phase", 8),
        "outputs": {"row_out": 4, "col_part_out": 2, "col_end": 3},
    },
}
RING_OUTPUT = "phase_ring"

SYNTH = os.environ.get("SYNTH", "gatesyn")
EQUIV = os.environ.get("EQUIV", "eqcheck")

LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

VERDICTS = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}


def run(command, log, cwd=None):
    print("+ " + " ".join(command), file=log, flush=True)
    return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd).returncode


def export(revision, target, log):
    """Copy the RTL and design descriptions of a commit, or of the work tree."""
    os.makedirs(target)
    if revision in ("", "."):
        for item in ("rtl", "designs"):
            shutil.copytree(item, os.path.join(target, item))
        shutil.copy("design.json", target)
        return 0
    archive = subprocess.run(["git", "archive", revision, "rtl", "designs", "design.json"],
                             stdout=subprocess.PIPE, stderr=log)
    if archive.returncode != 0:
        return archive.returncode
    return subprocess.run(["tar", "-x", "-C", target], input=archive.stdout, stderr=log).returncode


def read_ports(release, top, files, out, threads, log):
    command = [SYNTH, "ports", "--top", top, "--threads", str(threads), "-o", out]
    command += [os.path.join(release, source) for source in files]
    if run(command, log) != 0:
        return None
    with open(out) as handle:
        ports = json.load(handle)["modules"][top]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


def wrapper(top, ports, mission, valid=None):
    """Text of the wrapper that gives a release the mission ports of the earlier one."""
    sampled = valid["outputs"] if valid else {}
    declared = []
    for name, (direction, width) in mission.items():
        bits = f"[{width - 1}:0] " if width > 1 else ""
        declared.append(f"  {direction} wire {bits}{name}")
    if valid:
        ring, period = valid["ring"]
        declared.append(f"  output wire [{period - 1}:0] {RING_OUTPUT}")

    lines = [f"module {top}_mission ("]
    lines.append(",\n".join(declared))
    lines.append(");")

    if top == "mbf_top":
        first, last = TEST_REGISTERS
        lines += [
            "",
            "  // no AHB-Lite transfer to the test registers",
            f"  wire test_register = ahb_haddr >= 14'h{first:x} && ahb_haddr <= 14'h{last:x};",
            "  wire selected = ahb_hsel & ~test_register;",
        ]

    # Each design's bus outputs are seen in the valid cycles of its own phase
    # ring. The ring is an output too, so the proof also shows that both
    # designs have the same valid cycles.
    if valid:
        lines += ["", "  // bus outputs in their valid cycles", f"  assign {RING_OUTPUT} = u_design.{ring};"]
        for name, bit in sampled.items():
            width = mission[name][1]
            lines += ["", f"  wire [{width - 1}:0] {name}_any;",
                      f"  assign {name} = {RING_OUTPUT}[{bit}] ? {name}_any : {width}'d0;"]

    connections = []
    for name, (direction, width) in ports.items():
        if name not in mission:
            driven = "" if direction == "output" else f"{width}'d0"
        elif top == "mbf_top" and name == "ahb_hsel":
            driven = "selected"
        elif name in sampled:
            driven = f"{name}_any"
        else:
            driven = name
        connections.append(f"    .{name}({driven})")
    lines += ["", f"  {top} u_design (", ",\n".join(connections), "  );", "", "endmodule", ""]
    return "\n".join(lines)


def shell(module, ports, union):
    """Text of a module that is only a box with the pins of the new release."""
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {direction} wire {f'[{width - 1}:0] ' if width > 1 else ''}{name}"
                            for name, (direction, width) in ports.items()))
    lines += [");", "", f"  {module}_box u_box ("]
    connections = []
    for name, (direction, width) in union.items():
        if name in ports:
            driven = name
        else:
            driven = "" if direction == "output" else f"{width}'d0"
        connections.append(f"    .{name}({driven})")
    lines += [",\n".join(connections), "  );", "", "endmodule", "", f"module {module}_box ("]
    lines.append(",\n".join(f"  {direction} wire {f'[{width - 1}:0] ' if width > 1 else ''}{name}"
                            for name, (direction, width) in union.items()))
    lines += [");", "endmodule", ""]
    return "\n".join(lines)


def mission_ports(golden, revised, new_ports):
    """Ports that differ, other than new ones that new_ports allows."""
    added = sorted(name for name in set(revised) - set(golden)
                   if new_ports is None or not name.startswith(new_ports))
    lost = sorted(set(golden) - set(revised))
    changed = sorted(name for name in set(revised) & set(golden) if revised[name] != golden[name])
    return added, lost, changed


def reference(top, release, files, target, libraries, threads, log, boxes):
    command = [SYNTH, "ref", "--top", f"{top}_mission"]
    for library in libraries:
        command += ["--lib", library]
    command += ["-o", target, "--findings", target + ".found", "--threads", str(threads)]
    for box in boxes:
        command += ["--blackbox", box]
    command += [os.path.join(release, source) for source in files]
    if run(command, log) != 0:
        return None
    found = set()
    with open(target + ".found") as handle:
        for line in handle:
            if line.strip():
                found.add(line.split()[0])
    return sorted(found & LOOSE_FINDINGS)


def job_file(path, golden, top, level, libraries, loose, threads, wall, reset_cycles=None):
    constants = ", ".join(f"{name}: {value}" for name, value in level["constants"].items())
    reset = ", ".join(f"{name}: {value}" for name, value in level["reset"].items())
    lines = [
        "input_paths:",
        f"  - ['in/{golden}', 'in/{golden}.boxes']",
        f"  - ['in/net.v', 'in/{golden}.boxes']",
        f"verilog_design1_top: '{top}_mission'",
        f"verilog_design2_top: '{top}_mission'",
        f"liberty_files: [{', '.join(repr(library) for library in libraries)}]",
    ]
    if reset_cycles is None:
        lines.append("mode: replace")
    else:
        lines += ["mode: reset", f"reset: {{{reset}}}", f"reset_cycles: {reset_cycles}"]
    # settle_on: each_clock takes golden_x: free alone, beside mode reset
    rounds = reset_cycles is not None and level.get("settle_on")
    lines += [
        f"golden_x: {'dont_care' if loose and not rounds else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in level['clocks'])}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        f"report_json: {os.path.splitext(path)[0]}.json",
        f"log_file: {os.path.splitext(path)[0]}.log",
        f"trace_vcd: {os.path.splitext(path)[0]}.vcd",
    ]
    if rounds:
        lines.append(f"settle_on: {level['settle_on']}")
    # glitches and crossings between the clocks are left to the crossing check
    if len(level["clocks"]) > 1:
        lines.append("control_rule: off")
    return "\n".join(lines) + "\n"


def prove(work, name, log):
    start = time.time()
    status = run([EQUIV, "--config", f"{name}.yaml"], log, cwd=work)
    seconds = time.time() - start
    summary = {"exit": status, "verdict": VERDICTS.get(status, f"not run (exit {status})"),
               "seconds": round(seconds)}
    try:
        with open(os.path.join(work, f"{name}.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return summary
    summary["why"] = report.get("why", "")
    summary["assumes"] = report.get("assumes", [])
    differences = (report.get("comparison") or {}).get("differences") or []
    if differences:
        first = differences[0]
        summary["difference"] = {
            "point": first.get("golden"),
            "frames": first.get("frames"),
            "witness_complete": first.get("witness_complete"),
        }
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="a level, or a module of the top")
    parser.add_argument("--golden", required=True, help="commit of the earlier release, or . for the work tree")
    parser.add_argument("--revised", default="", help="commit of the new release; the work tree if empty")
    parser.add_argument("--patch", help="a patch of rtl/ applied to the new release, for the check on a bad input")
    parser.add_argument("--out", required=True, help="folder of the job; its real path is used")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1500, help="budget of each proof, in seconds")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--mode", choices=("reset", "replace"), default="reset",
                        help="mode of the release proof: both ways from a reset, or one way from any power-up")
    parser.add_argument("--box", action="append", default=[],
                        help="a module of the level that is a box in both releases")
    parser.add_argument("--liberty-sram", action="store_true",
                        help="the SRAM as its Liberty cell, compared at every pin, in place of the model")
    parser.add_argument("--valid", action="store_true",
                        help="compare the level's bus outputs in their valid cycles alone")
    args = parser.parse_args()

    level = LEVELS.get(args.top, MODULE)
    repository = os.getcwd()
    model = os.path.join(repository, SRAM_MODEL)
    valid = VALID_CYCLES.get(args.top) if args.valid else None
    if args.valid and not valid:
        print(f"{args.top}: no output of this level has a valid cycle to sample")
        return 5

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    log = open(os.path.join(work, "prove.log"), "w")

    # both releases
    releases = {"golden": os.path.join(work, "golden"), "revised": os.path.join(work, "revised")}
    for role, revision in (("golden", args.golden), ("revised", args.revised)):
        if export(revision, releases[role], log) != 0:
            print(f"{role} release {revision or 'work tree'}: its RTL could not be read (see {work}/prove.log)")
            return 5
    if args.patch:
        with open(args.patch) as handle:
            status = subprocess.run(["patch", "-s", "-p1", "-d", releases["revised"]], stdin=handle,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print(f"{args.patch}: the patch does not apply (see {work}/prove.log)")
            return 5

    files = {}
    for role, release in releases.items():
        with open(os.path.join(release, level["design"])) as handle:
            files[role] = json.load(handle)["files"]

    # Ports. The new release may add ports for the memory test alone; every
    # other port must be the same in both.
    ports = {}
    for role, release in releases.items():
        ports[role] = read_ports(release, args.top, files[role], os.path.join(work, f"{role}.ports.json"),
                                 args.threads, log)
        if ports[role] is None:
            print(f"{args.top}: the ports of the {role} release could not be read (see {work}/prove.log)")
            return 5
    added, lost, changed = mission_ports(ports["golden"], ports["revised"], level["new_ports"])
    if added or lost or changed:
        print(f"{args.top}: the mission ports differ (added {added}, lost {lost}, changed {changed})")
        return 5

    # Test ports are out of the comparison also where the earlier release has
    # them: the inputs are tied to 0 and the outputs are left open.
    test_ports = level.get("test_ports")
    mission = {name: port for name, port in ports["golden"].items()
               if not (test_ports and name.startswith(test_ports))}

    # Boxes. Both releases get the box of a module with the pins of the new
    # release, so the box pins show that the new design holds every new input
    # of the module at 0. That the module itself is unchanged with those
    # inputs at 0 is proved on its own.
    boxes = [] if args.liberty_sram else [SRAM_ARRAY]
    for module in args.box:
        inner = {}
        for role, release in releases.items():
            inner[role] = read_ports(release, module, files[role], os.path.join(work, f"{role}.{module}.json"),
                                     args.threads, log)
            if inner[role] is None:
                print(f"{module}: the ports of the {role} release could not be read (see {work}/prove.log)")
                return 5
        added, lost, changed = mission_ports(inner["golden"], inner["revised"], "")
        if lost or changed:
            print(f"{module}: ports lost {lost} or changed {changed}, so it cannot be a box")
            return 5
        for role, release in releases.items():
            if f"rtl/{module}.sv" not in files[role]:
                print(f"{module}: rtl/{module}.sv is not a source of the {role} release")
                return 5
            with open(os.path.join(release, f"{module}_box.v"), "w") as handle:
                handle.write(shell(module, inner[role], inner["revised"]))
            files[role] = [f"{module}_box.v" if source == f"rtl/{module}.sv" else source for source in files[role]]
        boxes.append(f"{module}_box")

    # same wrapper around both releases, and the same SRAM model
    for role, release in releases.items():
        with open(os.path.join(release, f"{args.top}_mission.v"), "w") as handle:
            handle.write(wrapper(args.top, ports[role], mission, valid))
        files[role] = files[role] + [f"{args.top}_mission.v"]
        if not args.liberty_sram:
            shutil.copy(model, os.path.join(release, "sram_bist_mux.v"))
            files[role] = ["sram_bist_mux.v"] + files[role]
    libraries = [CELLS, SRAM] if args.liberty_sram else [CELLS]

    # references of both releases
    loose = {}
    for role, release in releases.items():
        loose[role] = reference(args.top, release, files[role], os.path.join(inputs, f"{role}.v"), libraries,
                                args.threads, log, boxes)
        if loose[role] is None:
            print(f"{args.top}: the reference of the {role} release could not be written (see {work}/prove.log)")
            return 5

    # The new release is synthesized flat with its wrapper, so that its stages
    # have the ports of the references and serve as hints.
    command = [SYNTH, "--top", f"{args.top}_mission"]
    for library in libraries:
        command += ["--lib", library]
    command += ["--lef", TECH_LEF, "--threads", str(args.threads), "--same-polarity", "--registers", "keep",
                "--dont-use", "sg13g2_sdf*", "--dont-use", "sg13g2_dlygate*",
                "--stages", os.path.join(inputs, "stages"), "-o", os.path.join(inputs, "net.v")]
    for box in boxes:
        command += ["--blackbox", box]
    command += [os.path.join(releases["revised"], source) for source in files["revised"]]
    if run(command, log) != 0:
        print(f"{args.top}: the new release could not be synthesized (see {work}/prove.log)")
        return 5

    # The netlist is first proved to implement its own RTL, as every netlist
    # of the flow is (mode replace), so that the release proof covers every
    # run of the new release's RTL that the netlist can show.
    results = {}
    release_reset = args.reset_cycles if args.mode == "reset" else None
    for name, golden, reset_cycles in (("link", "revised", None), ("release", "golden", release_reset)):
        with open(os.path.join(work, f"{name}.yaml"), "w") as handle:
            handle.write(job_file(f"{name}.yaml", f"{golden}.v", args.top, level, libraries, loose[golden],
                                  args.threads, args.wall, reset_cycles))
        results[name] = prove(work, name, log)
        if name == "link" and results[name]["exit"] != 0:
            break

    results["settings"] = {
        "golden": args.golden, "revised": args.revised or "work tree", "patch": args.patch, "mode": args.mode,
        "clocks": level["clocks"], "reset": level["reset"], "reset_cycles": args.reset_cycles,
        "constants": level["constants"], "threads": args.threads, "budget_wall_s": args.wall,
        "boxes": boxes, "sram": "Liberty cell" if args.liberty_sram else SRAM_MODEL,
        "test_ports": sorted(set(ports["golden"]) - set(mission)), "valid_cycles": valid,
    }
    with open(os.path.join(work, "result.json"), "w") as handle:
        json.dump(results, handle, indent=1)

    link = results["link"]
    if link["exit"] != 0:
        print(f"{args.top}: the netlist of the new release is {link['verdict']} to its RTL in {link['seconds']} s "
              f"(exit {link['exit']}), so the releases were not compared ({work})")
        return 5
    release = results["release"]
    base = "the work tree" if args.golden == "." else args.golden
    print(f"{args.top}: link {link['verdict']} in {link['seconds']} s; "
          f"release {args.revised or 'work tree'}{' with ' + os.path.basename(args.patch) if args.patch else ''} "
          f"against {base}: {release['verdict']} in {release['seconds']} s (exit {release['exit']}, {work})")
    if "difference" in release:
        difference = release["difference"]
        print(f"  first difference: {difference['point']} in frame {difference['frames']}"
              f"{'' if difference['witness_complete'] else ', witness incomplete'}")
    if release.get("why"):
        print(f"  {release['why']}")
    return release["exit"]


if __name__ == "__main__":
    sys.exit(main())
