#!/usr/bin/env python3
"""Prove a mutant of the RTL equal to the RTL in mission mode with eqcheck."""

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

# design description, clocks, resets and mission constants of each level
LEVELS = {
    "mbf_partition": {
        "design": "designs/mbf_partition.json",
        "clocks": ["clk"],
        "reset": {"rst_n": 0},
        "constants": {"scan_en": 0},
    },
    "mbf_top": {
        "design": "design.json",
        "clocks": ["clk", "clk_evt"],
        "reset": {"rst_n": 0, "rst_evt_n": 0},
        "constants": {"scan_mode": 0, "scan_en": 0},
    },
}

SYNTH = os.environ.get("SYNTH", "gatesyn")
EQUIV = os.environ.get("EQUIV", "eqcheck")

LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log, cwd=None):
    print("+ " + " ".join(command), file=log, flush=True)
    return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=sorted(LEVELS), help="level whose ports are compared")
    parser.add_argument("--patch", required=True, help="the mutant, as a patch of rtl/")
    parser.add_argument("--out", required=True, help="folder of the job; its real path is used")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--box", action="append", default=[],
                        help="a module that stays a black box in both designs")
    args = parser.parse_args()

    level = LEVELS[args.top]
    with open(level["design"]) as handle:
        files = json.load(handle)["files"]

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    mutant = os.path.join(work, "mutant")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    log = open(os.path.join(work, "prove.log"), "w")

    # mutated copy of the RTL
    shutil.copytree("rtl", os.path.join(mutant, "rtl"))
    with open(args.patch) as handle:
        status = subprocess.run(["patch", "-s", "-p1", "-d", mutant], stdin=handle,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"{args.patch}: the patch does not apply (see {work}/prove.log)")
        return 5

    # reference of the RTL as it stands
    reference = os.path.join(inputs, "ref.v")
    command = [SYNTH, "ref", "--top", args.top, "--lib", CELLS, "--lib", SRAM,
               "-o", reference, "--findings", reference + ".found", "--threads", str(args.threads)]
    for box in args.box:
        command += ["--blackbox", box]
    command += [os.path.abspath(source) for source in files]
    if run(command, log) != 0:
        print(f"{args.top}: the reference could not be written (see {work}/prove.log)")
        return 5
    found = set()
    with open(reference + ".found") as handle:
        for line in handle:
            if line.strip():
                found.add(line.split()[0])
    loose = sorted(found & LOOSE_FINDINGS)

    # The mutant is synthesized flat, with its inner stages as hints. Scan
    # flops and delay cells stay out, as in the flow.
    netlist = os.path.join(inputs, "net.v")
    command = [SYNTH, "--top", args.top, "--lib", CELLS, "--lib", SRAM, "--lef", TECH_LEF,
               "--threads", str(args.threads), "--same-polarity", "--registers", "keep",
               "--dont-use", "sg13g2_sdf*", "--dont-use", "sg13g2_dlygate*",
               "--stages", os.path.join(inputs, "stages"), "-o", netlist]
    for box in args.box:
        command += ["--blackbox", box]
    command += [os.path.join(mutant, source) for source in files]
    if run(command, log) != 0:
        print(f"{args.patch}: the mutant could not be synthesized (see {work}/prove.log)")
        return 5

    # Both designs from the reset on, with the mission constants. Registers
    # pair freely, since a mutant may hold other values inside.
    boxes = "in/ref.v.boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in level["constants"].items())
    reset = ", ".join(f"{name}: {value}" for name, value in level["reset"].items())
    job = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{CELLS!r}, {SRAM!r}]",
        "mode: reset",
        f"reset: {{{reset}}}",
        f"reset_cycles: {args.reset_cycles}",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in level['clocks'])}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    # glitches and crossings between the clocks are left to the crossing check
    if len(level["clocks"]) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    start = time.time()
    status = run([EQUIV, "--config", "job.yaml"], log, cwd=work)
    seconds = time.time() - start
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, f"not run (exit {status})")
    print(f"{args.top} with {os.path.basename(args.patch)}: {verdict} in {seconds:.0f} s (exit {status}, {work})")
    return status


if __name__ == "__main__":
    sys.exit(main())
